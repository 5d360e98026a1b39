# Kasolite-DTT

Kasolite-DTT is the dual-tree traversal engine of a fast-multipole gravity accelerator.
It walks pairs of octree cells from the tree builder's root pairs, tests each pair against
the opening criterion, and writes accepted pairs to a cell-cell list and near leaf pairs
to a particle list. Eight identical walker partitions test one pair per cycle each; the
top level loads their node memories, deals out root pairs, merges their lists and holds
the AHB-Lite registers. The block is built in ASAP7 for 850 MHz at the SS corner, as the
`walker` partition (four 256x128 node macros and a 256x32 pair-stack macro each) and the
`engine` top level.

![Routed engine](doc/images/engine_routed.png)

The routed engine (544.3 by 272.2 um) from the engine flow at commit d1dcf12: eight walkers
in two rows of four, the bottom row mirrored, the clock and fill trunk along the center
channel, and the list mergers in the north and south channels and the east strip.
The routed walker alone is in `doc/images/walker_routed.png`.

## Targets and results

Figures name the run that made them; runs are listed in `runs/runs.csv` and described in
`runs/*.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.176 ns | walker: setup +125.6 ps, hold +9.5 ps; engine: setup +19.7 ps, hold +9.3 ps | walker_signoff_5 (e597868), engine_signoff_1 (d1dcf12) |
| Fabric clock | 2.5 ns | met in the engine's run (setup and hold in every mode and corner) | engine_signoff_1 |
| Shift mode at 100 MHz | 10 ns | walker +5,565 ps, engine +5,199 ps setup; hold as in func | both runs |
| Walker clock insertion and skew | 300 ps, 40 ps | 182 to 206 ps, 21.5 ps | walker_signoff_5 |
| Engine clock insertion, flat | 595 ps | 523.5 ps at SS | flat_timing check on engine_signoff_1 |
| Engine clock skew, flat | 100 ps | **123.1 ps at SS** (91.3 TT, 77.8 FF), open | flat_timing check |
| Hold, flat across the hierarchy | 0 ps | **-25.5 ps at SS, -14.2 ps at FF**, open | flat_timing check |
| Throughput | 8 tests per cycle (6.8 G tests/s) | 8.0000 tests per cycle with 16 contexts, 6.80 G tests/s | engine bench, workload run, 4aa751f |
| Walker utilization | 56% within one point | 56.21% | walker_signoff_5 |
| SLVT share | at most 28% of cells | walker 7.1%, engine top 15.5%, whole engine 8.7% | targets check |
| Static IR drop | 0.75% walker, 2.25% top | walker 0.22%, engine 2.15% | both runs |
| Walker cells | 22,000 (estimate) | 19,667 at 16 contexts | walker_signoff_5 |
| Top cells | 15,000 (estimate) | 21,067 synthesized, 3,968 of them the 64-entry particle buffer | engine_signoff_1 |
| Outline | 2:1, walkers in two rows of four | 544.3 by 272.2 um, 2.0000:1 | targets check |
| Channels between walkers | at most 10 um | 9.99 um at most | targets check |
| Power at TT, workload window | (none) | walker 33.7 mW, engine 274.9 mW (270 of it in the SRAM macros, from their stated 3.5 and 1.0 mW) | both runs |
| Sign-off | SIGNOFF PASS at every level | walker: SIGNOFF PASS; engine: FAIL, misses listed in `signoff/pending` | both runs |

The SRAM macros have typical-only timing views and stated power, so every figure that
touches them is an estimate.

## Status

The walker is signed off: its whole sign-off run gave SIGNOFF PASS on commit e597868
with the bench of 1da8bb6. The engine is not signed off. Its first whole run passed every
timing, layout, deck, power and IR check, and failed on unlisted zero bits, crossing
entries, port buffers and the figure record. The zero bits and crossings are now listed
and `scan_out` is timed against `hclk`, which the crossing, sdc, constrained and
exception checks passed on their own; the port buffers need a new engine layout, and the
engine has not had a second whole run. Flat timing across the hierarchy misses the
100 ps skew target and hold by the figures above. Each open item stands in
`signoff/pending`.

The I/O ECO revision (`eco/`, `make eco-signoff`) is a scripted stage on the base
database: the 66 particle-list pins moved to the eastern half of the south edge, 63 of
45,358 engine cells resized or moved (0.14% against 3%), no clock cell touched, the
walkers unchanged. Its whole run (engine_eco_signoff_1) passed the frozen, equivalence,
timing, layout, deck, power and IR checks, with the particle outputs at +146.6 ps and the
fill inputs at +196.8 ps at SS under the new budgets, and failed the base's port-buffer
and record items, so it is not signed off either. The sign-off command's sdc check holds
the ECO's constraints to the locked 40% and 45% budgets and does not enforce the tighter
50% and 55% ones; `make eco-budgets` stands in for that check.
The RTL is frozen at commit 4aa751f (Kasolite-DTT specification, RTL freeze).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's tests, the pair-test and walker unit benches, the
sign-off command's function checks (lock, design, bench, coverage, mutants) at both
levels, the four-state reset check, the walker flow through placement with an
equivalence check of its netlist against the RTL, the floorplan check, the engine's
synthesis and the early sign-off of the engine. `make signoff` rebuilds both levels to
GDS and runs the whole sign-off and the project's own checks.

| Target | Builds |
|---|---|
| `make synth-walker`, `make synth-engine` | synthesized netlists |
| `make walker-place`, `walker-cts`, `walker-route`, `walker-final`, `walker-gds`, `walker-views` | walker stages, GDS and views |
| `make engine-place`, `engine-cts`, `engine-route`, `engine-final`, `engine-views` | engine stages and views |
| `make walker-signoff`, `make engine-signoff` | whole sign-off of a level |
| `make checks` | scan shift, four-state reset, flat timing, targets |

Build results go to `build/`, which is never committed.

## Tools

The project needs the machine's `signoff` command (the project's sign-off), Verilator,
Yosys, OpenROAD and OpenSTA, KLayout, Python 3.11 with pytest, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. Synthesis, layout, simulation and equivalence
run on the tools named in `tools/README.rst`, which also gives their versions and the
step that each one runs.

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, registers, phases and resets
- `doc/design_review.rst`: faults found in the plan and their fixes
- `doc/integration.rst`: views and notes for chip integration
- `runs/`: the run table and records
