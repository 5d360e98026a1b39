#!/usr/bin/env python3
import argparse
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]

RTL = [
    "dtt_pkg.sv",
    "dtt_walker.sv",
    "dtt_node_store.sv",
    "dtt_node_ram.sv",
    "dtt_stack_ram.sv",
    "dtt_context_table.sv",
    "dtt_issue_arbiter.sv",
    "dtt_first_one.sv",
    "dtt_pair_stack.sv",
    "dtt_record_queue.sv",
    "dtt_clock_gate.sv",
    "dtt_pair_test.sv",
    "dtt_leading_zeros.sv",
]

MODELS = ["asap7_cells.sv", "fakeram_256x128.sv", "fakeram7_256x32.sv"]


def build(contexts, rtl_dir, build_dir, threads):
    work = build_dir / f"contexts_{contexts}"
    work.mkdir(parents=True, exist_ok=True)
    sources = [ROOT / "tb" / "models" / name for name in MODELS]
    sources += [rtl_dir / name for name in RTL]
    sources.append(ROOT / "tests" / "unit" / "walker" / "walker_checks.sv")
    sources.append(ROOT / "tests" / "unit" / "walker" / "tb_walker.sv")
    command = [
        "verilator", "--binary", "--timing", "--assert",
        "-j", str(threads), "--top-module", "tb_walker",
        f"-GNUM_CONTEXTS={contexts}",
        "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-Mdir", str(work), "-o", "tb_walker",
    ] + [str(path) for path in sources]
    log = work / "build.log"
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT,
                                env=dict(os.environ, MAKEFLAGS=f"-j{threads}"))
    if result.returncode != 0:
        print(f"FAIL build with {contexts} contexts, see {log}")
        return None
    return work / "tb_walker"


def run(binary, contexts, seed, random_runs):
    log = binary.parent / f"seed_{seed}.log"
    with open(log, "w") as out:
        result = subprocess.run([str(binary), f"+seed={seed}", f"+random_runs={random_runs}"],
                                stdout=out, stderr=subprocess.STDOUT, timeout=3600)
    text = log.read_text()
    passed = result.returncode == 0 and "ALL PASS" in text and "FAIL" not in text
    for line in text.splitlines():
        if line.startswith(("PASS", "FAIL", "rate", "%Error")):
            print(f"  {line}")
    print(f"{'PASS' if passed else 'FAIL'} {contexts} contexts, seed {seed} ({log})")
    return passed


def main():
    parser = argparse.ArgumentParser(description="walker unit testbench in Verilator")
    parser.add_argument("--contexts", type=int, nargs="+", default=[10, 12, 16])
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--random-runs", type=int, default=8)
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "unit_walker")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    failures = 0
    for contexts in args.contexts:
        binary = build(contexts, args.rtl.resolve(), args.build.resolve(), args.threads)
        if binary is None:
            failures += 1
            continue
        for seed in args.seeds:
            if not run(binary, contexts, seed, args.random_runs):
                failures += 1
    print("walker unit tests:", "PASS" if failures == 0 else f"{failures} FAILED")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
