#!/usr/bin/env python3
"""Layers, nets and cells in which a revised layout differs from its base, by DEF and by GDS."""

import argparse
import json
import re
import sys
from collections import defaultdict

ROUTE_WORD = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+([-\d]+))?\s*\)|RECT\s*\(\s*([-\d]+)\s+([-\d]+)\s+([-\d]+)\s+([-\d]+)\s*\)|(\S+)")


def sections(path):
    """Lines of the COMPONENTS, NETS and SPECIALNETS sections of a DEF."""
    found = defaultdict(list)
    current = None
    with open(path) as handle:
        for line in handle:
            word = line.split(" ", 1)[0].strip()
            if word in ("COMPONENTS", "NETS", "SPECIALNETS"):
                current = word
                continue
            if word == "END" and current and line.split()[1:2] == [current]:
                current = None
                continue
            if current:
                found[current].append(line.rstrip("\n"))
    for name in ("COMPONENTS", "NETS", "SPECIALNETS"):
        if name not in found:
            raise SystemExit(f"layer_diff: {path} has no {name} section")
    return found


def entries(lines):
    """Each '- name ... ;' entry joined to one string, by name."""
    result = {}
    current = []
    for line in lines:
        if line.lstrip().startswith("- ") and not current:
            current = [line.strip()]
        elif current:
            current.append(line.strip())
        if current and line.rstrip().endswith(";"):
            text = " ".join(current)
            result[text.split()[1]] = text
            current = []
    if current:
        raise SystemExit("layer_diff: an entry has no end")
    return result


def cut_layers(tech_lef):
    with open(tech_lef) as handle:
        text = handle.read()
    return set(re.findall(r"^\s*LAYER\s+(\S+)\s*$\s*TYPE\s+CUT\s*;", text, re.M))


def change_layers(tech_lef, bottom, top):
    """The routing layers from bottom to top, the cuts between them and the cut below bottom."""
    with open(tech_lef) as handle:
        text = handle.read()
    order = [match.group(1) for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$\s*TYPE\s+(?:ROUTING|CUT)\s*;", text, re.M)]
    if bottom not in order or top not in order or order.index(bottom) > order.index(top):
        raise SystemExit(f"layer_diff: {bottom} to {top} is no range of {tech_lef}'s layers")
    first = order.index(bottom)
    return set(order[max(0, first - 1):order.index(top) + 1])


def gds_numbers(tech):
    with open(tech) as handle:
        text = handle.read()
    return {name: f"{layer}/{datatype}" for name, layer, datatype in re.findall(r"'(\w+)\s*:\s*(\d+)/(\d+)'", text)}


def via_layers(lef_paths, def_paths):
    """Cut layer of every via that the LEFs or the DEFs' VIAS sections define; its metal
    enclosures are left to the comparison of the masks."""
    cuts = cut_layers(lef_paths[0])
    if not cuts:
        raise SystemExit(f"layer_diff: {lef_paths[0]} defines no cut layer")
    layers = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for via in re.finditer(r"^\s*VIA\s+(\S+)(.*?)^\s*END\s+\1", text, re.M | re.S):
            layers[via.group(1)] = sorted(set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", via.group(2), re.M)) & cuts)
    for path in def_paths:
        with open(path) as handle:
            text = handle.read()
        match = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.M | re.S)
        if not match:
            continue
        for entry in re.split(r";\s*\n", match.group(1)):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            found = re.findall(r"\+\s*RECT\s+(\S+)", entry)
            listed = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
            if listed:
                found += list(listed.groups())
            if not found:
                raise SystemExit(f"layer_diff: via {words[1]} in {path} names no layer")
            layers[words[1]] = sorted(set(found) & cuts)
    return layers


def route_items(text, via_map, special):
    """Wire pieces and vias of one net's routing, each with its layers."""
    items = set()
    for block in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s+", text)[1:]:
        block = re.split(r"\s\+\s(?!ROUTED|FIXED|COVER|SHAPE|MASK)", block)[0]
        for path in re.split(r"\bNEW\b", block):
            words = path.replace(";", " ").split()
            if not words:
                continue
            layer = words[0]
            rest = " ".join(words[1:])
            rest = re.sub(r"\+\s*SHAPE\s+\S+", "", rest)
            rest = re.sub(r"\+\s*MASK\s+\S+", "", rest)
            rest = re.sub(r"\bMASK\s+\S+", "", rest)
            width = ""
            if special:
                match = re.match(r"\s*(\d+)\s*(.*)", rest)
                if match:
                    width, rest = match.group(1), match.group(2)
            points = []
            x = y = last_via = None
            for match in ROUTE_WORD.finditer(rest):
                if match.group(1) is not None:
                    x = x if match.group(1) == "*" else int(match.group(1))
                    y = y if match.group(2) == "*" else int(match.group(2))
                    points.append((x, y))
                elif match.group(4) is not None:
                    items.add(((layer,), "rect", points[-1], tuple(int(match.group(n)) for n in range(4, 8))))
                else:
                    word = match.group(8)
                    if word in via_map:
                        items.add((tuple(via_map[word]), "via", word, points[-1]))
                        last_via = points[-1]
                    elif word in ("TAPER", "VIRTUAL") or re.fullmatch(r"\d+", word):
                        continue
                    else:
                        raise SystemExit(f"layer_diff: cannot read {word!r} in the routing of {text.split()[1]}")
            for first, second in zip(points, points[1:]):
                items.add(((layer,), "wire", width, tuple(sorted([first, second]))))
            if len(points) == 1 and last_via is None and "RECT" not in rest:
                items.add(((layer,), "point", width, points[0]))
    return items


def def_diff(base_path, revised_path, lefs):
    via_map = via_layers(lefs, [base_path, revised_path])
    base = sections(base_path)
    revised = sections(revised_path)
    report = {"cells": {}, "nets": {}, "layers": {}}

    base_cells = entries(base["COMPONENTS"])
    revised_cells = entries(revised["COMPONENTS"])
    report["cells"]["added"] = sorted(set(revised_cells) - set(base_cells))
    report["cells"]["removed"] = sorted(set(base_cells) - set(revised_cells))
    report["cells"]["changed"] = sorted(name for name in set(base_cells) & set(revised_cells)
                                        if base_cells[name] != revised_cells[name])

    layers = defaultdict(set)
    changed_nets = {}
    for section, special in (("NETS", False), ("SPECIALNETS", True)):
        base_nets = entries(base[section])
        revised_nets = entries(revised[section])
        for name in sorted(set(base_nets) | set(revised_nets)):
            if base_nets.get(name) == revised_nets.get(name):
                continue
            old = route_items(base_nets.get(name, ""), via_map, special)
            new = route_items(revised_nets.get(name, ""), via_map, special)
            if old == new:
                continue
            touched = set()
            for item in old ^ new:
                touched.update(item[0])
            for layer in touched:
                layers[layer].add(name)
            changed_nets[name] = sorted(touched)
    report["nets"] = changed_nets
    report["layers"] = {layer: len(names) for layer, names in sorted(layers.items())}
    return report


def gds_diff(base_path, revised_path):
    import klayout.db as db
    base = db.Layout()
    base.read(base_path)
    revised = db.Layout()
    revised.read(revised_path)
    if base.dbu != revised.dbu:
        raise SystemExit("layer_diff: the GDS files differ in their database unit")
    found = {}
    keys = {(info.layer, info.datatype) for layout in (base, revised) for info in layout.layer_infos()}
    for layer, datatype in sorted(keys):
        regions = []
        for layout in (base, revised):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(index)))
        difference = regions[0] ^ regions[1]
        if not difference.is_empty():
            found[f"{layer}/{datatype}"] = {"polygons": difference.count(), "area_um2": round(difference.area() * base.dbu ** 2, 6)}
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--revised-def", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEFs that define the vias of both DEFs")
    parser.add_argument("--base-gds")
    parser.add_argument("--revised-gds")
    parser.add_argument("--bottom", help="lowest routing layer of the change")
    parser.add_argument("--top", help="highest routing layer of the change")
    parser.add_argument("--tech", help="KLayout technology file whose layer map numbers the GDS layers")
    parser.add_argument("--nets", help="file of the nets that the change meant to route")
    parser.add_argument("--json", help="report file")
    args = parser.parse_args()

    report = def_diff(args.base_def, args.revised_def, args.lef)
    if bool(args.base_gds) != bool(args.revised_gds):
        raise SystemExit("layer_diff: give both GDS files or neither")
    if args.base_gds:
        report["gds"] = gds_diff(args.base_gds, args.revised_gds)

    allowed, gds_allowed = set(), set()
    if bool(args.bottom) != bool(args.top):
        raise SystemExit("layer_diff: give both --bottom and --top or neither")
    if args.bottom:
        allowed = change_layers(args.lef[0], args.bottom, args.top)
        print(f"layers the change may alter: {' '.join(sorted(allowed))}")
        if args.base_gds:
            if not args.tech:
                raise SystemExit("layer_diff: --tech is needed to number the GDS layers")
            numbers = gds_numbers(args.tech)
            missing = sorted(layer for layer in allowed if layer not in numbers)
            if missing:
                raise SystemExit(f"layer_diff: {args.tech} maps no GDS layer for {' '.join(missing)}")
            gds_allowed = {numbers[layer] for layer in allowed}

    failures = []
    for kind in ("added", "removed", "changed"):
        for name in report["cells"][kind]:
            failures.append(f"cell {name} {kind}")
    for layer, count in report["layers"].items():
        print(f"def layer {layer}: {count} nets differ")
        if allowed and layer not in allowed:
            failures.append(f"def layer {layer} changed")
    if "gds" in report:
        for layer, figures in report["gds"].items():
            print(f"gds layer {layer}: {figures['polygons']} polygons, {figures['area_um2']} um2 differ")
            if args.bottom and layer not in gds_allowed:
                failures.append(f"gds layer {layer} changed")
    print(f"nets whose wiring differs: {len(report['nets'])}")
    if args.nets:
        with open(args.nets) as handle:
            meant = {line.split()[0] for line in handle if line.strip()}
        extra = sorted(set(report["nets"]) - meant)
        report["unplanned_nets"] = extra
        for name in extra:
            failures.append(f"net {name} changed outside the change")
        print(f"of them outside the change's list: {len(extra)}")
    report["failures"] = failures
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(report, handle, indent=1, sort_keys=True)
    for failure in failures:
        print(f"FAIL {failure}")
    print("layer_diff: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
