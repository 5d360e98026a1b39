#!/usr/bin/env python3
"""The crosstalk target of a level: with the layout tool's crosstalk terms, every path group meets
setup at SS in func and hold at SS and FF in func and shift, and the crossings (the path delay
group) stay within their bound. Reads the five readings that `make <level>-readings` writes; a
missing reading, group or figure fails the check. A group that misses is a listed miss where a row
of tb/pending has its key, crosstalk/LEVEL/READING/GROUP (LEVEL as sign-off names it, as in
crosstalk/engine_1000-eco/func_slow_setup/clk)."""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import crosstalk_classes  # noqa: E402
import pending  # noqa: E402

READINGS = {
    "func_slow_setup": ("func", "slow", "setup"),
    "func_slow_hold": ("func", "slow", "hold"),
    "func_fast_hold": ("func", "fast", "hold"),
    "shift_slow_hold": ("shift", "slow", "hold"),
    "shift_fast_hold": ("shift", "fast", "hold"),
}
EXPECTED_GROUPS = {"func": {"clk"}, "shift": {"scan_clk"}}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=2, action="append", metavar=("NAME", "REPORTS"), required=True,
                        help="a level's name and the folder of its readings, repeated")
    parser.add_argument("--margin", type=float, default=0.0, help="slack in ps that each group must reach")
    parser.add_argument("--pending", default=pending.DEFAULT, help="the open-item list")
    args = parser.parse_args()
    rows = pending.read(args.pending)

    failed = 0
    items = []
    for name, folder in args.level:
        for reading, (mode, corner, check) in READINGS.items():
            path = os.path.join(folder, f"reading_{reading}.tsv")
            if not os.path.isfile(path):
                print(f"FAIL {name} {reading}: {path} is missing")
                failed += 1
                continue
            header, groups, paths = crosstalk_classes.read(path)
            if (header.get("mode"), header.get("corner"), header.get("check")) != (mode, corner, check):
                print(f"FAIL {name} {reading}: the file holds {header.get('mode')} {header.get('corner')} "
                      f"{header.get('check')}")
                failed += 1
                continue
            missing = EXPECTED_GROUPS[mode] - set(groups)
            if missing:
                print(f"FAIL {name} {reading}: no group {', '.join(sorted(missing))}")
                failed += 1
            for group, (plain, without, with_terms) in sorted(groups.items()):
                if with_terms is None:
                    print(f"FAIL {name} {reading} {group}: no slack with the terms")
                    failed += 1
                    continue
                passed = with_terms >= args.margin
                text = (f"{name} {reading} {group}: {with_terms:.1f} ps with the terms "
                        f"({'-' if plain is None else f'{plain:.1f}'} ps plain), {len(paths)} paths fail")
                print(f"{'PASS' if passed else 'FAIL'} {text}")
                items.append((f"crosstalk/{name}/{reading}/{group}", passed, text))
    misses, listed, stale = pending.judge(items, rows)
    # a reading that could not be judged is a miss that no row can list
    misses += ["a reading could not be judged"] * bool(failed)
    print(f"crosstalk target: {'met' if not misses and not listed else f'{len(misses) + len(listed)} misses'}"
          f"{f', {len(listed)} of them listed' if listed else ''}")
    return pending.verdict(misses, listed, stale)


if __name__ == "__main__":
    sys.exit(main())
