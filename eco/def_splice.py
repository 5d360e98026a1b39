#!/usr/bin/env python3
"""Put the routed nets of one DEF into another in place of their unrouted entries."""

import argparse
import re
import sys

NET_START = re.compile(r"^\s*-\s+(\S+)")


def net_entries(lines):
    """Index of the NETS section's lines and each net's entry (first line, last line)."""
    start = next((number for number, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((number for number, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None or end < start:
        raise SystemExit("splice: no NETS section")
    entries = {}
    number = start + 1
    while number < end:
        match = NET_START.match(lines[number])
        if not match:
            raise SystemExit(f"splice: line {number + 1} starts no net: {lines[number][:60]!r}")
        first = number
        while not lines[number].rstrip().endswith(";"):
            number += 1
            if number >= end:
                raise SystemExit(f"splice: net {match.group(1)} has no end")
        entries[match.group(1)] = (first, number)
        number += 1
    return entries


def pins(entry_lines):
    """The connections of a net entry, which both files must share."""
    text = " ".join(line.strip() for line in entry_lines)
    head = text.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def via_metals(tech_lef, def_text):
    """Lower and upper metal of every via of the technology LEF and of the DEF's VIAS section,
    and the routing layers in order."""
    with open(tech_lef) as handle:
        text = handle.read()
    routing = re.findall(r"^\s*LAYER\s+(\S+)\s*$\s*TYPE\s+ROUTING\s*;", text, re.M)
    found = {}
    for via in re.finditer(r"^\s*VIA\s+(\S+)(.*?)^\s*END\s+\1", text, re.M | re.S):
        metals = sorted({layer for layer in re.findall(r"^\s*LAYER\s+(\S+)\s*;", via.group(2), re.M) if layer in routing},
                        key=routing.index)
        if len(metals) == 2:
            found[via.group(1)] = tuple(metals)
    match = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", def_text, re.M | re.S)
    if match:
        for entry in re.split(r";\s*\n", match.group(1)):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            metals = sorted({layer for layer in re.findall(r"\+\s*RECT\s+(\S+)", entry) if layer in routing}, key=routing.index)
            listed = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", entry)
            if listed:
                metals = sorted({listed.group(1), listed.group(2)}, key=routing.index)
            if len(metals) == 2:
                found[words[1]] = tuple(metals)
    return found, routing


def upper_statements(entry_lines, top, vias, routing):
    """The statements of a net's wiring on layers above top, vias from top upward included."""
    text = " ".join(line.strip() for line in entry_lines)
    wiring = text.split("+ ROUTED", 1)
    if len(wiring) != 2:
        return []
    limit = routing.index(top)
    found = []
    for statement in re.split(r"\s+NEW\s+", wiring[1].strip().rstrip(";").strip()):
        words = statement.split()
        layer = words[0]
        if layer not in routing:
            raise SystemExit(f"splice: cannot read {statement!r}")
        via = next((word for word in words[1:] if word in vias), None)
        if routing.index(layer) > limit or (via and routing.index(vias[via][0]) >= limit):
            found.append(statement)
    return found


def junction_cover(statements, layer, box):
    """The branch's statements less its wire along the kept segment that it joins: the router
    draws wire over the junction pin, which the kept segment already holds, so such wire is
    dropped or cut back to the segment's end."""
    x0, y0, x1, y1 = box
    vertical = y1 - y0 > x1 - x0
    half = (x1 - x0) // 2 if vertical else (y1 - y0) // 2
    line = (x0 + x1) // 2 if vertical else (y0 + y1) // 2
    low, high = (y0 + half, y1 - half) if vertical else (x0 + half, x1 - half)
    kept, cut = [], 0
    for statement in re.split(r"\s+NEW\s+", statements):
        words = statement.split()
        points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)\s*\)", statement)
        if not (len(points) == 2 and len(words) == 9 and words[0] == layer):
            kept.append(statement)
            continue
        start = (int(points[0][0]), int(points[0][1]))
        end = (start[0] if points[1][0] == "*" else int(points[1][0]), start[1] if points[1][1] == "*" else int(points[1][1]))
        across, along = (0, 1) if vertical else (1, 0)
        if start[across] != line or end[across] != line:
            kept.append(statement)
            continue
        first, last = sorted((start[along], end[along]))
        if last <= low or first >= high:
            kept.append(statement)
            continue
        cut += 1
        for piece in ((first, low), (high, last)):
            if piece[0] < piece[1]:
                a = [0, 0]
                b = [0, 0]
                a[across] = b[across] = line
                a[along], b[along] = piece
                kept.append(f"{layer} ( {a[0]} {a[1]} ) ( {b[0]} {b[1]} )")
    return " NEW ".join(kept), cut


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="DEF whose changed nets are unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session")
    parser.add_argument("--nets", required=True, help="file with a net name and its mode (route, extend or lower) a line")
    parser.add_argument("--junctions", help="file of each kept net's junctions: name, layer and box")
    parser.add_argument("--lef", required=True, help="technology LEF, for its vias")
    parser.add_argument("--top", required=True, help="highest routing layer of the change")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    modes, gained = {}, {}
    with open(args.nets) as handle:
        for line in handle:
            words = line.split()
            if words:
                modes[words[0]] = words[1] if len(words) > 1 else "route"
                gained[words[0]] = words[2:]
    if not modes:
        raise SystemExit("splice: no nets to splice")
    junctions = {}
    if args.junctions:
        with open(args.junctions) as handle:
            for line in handle:
                words = line.split()
                if words:
                    junctions.setdefault(words[0], []).append((words[1], tuple(int(word) for word in words[2:6])))
    missing = sorted(name for name, mode in modes.items() if mode == "extend" and name not in junctions)
    if missing:
        raise SystemExit(f"splice: no junction for {' '.join(missing)}")
    with open(args.patched) as handle:
        patched_text = handle.read()
    patched = patched_text.split("\n")
    vias, routing = via_metals(args.lef, patched_text)
    with open(args.routed) as handle:
        routed = handle.read().split("\n")
    patched_entries = net_entries(patched)
    routed_entries = net_entries(routed)

    replace = {}
    for name, mode in modes.items():
        if name not in patched_entries:
            raise SystemExit(f"splice: net {name} is missing from the patched DEF")
        first, last = patched_entries[name]
        old = patched[first:last + 1]
        if mode == "route":
            if name not in routed_entries:
                raise SystemExit(f"splice: net {name} is missing from the routed DEF")
            routed_first, routed_last = routed_entries[name]
            new = routed[routed_first:routed_last + 1]
            if pins(old) != pins(new):
                raise SystemExit(f"splice: net {name} connects other pins in the two DEFs")
            if any("+ ROUTED" in line for line in old):
                raise SystemExit(f"splice: net {name} is already routed in the patched DEF")
        elif mode == "extend":
            branch = f"{name}.branch"
            if branch not in routed_entries:
                raise SystemExit(f"splice: the branch of {name} is missing from the routed DEF")
            routed_first, routed_last = routed_entries[branch]
            branch_lines = routed[routed_first:routed_last + 1]
            expected = sorted([tuple(pin.rsplit("/", 1)) for pin in gained[name]] + [("PIN", f"{name}.junction")])
            if pins(branch_lines) != expected:
                raise SystemExit(f"splice: the branch of {name} connects other pins than its new ones")
            if not any("+ ROUTED" in line for line in old):
                raise SystemExit(f"splice: net {name} lost the wires it was to keep")
            wiring = " ".join(line.strip() for line in branch_lines).split("+ ROUTED", 1)
            if len(wiring) != 2:
                raise SystemExit(f"splice: the branch of {name} is unrouted")
            statements = wiring[1].strip().rstrip(";").strip()
            statements, _ = junction_cover(statements, *junctions[name][0])
            if not statements:
                raise SystemExit(f"splice: the branch of {name} has no wire off its junction")
            new = old[:-1] + [old[-1].rstrip().rstrip(";").rstrip(), f"      NEW {statements} ;"]
        elif mode == "lower":
            if name not in routed_entries:
                raise SystemExit(f"splice: net {name} is missing from the routed DEF")
            routed_first, routed_last = routed_entries[name]
            lines = routed[routed_first:routed_last + 1]
            joined = [pin for pin in pins(lines) if not (pin[0] == "PIN" and pin[1].startswith(f"{name}.junction."))]
            if joined != pins(old):
                raise SystemExit(f"splice: net {name} connects other pins in the two DEFs")
            wiring = " ".join(line.strip() for line in lines).split("+ ROUTED", 1)
            if len(wiring) != 2:
                raise SystemExit(f"splice: net {name} is unrouted in the routed DEF")
            head = old[0] if not any("+ ROUTED" in line for line in old) else None
            statements = wiring[1].strip().rstrip(";").strip()
            for layer, box in junctions.get(name, []):
                statements, _ = junction_cover(statements, layer, box)
            statements = " NEW ".join([statements] + upper_statements(old, args.top, vias, routing))
            text = " ".join(line.strip() for line in old)
            connections = text.split("+ ROUTED", 1)[0].rstrip().rstrip(";").rstrip()
            new = [f"    {connections}", f"      + ROUTED {statements} ;"]
        else:
            raise SystemExit(f"splice: net {name} has the unknown mode {mode}")
        if mode == "route" and not any("+ ROUTED" in line for line in new):
            raise SystemExit(f"splice: net {name} is unrouted in the routed DEF")
        replace[first] = (last, new)

    output = []
    number = 0
    while number < len(patched):
        if number in replace:
            last, new = replace[number]
            output.extend(new)
            number = last + 1
        else:
            output.append(patched[number])
            number += 1
    with open(args.output, "w") as handle:
        handle.write("\n".join(output))
    print(f"splice: {len(replace)} nets routed into {args.output}")


if __name__ == "__main__":
    sys.exit(main())
