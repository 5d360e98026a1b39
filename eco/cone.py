#!/usr/bin/env python3
"""Fan-in cones of changed registers in a new netlist, written as edits for the base database."""

import argparse
import gzip
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import netlist  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC|SDFH|SDFL)")


def liberty_outputs(paths):
    """Output pins of every Liberty cell, and the cells that hold state."""
    outputs = {}
    state = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        cells = list(re.finditer(r"\bcell\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", text))
        for number, cell in enumerate(cells):
            name = cell.group(1)
            end = cells[number + 1].start() if number + 1 < len(cells) else len(text)
            body = text[cell.end():end]
            pins = re.findall(r"\bpin\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{\s*[^{}]*?direction\s*:\s*\"?(\w+)", body)
            outputs[name] = {pin for pin, direction in pins if direction == "output"}
            if re.search(r"\b(ff|latch|statetable|memory)\s*\(", body):
                state.add(name)
    return outputs, state


def top_module(modules, name):
    if name not in modules:
        raise SystemExit(f"cone: no module {name}")
    return modules[name]


def drivers(module, outputs):
    """Net bit to (instance, pin) for every driven bit; ports are their own drivers."""
    driven = {}
    for port in module.ports:
        if module.directions.get(port) == "input":
            for bit in module.bits(port):
                driven[bit] = ("port", port)
    for instance in module.instances:
        if instance.master not in outputs:
            raise SystemExit(f"cone: no Liberty cell {instance.master} ({instance.name})")
        for pin, bits in instance.connections.items():
            if pin in outputs[instance.master]:
                for bit in bits:
                    driven[bit] = (instance, pin)
    return driven


def cone_of(module, register, driven, state):
    """Cells between the register's D pin and registers, ports or constants."""
    found = [instance for instance in module.instances if instance.name == register]
    if len(found) != 1:
        raise SystemExit(f"cone: register {register} found {len(found)} times in the new netlist")
    start = found[0].connections.get("D")
    if not start or len(start) != 1:
        raise SystemExit(f"cone: register {register} has no single D connection")
    cells, inputs, seen = [], {}, set()
    pending = list(start)
    while pending:
        bit = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit.startswith("1'b"):
            inputs[bit] = ("constant", bit)
            continue
        if bit not in driven:
            raise SystemExit(f"cone: net {bit} in the cone of {register} has no driver")
        source, pin = driven[bit]
        if source == "port" or source.master in state:
            inputs[bit] = (source if source == "port" else source.name, pin)
            continue
        if source not in cells:
            cells.append(source)
            for input_pin, bits in source.connections.items():
                if input_pin not in state and input_pin not in {"VDD", "VSS"}:
                    pending.extend(bits)
    return start[0], cells, inputs


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--base", required=True, help="netlist of the base layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--register", action="append", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    outputs, state = liberty_outputs(args.lib)
    new = top_module(netlist.read(args.netlist), args.top)
    base = top_module(netlist.read(args.base), args.top)
    base_names = {instance.name: instance for instance in base.instances}
    driven = drivers(new, outputs)

    lines, report = [], []
    index = 0
    for register in args.register:
        if register not in base_names:
            raise SystemExit(f"cone: register {register} is not in the base netlist")
        output, cells, inputs = cone_of(new, register, driven, state)
        names = {}
        for bit in sorted({bit for cell in cells for bits in cell.connections.values() for bit in bits}):
            if bit in inputs:
                continue
            names[bit] = f"leaf_net_{index}_{len(names)}"
        lines.append(f"leaf_register {tcl_word(register)} {names[output] if output in names else ''}")
        for bit, (source, pin) in sorted(inputs.items()):
            if source == "constant":
                raise SystemExit(f"cone: constant {bit} in the cone of {register}; the script places no tie cells")
            if source != "port" and source not in base_names:
                raise SystemExit(f"cone: {source} drives the cone of {register} but is not in the base netlist")
            kind = "port" if source == "port" else "pin"
            where = bit if source == "port" else f"{source}/{pin}"
            lines.append(f"leaf_input {kind} {tcl_word(where)} {names.get(bit, '')}".rstrip())
            names[bit] = (kind, where)
        for count, cell in enumerate(cells):
            pins = []
            for pin, bits in sorted(cell.connections.items()):
                if len(bits) != 1:
                    raise SystemExit(f"cone: pin {cell.name}/{pin} has {len(bits)} bits")
                target = names[bits[0]]
                if isinstance(target, tuple):
                    pins.append(f"{pin} {{{target[0]} {tcl_word(target[1])}}}")
                else:
                    pins.append(f"{pin} {{net {target}}}")
            lines.append(f"leaf_cell leaf_cell_{index}_{count} {cell.master} {{{' '.join(pins)}}}")
        report.append(f"cone of {register}: {len(cells)} cells, {len(inputs)} inputs")
        for cell in cells:
            report.append(f"  {cell.master} {cell.name}")
        for bit, (source, pin) in sorted(inputs.items()):
            report.append(f"  input {bit} from {source}/{pin}" if source != "port" else f"  input {bit} from port")
        index += 1

    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")


if __name__ == "__main__":
    main()
