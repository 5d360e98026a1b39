#!/usr/bin/env python3
"""Run the engine testbench once for each run of a design file and judge every run."""

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

BENCH_TOP = "dtt_engine_tb"


def run_name(plusargs: str) -> str:
    match = re.search(r"\+test=(\S+)", plusargs)
    return match.group(1) if match else plusargs.split()[0].lstrip("+")


def failing_lines(text: str) -> list[str]:
    lines = [line for line in text.splitlines()
             if line.startswith(("ERROR", "BENCH FAIL", "%Error")) or "$error" in line]
    return lines[:8]


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design file whose bench plusargs and clock are used")
    parser.add_argument("--rtl", required=True, help="folder of the RTL files")
    parser.add_argument("--tb", required=True, help="folder of the testbench and its models")
    parser.add_argument("--cases", help="case folder given as +cases, in place of any in the design file")
    parser.add_argument("--simulator", required=True, help="command, with {top} and {files} filled in here")
    parser.add_argument("--work", required=True, help="folder for the file list and the logs")
    parser.add_argument("--expect-fail", nargs="*", default=[], metavar="RUN",
                        help="pass only when exactly these runs fail")
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds a run")
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.design).read_text())
    period = design["clocks"][0]["period_ns"]
    rtl, tb = Path(arguments.rtl), Path(arguments.tb)
    sources = sorted((tb / "models").glob("*.sv")) + sorted(rtl.glob("*.sv"))
    sources += [tb / "dtt_engine_if.sv", tb / "dtt_engine_tb.sv"]
    missing = [str(path) for path in sources if not path.is_file()]
    if not rtl.is_dir() or missing:
        print(f"missing sources: {', '.join(missing[:4]) or rtl}")
        return 1

    work = Path(arguments.work)
    (work / "runs").mkdir(parents=True, exist_ok=True)
    file_list = work / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in sources))
    simulator = arguments.simulator.format(top=BENCH_TOP, files=file_list)

    failed = []
    summary = []
    for plusargs in design["bench"]["plusargs"]:
        name = run_name(plusargs)

        # the simulator takes the first +cases, so the one from the design file is dropped
        if arguments.cases:
            plusargs = " ".join(word for word in plusargs.split() if not word.startswith("+cases="))
            plusargs += f" +cases={arguments.cases}"
        command = f"{simulator} {plusargs} +period_ns={period}"
        log = work / "runs" / f"{name}.log"
        start = time.monotonic()
        try:
            with open(log, "w") as out:
                out.write(f"# {command}\n")
                out.flush()
                result = subprocess.run(shlex.split(command), stdout=out, stderr=subprocess.STDOUT,
                                        timeout=arguments.timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
        text = log.read_text()
        last = text.rstrip().splitlines()[-1] if text.strip() else ""
        passed = code == 0 and "BENCH PASS" in text and not failing_lines(text)
        seconds = time.monotonic() - start
        lines = [f"{'PASS' if passed else 'FAIL'} {name} ({seconds:.1f} s, exit {code})"]
        if not passed:
            failed.append(name)
            lines += [f"    {line}" for line in failing_lines(text) or [last]]
        lines += [f"    {line}" for line in text.splitlines() if line.startswith("FIGURE")]
        print("\n".join(lines), flush=True)
        summary += lines

    expected = sorted(arguments.expect_fail)
    if expected:
        verdict = sorted(failed) == expected
        summary.append(f"failed runs: {', '.join(failed) or 'none'}; expected to fail: {', '.join(expected)}")
    else:
        verdict = not failed
    summary.append(f"runs: {len(design['bench']['plusargs']) - len(failed)} pass, {len(failed)} fail")
    summary.append("LEAF BENCH " + ("AS EXPECTED" if verdict else "NOT AS EXPECTED"))
    (work / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary[-3 if expected else -2:]))
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
