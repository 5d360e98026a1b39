#!/usr/bin/env python3
"""Sort the paths that fail a crosstalk reading into the classes of the plan's section "Signal
integrity of the top", and give each class its paths, stages, span, long stages' deltas and its
worst slack with the terms, without them and by plain tables.

Reads the tab-separated files that the layout stage's reading writes (reading_<mode>_<corner>_<check>.tsv).
A file without its header, a line that does not parse, or a path without stages makes the script fail.
"""
import argparse
import re
import sys

CLASSES = [
    "crossing bundles",
    "engine cc_ready and pp_ready",
    "scan_in feeds",
    "ready nets into the walkers",
    "fill broadcast",
    "particle merge stages and buffer",
    "cell-cell lanes",
    "root dispatcher and configuration",
    "reset",
    "others",
]

WALKER_PIN = re.compile(r"^u_walker_\d+/([a-z_0-9]+)")


def classify(start, end, group):
    """The class of one path, by its group, its start and its end."""
    names = (start, end)
    if group == "path delay" and not start.startswith("rst_n"):
        return "crossing bundles"
    if start in ("cc_ready", "pp_ready"):
        return "engine cc_ready and pp_ready"
    if start.startswith("scan_in"):
        return "scan_in feeds"
    match = WALKER_PIN.match(end)
    if match and match.group(1) in ("cc_ready", "pp_ready"):
        return "ready nets into the walkers"
    pins = [m.group(1) for m in (WALKER_PIN.match(n) for n in names) if m]
    if any(n.startswith("u_fill_broadcast") for n in names) or any(p.startswith("fill_") for p in pins) \
            or start.startswith("fill_"):
        return "fill broadcast"
    if any(n.startswith("u_pp_merge") for n in names) or any(p.startswith("pp_") for p in pins) \
            or end.startswith("pp_"):
        return "particle merge stages and buffer"
    if any(n.startswith("u_cc_merge") for n in names) or any(p.startswith("cc_") for p in pins) \
            or end.startswith("cc_"):
        return "cell-cell lanes"
    if any(n.startswith(("u_root_dispatch", "u_core_control")) for n in names) \
            or any(p.startswith(("root_", "cfg_")) for p in pins) or start.startswith("root_"):
        return "root dispatcher and configuration"
    if any(n.startswith(("u_reset_tree", "rst_n")) for n in names) or any(p == "rst" for p in pins):
        return "reset"
    return "others"


def number(text):
    return None if text == "-" else float(text)


def read(path):
    header = None
    groups = {}
    paths = []
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "#reading":
                header = dict(field.split("=", 1) for field in fields[1:])
            elif kind == "group" and len(fields) == 5:
                groups[fields[1]] = [number(value) for value in fields[2:]]
            elif kind == "path" and len(fields) == 7:
                paths.append({"end": fields[1], "start": fields[2], "group": fields[3],
                              "with": number(fields[4]), "without": number(fields[5]),
                              "plain": number(fields[6]), "stages": []})
            elif kind == "stage" and len(fields) == 5 and paths:
                paths[-1]["stages"].append({"net": fields[1], "pin": fields[2], "delta": float(fields[3]),
                                            "span": float(fields[4])})
            else:
                sys.exit(f"{path}:{line_number}: line not understood: {line.rstrip()}")
    if header is None:
        sys.exit(f"{path}: no reading header")
    if header.get("truncated") != "0":
        sys.exit(f"{path}: the reading was cut short at {header.get('paths')} paths")
    if int(header["paths"]) != len(paths):
        sys.exit(f"{path}: header gives {header['paths']} paths, file holds {len(paths)}")
    for entry in paths:
        if not entry["stages"]:
            sys.exit(f"{path}: path to {entry['end']} has no stages")
    return header, groups, paths


def worst(values):
    values = [v for v in values if v is not None]
    return min(values) if values else None


def text(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("readings", nargs="+")
    parser.add_argument("--long", type=float, default=40.0, help="span in um from which a stage counts as long")
    parser.add_argument("--examples", type=int, default=0, help="list this many worst paths of each class")
    args = parser.parse_args()

    for reading in args.readings:
        header, groups, paths = read(reading)
        print(f"## {reading}: mode {header['mode']}, corner {header['corner']}, {header['check']}; "
              f"{len(paths)} paths fail with the terms; scan_in held quiet: {header.get('quiet_ports', '0')} ports")
        print(f"{'group':24s} {'plain':>8s} {'aim_off':>8s} {'aim_on':>8s}")
        for group, values in sorted(groups.items()):
            print(f"{group:24s} " + " ".join(f"{text(v):>8s}" for v in values))
        by_class = {name: [] for name in CLASSES}
        for entry in paths:
            by_class[classify(entry["start"], entry["end"], entry["group"])].append(entry)
        print(f"{'class':36s} {'paths':>6s} {'stages':>7s} {'long':>5s} {'span_um':>8s} {'delta_long_ps':>14s} "
              f"{'worst_on':>9s} {'worst_off':>9s} {'worst_plain':>11s}")
        for name in CLASSES:
            entries = by_class[name]
            if not entries:
                continue
            stages = [stage for entry in entries for stage in entry["stages"]]
            long_stages = [stage for stage in stages if stage["span"] >= args.long]
            # a net's stage counts once, at its largest delta
            long_nets = {}
            for stage in long_stages:
                long_nets[stage["net"]] = max(long_nets.get(stage["net"], -1e9), stage["delta"])
            deltas = sorted(long_nets.values())
            delta_text = "-" if not deltas else f"{deltas[0]:.0f}..{deltas[-1]:.0f}"
            span = max(stage["span"] for stage in stages)
            per_path = max(len(entry["stages"]) for entry in entries)
            print(f"{name:36s} {len(entries):6d} {per_path:7d} {len(long_nets):5d} {span:8.1f} {delta_text:>14s} "
                  f"{text(worst(e['with'] for e in entries)):>9s} {text(worst(e['without'] for e in entries)):>9s} "
                  f"{text(worst(e['plain'] for e in entries)):>11s}")
            for entry in sorted(entries, key=lambda e: e["with"])[:args.examples]:
                largest = max(entry["stages"], key=lambda s: s["delta"])
                print(f"    {text(entry['with'])} {entry['start']} -> {entry['end']}: {len(entry['stages'])} stages, "
                      f"largest delta {largest['delta']:.1f} ps on {largest['net']} ({largest['span']:.1f} um)")
        print()


if __name__ == "__main__":
    main()
