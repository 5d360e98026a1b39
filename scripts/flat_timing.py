#!/usr/bin/env python3
"""Time the engine flat, with each walker instance linked from its own netlist and parasitics, in every mode and corner."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import tomllib

# no byte-code cache beside the sources
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from report import finish, stop, table  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
SESSION = os.path.join(HERE, "flat_timing.tcl")
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def run_session(command, environment, log_path, timeout):
    try:
        with open(log_path, "w") as log:
            run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, f"ran past {timeout:g} s"
    except OSError as error:
        return None, f"did not start: {error}"
    with open(log_path) as log:
        text = log.read()
    if run.returncode != 0 or "flat done" not in text:
        errors = re.findall(r"^(?:\[ERROR.*|Error: .*)$", text, re.M)
        return None, f"stopped with {run.returncode}: {errors[0] if errors else 'no message'}"
    figures = {}
    for key in ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps"):
        match = re.search(rf"^flat {key} (\S+)$", text, re.M)
        if not match:
            return None, f"no {key} in the log"
        figures[key] = float(match.group(1))
    figures["clocks"] = {}
    for match in re.finditer(r"^flat clock (\S+) registers (\d+)(?: earliest_ps (\S+) latest_ps (\S+) latest_pin (\S+) "
                             r"earliest_pin (\S+))?$", text, re.M):
        name, count = match.group(1), int(match.group(2))
        if count == 0:
            figures["clocks"][name] = None
            continue
        figures["clocks"][name] = {"registers": count, "earliest": float(match.group(3)), "latest": float(match.group(4)),
                                   "latest_pin": match.group(5), "earliest_pin": match.group(6)}
    if not figures["clocks"]:
        return None, "no clock figures in the log"
    figures["parts"] = {(match.group(1), match.group(2)): (float(match.group(3)), float(match.group(4)))
                        for match in re.finditer(r"^flat part (\S+) (top|blocks) registers \d+ earliest_ps (\S+) "
                                                 r"latest_ps (\S+)$", text, re.M)}
    match = re.search(r"^flat unannotated_loaded_nets (\d+)(.*)$", text, re.M)
    if not match:
        return None, "no parasitic annotation count in the log"
    figures["unannotated"] = (int(match.group(1)), match.group(2).strip())
    return figures, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="{corner} stands for SS, TT or FF")
    parser.add_argument("--block", required=True, help="module of the hardened block")
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--block-spef", required=True, help="{corner} stands for SS, TT or FF")
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC")
    parser.add_argument("--corner", action="append", choices=sorted(CORNERS), help="default: every corner")
    parser.add_argument("--targets", default=os.path.join(HERE, "targets.toml"))
    parser.add_argument("--layout", required=True, help="command of the timing session, followed by its script")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=float, default=900.0, help="seconds a session")
    arguments = parser.parse_args()

    with open(arguments.targets, "rb") as handle:
        limits = tomllib.load(handle)["clock"]
    corners = arguments.corner or ["slow", "typical", "fast"]
    modes = [entry.split("=", 1) for entry in arguments.mode]

    needed = [arguments.top_netlist, arguments.block_netlist, SESSION] + [sdc for _, sdc in modes]
    for corner in corners:
        needed += [arguments.top_spef.format(corner=CORNERS[corner]), arguments.block_spef.format(corner=CORNERS[corner])]
        if not os.environ.get(f"{corner.upper()}_LIB_FILES"):
            stop(f"{corner.upper()}_LIB_FILES is not set, so the {corner} corner has no Liberty")
    missing = [path for path in needed if not os.path.isfile(path)]
    if missing:
        stop(f"missing {', '.join(missing)}")

    try:
        top = netlist.read(arguments.top_netlist).get(arguments.top)
    except netlist.NetlistError as error:
        stop(str(error))
    if top is None:
        stop(f"{arguments.top_netlist} holds no module {arguments.top}")
    instances = sorted(instance.name for instance in top.instances if instance.master == arguments.block)
    if not instances:
        stop(f"{arguments.top} holds no instance of {arguments.block}")

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    failures = []
    rows = []
    clock_rows = []
    for mode, sdc in modes:
        for corner in corners:
            environment = dict(os.environ)
            environment.update({
                "FLAT_TOP": arguments.top,
                "FLAT_LIBS": os.environ[f"{corner.upper()}_LIB_FILES"],
                "FLAT_NETLISTS": f"{arguments.block_netlist} {arguments.top_netlist}",
                "FLAT_TOP_SPEF": arguments.top_spef.format(corner=CORNERS[corner]),
                "FLAT_BLOCK_SPEF": arguments.block_spef.format(corner=CORNERS[corner]),
                "FLAT_BLOCK_INSTANCES": " ".join(instances),
                "FLAT_SDC": sdc,
                "FLAT_REPORTS": os.path.join(work, f"{mode}_{corner}"),
            })
            log_path = os.path.join(work, f"{mode}_{corner}.log")
            figures, problem = run_session(shlex.split(arguments.layout) + [SESSION], environment, log_path,
                                           arguments.timeout)
            if figures is None:
                failures.append(f"{mode} {corner}: the timing session {problem} (log {log_path})")
                rows.append((mode, corner, "-", "-", "-", "-", "FAIL"))
                continue
            ok = figures["setup_wns_ps"] >= 0 and figures["hold_wns_ps"] >= 0
            if not ok:
                failures.append(f"{mode} {corner}: setup WNS {figures['setup_wns_ps']:.1f} ps, "
                                f"hold WNS {figures['hold_wns_ps']:.1f} ps")
            count, examples = figures["unannotated"]
            if count:
                ok = False
                failures.append(f"{mode} {corner}: {count} loaded nets without parasitics, such as {examples}")
            rows.append((mode, corner, f"{figures['setup_wns_ps']:.1f}", f"{figures['setup_tns_ps']:.1f}",
                         f"{figures['hold_wns_ps']:.1f}", f"{figures['hold_tns_ps']:.1f}", "pass" if ok else "FAIL"))

            for clock, clock_figures in sorted(figures["clocks"].items()):
                if clock_figures is None:
                    failures.append(f"{mode} {corner}: clock {clock} reaches no register")
                    continue
                spread = clock_figures["latest"] - clock_figures["earliest"]
                judged = mode in limits["modes"]
                clock_ok = not judged or (clock_figures["latest"] <= limits["insertion_ps"] and spread <= limits["skew_ps"])
                if not clock_ok:
                    failures.append(f"{mode} {corner}: clock {clock} insertion {clock_figures['latest']:.1f} ps at "
                                    f"{clock_figures['latest_pin']}, spread {spread:.1f} ps down to "
                                    f"{clock_figures['earliest']:.1f} ps at {clock_figures['earliest_pin']}")
                parts = [figures["parts"].get((clock, part)) for part in ("top", "blocks")]
                clock_rows.append((mode, corner, clock, clock_figures["registers"], f"{clock_figures['earliest']:.1f}",
                                   f"{clock_figures['latest']:.1f}", f"{spread:.1f}",
                                   *(f"{part[0]:.1f} to {part[1]:.1f}" if part else "-" for part in parts),
                                   ("pass" if clock_ok else "FAIL") if judged else "reported"))

    table(["mode", "corner", "setup WNS (ps)", "setup TNS (ps)", "hold WNS (ps)", "hold TNS (ps)", "result"], rows)
    print()
    table(["mode", "corner", "clock", "registers", "earliest (ps)", "latest (ps)", "skew (ps)", "top (ps)",
           f"{arguments.block} (ps)", "result"], clock_rows)
    notes = [f"{arguments.top} from {arguments.top_netlist}, {len(instances)} instances of {arguments.block} from "
             f"{arguments.block_netlist}; limits {limits['insertion_ps']:g} ps insertion and {limits['skew_ps']:g} ps "
             f"skew in mode {', '.join(limits['modes'])}, macros' clock pins left out"]
    return finish(failures, notes)


if __name__ == "__main__":
    sys.exit(main())
