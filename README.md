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

The 850 MHz grade is signed off as released. The 1000 MHz walker is signed off, and the
1000 MHz engine and its ECO revision gave SIGNOFF PASS on a layout whose pins did not keep
the released pin plan. Each run below is a whole run of the machine's `signoff` command,
recorded in `runs/signoff.csv`.

| Level | Run | Commit | Setup, hold (ps) |
|---|---|---|---|
| `walker` | walker_signoff_6 | c78fd2e | +125.6, +9.5 |
| `engine` | engine_signoff_3 | 582fa59 | +58.0, +7.2 |
| `engine-eco` | engine_eco_signoff_2 | 5cda26f | +61.0, +4.5 |
| `walker_1000` | walker_1000_signoff_1 | acee60c | +117.4, +11.6 |
| `engine_1000` | engine_1000_signoff_3 (route 5) | 2c66401 | +27.1, +9.0 |
| `engine_1000-eco` | engine_1000_eco_signoff_2 (route 5) | a0667dd | +37.3, +9.0 |

The 1000 MHz grade must drop into the same chip floorplan, but the engine of route 5 placed
387 of its 622 signal pins away from their released places. The engine now places every pin
from the released plan (route 7); that engine and its ECO revision are in sign-off from a
clean clone, and release 1.1 is not declared until they pass (1000 MHz speed grade, Engine).
The project's own checks (scan shift, four-state reset, flat timing across the hierarchy,
targets) passed on the 850 MHz engine and on the 1000 MHz engine of route 5. `tb/pending`
holds no row.

Release 1.0 is commit d6f1d24.

The RTL was frozen at commit 4aa751f and is the same in both grades. The 1000 MHz grade
differs in its constraints (the core period) and in layout settings of its own. The 850
MHz walker and engine netlists, and the routed DEFs of the walker, the engine and the ECO
revision, rebuilt from the current tree, are byte-identical to those of the release
(`runs/speed_grade_1000.rst`, 1000 MHz speed grade, The 850 MHz grade).

Sign-off does not judge crosstalk or signal integrity. The layout tool's crosstalk
estimate, which no sign-off check reads, puts the worst `clk` path of the 850 MHz engine
at -467.8 ps and of the 1000 MHz engine at -703.6 ps, against +73.8 and +12.1 ps by plain
tables. 45 nets of the 1000 MHz engine have an estimated delta larger than their path's
slack, after 81 long nets were given double spacing (1000 MHz speed grade, Crosstalk).

## Targets and results

Figures name the run that made them. Runs are listed in `runs/runs.csv` and described in
`runs/*.rst`; the whole sign-off runs are recorded in `runs/signoff.csv`. The 850 MHz
figures are those of release 1.0.

| Target | Specification | 850 MHz grade | 1000 MHz grade |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.176 ns, 1.000 ns | walker +125.6 / +9.5 ps; engine +58.0 / +7.2 ps; ECO +61.0 / +4.5 ps (walker_signoff_6, engine_signoff_3, engine_eco_signoff_2) | walker +117.4 / +11.6 ps; engine +27.1 / +9.0 ps; ECO +37.3 / +9.0 ps (walker_1000_signoff_1, engine_1000_signoff_3, engine_1000_eco_signoff_2) |
| Fabric clock | 2.5 ns | engine setup +516.0 ps at SS, hold +15.2 ps at FF (engine_signoff_3) | within mode func's +27.1 / +9.0 ps, whose worst paths are clk's; the hclk group +458.9 ps at SS by plain tables in the crosstalk report (engine_1000_signoff_3) |
| Shift mode at 100 MHz | 10 ns | engine setup +5,242.6 ps, hold +7.2 ps (engine_signoff_3) | engine setup +5,197.3 ps, hold +9.0 ps (engine_1000_signoff_3) |
| Clock insertion, flat, port to any register or SRAM | 595 ps at every corner | 488.1 ps at SS, 383.2 TT, 329.8 FF (engine_flat_5) | 463.7 ps at SS, 367.4 TT, 318.3 FF, the same with the SRAM clock pins (engine_1000_flat_2) |
| Clock skew, flat | 100 ps at every corner | 42.6 ps at SS, 39.2 TT, 40.0 FF (engine_flat_5) | 43.6 ps at SS, 50.8 TT, 55.5 FF, the same with the SRAM clock pins (engine_1000_flat_2) |
| Setup and hold, flat across the hierarchy | not negative | setup +69.0 ps SS, hold +7.2 ps FF (engine_flat_5) | setup +25.7 ps SS, hold +8.9 ps FF (shift +4.9 ps) (engine_1000_flat_2) |
| Walker insertion and skew | 300 ps, 40 ps | 182 to 206 ps, 21.5 ps (walker_signoff_6) | 188 to 209 ps, 21.4 ps (walker_1000_route_2) |
| Throughput | 8 tests per cycle; 6.8 and 8.0 G tests/s | 8.0000 tests per cycle with 16 contexts, 6.80 G tests/s (engine_signoff_3) | 8.0000 tests per cycle, 8.00 G tests/s (engine_1000_signoff_3) |
| Walker outline | 56% utilization within one point | 13,227 um², 56.21% (walker_signoff_6) | 13,292 um², 56.54% (walker_1000_signoff_1) |
| Engine outline | at most 149,000 um², 2:1 | 148,142 um², 544.32 by 272.16 um, 2.0000:1 (engine_signoff_3) | the same (engine_1000_signoff_3) |
| Channels between walkers | at most 10 um | 9.99 um at most (engine_flat_5) | 9.99 um at most (targets check, engine_1000_flat_2) |
| SLVT share | at most 28% of cells | walker 7.1%, engine top 10.6%, whole engine 7.6% | walker 6.9%, engine top 14.6%, whole engine 8.0% (targets check) |
| Static IR drop | 0.75% walker, 2.25% top | walker 0.24%, engine 2.15%, ECO 2.15% | walker 0.31%, engine 1.84%, ECO 1.84% |
| Walker cells | 22,000 (estimate) | 19,667 synthesized at 16 contexts | 19,867 synthesized |
| Top cells | 15,000 (estimate) | 20,902 synthesized, 3,968 of them the 64-entry particle buffer | 20,962 synthesized |
| Power at TT, workload window | (none) | walker 33.7 mW; engine 274.1 mW | walker 39.7 mW; engine 322.4 mW |
| Mutants caught | 26 of 30, 14 of 20 | engine 27 of 30 and 20 of 20; walker 29 of 30 and 17 of 20 | engine 27 of 30 and 20 of 20; walker 29 of 30 and 17 of 20 |
| ECO size | at most 3% of instances, no clock cell | 12 added and 46 resized, 0.18% of 31,356; no clock cell (engine_eco_signoff_2) | 256 cells changed (99 added, 156 resized, 1 moved), 0.90% of the placed cells by sign-off's count; no clock cell (engine_1000_eco_signoff_2) |
| ECO budgets | fill inputs 50%, particle outputs 55% | held by sign-off's sdc check under the revision's own limits | the same; the check fails on the base's constraints (eco1000_sdc_base) |

The SRAM macros have typical-only timing views and stated power (3.5 and 1.0 mW a macro at
850 MHz, 4.12 and 1.18 mW at 1000 MHz), so every figure that touches them is an estimate.

## Open items

- Crosstalk is not judged by sign-off, and the layout tool's estimate is far below the
  slack of both grades (above). In the 1000 MHz engine 45 nets keep an estimated delta
  larger than their path's slack after spacing; shielding was not available and spacing
  more nets was not tried.
- Hierarchical and flat port timing count the port budgets from different means: sign-off
  times the engine by the walkers' views and takes the mean over the top's registers, and
  the flat check over the walkers' registers too. At 1000 MHz that mean comes 51 ps later
  at FF, so the engine's repair holds the list outputs 60 ps longer than its own
  constraints ask (1000 MHz speed grade, Engine). Register paths agree.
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
