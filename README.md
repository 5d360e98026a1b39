# Kasolite-DTT

Kasolite-DTT is the dual-tree traversal engine of a fast-multipole gravity accelerator.
It walks pairs of octree cells from the tree builder's root pairs, tests each pair against
the opening criterion, and writes accepted pairs to a cell-cell list and near leaf pairs
to a particle list. Eight identical walker partitions test one pair per cycle each; the
top level loads their node memories, deals out root pairs, merges their lists and holds
the AHB-Lite registers. The block is built in ASAP7 for 850 MHz at the SS corner, as the
`walker` partition (four 256x128 node macros and a 256x32 pair-stack macro each) and the
`engine` top level.

![Routed walker](doc/images/walker_routed.png)

The routed walker partition (118.9 by 111.2 um), from the walker flow at commit e597868.
The node macros stand in two facing pairs along the inner edge (bottom), the stack macro
ends the row, and the logic band lies along the outer edge.

## Targets and results

Figures name the run that made them; runs are listed in `runs/runs.csv` and described in
`runs/*.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.176 ns | walker: setup +125.6 ps, hold +9.5 ps (FF) | walker_signoff_5, e597868 |
| Fabric clock | 2.5 ns | engine not yet routed | |
| Walker clock insertion and skew | 300 ps, 40 ps | 182 to 206 ps, 21.5 ps | walker_signoff_5 |
| Engine clock insertion and flat skew | 595 ps, 100 ps | engine not yet routed | |
| Throughput | 8 tests per cycle (6.8 G tests/s) | 8.0000 tests per cycle with 16 contexts | engine bench, workload run, 4aa751f |
| Walker utilization | 56% within one point | 56.21% | walker_signoff_5 |
| SLVT share | at most 28% of cells | walker 6.5% | walker_signoff_5 |
| Static IR drop | 0.75% walker, 2.25% top | walker 0.22% | walker_signoff_5 |
| Walker cells | 22,000 (estimate) | 19,667 at 16 contexts | walker_signoff_5 |
| Top cells | 15,000 (estimate) | 11,065 before the merge buffer | engine trial synthesis |
| Outline | 2:1, walkers in two rows of four | 2.0000:1 on the trial floorplan | engine floorplan trial |
| Channels between walkers | at most 10 um | 9.94 to 9.99 um on the trial floorplan | engine floorplan trial |
| Sign-off | SIGNOFF PASS at every level | walker: SIGNOFF PASS; engine: not yet run | walker_signoff_5 |

## Status

The walker is signed off: its whole sign-off run gave SIGNOFF PASS. The engine is not yet
signed off: its layout and whole sign-off run are in progress, and the I/O ECO revision
is in progress. The RTL is frozen at commit 4aa751f (Kasolite-DTT specification, RTL freeze).
The design is therefore not yet signed off.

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
