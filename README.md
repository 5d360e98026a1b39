# Kasolite-DTT

Kasolite-DTT is the dual-tree traversal engine of a fast-multipole gravity accelerator.
It walks pairs of octree cells from the tree builder's root pairs, tests each pair against
the opening criterion, and writes accepted pairs to a cell-cell list and near leaf pairs
to a particle list. Eight identical walker partitions test one pair per cycle each; the
top level loads their node memories, deals out root pairs, merges their lists and holds
the AHB-Lite registers. The block is built in ASAP7 for 850 MHz at the SS corner, as the
`walker` partition (four 256x128 node macros and a 256x32 pair-stack macro each) and the
`engine` top level, in two revisions: the base and the I/O ECO.

![Routed engine](doc/images/engine_routed.png)

The routed engine (544.32 by 272.16 um) of run engine_route_12 at commit 582fa59: eight
walkers in two rows of four, the bottom row mirrored, the clock and fill trunk along the
center channel, and the list mergers in the north and south channels and the east strip.
Placement views with the macros outlined are in `doc/images/engine_placed.png` and
`doc/images/walker_placed.png`, and the routed walker in `doc/images/walker_routed.png`.

## Status

The walker, the engine and the engine's ECO revision are signed off. Each gave SIGNOFF
PASS in a whole run of the machine's `signoff` command, recorded in `runs/signoff.csv`:
the walker in run walker_signoff_6 (commit c78fd2e), on a walker rebuilt from an empty
build folder byte for byte, the engine in engine_signoff_3 (commit 582fa59) and the ECO
revision in engine_eco_signoff_2 (commit 5cda26f), both in clean clones whose build
folders held the databases that `make` built there, byte-identical to the working ones. The project's own checks (scan shift, four-state reset, flat
timing across the hierarchy, targets) pass on the signed engine. `signoff/pending` is
empty.

Release 1.0 is commit d6f1d24. The release runs (`signoff run ... --release` on the
walker, the engine and the ECO revision) passed on it in a clean clone and are recorded in
`runs/release.rst`; later commits change only documents and run records. CI passed on the
same commit in a clean clone with an empty HOME.

The RTL was frozen at commit 4aa751f. Since then only assertions were added (commit
c78fd2e), which leave both synthesized netlists byte-identical.

## Targets and results

Figures name the run that made them. Runs are listed in `runs/runs.csv` and described in
`runs/*.rst`; the whole sign-off runs are recorded in `runs/signoff.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.176 ns | walker: setup +125.6 ps, hold +9.5 ps; engine: setup +58.0 ps, hold +7.2 ps; ECO: setup +61.0 ps, hold +4.5 ps | walker_signoff_6, engine_signoff_3, engine_eco_signoff_2 |
| Fabric clock | 2.5 ns | engine: setup +516.0 ps at SS, hold +15.2 ps at FF | engine_signoff_3 |
| Shift mode at 100 MHz | 10 ns | engine: setup +5,242.6 ps, hold +7.2 ps | engine_signoff_3 |
| Clock insertion, flat, port to any register | 595 ps at every corner | 488.1 ps at SS, 383.2 TT, 329.8 FF | engine_flat_5 (582fa59) |
| Clock skew, flat | 100 ps at every corner | 42.6 ps at SS, 39.2 TT, 40.0 FF | engine_flat_5 |
| Setup and hold, flat across the hierarchy | not negative | setup +69.0 ps SS, hold +7.2 ps FF (shift +5.8 ps) | engine_flat_5 |
| Walker insertion and skew | 300 ps, 40 ps | 182 to 206 ps, 21.5 ps | walker_signoff_6 |
| Throughput | 8 tests per cycle (6.8 G tests/s) | 8.0000 tests per cycle with 16 contexts, 6.80 G tests/s | engine_signoff_3 (bench) |
| Walker outline | 13,130 to 13,380 um² | 13,227 um² (56.21% utilization) | walker_signoff_6 |
| Engine outline | at most 149,000 um², 2:1 | 148,142 um², 544.32 by 272.16 um, 2.0000:1 | engine_signoff_3 |
| Channels between walkers | at most 10 um | 9.99 um at most | engine_flat_5 (targets check) |
| SLVT share | at most 28% of cells | walker 7.1%, engine top 10.6%, whole engine 7.6% | targets check on engine_signoff_3 |
| Static IR drop | 0.75% walker, 2.25% top | walker 0.24%, engine 2.15%, ECO 2.15% | walker_signoff_6, engine_signoff_3, engine_eco_signoff_2 |
| Walker cells | 22,000 (estimate) | 19,667 at 16 contexts | walker_signoff_6 |
| Top cells | 15,000 (estimate) | 20,902 synthesized, 3,968 of them the 64-entry particle buffer | engine_signoff_3 |
| Power at TT, workload window | (none) | walker 33.7 mW; engine 274.1 mW, of which the walkers 269.9 mW | walker_signoff_6, engine_signoff_3 |
| Mutants caught | 26 of 30, 14 of 20 | engine 27 of 30 and 20 of 20; walker 29 of 30 and 17 of 20 | engine_signoff_3, walker_release_1 |
| ECO size | at most 3% of instances, no clock cell | 12 cells added and 46 resized, 0.18% of 31,356; no clock cell; pins moved 66 | engine_eco_signoff_2 |
| ECO budgets | fill inputs 50%, particle outputs 55% | held by sign-off's sdc check under the revision's own limits | engine_eco_signoff_2 |

The SRAM macros have typical-only timing views and stated power (3.5 mW and 1.0 mW a
macro), so every figure that touches them is an estimate.

## Open items

- Port-path slack in sign-off, which times the walkers by their views, is up to 1.4 ps more
  optimistic than flat timing (shift hold at FF on `hrdata[9]`, +7.2 against +5.8 ps)
  and 0.8 ps on `hclk` setup, because the port budgets count from the register at the
  mean clock arrival and flat analysis takes that mean over the walkers' registers too
  (runs/engine_closure.rst). Register paths agree to 0.1 ps, and both pass.
- Three engine mutants survive the sign-off draw (the walker's configuration load while a
  root pair is taken, which the engine's ports cannot reach, and two that RTL assertions
  now catch in simulation, since the mutant check simulates without assertions); four
  walker mutants survive for the reasons in `runs/engine_mutants.rst`.
- The particle buffer (62 entries of 64 bits) stays where placement puts it, mostly in
  the south channel and the center channel; holding it in the south-east packed it past
  what the router could reach and was dropped.
- The SRAM macros have typical-only views, so their timing carries a doubled derate and
  their power is stated, not simulated.
- No metal fill and no antenna rules are judged: the kit has neither for sign-off.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's tests, the pair-test and walker unit benches, the
sign-off command's function checks (lock, design, bench, coverage, mutants) at both
levels, the four-state reset check, the walker flow through placement with an
equivalence check of its netlist against the RTL, the floorplan check, the engine's
synthesis and the early sign-off of the engine. `make signoff` rebuilds every level and
both engine revisions to GDS from a clean checkout, runs the whole sign-off of each, one
at a time, and the project's own checks.

| Target | Builds |
|---|---|
| `make synth-walker`, `make synth-engine` | synthesized netlists |
| `make walker-place`, `walker-cts`, `walker-route`, `walker-final`, `walker-gds`, `walker-views` | walker stages, GDS and views |
| `make engine-place`, `engine-cts`, `engine-route`, `engine-final`, `engine-gds`, `engine-views` | engine stages, GDS and views |
| `make eco-final`, `eco-gds`, `eco-views` | the ECO revision on the base's database |
| `make views` | hand-off views of the walker and both engine revisions |
| `make walker-signoff`, `engine-signoff`, `eco-signoff` | whole sign-off of a level or revision |
| `make checks` | scan shift, four-state reset, flat timing, targets |
| `make signoff` | all of the above from a clean checkout |

Build results go to `build/`, which is never committed. The layout is deterministic at the
committed thread count (`NUM_CORES`, 8): a build of the engine from a clean clone gave a
byte-identical routed DEF.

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
