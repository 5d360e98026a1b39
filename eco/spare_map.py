#!/usr/bin/env python3
"""Changed registers' fan-in cones mapped onto the free spare cells of a routed base."""

import argparse
import csv
import gzip
import itertools
import os
import re
import sys
from collections import deque

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import cone  # noqa: E402
import netlist  # noqa: E402

COPY_CELL = re.compile(r"^(BUF|HB|INV)")
GRID = 0.5


def liberty_functions(paths, wanted):
    """Input pins and output function of each wanted single-output cell."""
    found = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        cells = list(re.finditer(r"\bcell\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", text))
        for number, cell in enumerate(cells):
            name = cell.group(1)
            if name not in wanted or name in found:
                continue
            end = cells[number + 1].start() if number + 1 < len(cells) else len(text)
            body = text[cell.end():end]
            inputs, outputs = [], []
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", body):
                head = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", head)
                function = re.search(r"function\s*:\s*\"([^\"]+)\"", head.split("timing", 1)[0])
                if direction and direction.group(1) == "input":
                    inputs.append(pin.group(1))
                elif direction and direction.group(1) == "output" and function:
                    outputs.append((pin.group(1), function.group(1)))
            if len(outputs) == 1:
                found[name] = (inputs, outputs[0][0], outputs[0][1])
    return found


def evaluate(function, values):
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    return bool(eval(expression, {"__builtins__": {}}, values))


def truth_table(inputs, function):
    return tuple(evaluate(function, dict(zip(inputs, bits))) for bits in itertools.product([False, True], repeat=len(inputs)))


class Library:
    def __init__(self, lib_paths, kinds, masters):
        self.functions = liberty_functions(lib_paths, set(kinds) | set(masters))
        self.kinds = {}
        for kind in kinds:
            if kind not in self.functions:
                raise SystemExit(f"spare_map: no Liberty function for spare kind {kind}")
            inputs, output, function = self.functions[kind]
            self.kinds[kind] = (inputs, output, truth_table(inputs, function))
        self.inverter = next((kind for kind, (inputs, _, table) in self.kinds.items()
                              if len(inputs) == 1 and table == (True, False)), None)

    def match(self, inputs, table):
        """A spare kind and pin map whose function is the table, inputs in any order."""
        for kind, (kind_inputs, output, kind_table) in sorted(self.kinds.items()):
            if len(kind_inputs) != len(inputs):
                continue
            for order in itertools.permutations(range(len(inputs))):
                ok = True
                for index, bits in enumerate(itertools.product([False, True], repeat=len(inputs))):
                    kind_bits = [bits[order[position]] for position in range(len(inputs))]
                    kind_index = int("".join("1" if bit else "0" for bit in kind_bits), 2)
                    if kind_table[kind_index] != table[index]:
                        ok = False
                        break
                if ok:
                    return kind, {kind_inputs[position]: inputs[order[position]] for position in range(len(inputs))}, output
        return None

    def decompose(self, master, connections, new_net):
        """Gates of spare kinds for one cone cell: (kind, {pin: net}) with the cell's own nets."""
        if master not in self.functions:
            raise SystemExit(f"spare_map: no Liberty function for {master}")
        inputs, output, function = self.functions[master]
        table = truth_table(inputs, function)
        out_net = connections[output]
        found = self.match(inputs, table)
        if found:
            kind, pins, kind_output = found
            mapped = {pin: connections[source] for pin, source in pins.items()}
            mapped[kind_output] = out_net
            return [(kind, mapped)]
        inverted = self.match(inputs, tuple(not value for value in table))
        if inverted and self.inverter:
            kind, pins, kind_output = inverted
            middle = new_net()
            mapped = {pin: connections[source] for pin, source in pins.items()}
            mapped[kind_output] = middle
            inverter_inputs, inverter_output, _ = self.kinds[self.inverter]
            return [(kind, mapped), (self.inverter, {inverter_inputs[0]: middle, inverter_output: out_net})]
        return self.sum_of_products(inputs, function, connections, out_net, new_net)

    def sum_of_products(self, inputs, function, connections, out_net, new_net):
        """The cell's function as inverters, AND gates and an OR gate of spare kinds."""
        terms = [term.strip().strip("()") for term in function.split("+")]
        if any("^" in term or "(" in term or ")" in term for term in terms):
            raise SystemExit(f"spare_map: cannot decompose the function {function}")
        gates, inverted = [], {}

        def literal(word):
            word = word.strip()
            if word.startswith("!"):
                pin = word[1:].strip()
                if pin not in inverted:
                    if not self.inverter:
                        raise SystemExit("spare_map: no spare inverter")
                    inverter_inputs, inverter_output, _ = self.kinds[self.inverter]
                    inverted[pin] = new_net()
                    gates.append((self.inverter, {inverter_inputs[0]: connections[pin], inverter_output: inverted[pin]}))
                return inverted[pin]
            return connections[word]

        def gate(kind_function, nets, target):
            table = truth_table([f"I{index}" for index in range(len(nets))], kind_function(len(nets)))
            found = self.match([f"I{index}" for index in range(len(nets))], table)
            if not found:
                raise SystemExit(f"spare_map: no spare kind for a {len(nets)}-input {kind_function(2)}")
            kind, pins, kind_output = found
            mapped = {pin: nets[int(source[1:])] for pin, source in pins.items()}
            mapped[kind_output] = target
            gates.append((kind, mapped))

        def and_of(count):
            return " * ".join(f"I{index}" for index in range(count))

        def or_of(count):
            return " + ".join(f"I{index}" for index in range(count))

        term_nets = []
        for term in terms:
            words = [literal(word) for word in term.split("*")]
            if len(words) == 1:
                term_nets.append(words[0])
            else:
                net = new_net()
                gate(and_of, words, net)
                term_nets.append(net)
        if len(term_nets) == 1:
            raise SystemExit(f"spare_map: {function} is a single term; map it as such")
        gate(or_of, term_nets, out_net)
        return gates


def read_def_cells(path):
    """Placed cells of a DEF: name to (master, x, y) in microns, and the macros' boxes."""
    cells = {}
    units = 1000
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    cells[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    if not cells:
        raise SystemExit(f"spare_map: no placed cells in {path}")
    return cells


def clock_segments(path, layers):
    """Wire segments of the clock nets of a DEF on the named layers, as boxes in microns."""
    units = 1000
    segments = []
    with open(path) as handle:
        inside = False
        net_lines = []
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("NETS"):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                net_lines.append(line)
                if line.rstrip().endswith(";"):
                    text = " ".join(net_lines)
                    net_lines = []
                    if "+ USE CLOCK" not in text:
                        continue
                    for layer, points in re.findall(r"(?:ROUTED|NEW)\s+(\S+)((?:\s*\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\))+)", text):
                        if layer not in layers:
                            continue
                        previous = None
                        for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points):
                            x = previous[0] if x == "*" else int(x) / units
                            y = previous[1] if y == "*" else int(y) / units
                            if previous is not None:
                                segments.append((min(previous[0], x), min(previous[1], y), max(previous[0], x), max(previous[1], y)))
                            previous = (x, y)
    if not segments:
        raise SystemExit(f"spare_map: no clock wiring on {', '.join(layers)} in {path}")
    return segments


def macro_boxes(cells, lef_paths, halo):
    sizes = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            if re.search(r"CLASS\s+BLOCK", macro.group(2)):
                size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2))
                sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
    boxes = []
    for master, x, y in cells.values():
        if master in sizes:
            width, height = sizes[master]
            boxes.append((x - halo, y - halo, x + width + halo, y + height + halo))
    return boxes


class Reach:
    """Routed distance below the macros' obstructions: Manhattan steps on a grid round the macros."""

    def __init__(self, boxes, width, height):
        self.columns = int(width / GRID) + 2
        self.rows = int(height / GRID) + 2
        self.blocked = bytearray(self.columns * self.rows)
        for x0, y0, x1, y1 in boxes:
            for column in range(max(0, int(x0 / GRID) + 1), min(self.columns, int(x1 / GRID))):
                for row in range(max(0, int(y0 / GRID) + 1), min(self.rows, int(y1 / GRID))):
                    self.blocked[row * self.columns + column] = 1
        self.maps = {}

    def cell(self, point):
        return min(self.columns - 1, max(0, round(point[0] / GRID))), min(self.rows - 1, max(0, round(point[1] / GRID)))

    def distance(self, source, target):
        key = self.cell(source)
        if key not in self.maps:
            far = [-1] * (self.columns * self.rows)
            start = key[1] * self.columns + key[0]
            far[start] = 0
            queue = deque([start])
            while queue:
                index = queue.popleft()
                column, row = index % self.columns, index // self.columns
                for step_column, step_row in ((1, 0), (-1, 0), (0, 1), (0, -1)):
                    next_column, next_row = column + step_column, row + step_row
                    if 0 <= next_column < self.columns and 0 <= next_row < self.rows:
                        following = next_row * self.columns + next_column
                        if far[following] < 0 and not self.blocked[following]:
                            far[following] = far[index] + 1
                            queue.append(following)
            self.maps[key] = far
        column, row = self.cell(target)
        steps = self.maps[key][row * self.columns + column]
        if steps < 0:
            return float("inf")
        return max(steps * GRID, abs(source[0] - target[0]) + abs(source[1] - target[1]))


def read_spares(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise SystemExit(f"spare_map: {path} lists no spare")
    aliases = {"instance": ("instance", "name", "inst"), "kind": ("kind", "master", "cell"),
               "x": ("x_um", "x"), "y": ("y_um", "y"), "region": ("region",), "group": ("group",),
               "state": ("state", "status", "free/used", "use")}
    header = {name.strip().lower(): name for name in rows[0]}
    columns = {}
    for key, names in aliases.items():
        found = next((header[name] for name in names if name in header), None)
        if not found:
            raise SystemExit(f"spare_map: {path} has no column for {key} ({', '.join(names)})")
        columns[key] = found
    spares = []
    for row in rows:
        spares.append({key: row[column].strip() for key, column in columns.items()})
        spares[-1]["x"] = float(spares[-1]["x"])
        spares[-1]["y"] = float(spares[-1]["y"])
    return spares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--base", required=True, help="netlist of the base layout")
    parser.add_argument("--base-def", required=True, help="DEF of the base layout")
    parser.add_argument("--spares", required=True, help="spare list of the base")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEFs with the macros' sizes")
    parser.add_argument("--register", action="append", required=True)
    parser.add_argument("--halo", type=float, default=1.0, help="keep-out round each macro, um")
    parser.add_argument("--candidates", type=int, default=4, help="nearest spares of a kind tried for each gate")
    parser.add_argument("--clock-clearance", type=float, default=0.0,
                        help="least distance, um, from a spare's origin to clock wiring on the change's layers (0: any)")
    parser.add_argument("--layers", default="M2,M3", help="the change's routing layers")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    spares = read_spares(args.spares)
    free = [spare for spare in spares if spare["state"].lower() == "free"]
    cleared = []
    if args.clock_clearance > 0:
        # a spare beside a clock wire draws the change's new wires along it, and their capacitance
        # moves that clock at its registers; such spares are left for other changes
        segments = clock_segments(args.base_def, args.layers.split(","))
        def clearance(spare):
            return min(max(x0 - spare["x"], spare["x"] - x1, 0) + max(y0 - spare["y"], spare["y"] - y1, 0)
                       for x0, y0, x1, y1 in segments)
        cleared = [spare for spare in free if clearance(spare) < args.clock_clearance]
        free = [spare for spare in free if clearance(spare) >= args.clock_clearance]
    kinds = sorted({spare["kind"] for spare in free if not re.match(r"^(TIE|SDF|DFF)", spare["kind"])})

    outputs, state = cone.liberty_outputs(args.lib)
    new = cone.top_module(netlist.read(args.netlist), args.top)
    base = cone.top_module(netlist.read(args.base), args.top)
    driven = cone.drivers(new, outputs)
    cells = read_def_cells(args.base_def)
    width = max(x for _, x, _ in cells.values()) + 20
    height = max(y for _, _, y in cells.values()) + 20
    reach = Reach(macro_boxes(cells, args.lef, args.halo), width, height)

    base_names = {instance.name: instance for instance in base.instances}
    spare_names = {spare["instance"] for spare in spares}
    base_loads, base_driver = {}, {}
    for instance in base.instances:
        for pin, bits in instance.connections.items():
            for bit in bits:
                if pin in outputs.get(instance.master, ()):
                    base_driver[bit] = (instance, pin)
                else:
                    base_loads.setdefault(bit, []).append((instance, pin))

    def position(name):
        if name not in cells:
            raise SystemExit(f"spare_map: {name} is not placed in the base DEF")
        return cells[name][1], cells[name][2]

    def net_points(bit):
        names = [instance.name for instance, _ in base_loads.get(bit, []) + ([base_driver[bit]] if bit in base_driver else [])]
        return [position(name) for name in names if name not in spare_names]

    def copies(bit):
        """Nets that carry the same value (polarity 0) or its inverse (1) through buffers and inverters."""
        found = [(bit, 0)]
        pending = [(bit, 0, 0)]
        while pending:
            current, polarity, depth = pending.pop(0)
            if depth >= 8:
                continue
            for instance, pin in base_loads.get(current, []):
                if not COPY_CELL.match(instance.master) or instance.master in state:
                    continue
                flip = 1 if instance.master.startswith("INV") else 0
                for out_pin in outputs.get(instance.master, ()):
                    for out_bit in instance.connections.get(out_pin, []):
                        found.append((out_bit, polarity ^ flip))
                        pending.append((out_bit, polarity ^ flip, depth + 1))
        return found

    # nets on the ports' paths: from an input port, or to an output port, through buffers and
    # inverters. A new load there would move the port's arc in the views that the top was signed with
    port_nets = set()
    pending = [bit for port in base.ports if base.directions.get(port) == "input" for bit in base.bits(port)]
    while pending:
        bit = pending.pop()
        if bit in port_nets:
            continue
        port_nets.add(bit)
        for instance, pin in base_loads.get(bit, []):
            if COPY_CELL.match(instance.master) and instance.master not in state:
                pending.extend(out_bit for out_pin in outputs.get(instance.master, ()) for out_bit in instance.connections.get(out_pin, []))
    pending = [bit for port in base.ports if base.directions.get(port) == "output" for bit in base.bits(port)]
    while pending:
        bit = pending.pop()
        if bit in port_nets:
            continue
        port_nets.add(bit)
        if bit in base_driver:
            instance, _ = base_driver[bit]
            if COPY_CELL.match(instance.master) and instance.master not in state:
                pending.extend(in_bit for in_pin, bits in instance.connections.items()
                               if in_pin not in outputs.get(instance.master, ()) for in_bit in bits)

    edits, report = [], []
    if args.clock_clearance > 0:
        report.append(f"{len(cleared)} free spares within {args.clock_clearance:g} um of clock wiring on {args.layers} left out")
    library = None
    for number, register in enumerate(args.register):
        if register not in base_names:
            raise SystemExit(f"spare_map: register {register} is not in the base netlist")
        output, cone_cells, inputs = cone.cone_of(new, register, driven, state)
        if library is None:
            library = Library(args.lib, kinds, {cell.master for cell in cone_cells})
        register_point = position(register)
        names = {}
        counter = itertools.count()

        def new_net(prefix=f"leaf_net_{number}_"):
            return f"{prefix}{next(counter)}"

        # cone inputs: (kind, base pin) of the register outputs and ports that feed it
        sources = {}
        for bit, (source, pin) in inputs.items():
            if source == "constant":
                raise SystemExit(f"spare_map: constant {bit} in the cone of {register}")
            if source == "port":
                raise SystemExit(f"spare_map: port {bit} feeds the cone of {register}; not handled")
            if source not in base_names:
                raise SystemExit(f"spare_map: {source} drives the cone of {register} but is not in the base")
            base_bit = base_names[source].connections[pin][0]
            sources[bit] = base_bit
        for cell in cone_cells:
            for bits in cell.connections.values():
                for bit in bits:
                    if bit not in inputs and bit not in names:
                        names[bit] = new_net()

        # gates of spare kinds; an inverter on a base net whose inverse the base already carries is left out
        gates = []
        taps = {}
        for cell in cone_cells:
            pins = {pin: (sources[bits[0]] if bits[0] in sources else names[bits[0]]) for pin, bits in cell.connections.items()}
            inputs_of = library.functions.get(cell.master, ([], None, None))[0]
            if len(inputs_of) == 1 and library.functions[cell.master][2].strip() in (f"(!{inputs_of[0]})", f"!{inputs_of[0]}"):
                source = pins[inputs_of[0]]
                if source in base_driver or source in base_loads:
                    inverse = [bit for bit, polarity in copies(source) if polarity == 1 and bit not in port_nets]
                    if inverse:
                        best = min(inverse, key=lambda bit: min((reach.distance(register_point, point) for point in net_points(bit)), default=float("inf")))
                        taps[pins[library.functions[cell.master][1]]] = best
                        report.append(f"  {cell.name} ({cell.master}) left out, its output taken from the base's {best}")
                        continue
            for kind, mapped in library.decompose(cell.master, pins, new_net):
                gates.append({"source": cell.name, "master": cell.master, "kind": kind, "pins": mapped})
        for gate in gates:
            gate["pins"] = {pin: taps.get(net, net) for pin, net in gate["pins"].items()}

        # an input on a port's path is taken from a copy off the path, through a spare inverter
        # where only its inverse is there
        detours = {}
        for gate in list(gates):
            for pin, net in gate["pins"].items():
                if net not in port_nets or pin == library.kinds[gate["kind"]][1] or net in detours:
                    continue
                found = [(polarity, bit) for bit, polarity in copies(net) if bit not in port_nets]
                if not found:
                    raise SystemExit(f"spare_map: {net} is on a port's path and has no copy off it")
                polarity, bit = min(found, key=lambda item: (item[0], min((reach.distance(register_point, point) for point in net_points(item[1])), default=float("inf"))))
                if polarity == 0:
                    detours[net] = bit
                    report.append(f"  {net} is on a port's path, taken from its copy {bit}")
                else:
                    if not library.inverter:
                        raise SystemExit("spare_map: no spare inverter")
                    inverter_inputs, inverter_output, _ = library.kinds[library.inverter]
                    detours[net] = new_net()
                    gates.append({"source": f"{net} off the port path", "master": library.inverter, "kind": library.inverter,
                                  "pins": {inverter_inputs[0]: bit, inverter_output: detours[net]}})
                    report.append(f"  {net} is on a port's path, taken from its inverse {bit} through a spare inverter")
        for gate in gates:
            gate["pins"] = {pin: (detours.get(net, net) if pin != library.kinds[gate["kind"]][1] else net)
                            for pin, net in gate["pins"].items()}
        root = names.get(output, taps.get(names.get(output)))
        root = taps.get(root, root)

        # where each gate's nets come nearest: base nets by their pins, new nets by the gates on them
        outputs_of = {}
        for index, gate in enumerate(gates):
            out_pin = library.kinds[gate["kind"]][1]
            outputs_of[gate["pins"][out_pin]] = index
            gate["output"] = gate["pins"][out_pin]
            gate["inputs"] = [net for pin, net in gate["pins"].items() if pin != out_pin]

        def tap_points(net):
            if net in outputs_of or net.startswith("leaf_net_"):
                return None
            points = []
            for bit, polarity in copies(net):
                if polarity == 0 and bit not in port_nets:
                    points.extend((point, bit) for point in net_points(bit))
            if not points:
                raise SystemExit(f"spare_map: {net} has no copy off the ports' paths")
            return points

        def ideal(gate, placed):
            points = []
            for net in gate["inputs"]:
                taps_here = tap_points(net)
                if taps_here:
                    points.append(min((point for point, _ in taps_here), key=lambda point: reach.distance(register_point, point)))
                elif net in outputs_of and outputs_of[net] in placed:
                    points.append(placed[outputs_of[net]])
            if gate["output"] == root:
                points.append(register_point)
            for other_index, other in enumerate(gates):
                if gate["output"] in other["inputs"] and other_index in placed:
                    points.append(placed[other_index])
            if not points:
                return register_point
            return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))

        # every distance goes round the macros, so a spare beyond a macro is far; the list's region
        # labels are no bound, because a channel opens into the band above the macro row
        region = min(spares, key=lambda spare: reach.distance(register_point, (spare["x"], spare["y"])))["region"]
        pool = free
        placed = {}
        for _ in range(4):
            placed = {index: ideal(gate, placed) for index, gate in enumerate(gates)}
        candidates = []
        for index, gate in enumerate(gates):
            options = sorted((spare for spare in pool if spare["kind"] == gate["kind"]),
                             key=lambda spare: reach.distance(placed[index], (spare["x"], spare["y"])))[:args.candidates]
            if not options:
                raise SystemExit(f"spare_map: no free {gate['kind']} for {gate['source']}")
            candidates.append(options)

        def cost(choice):
            total = 0.0
            points = {index: (spare["x"], spare["y"]) for index, spare in enumerate(choice)}
            for index, gate in enumerate(gates):
                for net in gate["inputs"]:
                    taps_here = tap_points(net)
                    if taps_here:
                        total += min(reach.distance(points[index], point) for point, _ in taps_here)
                if gate["output"] == root:
                    total += reach.distance(points[index], register_point)
                for other_index, other in enumerate(gates):
                    if gate["output"] in other["inputs"]:
                        total += reach.distance(points[index], points[other_index])
            return total

        best = None
        for choice in itertools.product(*candidates):
            if len({spare["instance"] for spare in choice}) < len(choice):
                continue
            value = cost(choice)
            if best is None or value < best[0]:
                best = (value, choice)
        if best is None:
            raise SystemExit(f"spare_map: too few free spares for the cone of {register}")
        value, choice = best
        for spare in choice:
            free.remove(spare)

        report.append(f"cone of {register} (nearest spares in region {region}): {len(cone_cells)} cells on "
                      f"{len(gates)} spares, estimated wire {value:.1f} um")
        for index, (gate, spare) in enumerate(zip(gates, choice)):
            pins = []
            for pin, net in sorted(gate["pins"].items()):
                taps_here = None if pin == library.kinds[gate["kind"]][1] else tap_points(net)
                if taps_here:
                    point, bit = min(taps_here, key=lambda item: reach.distance((spare["x"], spare["y"]), item[0]))
                    if bit in base_driver:
                        instance, out_pin = base_driver[bit]
                        pins.append(f"{pin} {{pin {{{instance.name}/{out_pin}}}}}")
                    else:
                        raise SystemExit(f"spare_map: base net {bit} has no driving cell")
                    if bit != net:
                        report.append(f"  {spare['instance']}/{pin} taken from {bit}, a copy of {net}")
                else:
                    pins.append(f"{pin} {{net {net}}}")
            edits.append(f"leaf_spare {{{spare['instance']}}} {gate['kind']} {{{' '.join(pins)}}}")
            report.append(f"  {gate['source']} ({gate['master']}) on {spare['instance']} {gate['kind']} at "
                          f"{spare['x']:.3f} {spare['y']:.3f}, group {spare['group']} in {spare['region']}")
        edits.append(f"leaf_register {{{register}}} {root}")

    with open(args.tcl, "w") as handle:
        handle.write("\n".join(edits) + "\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")


if __name__ == "__main__":
    main()
