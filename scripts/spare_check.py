#!/usr/bin/env python3
"""Hold a routed walker's spare cells to their reach and clock rules: every register within reach of a group in its own region, and every spare flop clocked through buffers and inverters alone."""

import argparse
import collections
import csv
import fnmatch
import os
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
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    if settings.get("SPARES", "0").strip() in ("", "0"):
        print(f"spares: none in this grade (SPARES = {settings.get('SPARES', 'unset')} in {arguments.config[-1]}), so no spare is judged")
        print("NONE")
        return 0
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
    for name, shapes in regions.items():
        sources = [(spare["x_um"], spare["y_um"]) for spare in spares if spare["region"] == name]
        members = [register for register in registers if region_of(regions, *centre(register)) == name]
        group_count = len({spare["group"] for spare in spares if spare["region"] == name})
        if not members:
            rows_out.append((name, group_count, 0, "-", "-", "no register"))
            continue
        if not sources:
            failures.append(f"{name} holds {len(members)} registers and no spare group")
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
    outside = [register for register in registers if region_of(regions, *centre(register)) is None]
    if outside:
        failures.append(f"{len(outside)} registers lie in no region, as {outside[0]}")
    table(["region", "groups", "registers", "worst reach (um)", "worst register", "result"], rows_out)
    notes.append(f"reach is the Manhattan way inside the region between cell centres to the nearest listed spare, "
                 f"on a {GRID_UM} um grid where no path of two legs stays inside; limit {reach_limit:g} um")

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
        elif leaf != spare["clock_leaf"]:
            failures.append(f"{spare['instance']} is clocked by {leaf}, listed as {spare['clock_leaf']}")
        clock_rows.append((spare["instance"], leaf, len(path), "pass" if not lost and not gates else "FAIL"))
    bad_clock = [row for row in clock_rows if row[3] != "pass"]
    print(f"spare flops: {len(clock_rows)}, each clocked through {min((row[2] for row in clock_rows), default=0)} to "
          f"{max((row[2] for row in clock_rows), default=0)} cells, {len(bad_clock)} with another cell than a buffer or inverter")
    if bad_clock:
        table(["flop", "clock net", "cells to clk", "result"], bad_clock)

    free = sum(1 for spare in spares if spare["state"] == "free")
    notes.append(f"{len(spares)} spares in {len(groups)} groups, {free} free")
    return finish(failures, notes)


if __name__ == "__main__":
    sys.exit(main())
