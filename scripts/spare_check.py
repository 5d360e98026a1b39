#!/usr/bin/env python3
"""Hold a routed walker's spare cells to their reach and clock rules: every register within reach of a group in its own region, and every spare flop clocked through buffers and inverters alone."""

import argparse
import collections
import csv
import fnmatch
import os
import re
import sys

# no byte-code cache beside the sources
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402
import netlist  # noqa: E402
from report import finish, stop, table  # noqa: E402

REGISTER_MASTERS = ("SDF*", "DFF*")
CLOCK_PATH_MASTERS = ("BUF*", "INV*", "CKINV*", "HB*")
REQUIRED_KINDS = ("AND4x1", "AND5x1", "TIEHIx1", "TIELOx1", "SDFHx1")
LIST_COLUMNS = ["instance", "kind", "x_um", "y_um", "region", "group", "clock_leaf", "state"]
GRID_UM = 0.25
PLACE_TOLERANCE_UM = 0.01


def read_settings(paths):
    settings = {}
    for path in paths:
        if not os.path.isfile(path):
            stop(f"{path} does not exist")
        settings.update(check_floorplan.read_config(path))
    return settings


def row_regions(macro_boxes, core, halo):
    """The regions that the flow plans spares in: the band above the macro row, a channel in each gap
    wide enough for rows, and the strip above a shorter macro joined to the gap beside it as a column."""
    core_x0, core_y0, core_x1, core_y1 = core
    boxes = sorted(macro_boxes)
    row_top = max(box[3] for box in boxes)
    regions = {"band": [(core_x0, row_top, core_x1, core_y1)]}
    channel = 0
    for left, right in zip(boxes, boxes[1:]):
        x0, x1 = left[2] + halo, right[0] - halo
        if x1 <= x0:
            continue
        channel += 1
        shapes = [(x0, core_y0, x1, row_top)]
        name = f"channel_{channel}"
        for box in (left, right):
            if box[3] >= row_top - 1e-6:
                continue
            shapes.append((max(core_x0, box[0] - halo), box[3] + halo, min(core_x1, box[2] + halo), row_top))
            name = f"column_{channel}"
        regions[name] = shapes
    return regions


def inside(shapes, x, y):
    return any(x0 - 1e-6 <= x <= x1 + 1e-6 and y0 - 1e-6 <= y <= y1 + 1e-6 for x0, y0, x1, y1 in shapes)


def region_of(regions, x, y):
    # the band is taken last, so that a point on a channel's top edge stays in the channel
    for name in sorted(regions, key=lambda name: name == "band"):
        if inside(regions[name], x, y):
            return name
    return None


def covered(shapes, start, end, fixed, horizontal):
    """Whether an axis-parallel segment lies inside the union of the shapes."""
    low, high = min(start, end), max(start, end)
    spans = sorted((x0, x1) if horizontal else (y0, y1) for x0, y0, x1, y1 in shapes
                   if (y0 - 1e-6 <= fixed <= y1 + 1e-6 if horizontal else x0 - 1e-6 <= fixed <= x1 + 1e-6))
    reached = low
    for a, b in spans:
        if a > reached + 1e-6:
            break
        reached = max(reached, b)
    return reached >= high - 1e-6


def reach_map(shapes, sources):
    """Manhattan distance inside the region to the nearest source: exact where a path of two legs stays
    inside, else on a grid by breadth-first search."""
    grid = grid_map(shapes, sources)

    def reach(x, y):
        best = None
        for sx, sy in sources:
            legs = ((covered(shapes, x, sx, y, True) and covered(shapes, y, sy, sx, False)) or
                    (covered(shapes, y, sy, x, False) and covered(shapes, x, sx, sy, True)))
            if legs:
                distance = abs(x - sx) + abs(y - sy)
                best = distance if best is None else min(best, distance)
        return best if best is not None else grid(x, y)
    return reach


def grid_map(shapes, sources):
    x0 = min(shape[0] for shape in shapes)
    y0 = min(shape[1] for shape in shapes)
    x1 = max(shape[2] for shape in shapes)
    y1 = max(shape[3] for shape in shapes)
    columns = int((x1 - x0) / GRID_UM) + 1
    rows = int((y1 - y0) / GRID_UM) + 1

    def cell(x, y):
        return (min(columns - 1, max(0, round((x - x0) / GRID_UM))), min(rows - 1, max(0, round((y - y0) / GRID_UM))))

    def open_cell(column, row):
        return inside(shapes, x0 + column * GRID_UM, y0 + row * GRID_UM)

    distance = {}
    queue = collections.deque()
    for x, y in sources:
        start = cell(x, y)
        if start not in distance:
            distance[start] = 0
            queue.append(start)
    while queue:
        column, row = queue.popleft()
        for step_column, step_row in ((1, 0), (-1, 0), (0, 1), (0, -1)):
            after = (column + step_column, row + step_row)
            if after in distance or not (0 <= after[0] < columns and 0 <= after[1] < rows) or not open_cell(*after):
                continue
            distance[after] = distance[(column, row)] + 1
            queue.append(after)

    def reach(x, y):
        steps = distance.get(cell(x, y))
        return None if steps is None else steps * GRID_UM
    return reach


def read_list(path):
    if not os.path.isfile(path):
        stop(f"{path} does not exist")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != LIST_COLUMNS:
            stop(f"{path}: columns {reader.fieldnames}, not {LIST_COLUMNS}")
        spares = []
        for line, row in enumerate(reader, start=2):
            try:
                row["x_um"] = float(row["x_um"])
                row["y_um"] = float(row["y_um"])
                row["group"] = int(row["group"])
            except (TypeError, ValueError):
                stop(f"{path}:{line}: cannot read {row}")
            if row["state"] not in ("free", "used"):
                stop(f"{path}:{line}: state {row['state']!r} is neither free nor used")
            spares.append(row)
    if not spares:
        stop(f"{path} lists no spare")
    return spares


def net_drivers(module, directions):
    drivers = {}
    for instance in module.instances:
        pins = directions.get(instance.master, {})
        for pin, bits in instance.connections.items():
            if pins.get(pin) == "OUTPUT":
                for bit in bits:
                    drivers[bit] = instance
    return drivers


def clock_path(module, directions, drivers, flop, port):
    """Masters from a flop's clock pin back to the clock port, or the reason that the way is lost."""
    aliases = {left: right for left, right in module.assigns}
    net = flop.connections.get("CLK", [None])[0]
    masters = []
    for _ in range(64):
        while net in aliases:
            net = aliases[net]
        if net == port:
            return masters, None
        if net not in drivers:
            return masters, f"net {net} has no driver"
        instance = drivers[net]
        masters.append(instance.master)
        inputs = [bits[0] for pin, bits in instance.connections.items()
                  if directions[instance.master].get(pin) == "INPUT" and bits]
        if not inputs:
            return masters, f"{instance.name} has no input"
        # the way back through a clock gate is its clock input
        net = instance.connections["CLK"][0] if "CLK" in instance.connections else inputs[0]
    return masters, "more than 64 cells on the way back"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--netlist", required=True, help="netlist of the routed DEF")
    parser.add_argument("--spares", required=True, help="spare list of the routed DEF")
    parser.add_argument("--config", action="append", required=True,
                        help="flow settings, later files over earlier ones, as make reads them")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--top", default="dtt_walker")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--level", choices=("walker", "engine"), default="walker")
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    if settings.get("SPARES", "0").strip() in ("", "0"):
        # a grade without spares must hold none in its layout either
        if not os.path.isfile(arguments.def_path):
            stop(f"{arguments.def_path} does not exist")
        with open(arguments.def_path) as layout:
            text = layout.read()
        components = text[text.find("\nCOMPONENTS"):text.find("\nEND COMPONENTS")]
        found = len(re.findall(r"^\s*- spare_\S+ ", components, re.M))
        if found:
            stop(f"SPARES is {settings.get('SPARES', 'unset')} in {arguments.config[-1]}, but {arguments.def_path} holds {found} spare cells")
        print(f"spares: none in this grade (SPARES = {settings.get('SPARES', 'unset')} in {arguments.config[-1]}), and none in its layout")
        print("NONE")
        return 0
    if arguments.level == "engine":
        return check_engine(arguments, settings)
    for key in ("SPARE_REACH", "MACRO_HALO"):
        if key not in settings:
            stop(f"the flow settings give no {key}")
    reach_limit = float(settings["SPARE_REACH"])
    halo = float(settings["MACRO_HALO"])

    for path in [arguments.def_path, arguments.netlist] + arguments.lef:
        if not os.path.isfile(path):
            stop(f"{path} does not exist")
    if not arguments.lef:
        stop("no LEF given")
    spares = read_list(arguments.spares)
    masters, sites = check_floorplan.read_lefs(arguments.lef)
    design = check_floorplan.read_def(arguments.def_path)
    if not design["components"] or not design["rows"]:
        stop(f"{arguments.def_path} has no components or no rows")
    try:
        modules = netlist.read(arguments.netlist)
    except netlist.NetlistError as error:
        stop(str(error))
    if arguments.top not in modules:
        stop(f"{arguments.netlist} holds no module {arguments.top}")
    module = modules[arguments.top]
    unknown = {component["master"] for component in design["components"].values()} - set(masters)
    if unknown:
        stop(f"masters in no LEF: {', '.join(sorted(unknown)[:5])}")

    def centre(name):
        box = check_floorplan.component_box(design, masters, name)
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    failures = []
    notes = []

    # regions from the macros and the rows
    blocks = [name for name, component in design["components"].items()
              if masters[component["master"]]["class"].startswith("BLOCK") and component["at"] is not None]
    if not blocks:
        stop(f"{arguments.def_path} has no placed macro")
    rows = design["rows"]
    core = (min(check_floorplan.microns(design, row[1]) for row in rows),
            min(check_floorplan.microns(design, row[2]) for row in rows),
            max(check_floorplan.microns(design, row[1] + row[3] * row[5]) for row in rows),
            max(check_floorplan.microns(design, row[2]) + sites.get(row[0], (0.0, 0.0))[1] * row[4] for row in rows))
    regions = row_regions([check_floorplan.component_box(design, masters, name) for name in blocks], core, halo)

    # the list against the layout
    listed = {}
    groups = collections.defaultdict(list)
    for spare in spares:
        name = spare["instance"]
        component = design["components"].get(name)
        if component is None:
            failures.append(f"{name} is listed but not in the layout")
            continue
        if component["master"] != spare["kind"]:
            failures.append(f"{name} is {component['master']} in the layout, {spare['kind']} in the list")
        if component["status"] not in ("FIRM", "FIXED"):
            failures.append(f"{name} is {component['status']}, not FIRM")
        x, y = centre(name)
        if abs(x - spare["x_um"]) > PLACE_TOLERANCE_UM or abs(y - spare["y_um"]) > PLACE_TOLERANCE_UM:
            failures.append(f"{name} is listed at ({spare['x_um']:.3f}, {spare['y_um']:.3f}) and placed at ({x:.3f}, {y:.3f})")
        region = region_of(regions, spare["x_um"], spare["y_um"])
        if region != spare["region"]:
            failures.append(f"{name} is listed in {spare['region']} and lies in {region or 'no region'}")
        listed[name] = spare
        groups[(spare["region"], spare["group"])].append(spare)
    in_layout = {name for name in design["components"] if name.startswith("spare_")}
    if in_layout - set(listed):
        failures.append(f"{len(in_layout - set(listed))} spares of the layout are not listed, as {sorted(in_layout - set(listed))[0]}")
    for (region, group), members in sorted(groups.items(), key=lambda item: item[0][1]):
        kinds = {member["kind"].split("_ASAP7")[0] for member in members}
        missing = [kind for kind in REQUIRED_KINDS if kind not in kinds]
        if missing:
            failures.append(f"group {group} in {region} has no {', '.join(missing)}")
        weak = sorted(kind for kind in kinds if "xp33" in kind)
        if weak:
            failures.append(f"group {group} in {region} holds {', '.join(weak)}")

    # reach of every register to the nearest listed spare of its own region
    registers = [name for name, component in design["components"].items()
                 if name not in listed and name not in in_layout
                 and any(fnmatch.fnmatchcase(component["master"], pattern) for pattern in REGISTER_MASTERS)]
    if not registers:
        stop(f"{arguments.def_path} has no register")
    rows_out = []
    kind_rows = []
    for name, shapes in regions.items():
        usable = [spare for spare in spares if spare["region"] == name and spare["state"] == "free"
                  and not spare["kind"].startswith("TIE")]
        sources = [(spare["x_um"], spare["y_um"]) for spare in usable]
        members = [register for register in registers if region_of(regions, *centre(register)) == name]
        group_count = len({spare["group"] for spare in spares if spare["region"] == name})
        if not members:
            rows_out.append((name, group_count, 0, "-", "-", "no register"))
            continue
        if not sources:
            failures.append(f"{name} holds {len(members)} registers and no free spare")
            rows_out.append((name, group_count, len(members), "-", "-", "FAIL"))
            continue
        reach = reach_map(shapes, sources)
        worst, worst_name = -1.0, None
        for register in members:
            distance = reach(*centre(register))
            if distance is None:
                distance = float("inf")
            if distance > worst:
                worst, worst_name = distance, register
        ok = worst <= reach_limit
        if not ok:
            beyond = sum(1 for register in members if (reach(*centre(register)) or float("inf")) > reach_limit)
            failures.append(f"{name}: {beyond} registers beyond {reach_limit:g} um of a spare, the worst {worst_name} at {worst:.2f} um")
        rows_out.append((name, group_count, len(members), f"{worst:.2f}", worst_name, "pass" if ok else "FAIL"))

        # a fix needs a given kind, which may stand further than the group's nearest cell; reported only
        for kind in sorted({spare["kind"] for spare in usable}):
            kind_reach = reach_map(shapes, [(spare["x_um"], spare["y_um"]) for spare in usable if spare["kind"] == kind])
            distances = [kind_reach(*centre(register)) for register in members]
            distances = [float("inf") if distance is None else distance for distance in distances]
            kind_rows.append((name, kind.split("_ASAP7")[0], f"{max(distances):.2f}",
                              sum(1 for distance in distances if distance > reach_limit), len(members)))
    outside = [register for register in registers if region_of(regions, *centre(register)) is None]
    if outside:
        failures.append(f"{len(outside)} registers lie in no region, as {outside[0]}")
    table(["region", "groups", "registers", "worst reach (um)", "worst register", "result"], rows_out)
    notes.append(f"reach is the Manhattan way inside the region between cell centres to the nearest free spare other "
                 f"than a tie cell, on a {GRID_UM} um grid where no path of two legs stays inside; limit {reach_limit:g} um")
    print("reach by kind, free spares only, reported and not judged:")
    table(["region", "kind", "worst reach (um)", f"registers beyond {reach_limit:g} um", "registers"], kind_rows)

    # clock path of every spare flop
    directions = {name: {pin: info["direction"] for pin, info in master["pins"].items()} for name, master in masters.items()}
    instances = {instance.name: instance for instance in module.instances}
    flops = [spare for spare in spares if spare["kind"].startswith("SDF")]
    if not flops:
        failures.append("the list holds no spare flop")
    if arguments.clock not in module.ports:
        stop(f"{arguments.netlist} has no port {arguments.clock}")
    drivers = net_drivers(module, directions)
    clock_rows = []
    for spare in flops:
        instance = instances.get(spare["instance"])
        if instance is None:
            failures.append(f"{spare['instance']} is not in the netlist")
            continue
        path, lost = clock_path(module, directions, drivers, instance, arguments.clock)
        gates = [master for master in path if not any(fnmatch.fnmatchcase(master, pattern) for pattern in CLOCK_PATH_MASTERS)]
        leaf = instance.connections.get("CLK", ["?"])[0]
        if lost:
            failures.append(f"{spare['instance']}: clock path lost, {lost}")
        elif gates:
            failures.append(f"{spare['instance']}: {', '.join(gates)} on its clock path")
        elif sum(1 for master in path if "INV" in master) % 2:
            failures.append(f"{spare['instance']}: an odd number of inverters on its clock path")
        if leaf != spare["clock_leaf"]:
            failures.append(f"{spare['instance']} is clocked by {leaf}, listed as {spare['clock_leaf']}")
        clock_rows.append((spare["instance"], leaf, len(path), "pass" if not lost and not gates else "FAIL"))
        # a free flop holds D low, and every spare flop stays in its scan chain with its enable
        data = drivers.get(instance.connections.get("D", [None])[0])
        if spare["state"] == "free" and (data is None or not data.master.startswith("TIELO")):
            failures.append(f"{spare['instance']}: a free spare flop whose D is not tied low")
        for pin in ("SI", "QN"):
            if not instance.connections.get(pin):
                failures.append(f"{spare['instance']}: {pin} is open, so the flop is in no scan chain")
        if port_behind_buffers(module, drivers, instance.connections.get("SE", [None])[0]) != "scan_en":
            failures.append(f"{spare['instance']}: SE does not reach scan_en through buffers and inverter pairs")
    bad_clock = [row for row in clock_rows if row[3] != "pass"]
    print(f"spare flops: {len(clock_rows)}, each clocked through {min((row[2] for row in clock_rows), default=0)} to "
          f"{max((row[2] for row in clock_rows), default=0)} cells, {len(bad_clock)} with another cell than a buffer or inverter; "
          f"D, scan links and enable checked")
    if bad_clock:
        table(["flop", "clock net", "cells to clk", "result"], bad_clock)

    free = sum(1 for spare in spares if spare["state"] == "free")
    notes.append(f"{len(spares)} spares in {len(groups)} groups, {free} free")
    return finish(failures, notes)


ENGINE_GRID_UM = 0.5


def layer_pitch(paths, layer):
    for path in paths:
        with open(path) as lef:
            current = None
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "LAYER":
                    current = words[1]
                elif current == layer and words and words[0] == "PITCH":
                    return float(words[1])
    return None


def engine_channels(walkers, die):
    """Strips and channels round two rows of four walkers, as channel_density.tcl names them."""
    xs_min = sorted({box[0] for box in walkers})
    xs_max = sorted({box[2] for box in walkers})
    ys_min = sorted({box[1] for box in walkers})
    ys_max = sorted({box[3] for box in walkers})
    if len(walkers) != 8 or len(xs_min) != 4 or len(ys_min) != 2:
        stop(f"the walkers do not stand in two rows of four ({len(walkers)} blocks)")
    bottom_low, top_low = ys_min
    bottom_high, top_high = ys_max
    west, east = xs_min[0], xs_max[-1]
    die_x, die_y = die
    channels = {
        "west_strip": (0.0, 0.0, west, die_y),
        "east_strip": (east, 0.0, die_x, die_y),
        "north": (west, top_high, east, die_y),
        "center": (west, bottom_high, east, top_low),
        "south": (west, 0.0, east, bottom_low),
    }
    for column in range(3):
        channels[f"top_gap_{column}"] = (xs_max[column], top_low, xs_min[column + 1], top_high)
        channels[f"bottom_gap_{column}"] = (xs_max[column], bottom_low, xs_min[column + 1], bottom_high)
    return channels


def channel_of(channels, x, y):
    for name, (x0, y0, x1, y1) in channels.items():
        if x0 <= x < x1 and y0 <= y < y1:
            return name
    return None


def route_lengths(walkers, die, sources):
    """Manhattan route length from the nearest source to every point of the die, on a grid whose cells
    inside a walker are closed: a metal-only wire below V3 cannot cross a walker."""
    columns = int(die[0] / ENGINE_GRID_UM) + 1
    rows = int(die[1] / ENGINE_GRID_UM) + 1
    closed = bytearray(columns * rows)
    for x0, y0, x1, y1 in walkers:
        for row in range(max(0, int(y0 / ENGINE_GRID_UM) + 1), min(rows, int(y1 / ENGINE_GRID_UM) + 1)):
            if not y0 < row * ENGINE_GRID_UM < y1:
                continue
            for column in range(max(0, int(x0 / ENGINE_GRID_UM) + 1), min(columns, int(x1 / ENGINE_GRID_UM) + 1)):
                if x0 < column * ENGINE_GRID_UM < x1:
                    closed[row * columns + column] = 1

    def cell(x, y):
        return (min(rows - 1, max(0, round(y / ENGINE_GRID_UM))) * columns
                + min(columns - 1, max(0, round(x / ENGINE_GRID_UM))))

    distance = [-1] * (columns * rows)
    queue = collections.deque()
    for x, y in sources:
        start = cell(x, y)
        if closed[start]:
            stop(f"a spare group's middle ({x:.2f}, {y:.2f}) lies inside a walker")
        if distance[start] < 0:
            distance[start] = 0
            queue.append(start)
    while queue:
        here = queue.popleft()
        column = here % columns
        steps = distance[here] + 1
        for after in (here - 1 if column else -1, here + 1 if column < columns - 1 else -1,
                      here - columns, here + columns):
            if 0 <= after < columns * rows and not closed[after] and distance[after] < 0:
                distance[after] = steps
                queue.append(after)

    def length(x, y):
        steps = distance[cell(x, y)]
        return None if steps < 0 else steps * ENGINE_GRID_UM
    return length


def port_behind_buffers(module, drivers, net):
    """The port that drives a net through buffers and an even count of inverters, if any."""
    aliases = dict(module.assigns)
    inverters = 0
    for _ in range(64):
        while net in aliases:
            net = aliases[net]
        if net in module.ports:
            return None if inverters % 2 else net
        instance = drivers.get(net)
        if instance is None or not any(fnmatch.fnmatchcase(instance.master, pattern) for pattern in CLOCK_PATH_MASTERS):
            return None
        inverters += "INV" in instance.master
        net = instance.connections.get("A", [None])[0]
    return None


def check_engine(arguments, settings):
    """The top: every top register within reach of a group's middle, counted as route length through the
    channels, no group in the particle output region or the ECO's M4 band, and every spare flop clocked
    from the clk port through buffers and inverters alone."""
    for key in ("SPARE_REACH", "PP_REGISTER_REGION", "ECO_PIN_TRACKS"):
        if key not in settings:
            stop(f"the flow settings give no {key}")
    reach_limit = float(settings["SPARE_REACH"])
    pp_width, pp_height = (float(value) for value in settings["PP_REGISTER_REGION"].split())
    track_layer = settings.get("ECO_TRACK_LAYER", "M4")
    for path in [arguments.def_path, arguments.netlist] + arguments.lef:
        if not os.path.isfile(path):
            stop(f"{path} does not exist")
    if not arguments.lef:
        stop("no LEF given")
    pitch = layer_pitch(arguments.lef, track_layer)
    if pitch is None:
        stop(f"no LEF gives the pitch of {track_layer}")
    spares = read_list(arguments.spares)
    masters, _ = check_floorplan.read_lefs(arguments.lef)
    design = check_floorplan.read_def(arguments.def_path)
    try:
        modules = netlist.read(arguments.netlist)
    except netlist.NetlistError as error:
        stop(str(error))
    if arguments.top not in modules:
        stop(f"{arguments.netlist} holds no module {arguments.top}")
    module = modules[arguments.top]
    unknown = {component["master"] for component in design["components"].values()} - set(masters)
    if unknown:
        stop(f"masters in no LEF: {', '.join(sorted(unknown)[:5])}")
    die = (check_floorplan.microns(design, design["die"][2]), check_floorplan.microns(design, design["die"][3]))

    def box(name):
        return check_floorplan.component_box(design, masters, name)

    def centre(name):
        x0, y0, x1, y1 = box(name)
        return ((x0 + x1) / 2, (y0 + y1) / 2)

    walkers = [box(name) for name, component in design["components"].items()
               if masters[component["master"]]["class"].startswith("BLOCK") and component["at"] is not None]
    channels = engine_channels(walkers, die)
    keepouts = {
        "particle output region": (die[0] - pp_width, 0.0, die[0], pp_height),
        f"{track_layer} band of the ECO": (die[0] / 2, 1.0, die[0] - 1.0, 1.0 + int(settings["ECO_PIN_TRACKS"]) * pitch),
    }
    failures = []
    notes = []

    # the list against the layout, and the keepouts
    groups = collections.defaultdict(list)
    listed = set()
    for spare in spares:
        name = spare["instance"]
        component = design["components"].get(name)
        if component is None or component["at"] is None:
            failures.append(f"{name} is listed but not placed in the layout")
            continue
        listed.add(name)
        if component["master"] != spare["kind"]:
            failures.append(f"{name} is {component['master']} in the layout, {spare['kind']} in the list")
        if component["status"] not in ("FIRM", "FIXED"):
            failures.append(f"{name} is {component['status']}, not FIRM")
        for keepout, area in keepouts.items():
            if check_floorplan.overlap(box(name), area):
                failures.append(f"{name} of group {spare['group']} stands in the {keepout}")
        # legalization may push a cell over the corner where a strip meets a channel
        where = channel_of(channels, *centre(name))
        if where is None or "gap" in where:
            failures.append(f"{name} of {spare['region']} lies in {where or 'no channel'}")
        elif where != spare["region"]:
            notes.append(f"{name} of {spare['region']} lies in {where}")
        groups[spare["group"]].append(name)
    unlisted = sorted(name for name in design["components"] if name.startswith("spare_") and name not in listed)
    if unlisted:
        failures.append(f"{len(unlisted)} spares of the layout are not listed, as {unlisted[0]}")
    if not groups:
        stop("no listed spare is placed in the layout")
    middles = {}
    for group, members in groups.items():
        points = [centre(name) for name in members]
        middles[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # reach of every top register to the nearest group's middle
    registers = [name for name, component in design["components"].items()
                 if not name.startswith("spare_")
                 and any(fnmatch.fnmatchcase(component["master"], pattern) for pattern in REGISTER_MASTERS)]
    if not registers:
        stop(f"{arguments.def_path} has no register")
    length = route_lengths(walkers, die, list(middles.values()))
    by_channel = collections.defaultdict(list)
    for name in registers:
        x, y = centre(name)
        distance = length(x, y)
        by_channel[channel_of(channels, x, y)].append((float("inf") if distance is None else distance, name))
    rows = []
    beyond_all = []
    for channel in list(channels) + [None]:
        members = by_channel.get(channel, [])
        group_count = len({spare["group"] for spare in spares if spare["region"] == channel})
        if not members:
            if channel in channels and group_count:
                rows.append((channel, group_count, 0, "-", "-", "-"))
            continue
        worst, worst_name = max(members)
        beyond = [name for distance, name in members if distance > reach_limit]
        beyond_all += [(distance, name) for distance, name in members if distance > reach_limit]
        rows.append((channel or "none", group_count, len(members), f"{worst:.1f}", worst_name,
                     "pass" if not beyond else f"FAIL ({len(beyond)} beyond)"))
    table(["channel", "groups", "registers", "worst reach (um)", "worst register", "result"], rows)
    if beyond_all:
        worst, worst_name = max(beyond_all)
        failures.append(f"{len(beyond_all)} top registers lie beyond {reach_limit:g} um of a group, "
                        f"the worst {worst_name} at {worst:.1f} um")
    notes.append(f"reach is the Manhattan route length from a register's middle to the middle of the nearest group, "
                 f"on a {ENGINE_GRID_UM} um grid that no route crosses inside a walker; limit {reach_limit:g} um")

    # clock path of every spare flop, and its scan and tie connections
    directions = {name: {pin: info["direction"] for pin, info in master["pins"].items()} for name, master in masters.items()}
    instances = {instance.name: instance for instance in module.instances}
    drivers = net_drivers(module, directions)
    if arguments.clock not in module.ports:
        stop(f"{arguments.netlist} has no port {arguments.clock}")
    flops = [spare for spare in spares if spare["kind"].startswith("SDF")]
    if not flops:
        failures.append("the list holds no spare flop")
    depths = []
    for spare in flops:
        instance = instances.get(spare["instance"])
        if instance is None:
            failures.append(f"{spare['instance']} is not in the netlist")
            continue
        path, lost = clock_path(module, directions, drivers, instance, arguments.clock)
        gates = [master for master in path if not any(fnmatch.fnmatchcase(master, pattern) for pattern in CLOCK_PATH_MASTERS)]
        inverters = sum(1 for master in path if "INV" in master)
        leaf = instance.connections.get("CLK", ["?"])[0]
        if lost:
            failures.append(f"{spare['instance']}: clock path lost, {lost}")
        elif gates:
            failures.append(f"{spare['instance']}: {', '.join(gates)} on its clock path")
        elif inverters % 2:
            failures.append(f"{spare['instance']}: {inverters} inverters on its clock path")
        if leaf != spare["clock_leaf"]:
            failures.append(f"{spare['instance']} is clocked by {leaf}, listed as {spare['clock_leaf']}")
        depths.append(len(path))
        data = drivers.get(instance.connections.get("D", [None])[0])
        if data is None or not data.master.startswith("TIELO"):
            failures.append(f"{spare['instance']}: D is not tied low")
        for pin in ("SI", "QN"):
            if not instance.connections.get(pin):
                failures.append(f"{spare['instance']}: {pin} is open, so the flop is in no scan chain")
        if port_behind_buffers(module, drivers, instance.connections.get("SE", [None])[0]) != "scan_en":
            failures.append(f"{spare['instance']}: SE does not reach scan_en through buffers and inverter pairs")
    print(f"spare flops: {len(flops)}, each clocked through {min(depths, default=0)} to {max(depths, default=0)} "
          f"buffers from {arguments.clock}")

    area = sum(masters[design["components"][name]["master"]]["size"][0] * masters[design["components"][name]["master"]]["size"][1]
               for name in listed)
    free = sum(1 for spare in spares if spare["state"] == "free")
    notes.append(f"{len(spares)} spares in {len(groups)} groups, {area:.1f} um2, {free} free")
    return finish(failures, notes)


if __name__ == "__main__":
    sys.exit(main())
