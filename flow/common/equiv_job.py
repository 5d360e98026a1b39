#!/usr/bin/env python3
"""Write the equivalence job of a placed netlist against the RTL reference."""
import argparse

LOOSE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE, an input held in the check")
    parser.add_argument("--findings", help="findings of the reference; x or undriven values make the golden's x free")
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("libraries", nargs="+")
    args = parser.parse_args()

    kinds = set()
    if args.findings:
        with open(args.findings) as findings:
            kinds = {line.split()[0] for line in findings if line.strip()}
    constants = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.constant))

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.libraries)}",
        "mode: replace",
        f"golden_x: {'dont_care' if kinds & LOOSE_FINDINGS else 'free'}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.wall}",
        "threads: 8",
    ]
    if constants:
        lines.append(f"constants: {{{constants}}}")
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
