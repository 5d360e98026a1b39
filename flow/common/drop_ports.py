#!/usr/bin/env python3
"""Copy a flat netlist with some output ports of its top turned into inner wires."""
import re
import sys


def drop_ports(text, names):
    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(name) + r"\s*;", re.MULTILINE)
        text, found = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {name};", text, count=1)
        if not found:
            sys.exit(f"no output port {name}")
        header = re.compile(r"(module\s+\w+\s*\()(.*?)(\);)", re.DOTALL)
        module = header.search(text)
        ports = [port.strip() for port in module.group(2).split(",")]
        kept = [port for port in ports if port and port != name]
        text = text[:module.start(2)] + ", ".join(kept) + text[module.end(2):]
    return text


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_ports.py IN.v OUT.v PORT..")
    source, target, names = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as netlist:
        text = netlist.read()
    with open(target, "w") as netlist:
        netlist.write(drop_ports(text, names))


if __name__ == "__main__":
    main()
