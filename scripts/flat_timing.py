#!/usr/bin/env python3
"""Time the engine flat, with each walker instance linked from its own netlist and parasitics, in every mode and corner."""

import argparse
import gzip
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
SPREAD = re.compile(r" earliest_ps (\S+) latest_ps (\S+) latest_pin (\S+) earliest_pin (\S+)")
PART = re.compile(r"^flat part (\S+) (top|blocks) registers (\d+) earliest_ps (\S+) latest_ps (\S+)$", re.M)

# every line of the session that starts with "flat" must be one of these
FIGURE_LINES = re.compile(r"flat (?:(?:setup|hold)_(?:wns|tns)_ps \S+|sram_cells \d+.*|sram_unclocked \d+.*"
                          r"|sram \S+ pins \d+.*|clock \S+ registers \d+.*"
                          r"|part \S+ (?:top|blocks) registers \d+ earliest_ps \S+ latest_ps \S+"
                          r"|unannotated_loaded_nets \d+.*|done)")


def memory_cells(paths):
    """Liberty cells with a memory group: the SRAMs."""
    names = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        for memory in re.finditer(r"\bmemory\s*\(", text):
            cells = re.findall(r"\bcell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text[:memory.start()])
            if cells:
                names.add(cells[-1])
    return names


def arrivals(text, kind, unit):
    """Clock arrival lines of one kind by clock, with None for a clock that reaches no pin."""
    found = {}
    for match in re.finditer(rf"^flat {kind} (\S+) {unit} (\d+)(.*)$", text, re.M):
        name, count, rest = match.group(1), int(match.group(2)), match.group(3)
        if count == 0 and not rest:
            found[name] = None
            continue
        spread = SPREAD.fullmatch(rest)
        if count == 0 or not spread:
            raise ValueError(f"left an unreadable {kind} line for clock {name}")
        found[name] = {"count": count, "earliest": float(spread.group(1)), "latest": float(spread.group(2)),
                       "latest_pin": spread.group(3), "earliest_pin": spread.group(4)}
    return found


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
    errors = re.findall(r"^(?:\[ERROR.*|Error: .*)$", text, re.M)
    if run.returncode != 0 or "flat done" not in text:
        return None, f"stopped with {run.returncode}: {errors[0] if errors else 'no message'}"
    if errors:
        return None, f"reported {len(errors)} errors, the first {errors[0]}"
    unread = [line for line in text.splitlines() if line.startswith("flat ") and not FIGURE_LINES.fullmatch(line)]
    if unread:
        return None, f"left an unreadable line: {unread[0]}"
    figures = {}
    for key in ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps"):
        match = re.search(rf"^flat {key} (\S+)$", text, re.M)
        if not match:
            return None, f"left no {key} in the log"
        try:
            figures[key] = float(match.group(1))
        except ValueError:
            return None, f"left an unreadable {key}: {match.group(1)}"
        # a mode whose constraints time nothing reports an endless slack
        if abs(figures[key]) > 1e9:
            return None, f"gives {key} {match.group(1)}, so no path was timed"
    try:
        figures["clocks"] = arrivals(text, "clock", "registers")
        figures["srams"] = arrivals(text, "sram", "pins")
    except ValueError as error:
        return None, str(error)
    if not figures["clocks"]:
        return None, "left no clock figures in the log"
    for key in ("sram_cells", "sram_unclocked"):
        match = re.search(rf"^flat {key} (\d+)(.*)$", text, re.M)
        if not match:
            return None, f"left no {key} in the log"
        figures[key] = (int(match.group(1)), match.group(2).strip())
    try:
        figures["parts"] = {(match.group(1), match.group(2)): (int(match.group(3)), float(match.group(4)),
                                                               float(match.group(5)))
                            for match in PART.finditer(text)}
    except ValueError:
        return None, "left an unreadable part line"
    if len(figures["parts"]) != len(PART.findall(text)):
        return None, "left a part line twice"
    for clock, registers in figures["clocks"].items():
        counted = sum(figures["parts"].get((clock, part), (0,))[0] for part in ("top", "blocks"))
        if registers and counted != registers["count"]:
            return None, f"splits the {registers['count']} registers of clock {clock} into {counted}"
    match = re.search(r"^flat unannotated_loaded_nets (\d+)(.*)$", text, re.M)
    if not match:
        return None, "left no parasitic annotation count in the log"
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

    try:
        with open(arguments.targets, "rb") as handle:
            limits = tomllib.load(handle)["clock"]
        insertion_limit, skew_limit, judged_modes = limits["insertion_ps"], limits["skew_ps"], limits["modes"]
    except (OSError, ValueError, KeyError) as error:
        stop(f"cannot read the clock limits from {arguments.targets}: {error}")
    corners = arguments.corner or ["slow", "typical", "fast"]
    modes = [entry.split("=", 1) for entry in arguments.mode]

    needed = [arguments.top_netlist, arguments.block_netlist, SESSION] + [sdc for _, sdc in modes]
    for corner in corners:
        needed += [arguments.top_spef.format(corner=CORNERS[corner]), arguments.block_spef.format(corner=CORNERS[corner])]
        if not os.environ.get(f"{corner.upper()}_LIB_FILES"):
            stop(f"{corner.upper()}_LIB_FILES is not set, so the {corner} corner has no Liberty")
    missing = [path for path in dict.fromkeys(needed) if not os.path.isfile(path)]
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

    # SRAMs that the flat link must find, counted in the netlists
    try:
        block = netlist.read(arguments.block_netlist).get(arguments.block)
    except netlist.NetlistError as error:
        stop(str(error))
    if block is None:
        stop(f"{arguments.block_netlist} holds no module {arguments.block}")
    memories = memory_cells(os.environ[f"{corners[0].upper()}_LIB_FILES"].split())
    top_srams = sum(instance.master in memories for instance in top.instances)
    block_srams = sum(instance.master in memories for instance in block.instances)
    srams = top_srams + len(instances) * block_srams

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

            found = figures["sram_cells"][0]
            if found != srams:
                failures.append(f"{mode} {corner}: the link found {found} SRAMs, the netlists hold {srams}")
            count, examples = figures["sram_unclocked"]
            if count:
                failures.append(f"{mode} {corner}: {count} SRAM clock pins without a clock, such as {examples}")
            clocked = sum(entry["count"] for entry in figures["srams"].values() if entry)
            if clocked < srams:
                failures.append(f"{mode} {corner}: only {clocked} of {srams} SRAM clock pins have a clock arrival")

            for clock, registers in sorted(figures["clocks"].items()):
                if registers is None:
                    failures.append(f"{mode} {corner}: clock {clock} reaches no register")
                    continue
                judged = mode in judged_modes
                clock_ok = True

                # registers with the SRAMs
                memory = figures["srams"].get(clock)
                combined = None
                if clock in figures["srams"]:
                    combined = dict(registers)
                    if memory and memory["earliest"] < registers["earliest"]:
                        combined.update(earliest=memory["earliest"], earliest_pin=memory["earliest_pin"])
                    if memory and memory["latest"] > registers["latest"]:
                        combined.update(latest=memory["latest"], latest_pin=memory["latest_pin"])
                else:
                    clock_ok = False
                    failures.append(f"{mode} {corner}: no SRAM figures for clock {clock}")

                for label, spread in (("registers", registers), ("registers and SRAMs", combined)):
                    if spread is None:
                        continue
                    skew = spread["latest"] - spread["earliest"]
                    if judged and not (spread["latest"] <= insertion_limit and skew <= skew_limit):
                        clock_ok = False
                        failures.append(f"{mode} {corner}: clock {clock}, {label}: insertion {spread['latest']:.1f} ps "
                                        f"at {spread['latest_pin']}, skew {skew:.1f} ps down to {spread['earliest']:.1f} "
                                        f"ps at {spread['earliest_pin']}")

                if combined is None:
                    sram_count = sram_insertion = sram_skew = "-"
                else:
                    sram_count = memory["count"] if memory else 0
                    sram_insertion = f"{combined['latest']:.1f}"
                    sram_skew = f"{combined['latest'] - combined['earliest']:.1f}"
                ranges = []
                for part in ("top", "blocks"):
                    found = figures["parts"].get((clock, part))
                    ranges.append(found[1:] if found else None)
                ranges.append((memory["earliest"], memory["latest"]) if memory else None)
                clock_rows.append((mode, corner, clock, registers["count"], sram_count, f"{registers['latest']:.1f}",
                                   sram_insertion, f"{registers['latest'] - registers['earliest']:.1f}", sram_skew,
                                   *(f"{part[0]:.1f} to {part[1]:.1f}" if part else "-" for part in ranges),
                                   "FAIL" if not clock_ok else "pass" if judged else "reported"))

    table(["mode", "corner", "setup WNS (ps)", "setup TNS (ps)", "hold WNS (ps)", "hold TNS (ps)", "result"], rows)
    print()
    table(["mode", "corner", "clock", "registers", "SRAMs", "insertion (ps)", "insertion with SRAMs (ps)", "skew (ps)",
           "skew with SRAMs (ps)", "top (ps)", f"{arguments.block} (ps)", "SRAMs (ps)", "result"], clock_rows)
    notes = [f"{arguments.top} from {arguments.top_netlist}, {len(instances)} instances of {arguments.block} from "
             f"{arguments.block_netlist}, with {srams} SRAMs ({', '.join(sorted(memories)) or 'no memory cells'})",
             "constraints " + ", ".join(f"{mode} {sdc}" for mode, sdc in modes),
             f"limits {insertion_limit:g} ps insertion and {skew_limit:g} ps skew in mode {', '.join(judged_modes)}, "
             f"held by the registers alone and by the registers with the SRAM clock pins"]
    return finish(failures, notes)


if __name__ == "__main__":
    sys.exit(main())
