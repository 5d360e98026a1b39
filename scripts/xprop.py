#!/usr/bin/env python3
"""Four-state simulation of the engine's RTL from an unknown start: no control output may be unknown after reset."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

# no byte-code cache beside the sources
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from report import finish, stop, table  # noqa: E402

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "xprop_tb.sv")

# signals that the testbench must report; a missing one is a miss
EXPECTED = ["core outputs in reset", "fill_ready", "root_ready", "cc_valid", "pp_valid", "hreadyout", "hresp",
            "walker busy", "walker root_ready", "walker list valids", "walker ev_done", "core phase"]
READS = ["ID", "THETA_INV2", "P2P_THRESHOLD", "STATUS", "COUNT0_LO", "COUNT0_HI"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the engine's design.json, for its RTL files")
    parser.add_argument("--model", action="append", default=[], help="model of a macro or a wrapped cell")
    parser.add_argument("--simulator", required=True, help="command, with {top} and {files} filled in here")
    parser.add_argument("--work", required=True, help="folder for the file list and the log")
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds")
    arguments = parser.parse_args()

    try:
        with open(arguments.design) as handle:
            sources = json.load(handle)["files"]
    except (OSError, ValueError, KeyError) as error:
        stop(f"cannot read the RTL files from {arguments.design}: {error}")
    missing = [path for path in sources + arguments.model + [BENCH] if not os.path.isfile(path)]
    if missing:
        stop(f"missing {', '.join(missing[:4])}")

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in arguments.model + sources + [BENCH]) + "\n")
    command = shlex.split(arguments.simulator.format(top="xprop_tb", files=file_list))
    log_path = os.path.join(work, "simulation.log")
    try:
        with open(log_path, "w") as log:
            run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout, cwd=work)
    except subprocess.TimeoutExpired:
        stop(f"the simulation ran past {arguments.timeout:g} s (log {log_path})")
    except OSError as error:
        stop(f"the simulator did not start: {error}")
    with open(log_path) as log:
        text = log.read()

    failures = []
    errors = re.findall(r"^ERROR: (\S+?):\d+: (.*)\n\s+Time: (\d+)", text, re.M)
    if errors:
        times = sorted({int(time) for _, _, time in errors})
        first = errors[0]
        failures.append(f"{len(errors)} errors from the design's assertions at {', '.join(str(t) for t in times[:6])} ps, "
                        f"the first {os.path.basename(first[0])}: {first[1]}")
    if run.returncode != 0:
        failures.append(f"the simulator exited with {run.returncode} (log {log_path})")
    if "xprop done" not in text:
        failures.append(f"the testbench did not finish (log {log_path})")
    release = re.search(r"^resets released at ([\d.]+) ns after (\d+) clk edges$", text, re.M)

    signals = {}
    pattern = r"^signal (.+?) samples (\d+) unknown (\d+) wrong (\d+) first_unknown_ns (-?[\d.]+)$"
    for match in re.finditer(pattern, text, re.M):
        signals[match.group(1)] = (int(match.group(2)), int(match.group(3)), int(match.group(4)), match.group(5))
    rows = []
    for name in EXPECTED:
        if name not in signals:
            failures.append(f"no result for {name}")
            rows.append((name, "-", "-", "-", "-", "FAIL"))
            continue
        count, unknown, wrong, first = signals[name]
        ok = count > 0 and unknown == 0 and wrong == 0
        if not ok:
            failures.append(f"{name}: {unknown} unknown and {wrong} high of {count} samples, first unknown at {first} ns")
        rows.append((name, count, unknown, wrong, first if unknown else "-", "pass" if ok else "FAIL"))
    table(["signal", "samples", "unknown", "high in reset", "first unknown (ns)", "result"], rows)

    print()
    reads = {}
    for match in re.finditer(r"^read (\S+) address (0x\w+) data (0x\w+) response (\S+) waits (\d+)( wrong)?$", text, re.M):
        reads[match.group(1)] = match.groups()
    read_rows = []
    for name in READS:
        if name not in reads:
            failures.append(f"no result for the read of {name}")
            read_rows.append((name, "-", "-", "-", "-", "FAIL"))
            continue
        _, address, data, response, waits, wrong = reads[name]
        if wrong:
            failures.append(f"read of {name}: data {data}, response {response}, {waits} wait states")
        read_rows.append((name, address, data, response, waits, "FAIL" if wrong else "pass"))
    table(["register", "address", "data", "response", "waits", "result"], read_rows)

    notes = []
    violations = re.findall(r"^(\S+): warning: violation: (.*)$", text, re.M)
    if violations:
        where, what = violations[0]
        notes.append(f"{len(violations)} violation warnings, which the log gives no time for, the first "
                     f"{os.path.basename(where)}: {what}")
    if release:
        notes.append(f"rst_n and hresetn asserted together from an unknown start and released at {release.group(1)} ns, "
                     f"after {release.group(2)} clk edges; sampled on every falling edge after that")
    else:
        failures.append("the testbench did not report the reset release")

    # the unique case of the core control reads an unknown phase until the first clk edge in reset
    known = re.search(r"^core phase known from (-?[\d.]+) ns$", text, re.M)
    if not known or float(known.group(1)) < 0:
        failures.append("the testbench did not report when the core control's phase became known")
    elif release and float(known.group(1)) > float(release.group(1)):
        failures.append(f"the core control's phase known only from {known.group(1)} ns, after the reset release")
    elif release:
        notes.append(f"the core control's phase, which its unique case selects on, known from {known.group(1)} ns, "
                     f"{float(release.group(1)) - float(known.group(1)):.3f} ns before the release")
    return finish(failures, notes)


if __name__ == "__main__":
    sys.exit(main())
