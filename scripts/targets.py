#!/usr/bin/env python3
"""Hold a routed level to the specification's targets that sign-off does not measure: Vt mix, utilization, outline and channels."""

import argparse
import fnmatch
import os
import re
import sys
import tomllib

# no byte-code cache beside the sources
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402
from report import finish, stop, table  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
PHYSICAL_MASTERS = ("TAPCELL*", "FILLER*", "DECAP*")
VT = re.compile(r"_ASAP7_75t_(L|R|SL)$")


class Collector:
    """Takes the floorplan check's results as rows of this script's table."""

    def __init__(self):
        self.rows = []
        self.failures = []
        self.failed = 0

    def report(self, ok, name, text):
        self.rows.append((name, text, "pass" if ok else "FAIL"))
        if not ok:
            self.failed += 1
            self.failures.append(f"{name}: {text}")

    def note(self, name, text):
        self.rows.append((name, text, "reported"))


def vt_counts(design, masters):
    counts = {"L": 0, "R": 0, "SL": 0}
    other = set()
    for component in design["components"].values():
        master = component["master"]
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in PHYSICAL_MASTERS):
            continue
        if masters.get(master, {}).get("class", "").startswith("BLOCK"):
            continue
        match = VT.search(master)
        if match:
            counts[match.group(1)] += 1
        else:
            other.add(master)
    return counts, other


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the level's routed DEF")
    parser.add_argument("--level", choices=sorted(check_floorplan.LEVELS), required=True)
    parser.add_argument("--config", required=True, help="the level's flow settings (make syntax)")
    parser.add_argument("--lef", action="append", default=[], help="LEF files of every master, repeated")
    parser.add_argument("--block-def", action="append", default=[], metavar="MASTER=DEF",
                        help="routed DEF of a hardened block, whose cells count in the whole level's Vt mix")
    parser.add_argument("--targets", default=os.path.join(HERE, "targets.toml"))
    arguments = parser.parse_args()

    try:
        with open(arguments.targets, "rb") as handle:
            limit = tomllib.load(handle)["vt"]["slvt_share_pct"]
    except (OSError, ValueError, KeyError) as error:
        stop(f"cannot read the SLVT limit from {arguments.targets}: {error}")
    for path in [arguments.def_file, arguments.config] + arguments.lef + [entry.split("=", 1)[-1] for entry in arguments.block_def]:
        if not os.path.isfile(path):
            stop(f"missing {path}")

    masters, sites = check_floorplan.read_lefs(arguments.lef)
    design = check_floorplan.read_def(arguments.def_file)
    settings = check_floorplan.read_config(arguments.config)
    unknown = sorted({component["master"] for component in design["components"].values()} - set(masters))
    if unknown:
        stop(f"masters in no LEF: {', '.join(unknown[:5])}")
    results = Collector()

    # Vt mix of this level, then of the whole level with its blocks
    counts, other = vt_counts(design, masters)
    if other:
        results.report(False, "Vt mix", f"standard cells of no known Vt: {', '.join(sorted(other)[:5])}")
    levels = [(arguments.level, counts)]
    whole = dict(counts)
    for entry in arguments.block_def:
        name, path = entry.split("=", 1)
        copies = sum(1 for component in design["components"].values() if component["master"] == name)
        if not copies:
            results.report(False, "Vt mix", f"no instance of {name} in {arguments.def_file}")
            continue
        block_counts, block_other = vt_counts(check_floorplan.read_def(path), masters)
        if block_other:
            results.report(False, "Vt mix", f"{name} has standard cells of no known Vt: {', '.join(sorted(block_other)[:5])}")
        levels.append((f"{name} (each of {copies})", block_counts))
        for vt, count in block_counts.items():
            whole[vt] += copies * count
    if arguments.block_def:
        levels.append((f"{arguments.level} with its blocks", whole))
    vt_rows = []
    for name, level_counts in levels:
        total = sum(level_counts.values())
        share = 100.0 * level_counts["SL"] / total if total else 100.0
        ok = total > 0 and share <= limit
        if not ok:
            results.failures.append(f"Vt mix of {name}: {share:.2f}% SLVT of {total} cells, at most {limit:g}%")
        vt_rows.append((name, total, level_counts["L"], level_counts["R"], level_counts["SL"], f"{share:.2f}",
                        "pass" if ok else "FAIL"))
    table(["level", "cells", "LVT", "RVT", "SLVT", "SLVT (%)", "result"], vt_rows)
    print()

    # utilization, outline and channels by the floorplan check's own rules and targets
    target = check_floorplan.LEVELS[arguments.level]
    blocks = [name for name, component in design["components"].items()
              if masters[component["master"]]["class"].startswith("BLOCK")]
    if arguments.level == "walker":
        check_floorplan.check_utilization(design, masters, sites, target, settings, results)
    else:
        check_floorplan.check_outline(design, masters, arguments.level, target, results, blocks)
    if not design["wires"]:
        results.report(False, "routed", f"{arguments.def_file} has no signal wires, so it is no routed level")
    table(["target", "measured", "result"], results.rows)

    notes = [f"SLVT share limit {limit:g}% of standard cells, taps, fill and decap excluded",
             "clock insertion and skew are measured flat by the flat timing check"]
    return finish(results.failures, notes)


if __name__ == "__main__":
    sys.exit(main())
