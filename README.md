# Kasolite-DTT

Kasolite-DTT is the dual-tree traversal engine of a fast-multipole gravity accelerator.
It walks pairs of octree cells from the tree builder's root pairs, tests each pair against
the opening criterion, and writes accepted pairs to a cell-cell list and near leaf pairs
to a particle list. Eight identical walker partitions test one pair per cycle each; the
top level loads their node memories, deals out root pairs, merges their lists and holds
the AHB-Lite registers. The block is built in ASAP7 at the SS corner in two speed grades,
850 MHz (release 1.0) and 1000 MHz (release 1.1), from the same RTL, each as the `walker`
partition (four 256x128 node macros and a 256x32 pair-stack macro each) and the `engine`
top level, in two revisions: the base and the I/O ECO.

![Routed engine](doc/images/engine_routed.png)

The routed engine (544.32 by 272.16 um) of run engine_route_12 at commit 582fa59: eight
walkers in two rows of four, the bottom row mirrored, the clock and fill trunk along the
center channel, and the list mergers in the north and south channels and the east strip.
Placement views with the macros outlined are in `doc/images/engine_placed.png` and
`doc/images/walker_placed.png`, and the routed walker in `doc/images/walker_routed.png`.
The 1000 MHz grade's pictures (`doc/images/*_1000_*.png`) come from runs walker_1000_route_2
and engine_1000_route_3 at commit acee60c; that engine has the released outline, but its pins
were not yet placed from the released plan.

## Status

Both speed grades are signed off. Each level gave SIGNOFF PASS in a whole run of the
machine's `signoff` command, recorded in `runs/signoff.csv`. The 1000 MHz levels were
signed off from a clean clone of commit 4b0655e (the walker of 4fdd7f3, the same layout),
with an empty build folder, by `make` (1000 MHz speed grade, Clean run).

| Level | Run | Commit | Setup, hold (ps) |
|---|---|---|---|
| `walker` | walker_signoff_6 | c78fd2e | +125.6, +9.5 |
| `engine` | engine_signoff_3 | 582fa59 | +58.0, +7.2 |
| `engine-eco` | engine_eco_signoff_2 | 5cda26f | +61.0, +4.5 |
| `walker_1000` | walker_1000_signoff_2 | 4fdd7f3 | +117.4, +11.6 |
| `engine_1000` | engine_1000_signoff_4 | 4b0655e | +5.1, +8.3 |
| `engine_1000-eco` | engine_1000_eco_signoff_3 | 4b0655e | +5.1, +8.3 |

The project's own checks (scan shift, four-state reset, flat timing across the hierarchy,
targets) pass on both grades' signed engines. `tb/pending` holds no row.

Release 1.0 is commit d6f1d24. Release 1.1, the 1000 MHz grade, is commit 4b0655e, the
commit of its clean sign-off; later commits change only documents and run records. The
`--release` runs of the 1000 MHz configurations were not made (Open items).

The RTL was frozen at commit 4aa751f and is the same in both grades. The 1000 MHz grade
differs in its constraints (the core period) and in layout settings of its own. The 850
MHz walker and engine netlists, and the routed DEFs of the walker, the engine and the ECO
revision, rebuilt from the current tree, are byte-identical to those of the release
(`runs/speed_grade_1000.rst`, 1000 MHz speed grade, The 850 MHz grade).

Sign-off does not judge crosstalk or signal integrity. The layout tool's crosstalk
estimate, which no sign-off check reads, puts the worst `clk` path of the 850 MHz engine
at -467.8 ps and of the signed 1000 MHz engine at -652.3 ps, against +73.8 and +34.3 ps by
plain tables. 20 nets of the 1000 MHz engine have an estimated delta larger than their
path's slack, after 94 long nets were given double spacing (1000 MHz speed grade,
Crosstalk).

## Targets and results

Figures name the run that made them. Runs are listed in `runs/runs.csv` and described in
`runs/*.rst`; the whole sign-off runs are recorded in `runs/signoff.csv`. The 850 MHz
figures are those of release 1.0.

| Target | Specification | 850 MHz grade | 1000 MHz grade |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.176 ns, 1.000 ns | walker +125.6 / +9.5 ps; engine +58.0 / +7.2 ps; ECO +61.0 / +4.5 ps (walker_signoff_6, engine_signoff_3, engine_eco_signoff_2) | walker +117.4 / +11.6 ps; engine +5.1 / +8.3 ps; ECO +5.1 / +8.3 ps (walker_1000_signoff_2, engine_1000_signoff_4, engine_1000_eco_signoff_3) |
| Fabric clock | 2.5 ns | engine setup +516.0 ps at SS, hold +15.2 ps at FF (engine_signoff_3) | within mode func's +5.1 / +8.3 ps, whose worst paths are clk's; the hclk group +514.3 ps at SS by plain tables in the crosstalk report (engine_1000_signoff_4) |
| Shift mode at 100 MHz | 10 ns | engine setup +5,242.6 ps, hold +7.2 ps (engine_signoff_3) | engine setup +5,213.8 ps, hold +8.3 ps (engine_1000_signoff_4) |
| Clock insertion, flat, port to any register or SRAM | 595 ps at every corner | 488.1 ps at SS, 383.2 TT, 329.8 FF (engine_flat_5) | 530.5 ps at SS, 429.0 TT, 378.4 FF, the same with the SRAM clock pins (engine_1000_flat_3) |
| Clock skew, flat | 100 ps at every corner | 42.6 ps at SS, 39.2 TT, 40.0 FF (engine_flat_5) | 72.9 ps at SS, 72.9 TT, 78.3 FF, the same with the SRAM clock pins (engine_1000_flat_3) |
| Setup and hold, flat across the hierarchy | not negative | setup +69.0 ps SS, hold +7.2 ps FF (engine_flat_5) | setup +21.8 ps SS, hold +8.3 ps FF (shift +2.9 ps) (engine_1000_flat_3) |
| Walker insertion and skew | 300 ps, 40 ps | 182 to 206 ps, 21.5 ps (walker_signoff_6) | 188 to 209 ps, 21.4 ps (walker_1000_route_2) |
| Throughput | 8 tests per cycle; 6.8 and 8.0 G tests/s | 8.0000 tests per cycle with 16 contexts, 6.80 G tests/s (engine_signoff_3) | 8.0000 tests per cycle, 8.00 G tests/s (engine_1000_signoff_4) |
| Walker outline | 56% utilization within one point | 13,227 um², 56.21% (walker_signoff_6) | 13,292 um², 56.54% (walker_1000_signoff_1) |
| Engine outline | at most 149,000 um², 2:1 | 148,142 um², 544.32 by 272.16 um, 2.0000:1 (engine_signoff_3) | the same, and the released pin plan pin for pin (engine_1000_signoff_4) |
| Channels between walkers | at most 10 um | 9.99 um at most (engine_flat_5) | 9.99 um at most (targets check, engine_1000_flat_3) |
| SLVT share | at most 28% of cells | walker 7.1%, engine top 10.6%, whole engine 7.6% | walker 6.9%, engine top 19.9%, whole engine 8.8% (targets check, engine_1000_flat_3) |
| Static IR drop | 0.75% walker, 2.25% top | walker 0.24%, engine 2.15%, ECO 2.15% | walker 0.31%, engine 1.84%, ECO 1.84% (engine_1000_signoff_4, engine_1000_eco_signoff_3) |
| Walker cells | 22,000 (estimate) | 19,667 synthesized at 16 contexts | 19,867 synthesized |
| Top cells | 15,000 (estimate) | 20,902 synthesized, 3,968 of them the 64-entry particle buffer | 20,962 synthesized |
| Power at TT, workload window | (none) | walker 33.7 mW; engine 274.1 mW | walker 39.7 mW; engine 322.6 mW |
| Mutants caught | 26 of 30, 14 of 20 | engine 27 of 30 and 20 of 20; walker 29 of 30 and 17 of 20 | engine 27 of 30 and 20 of 20; walker 29 of 30 and 17 of 20 |
| ECO size | at most 3% of instances, no clock cell | 12 added and 46 resized, 0.18% of 31,356; no clock cell (engine_eco_signoff_2) | 21 cells changed (7 added, 14 resized), 0.06% by sign-off's count; no clock cell (engine_1000_eco_signoff_3) |
| ECO budgets | fill inputs 50%, particle outputs 55% | held by sign-off's sdc check under the revision's own limits | the same; the check fails on the base's constraints (eco1000_sdc_base) |

The SRAM macros have typical-only timing views and stated power (3.5 and 1.0 mW a macro at
850 MHz, 4.12 and 1.18 mW at 1000 MHz), so every figure that touches them is an estimate.

## Open items

- Crosstalk is not judged by sign-off, and the layout tool's estimate is far below the
  slack of both grades (above). In the signed 1000 MHz engine 20 nets, none of the 94 spaced
  ones, keep an estimated delta larger than their path's slack; shielding was not
  available and spacing more nets was not tried.
- The `--release` runs of walker_1000, engine_1000 and engine_1000-eco were not made, and
  one `make signoff` of both grades in one run from an empty build folder was not made in the
  time left. The 1000 MHz grade was signed off and checked from a clean clone, in two make
  calls of about 16 and 48 minutes, and the 850 MHz grade's netlists and routed DEFs were shown byte-identical to the
  release instead of being signed off again.
- The flat check reads the base engine only, so neither ECO revision has been timed flat.
- Hierarchical and flat port timing count the port budgets from different means: sign-off
  takes the mean over the top's registers, the flat check over the walkers' registers too.
  At 1000 MHz both pass on the signed engine, but on an earlier layout an output missed flat
  hold by 0.2 ps that sign-off read at +50.7 ps (1000 MHz speed grade, Flat timing).
- Three engine mutants survive the sign-off draw at both grades (the walker's configuration
  load while a root pair is taken, which the engine's ports cannot reach, and two that RTL
  assertions catch in simulation, since the mutant check simulates without assertions);
  walker survivors are explained in the engine mutant record.
- The particle buffer (64 entries of 61 bits) stays where placement puts it, mostly in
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
synthesis and the early sign-off of the engine, then the 1000 MHz walker's testbench at
1.0 ns, its flow through placement with its equivalence check and floorplan check, and the
1000 MHz engine's synthesis and early sign-off. `make signoff` rebuilds every level and
both engine revisions of both grades to GDS from a clean checkout, runs the whole sign-off
of each, one at a time, and the project's own checks of each grade;
`make signoff SIGNOFF_FLAGS=--release` holds every run to the release bars.

A grade is chosen with `GRADE=850` (the default) or `GRADE=1000` on make's command line;
the 1000 MHz results go to folders ending in `_1000`, and its settings over the 850 MHz ones
stand in `flow/walker/config_1000.mk` and `flow/engine/config_1000.mk`.

| Target | Builds |
|---|---|
| `make synth-walker`, `make synth-engine` | synthesized netlists |
| `make walker-place`, `walker-cts`, `walker-route`, `walker-final`, `walker-gds`, `walker-views` | walker stages, GDS and views |
| `make engine-place`, `engine-cts`, `engine-route`, `engine-final`, `engine-gds`, `engine-views` | engine stages, GDS and views |
| `make eco-final`, `eco-gds`, `eco-views` | the ECO revision on the base's database |
| `make views`, `make views-grade` | hand-off views of the walker and both engine revisions, of both grades or of one |
| `make walker-signoff`, `engine-signoff`, `eco-signoff` | whole sign-off of a level or revision |
| `make engine-crosstalk`, `eco-crosstalk` | the layout tool's crosstalk estimate of a routed engine |
| `make checks` | scan shift, four-state reset, flat timing, targets |
| `make signoff-grade` | all of the above for one grade |
| `make signoff` | both grades from a clean checkout |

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
- `runs/`: the run table and records; the 1000 MHz grade in `runs/speed_grade_1000.rst`
