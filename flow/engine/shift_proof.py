#!/usr/bin/env python3
"""Prove that the registers named by the shift mode's hold exceptions do not sample D in shift.

Every endpoint must be a scan flop whose SE pin is driven from the scan_en port through buffers
alone, the mode must hold scan_en at 1 by case analysis, and the flop's next state, as its Liberty
gives it, must not depend on D while SE is 1.
"""
import argparse
import fnmatch
import gzip
import itertools
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        return source.read()


def exception_pins(sdc_text):
    """Pin patterns after -to in each set_false_path -hold of the mode's SDC."""
    patterns = []
    for statement in re.sub(r"\\\n", " ", sdc_text).splitlines():
        statement = statement.strip()
        if not statement.startswith("set_false_path") or "-hold" not in statement.split():
            continue
        found = re.search(r"-to\s+\[get_pins\s+\{([^}]*)\}\]", statement)
        if not found:
            sys.exit(f"a hold exception has no -to [get_pins {{...}}]: {statement}")
        patterns += found.group(1).split()
    return patterns


def holds_scan_enable(sdc_text):
    return re.search(r"^\s*set_case_analysis\s+1\s+\[get_ports\s+\{?scan_en\}?\]", sdc_text, re.MULTILINE) is not None


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances as name: (cell, {pin: net}), and assignments as net: net."""
    text = read_text(path)
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    assigns = {}
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        found = re.match(r"assign (\S+) = (\S+)$", statement)
        if found:
            assigns[unescape(found.group(1))] = unescape(found.group(2))
            continue
        found = re.match(r"(\w+) (\\\S+|\w+) \((.*)\)$", statement)
        if not found or found.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {pin: unescape(net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", found.group(3))}
        instances[unescape(found.group(2))] = (found.group(1), pins)
    return instances, assigns


def next_state_functions(liberty_texts):
    """next_state of the ff group of each cell, with the names of its internal states."""
    functions = {}
    for text in liberty_texts:
        for found in re.finditer(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = found.group(1)
            body = text[found.end():found.end() + 200000]
            ff = re.search(r"ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{[^}]*next_state\s*:\s*\"([^\"]+)\"", body)
            following = re.search(r"cell\s*\(", body)
            if ff and (following is None or ff.start() < following.start()):
                functions[name] = ff.group(3)
    return functions


def evaluate(expression, values):
    python = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("'", "")
    python = re.sub(r"\b(\w+)\b", lambda match: match.group(1) if match.group(1) in ("not", "and", "or")
                    else str(values[match.group(1)]), python)
    return eval(python, {"__builtins__": {}})


def ignores_data(expression):
    """Whether the next state is the same for D = 0 and D = 1 whenever SE is 1."""
    names = sorted(set(re.findall(r"\b[A-Za-z]\w*\b", expression)) - {"D", "SE"})
    for values in itertools.product((False, True), repeat=len(names)):
        setting = dict(zip(names, values), SE=True)
        if evaluate(expression, dict(setting, D=False)) != evaluate(expression, dict(setting, D=True)):
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="the shift mode's SDC")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files of the scan flops")
    parser.add_argument("netlist")
    args = parser.parse_args()

    sdc_text = read_text(args.sdc)
    if not holds_scan_enable(sdc_text):
        sys.exit(f"{args.sdc} does not hold scan_en at 1")
    patterns = exception_pins(sdc_text)
    if not patterns:
        sys.exit(f"{args.sdc} has no hold exception")

    instances, assigns = read_netlist(args.netlist)
    functions = next_state_functions(read_text(path) for path in args.lib)
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q", "GCLK"):
                drivers[net] = (name, cell)

    def from_scan_enable(net):
        for _ in range(64):
            net = assigns.get(net, net)
            if net == "scan_en":
                return True
            driver = drivers.get(net)
            if driver is None or not driver[1].startswith("BUF"):
                return False
            net = instances[driver[0]][1].get("A")
        return False

    failures = []
    proved = 0
    for pattern in patterns:
        if "/" not in pattern or not pattern.endswith("/D"):
            failures.append(f"{pattern}: the exception must end on D pins")
            continue
        matched = [name for name in instances if fnmatch.fnmatchcase(name, pattern[:-2])]
        if not matched:
            failures.append(f"{pattern}: matches no instance")
        for name in matched:
            cell, pins = instances[name]
            if cell not in functions:
                failures.append(f"{name}: {cell} is not a flop of the Liberty files given")
            elif not ignores_data(functions[cell]):
                failures.append(f"{name}: {cell} samples D while SE is 1 ({functions[cell]})")
            elif not from_scan_enable(pins.get("SE", "")):
                failures.append(f"{name}: SE is not driven from scan_en through buffers alone")
            else:
                proved += 1

    for failure in failures:
        print(failure)
    print(f"{proved} endpoints of {len(patterns)} patterns proved, {len(failures)} failures")
    sys.exit(1 if failures or not proved else 0)


if __name__ == "__main__":
    main()
