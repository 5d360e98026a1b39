#!/usr/bin/env python3
"""Rounds of port hold repair at the fast corner, each in a layout session of the fast corner and one
mode alone, after the repair stage: the rounds of each mode that SHIFT_HOLD_MODES names (shift when it
is unset), in its order. Each round is read at the slow corner alone in func and shift, and a round
that leaves setup below 0 (or below the reading before it, where that was already negative), that
leaves routing violations or that takes an ECO past its change limit is undone, and ends that mode's
rounds."""
import argparse
import os
import shlex
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SUFFIXES = ("odb", "def", "spef")


def copy_database(source, target):
    for suffix in SUFFIXES:
        shutil.copyfile(f"{source}.{suffix}", f"{target}.{suffix}")


def remove_database(prefix):
    for suffix in SUFFIXES:
        if os.path.exists(f"{prefix}.{suffix}"):
            os.remove(f"{prefix}.{suffix}")


def read_table(path):
    """Tab-separated lines of a session's result, by their first word; a missing file fails."""
    if not os.path.isfile(path):
        raise SystemExit(f"shift hold: {path} was not written")
    table = {}
    with open(path) as lines:
        for line in lines:
            words = line.rstrip("\n").split("\t")
            if words and words[0]:
                table.setdefault(words[0], []).append(words[1:])
    return table


def run_layout(layout, script, settings, log):
    environment = dict(os.environ, **settings)
    with open(log, "w") as output:
        status = subprocess.call(shlex.split(layout) + [script], stdout=output, stderr=subprocess.STDOUT,
                                 env=environment)
    if status:
        with open(log) as output:
            sys.stdout.write("".join(output.readlines()[-30:]))
        raise SystemExit(f"shift hold: {script} failed, see {log}")


def slow_setup(layout, prefix, label, reports, logs):
    slacks = {}
    for mode in ("func", "shift"):
        result = os.path.join(reports, f"shift_hold_{label}_setup_{mode}.tsv")
        run_layout(layout, os.path.join(HERE, "slow_setup.tcl"),
                   {"SETUP_CHECK_INPUT": prefix, "SETUP_CHECK_MODE": mode, "SETUP_CHECK_RESULT": result},
                   os.path.join(logs, f"shift_hold_{label}_setup_{mode}.log"))
        rows = read_table(result).get("setup", [])
        if len(rows) != 1 or rows[0][:2] != [mode, "slow"]:
            raise SystemExit(f"shift hold: {result} holds no setup slack of {mode} at the slow corner")
        slacks[mode] = float(rows[0][2])
    return slacks


def change_budget(path):
    """Cells that the ECO changed and its limit, from its figures."""
    if not os.path.isfile(path):
        raise SystemExit(f"shift hold: {path} does not exist")
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) == 5 and fields[0] == "cells_changed" and fields[3] == "limit":
                return int(fields[1]), int(fields[4])
    raise SystemExit(f"shift hold: no cells_changed line with a limit in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="command that runs a layout script")
    parser.add_argument("--source", required=True, help="database of the repair stage, without suffix")
    parser.add_argument("--target", required=True, help="database that this stage writes, without suffix")
    parser.add_argument("--rounds", type=int, required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--changes", help="the ECO's figures, whose change limit the rounds keep")
    args = parser.parse_args()
    if args.rounds < 1:
        raise SystemExit("shift hold: --rounds must be 1 or more")
    for suffix in SUFFIXES:
        if not os.path.isfile(f"{args.source}.{suffix}"):
            raise SystemExit(f"shift hold: {args.source}.{suffix} does not exist")
    os.makedirs(args.reports, exist_ok=True)
    os.makedirs(args.logs, exist_ok=True)

    stage = os.environ.get("LAYOUT_STAGE", "")
    terms = stage in os.environ.get("CROSSTALK_TERMS_STAGES", "").split()
    changed, limit = change_budget(args.changes) if args.changes else (0, None)
    summary = [f"stage\t{stage}\tcrosstalk_terms\t{int(terms)}"]

    trial = f"{args.target}_trial"
    remove_database(trial)
    copy_database(args.source, args.target)
    setup = slow_setup(args.layout, args.target, "round0", args.reports, args.logs)
    summary.append(f"round\t0\tkept\tsetup_func\t{setup['func']:.2f}\tsetup_shift\t{setup['shift']:.2f}")
    print(f"shift hold: before the rounds, setup at the slow corner {setup['func']:.1f} ps in func, "
          f"{setup['shift']:.1f} ps in shift")

    added = resized = 0
    modes = os.environ.get("SHIFT_HOLD_MODES", "").split() or ["shift"]
    if any(mode not in ("func", "shift") for mode in modes):
        raise SystemExit(f"shift hold: SHIFT_HOLD_MODES is {' '.join(modes)}, not func or shift or both")
    for mode in modes:
        for number in range(1, args.rounds + 1):
            # the shift rounds keep the names that they had before func rounds could run
            label = f"round{number}" if mode == "shift" else f"{mode}_round{number}"
            result = os.path.join(args.reports, f"shift_hold_{label}.tsv")
            run_layout(args.layout, os.path.join(HERE, "shift_hold.tcl"),
                       {"SHIFT_HOLD_INPUT": args.target, "SHIFT_HOLD_OUTPUT": trial, "SHIFT_HOLD_RESULT": result,
                        "SHIFT_HOLD_MODE": mode},
                       os.path.join(args.logs, f"shift_hold_{label}.log"))
            table = read_table(result)
            worst = table["worst_before"][0]
            if int(table["missed"][0][0]) == 0:
                summary.append(f"round\t{number}\tnothing missed\tworst_port\t{worst[0]}\t{worst[1]}\tmode\t{mode}")
                print(f"shift hold: {mode} round {number} finds no port under the margin, worst {float(worst[0]):.1f} ps "
                      f"({worst[1]})")
                break

            figures = {key: int(table[key][0][0]) for key in
                       ("cells_added", "cells_resized", "cells_moved", "cells_removed", "nets_rerouted", "violations")}
            after = table["worst_after"][0]
            trial_setup = slow_setup(args.layout, trial, label, args.reports, args.logs)
            reasons = []
            for setup_mode, slack in trial_setup.items():
                if slack < min(0.0, setup[setup_mode]):
                    reasons.append(f"setup {slack:.1f} ps in {setup_mode}")
            if figures["violations"]:
                reasons.append(f"{figures['violations']} routing violations")
            round_changes = figures["cells_added"] + figures["cells_resized"] + figures["cells_moved"] + figures["cells_removed"]
            if limit is not None and changed + round_changes > limit:
                reasons.append(f"{changed + round_changes} cells changed, over the limit of {limit}")

            verdict = "undone" if reasons else "kept"
            summary.append(f"round\t{number}\t{verdict}\tsetup_func\t{trial_setup['func']:.2f}\tsetup_shift\t"
                           f"{trial_setup['shift']:.2f}\tmissed\t{table['missed'][0][0]}\tworst_before\t{worst[0]}\t{worst[1]}"
                           f"\tworst_after\t{after[0]}\t{after[1]}\tcells_added\t{figures['cells_added']}"
                           f"\tcells_resized\t{figures['cells_resized']}\tnets_rerouted\t{figures['nets_rerouted']}"
                           f"\tviolations\t{figures['violations']}\tmode\t{mode}")
            print(f"shift hold: {mode} round {number} {verdict}: {table['missed'][0][0]} ports under the margin, worst "
                  f"{float(worst[0]):.1f} to {float(after[0]):.1f} ps ({after[1]}), {figures['cells_added']} cells added, "
                  f"{figures['cells_resized']} resized, {figures['nets_rerouted']} nets rerouted, setup at the slow corner "
                  f"{trial_setup['func']:.1f} ps in func, {trial_setup['shift']:.1f} ps in shift"
                  + (f" ({', '.join(reasons)})" if reasons else ""))
            if reasons:
                remove_database(trial)
                break
            for suffix in SUFFIXES:
                os.replace(f"{trial}.{suffix}", f"{args.target}.{suffix}")
            setup = trial_setup
            changed += round_changes
            added += figures["cells_added"]
            resized += figures["cells_resized"]

    summary.append(f"cells_added\t{added}")
    summary.append(f"cells_resized\t{resized}")
    if limit is not None:
        summary.append(f"cells_changed\t{changed}\tlimit\t{limit}")
    with open(os.path.join(args.reports, "shift_hold.tsv"), "w") as output:
        output.write("\n".join(summary) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
