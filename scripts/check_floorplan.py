#!/usr/bin/env python3
"""Hold a placed or routed DEF and its flow settings to the floorplan and scan targets of its level."""

import argparse
import fnmatch
import re
import sys

# targets of each level, from the specification's floorplan, layer and scan rules
LEVELS = {
    "walker": {
        "layers": ("M2", "M6"),
        "chains": 4,
        "utilization": (56.0, 1.0),
        "macro_channel": 14.0,
        "edges": [
            ("inner", ["clk", "rst", "fill_*", "root_*", "cfg_*", "busy", "ev_*", "scan_*"]),
            ("outer", ["cc_*", "pp_*"]),
        ],
    },
    "engine": {
        "layers": ("M2", "M7"),
        "chains": 16,
        "walkers": 8,
        "walker_channel": 10.0,
        "end_strip": 19.0,
        "edge_channel": 12.0,
        "aspect": 2.0,
        "edges": [
            ("west", ["clk", "rst_n", "hclk", "hresetn", "fill_*", "root_*", "h*", "scan_*"]),
            ("east", ["cc_*", "pp_*"]),
            ("east_south", ["pp_*"]),
        ],
    },
}
EDGE_NAMES = {"inner": "south", "outer": "north"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
FILL_MASTERS = ("FILLER*", "FILLERxp5*", "DECAP*")
BUFFER_MASTERS = ("BUF*", "INV*", "HB*", "CKINV*")
SYNCHRONIZER_MASTERS = ("DFFASRHQN",)


class Results:
    def __init__(self):
        self.failed = 0

    def report(self, ok, name, text):
        if not ok:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")

    def note(self, name, text):
        print(f"note {name}: {text}")


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        master = None
        pin = None
        site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"class": "", "size": (0.0, 0.0), "pins": {}}
                    masters[words[1]] = master
                elif words[0] == "SITE" and master is None:
                    site = words[1]
                elif words[0] == "SIZE" and site is not None and master is None:
                    sites[site] = (float(words[1]), float(words[3]))
                    site = None
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    master["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and master is not None and masters.get(words[1]) is master:
                    master = None
    return masters, sites


def statements(handle):
    """DEF statements of a section, joined up to their semicolon."""
    text = []
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END "):
            return
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"units": None, "die": None, "components": {}, "pins": {}, "rows": [], "nets": {},
              "wires": [], "special_layers": {}}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] == "ROW":
                x, y = float(words[3]), float(words[4])
                count_x, count_y = int(words[7]), int(words[9])
                step_x = float(words[11]) if len(words) > 11 else 0.0
                design["rows"].append((words[2], x, y, count_x, count_y, step_x))
            elif words[0] == "COMPONENTS":
                for statement in statements(handle):
                    match = re.match(r"- (\S+) (\S+)", statement)
                    place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                    if match:
                        design["components"][match.group(1)] = {
                            "master": match.group(2),
                            "status": place.group(1) if place else "UNPLACED",
                            "at": (float(place.group(2)), float(place.group(3))) if place else None,
                            "orientation": place.group(4) if place else None,
                        }
            elif words[0] == "PINS":
                for statement in statements(handle):
                    match = re.match(r"- (\S+)", statement)
                    if not match:
                        continue
                    use = re.search(r"\+ USE (\S+)", statement)
                    place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
                    layer = re.search(r"\+ LAYER (\S+)", statement)
                    design["pins"][match.group(1)] = {
                        "use": use.group(1) if use else "SIGNAL",
                        "at": (float(place.group(2)), float(place.group(3))) if place else None,
                        "layer": layer.group(1) if layer else None,
                    }
            elif words[0] == "SPECIALNETS":
                for statement in statements(handle):
                    match = re.match(r"- (\S+)", statement)
                    if match:
                        layers = set(re.findall(r"(?:ROUTED|NEW) (\S+) ", statement))
                        design["special_layers"][match.group(1)] = layers
            elif words[0] == "NETS":
                for statement in statements(handle):
                    match = re.match(r"- (\S+)", statement)
                    if not match:
                        continue
                    routing = statement.find("+ ROUTED")
                    head = statement if routing < 0 else statement[:routing]
                    connections = re.findall(r"\( (\S+) (\S+) \)", head)
                    design["nets"][match.group(1)] = connections
                    if routing >= 0:
                        design["wires"].append((match.group(1), statement[routing:]))
    if design["units"] is None or design["die"] is None:
        raise SystemExit(f"{path}: not a DEF with units and a die area")
    return design


def microns(design, value):
    return value / design["units"]


def component_box(design, masters, name):
    component = design["components"][name]
    width, height = masters[component["master"]]["size"]
    x, y = (microns(design, value) for value in component["at"])
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def pin_edge(design, pin):
    x, y = (microns(design, value) for value in pin["at"])
    die = [microns(design, value) for value in design["die"]]
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def matches(name, patterns):
    base = name.split("[")[0]
    return any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns)


def check_outline(design, masters, level, target, results, blocks):
    die = [microns(design, value) for value in design["die"]]
    width, height = die[2] - die[0], die[3] - die[1]
    if level == "engine":
        aspect = width / height
        results.report(abs(aspect - target["aspect"]) <= 0.01 * target["aspect"], "outline",
                       f"{width:.3f} x {height:.3f} um, {aspect:.4f}:1 against {target['aspect']:g}:1")
        walkers = [name for name in blocks if masters[design["components"][name]["master"]]["class"] == "BLOCK"]
        results.report(len(walkers) == target["walkers"], "walkers", f"{len(walkers)} placed blocks")
        boxes = sorted((component_box(design, masters, name), name) for name in walkers)
        gaps = []
        for box, name in boxes:
            for other, other_name in boxes:
                if other is box:
                    continue
                same_row = min(box[3], other[3]) - max(box[1], other[1]) > 1.0
                same_column = min(box[2], other[2]) - max(box[0], other[0]) > 1.0
                if same_row and other[0] >= box[2] - 1e-6:
                    nearest = min((o for o, _ in boxes if o[0] >= box[2] - 1e-6 and
                                   min(box[3], o[3]) - max(box[1], o[1]) > 1.0), key=lambda o: o[0])
                    if nearest is other:
                        gaps.append((f"{name}|{other_name}", other[0] - box[2]))
                if same_column and other[1] >= box[3] - 1e-6:
                    nearest = min((o for o, _ in boxes if o[1] >= box[3] - 1e-6 and
                                   min(box[2], o[2]) - max(box[0], o[0]) > 1.0), key=lambda o: o[1])
                    if nearest is other:
                        gaps.append((f"{name}/{other_name}", other[1] - box[3]))
        widest = max((gap for _, gap in gaps), default=None)
        results.report(bool(gaps) and widest <= target["walker_channel"] + 1e-6, "channels",
                       f"{len(gaps)} channels between walkers, widest {widest if widest is None else round(widest, 3)} um, "
                       f"at most {target['walker_channel']:g}")
        if boxes:
            left = min(box[0] for box, _ in boxes) - die[0]
            right = die[2] - max(box[2] for box, _ in boxes)
            bottom = min(box[1] for box, _ in boxes) - die[1]
            top = die[3] - max(box[3] for box, _ in boxes)
            ok = min(left, right) >= target["end_strip"] - 1e-6 and min(bottom, top) >= target["edge_channel"] - 1e-6
            results.report(ok, "strips and edge channels",
                           f"west {left:.3f}, east {right:.3f}, south {bottom:.3f}, north {top:.3f} um, at least "
                           f"{target['end_strip']:g} at the ends and {target['edge_channel']:g} along the edges")
    else:
        results.note("outline", f"{width:.3f} x {height:.3f} um")


def check_orientations(design, masters, level, settings, results, blocks):
    die = [microns(design, value) for value in design["die"]]
    middle = (die[1] + die[3]) / 2
    wrong = []
    if level == "engine":
        for name in blocks:
            box = component_box(design, masters, name)
            want = "N" if (box[1] + box[3]) / 2 > middle else "FS"
            if design["components"][name]["orientation"] != want:
                wrong.append(f"{name} {design['components'][name]['orientation']} (inner edge needs {want})")
        results.report(bool(blocks) and not wrong, "orientations",
                       f"{len(blocks)} walkers, top row N and bottom row FS" + (": " + ", ".join(wrong) if wrong else ""))
    else:
        node = [name for name in blocks if design["components"][name]["master"].startswith("fakeram_256x128")]
        stack = [name for name in blocks if design["components"][name]["master"].startswith("fakeram7_256x32")]
        orientations = sorted(design["components"][name]["orientation"] for name in node)
        ok = len(node) == 4 and len(stack) == 1 and orientations == ["FN", "FN", "N", "N"]
        ok = ok and design["components"][stack[0]]["orientation"] == "N"
        bottom = min((component_box(design, masters, name)[1] for name in blocks), default=0.0)
        along = all(abs(component_box(design, masters, name)[1] - bottom) < 1e-3 for name in blocks)
        results.report(ok and along, "orientations",
                       f"node macros {orientations}, stack macro "
                       f"{[design['components'][name]['orientation'] for name in stack]}, "
                       f"{'all' if along else 'not all'} on the inner edge row")
        boxes = sorted(component_box(design, masters, name) for name in blocks)
        gaps = [right[0] - left[2] for left, right in zip(boxes, boxes[1:])]
        # back-to-back macros may stand a little apart for metal spacing, as long as both halos
        # cover the gap, so that no row lies in it
        halo = float(settings.get("MACRO_HALO", 0.0))
        narrow = [round(gap, 3) for gap in gaps
                  if 2 * halo + 1e-6 < gap < LEVELS["walker"]["macro_channel"] - 1e-6]
        results.report(bool(gaps) and not narrow, "macro channels",
                       f"gaps {[round(gap, 3) for gap in gaps]} um, each within the two halos "
                       f"({2 * halo:g} um) or at least {LEVELS['walker']['macro_channel']:g}")


def check_keepouts(design, masters, sites, settings, results, blocks):
    if "MACRO_HALO" not in settings:
        results.report(False, "keep-outs", "the flow's config sets no MACRO_HALO")
        return
    halo = float(settings["MACRO_HALO"])
    fences = []
    for name in blocks:
        box = component_box(design, masters, name)
        fences.append((name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)))
    rows_inside = 0
    for site, x, y, count_x, count_y, step_x in design["rows"]:
        width, height = sites.get(site, (0.0, 0.0))
        if not width:
            results.report(False, "keep-outs", f"row site {site} is in no LEF")
            return
        x, y = microns(design, x), microns(design, y)
        row = (x, y, x + count_x * microns(design, step_x or width * design["units"]), y + height * count_y)
        rows_inside += sum(1 for _, fence in fences if overlap(row, fence))
    cells_inside = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["class"].startswith("BLOCK") or component["at"] is None:
            continue
        box = component_box(design, masters, name)
        for fence_name, fence in fences:
            if overlap(box, fence):
                cells_inside.append(f"{name} by {fence_name}")
    results.report(rows_inside == 0 and not cells_inside, "keep-outs",
                   f"{len(fences)} macros with a {halo:g} um halo, {rows_inside} rows and {len(cells_inside)} cells inside"
                   + (": " + ", ".join(cells_inside[:5]) if cells_inside else ""))


def check_pins(design, level, target, results):
    die = [microns(design, value) for value in design["die"]]
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced = [name for name, pin in signal_pins.items() if pin["at"] is None]
    results.report(bool(signal_pins) and not unplaced, "pins placed",
                   f"{len(signal_pins)} signal pins, {len(unplaced)} unplaced")
    for group, patterns in target["edges"]:
        edge = EDGE_NAMES.get(group, group.split("_")[0])
        names = [name for name in signal_pins if matches(name, patterns) and signal_pins[name]["at"] is not None]
        if group == "west":
            names = [name for name in names if not matches(name, ["cc_*", "pp_*"])]
        wrong = [name for name in names if pin_edge(design, signal_pins[name]) != edge]
        if group == "east_south":
            middle = (die[1] + die[3]) / 2
            wrong += [name for name in names if microns(design, signal_pins[name]["at"][1]) > middle]
        results.report(bool(names) and not wrong, f"pin side {group}",
                       f"{len(names)} pins, {len(wrong)} elsewhere" + (": " + ", ".join(sorted(wrong)[:6]) if wrong else ""))
    everyone = [patterns for _, patterns in target["edges"]]
    stray = [name for name in signal_pins if not any(matches(name, patterns) for patterns in everyone)]
    results.report(not stray, "pin groups", f"{len(stray)} pins in no group" + (": " + ", ".join(stray[:6]) if stray else ""))


def check_layers(design, masters, level, settings, target, results, blocks):
    low, high = target["layers"]
    configured = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    results.report(configured == (low, high), "routing layers",
                   f"flow settings {configured[0]} to {configured[1]}, target {low} to {high}")
    top = LAYER_ORDER.index(high)
    above = [name for name, pin in design["pins"].items()
             if pin["use"] not in ("POWER", "GROUND") and pin["layer"] in LAYER_ORDER
             and LAYER_ORDER.index(pin["layer"]) > top]
    results.report(not above, "pin layers", f"{len(above)} signal pins above {high}")
    if not design["wires"]:
        results.note("signal wires", "none in this DEF, so only the settings and pins are judged")
        return
    too_high = set()
    over_blocks = set()
    block_boxes = [component_box(design, masters, name) for name in blocks]
    scale = 1.0 / design["units"]
    segment = re.compile(r"(?:ROUTED|NEW) (\S+)(?: \S+)? \( (-?\d+) (-?\d+)(?: -?\d+)? \) (?:\( (\S+) (\S+)(?: -?\d+)? \))?")
    for net, routing in design["wires"]:
        for layer, x1, y1, x2, y2 in segment.findall(routing):
            if layer not in LAYER_ORDER:
                continue
            if LAYER_ORDER.index(layer) > top:
                too_high.add(net)
            if level == "engine" and LAYER_ORDER.index(layer) < top:
                ax, ay = float(x1) * scale, float(y1) * scale
                bx = ax if x2 in ("", "*") else float(x2) * scale
                by = ay if y2 in ("", "*") else float(y2) * scale
                wire = (min(ax, bx), min(ay, by), max(ax, bx) + 1e-3, max(ay, by) + 1e-3)
                for box in block_boxes:
                    inner = (box[0] + 1.0, box[1] + 1.0, box[2] - 1.0, box[3] - 1.0)
                    if overlap(wire, inner):
                        over_blocks.add(net)
    results.report(not too_high, "signal wires", f"{len(too_high)} nets above {high}"
                   + (": " + ", ".join(sorted(too_high)[:5]) if too_high else ""))
    if level == "engine":
        results.report(not over_blocks, "wires over walkers",
                       f"{len(over_blocks)} nets below {high} over a walker"
                       + (": " + ", ".join(sorted(over_blocks)[:5]) if over_blocks else ""))
    power_only = [name for name, layers in design["special_layers"].items() if layers & {"M8", "M9"}]
    results.note("supply layers", f"M8 and M9 carry {', '.join(sorted(power_only)) or 'nothing'}")


def check_utilization(design, masters, sites, target, settings, results):
    rows = design["rows"]
    if not rows:
        results.report(False, "utilization", "the DEF has no rows")
        return
    left = min(microns(design, row[1]) for row in rows)
    bottom = min(microns(design, row[2]) for row in rows)
    right = max(microns(design, row[1] + row[3] * row[5]) for row in rows)
    top = max(microns(design, row[2]) + sites.get(row[0], (0.0, 0.0))[1] * row[4] for row in rows)
    core_area = (right - left) * (top - bottom)
    macro_area = 0.0
    cell_area = 0.0
    unknown = set()
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            unknown.add(component["master"])
            continue
        width, height = master["size"]
        if master["class"].startswith("BLOCK"):
            macro_area += width * height
        elif not any(fnmatch.fnmatchcase(component["master"], pattern) for pattern in FILL_MASTERS):
            cell_area += width * height
    if unknown:
        results.report(False, "utilization", f"masters in no LEF: {', '.join(sorted(unknown)[:5])}")
        return
    utilization = 100.0 * cell_area / (core_area - macro_area)
    text = (f"{utilization:.2f}% (cells {cell_area:.1f} um2 over core {core_area:.1f} less macros "
            f"{macro_area:.1f} um2)")
    if "utilization" not in target:
        results.note("utilization", text)
        return
    goal, tolerance = target["utilization"]
    if design["wires"]:
        results.report(abs(utilization - goal) <= tolerance, "utilization", f"{text}, routed target {goal:g} +- {tolerance:g}")
    else:
        growth = settings.get("ROUTED_GROWTH")
        projected = f", {utilization * float(growth):.2f}% with the flow's routed growth {growth}" if growth else ""
        results.report(utilization <= goal + tolerance, "utilization",
                       f"{text}{projected}; placed, so held below {goal + tolerance:g}, the routed figure decides")


def check_chains(design, masters, target, results):
    sink_of = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            sink_of.setdefault((owner, pin), net)

    def output_net(component, exclude_pin):
        master = masters.get(design["components"][component]["master"])
        for pin, info in (master["pins"] if master else {}).items():
            if info["direction"] == "OUTPUT" and pin != exclude_pin and (component, pin) in sink_of:
                return sink_of[(component, pin)]
        return None

    def next_elements(net, depth=0):
        found = []
        for owner, pin in design["nets"].get(net, []):
            if owner == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("port", pin))
                continue
            component = design["components"].get(owner)
            if component is None:
                continue
            master = component["master"]
            if pin == "SI" and master.startswith("SDF"):
                found.append(("flop", owner))
            elif pin.startswith("scan_in[") and masters.get(master, {}).get("class", "").startswith("BLOCK"):
                found.append(("block", (owner, pin)))
            elif depth < 40 and any(fnmatch.fnmatchcase(master, pattern) for pattern in BUFFER_MASTERS):
                after = output_net(owner, pin)
                if after:
                    found += next_elements(after, depth + 1)
        return found

    chains = 0
    broken = []
    on_chain = set()
    for name in sorted(design["pins"]):
        if not name.startswith("scan_in["):
            continue
        net = sink_of.get(("PIN", name))
        length = 0
        visited = set()
        while net is not None:
            elements = next_elements(net)
            if len(elements) != 1:
                broken.append(f"{name} after {length} elements ({len(elements)} ways on)")
                break
            kind, element = elements[0]
            if kind == "port":
                if length:
                    chains += 1
                else:
                    broken.append(f"{name} straight to {element}")
                break
            if element in visited:
                broken.append(f"{name} loops")
                break
            visited.add(element)
            length += 1
            if kind == "flop":
                on_chain.add(element)
                net = output_net(element, "SI")
            else:
                owner, pin = element
                net = sink_of.get((owner, pin.replace("scan_in", "scan_out")))
        else:
            broken.append(f"{name} ends open after {length} elements")
    scan_flops = [name for name, component in design["components"].items() if component["master"].startswith("SDF")]
    off_chain = len(set(scan_flops) - on_chain)
    results.report(chains == target["chains"] and not broken and not off_chain, "scan chains",
                   f"{chains} whole chains against {target['chains']}, {len(scan_flops)} scan flops, {off_chain} off every chain"
                   + ("; " + "; ".join(broken[:4]) if broken else ""))

    # the core reset synchronizer is the only register left out of scan, and the only one with asynchronous clear
    plain = [name for name, component in design["components"].items()
             if component["master"].startswith("DFF") and not component["master"].startswith(SYNCHRONIZER_MASTERS)]
    results.report(not plain, "scan flops", f"{len(plain)} registers without scan" + (": " + ", ".join(plain[:4]) if plain else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--config", required=True, help="the level's flow settings (make syntax)")
    parser.add_argument("--lef", action="append", default=[], help="LEF files of every master, repeated")
    arguments = parser.parse_args()

    target = LEVELS[arguments.level]
    settings = read_config(arguments.config)
    masters, sites = read_lefs(arguments.lef)
    design = read_def(arguments.def_file)
    results = Results()

    unplaced = [name for name, component in design["components"].items() if component["at"] is None]
    results.report(bool(design["components"]) and not unplaced, "placed",
                   f"{len(design['components'])} instances, {len(unplaced)} unplaced")
    missing = sorted({component["master"] for component in design["components"].values()} - set(masters))
    if missing:
        results.report(False, "views", f"masters in no LEF: {', '.join(missing[:5])}")
        return 1
    blocks = [name for name, component in design["components"].items()
              if masters[component["master"]]["class"].startswith("BLOCK")]

    check_outline(design, masters, arguments.level, target, results, blocks)
    check_orientations(design, masters, arguments.level, settings, results, blocks)
    check_keepouts(design, masters, sites, settings, results, blocks)
    check_pins(design, arguments.level, target, results)
    check_layers(design, masters, arguments.level, settings, target, results, blocks)
    check_utilization(design, masters, sites, target, settings, results)
    check_chains(design, masters, target, results)

    print(f"{arguments.level} floorplan check: {'FAIL' if results.failed else 'PASS'}, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
