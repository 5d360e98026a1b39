#!/usr/bin/env python3
"""Cell families in the fan-in cones of a block's control registers, and the spare group mix that follows."""

import argparse
import os
import re
import sys
from collections import Counter

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from report import stop, table  # noqa: E402

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "CO", "S"}
REGISTER = re.compile(r"^(S?DFF|SDF|DHL|DLL|ICG)")

# spare kinds: one of each in every group, two scan flops, and the rest by the cones' shares
KINDS = [
    ("inv", "INVx1", 1),
    ("buf", "BUFx2", 1),
    ("nand2", "NAND2x1", 1),
    ("nor2", "NOR2x1", 1),
    ("and2", "AND2x2", 1),
    ("and3", "AND3x1", 1),
    ("and4", "AND4x1", 1),
    ("and5", "AND5x1", 1),
    ("or3", "OR3x1", 1),
    ("or4", "OR4x1", 1),
    ("or5", "OR5x1", 1),
    ("nand3", "NAND3x1", 1),
    ("nor3", "NOR3x1", 1),
    ("aoi22", "AOI22x1", 1),
    ("oai22", "OAI22x1", 1),
    ("xor2", "XOR2x1", 1),
    ("xnor2", "XNOR2x1", 1),
    ("flop", "SDFHx1", 2),
]


def family(master):
    """The spare kind that stands in for a library cell, or None for cells that no spare replaces."""
    base = re.sub(r"_ASAP7_75t_\w+$", "", master)
    base = re.sub(r"(x\d+p?\d*f?|xp\d+)$", "", base)
    if base == "INV":
        return "inv"
    if base.startswith("BUF") or base.startswith("HB"):
        return "buf"
    if base in ("NAND2", "NOR2", "AND2", "XOR2", "XNOR2", "AND3", "AND4", "AND5", "OR3", "OR4", "OR5", "NAND3", "NOR3"):
        return base.lower()
    if base == "OR2":
        return "and2"
    if base in ("NAND4", "NAND5"):
        return "nand3"
    if base in ("NOR4", "NOR5"):
        return "nor3"
    if base.startswith("AO"):
        return "aoi22"
    if base.startswith("OA"):
        return "oai22"
    if base in ("HA", "FA", "MAJ", "MAJI"):
        return "xor2"
    if base.startswith("DFF") or base.startswith("SDF"):
        return "flop"
    return None


def cone_counts(module, prefixes):
    drivers = {}
    for instance in module.instances:
        for pin, bits in instance.connections.items():
            if pin in OUTPUT_PINS:
                for bit in bits:
                    drivers[bit] = instance
    aliases = dict(module.assigns)

    seen = set()
    counts = Counter()
    registers = [inst for inst in module.instances
                 if REGISTER.match(inst.master) and inst.name.split(".")[0] in prefixes]
    stack = list(registers)
    while stack:
        instance = stack.pop()
        if instance.name in seen:
            continue
        seen.add(instance.name)
        counts[instance.master] += 1
        for pin, bits in instance.connections.items():
            if pin in OUTPUT_PINS:
                continue
            for bit in bits:
                while bit in aliases:
                    bit = aliases[bit]
                driver = drivers.get(bit)
                if driver is None or driver.name in seen or REGISTER.match(driver.master):
                    continue
                if "_ASAP7_75t_" not in driver.master:
                    continue
                stack.append(driver)
    return len(registers), counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--control", nargs="+", required=True, help="instance names of the control modules")
    parser.add_argument("--group-size", type=int, default=22)
    args = parser.parse_args()

    try:
        modules = netlist.read(args.netlist)
    except (OSError, netlist.NetlistError) as error:
        stop(str(error))
    if args.top not in modules:
        stop(f"no module {args.top} in {args.netlist}")
    registers, counts = cone_counts(modules[args.top], set(args.control))
    if not registers:
        stop(f"no registers of {' '.join(args.control)} found")

    kinds = Counter()
    other = Counter()
    for master, count in counts.items():
        kind = family(master)
        if kind is None:
            other[re.sub(r"_ASAP7_75t_\w+$", "", master)] += count
        else:
            kinds[kind] += count
    gates = sum(count for kind, count in kinds.items() if kind != "flop")
    print(f"control registers and clock gates {registers}, cells in their cones {sum(counts.values())}")
    table(["kind", "cells", "share_of_gates"],
          [(kind, kinds[kind], f"{100.0 * kinds[kind] / gates:.1f}%" if kind != "flop" else "")
           for kind, _, _ in KINDS])
    if other:
        print("not replaced by a spare: " + ", ".join(f"{name} {count}" for name, count in other.most_common()))

    # the slots over one of each go to the gate kinds whose share of the cones is furthest above one cell
    mix = {kind: base for kind, _, base in KINDS}
    extra = args.group_size - sum(mix.values())
    if extra > 0:
        wanted = {kind: kinds[kind] / gates * (args.group_size - 2) - 1
                  for kind, _, base in KINDS if kind != "flop"}
        for kind in sorted(wanted, key=lambda name: -wanted[name])[:extra]:
            mix[kind] += 1
    setting = " ".join(f"{master}:{mix[kind]}" for kind, master, _ in KINDS)
    print(f"group of {sum(mix.values())} cells")
    print(f"SPARE_MIX = {setting}")


if __name__ == "__main__":
    main()
