# Kasolite-DTT

Kasolite-DTT is the dual-tree traversal engine of a fast-multipole gravity accelerator.
It walks pairs of octree cells from the tree builder's root pairs, tests each pair against
the opening criterion, and writes accepted pairs to a cell-cell list and near leaf pairs
to a particle list. Eight identical walker partitions test one pair per cycle each; the
top level loads their node memories, deals out root pairs, merges their lists and holds
the AHB-Lite registers. The block is built in ASAP7 at the SS corner in two speed grades,
850 MHz (release 1.0) and 1000 MHz (release 1.1), from the same RTL, each as the `walker`
partition (four 256x128 node macros and a 256x32 pair-stack macro each) and the `engine`
top level, in two revisions: the base and the I/O ECO. Release 1.2 adds, in both grades, a
revised walker that retires empty leaf pairs without a particle record, made as an ECO on
the signed walker, and the two engine revisions with that walker in place (`-leaf` levels).
Release 1.3 closes the engine top against the layout tool's crosstalk estimate: the top's
RTL takes register stages on every long path, and every engine revision of both grades is
laid out and signed off again on it, while the walkers stay as signed. Release 1.4 puts spare
cells into the 850 MHz walker and top and makes that grade's empty-leaf walker again as a
metal-only change on them. Release 1.5 mends the top's fill and root ports at the edges of a
core reset, holds the flat clock targets in shift mode too, and lays out every engine revision
of both grades again on the changed RTL against the crosstalk target: the 850 MHz top takes
needless hold buffers out of its failing paths, the I/O ECO repairs the internal paths that its
wiring slows, and the 1000 MHz top repairs port hold at FF with the fast corner alone, moves
its ECO's port buffers beside the new pins and buffers the far drivers of the moved chains.

![Routed engine](doc/images/engine_routed.png)

The routed engine (544.32 by 272.16 um) of run engine_route_35, the 850 MHz top of release 1.5
with its spare groups, drawn from the build of commit 513870a (routed DEF ab09da37004c): eight walkers in two rows of four, the bottom row mirrored, the clock
and fill trunk along the center channel, and the list stages and mergers in the north and
south channels and the east strip. The placement view, with the macros outlined, is
`doc/images/engine_placed.png`, drawn from a build of commit 31e12b4 whose placement the build
of 513870a repeats (the two differ from the repair stage on). The walker pictures (`doc/images/walker_placed.png`,
`walker_routed.png` and the spare groups in `walker_spares.png`) are of the unchanged 850 MHz
walker (run walker_spare_route_2, DEF 17e9c4a144b1).
The 1000 MHz routed engine (`doc/images/engine_1000_routed.png`) is run engine_1000_route_22,
drawn from the build of commit 380b975 (DEF e685b668683d); its placement picture
(`engine_1000_placed.png`) was drawn from a build of commit 40cff66, whose placement that build
repeats (the 1000 MHz settings that changed act after the repair stage). The 1000 MHz walker pictures are of run
walker_1000_route_2 (commit 4b0655e).

## Status

Main holds release 1.5, which mends the core reset fault of release 1.4's RTL (next section).
Every level of both grades gave SIGNOFF PASS in the release run of its grade, and the project's
checks of both grades exited 0, with OPEN only on the misses listed in `tb/pending` (Open items).

- 850 MHz: every level is laid out by `make` from the committed files. The walkers and the base
  and `-leaf` engine revisions are those of commit 513870a (engine_route_35, DEF
  ab09da37004c); the I/O ECO revisions are those of commit 2572efe, which adds the ECO's
  internal rounds (engine_eco_route_18, DEF c3580659e949), and the ECO stage of commit 79daa88
  gives the same DEF (engine_eco_route_19). Every level gave SIGNOFF PASS in a whole run with
  `--record`, one run at a time (table below). A clean clone of 5dd7c73 built all six 850 MHz
  levels from an empty build folder and gave the signed DEFs and GDS files byte for byte.
- 1000 MHz: the walkers are release 1.3's byte for byte (DEFs a35c5c4cead5 and 541740fd9992).
  The base and `-leaf` engine revisions are those of commit 380b975, with port hold rounds at FF
  in `func` (engine_1000_route_22, DEF e685b668683d). The I/O ECO revisions are those of commit
  79daa88, whose ECO moves the port buffers and their feeds beside the new pins and gives each
  far driver of a moved chain a buffer beside itself (engine_1000_eco_route_16, DEF
  5a7472550572). Every level gave SIGNOFF PASS in a whole run with `--record`, one run at a
  time (table below). A clean clone of 79daa88 built all six 1000 MHz levels from an empty build
  folder with `make views-grade GRADE=1000` and gave these DEFs and GDS files byte for byte.
- The project's own checks: a whole `make -k checks GRADE=850` on the signed build exits 0
  (checks_850_7): the crosstalk target is met by all six 850 MHz levels, and the revised
  walker's views end OPEN on their row in `tb/pending`. A whole `make -k checks GRADE=1000` on
  the signed build exits 0 (checks_1000_4): scan shift, flat timing and the floorplan targets
  pass on all four engine revisions, and the crosstalk target and the revised walker's views
  end OPEN on their rows.
- The release run of the 850 MHz grade (`make signoff-grade GRADE=850 SIGNOFF_FLAGS=--release`
  at 14 jobs in a clean clone of 21af266, whose build folder `make views-grade` had filled from
  empty at 5dd7c73; only records, documents and `tb/pending` changed between them, and every
  layout stage found its inputs unchanged) signed off the six levels one at a time with SIGNOFF
  PASS and every figure within the record, on the signed DEFs and GDS files. Its readings met
  the crosstalk target on all six levels, and its checks exited 0 with the revised walker's
  views OPEN on their listed row (178 minutes, walker_release_4 to engine_eco_leaf_release_4,
  `runs/release.rst`).
- The release run of the 1000 MHz grade (`make signoff-grade GRADE=1000 SIGNOFF_FLAGS=--release`
  at 14 jobs in a clean clone of bc13ca2, after `make views-grade GRADE=1000` had filled its
  empty build folder with the signed DEFs) signed off the six levels one at a time with SIGNOFF
  PASS and every figure within the record. Its checks exited 0: scan shift, the four-state
  reset, the floorplan and Vt targets and flat timing of all four engine revisions passed, and
  the crosstalk target and the revised walker's views ended OPEN on their listed rows (97
  minutes, walker_1000_release_3 to engine_1000_eco_leaf_release_3, `runs/release.rst`).
- CI (`.ci/run`) passed in a clean clone of 1987626 with an empty HOME (18 steps, 21 minutes at
  `CI_JOBS=12`, ci_local_23), with the event-pin reset bench `tb_reset_events` in its engine
  unit step; the later commits change records and documents.

| Level | Layout run, DEF | Sign-off (`--record`) | Setup, hold (ps) | Flat check: setup / hold, skew `func` / `shift` at SS (ps) | With the terms: setup SS / hold FF `func` / `shift` (ps) |
|---|---|---|---|---|---|
| `walker` | walker_spare_route_2, 17e9c4a144b1 | walker_signoff_10: SIGNOFF PASS | +116.6, +10.3 | | +44.1 / +4.0 / +4.0 |
| `walker-leaf` | walker_leaf_spare_eco_2, b2ee57861932 | walker_leaf_signoff_6: SIGNOFF PASS | +118.7, +10.3 | | +44.0 / +4.0 / +4.0 |
| `engine` | engine_route_35, ab09da37004c | engine_signoff_10: SIGNOFF PASS | +87.6, +8.9 | +101.9 / +8.9, 85.4 / 93.2 (engine_flat_10) | +1.9 / +3.9 / +4.2 |
| `engine-eco` | engine_eco_route_18, c3580659e949 | engine_eco_signoff_7: SIGNOFF PASS, 2.57% of cells changed | +87.8, +8.9 | +83.8 / +8.9, 85.4 / 93.2 (engine_eco_flat_5) | +1.4 / +3.9 / +4.2 |
| `engine-leaf` | engine_route_35 byte for byte, revised walker | engine_leaf_signoff_7: SIGNOFF PASS | +87.6, +8.9 | +102.7 / +8.9, 85.4 / 93.2 (engine_leaf_flat_4) | +1.9 / +3.9 / +4.2 |
| `engine-eco-leaf` | engine_eco_route_18 byte for byte, revised walker | engine_eco_leaf_signoff_8: SIGNOFF PASS, 2.57% of cells changed | +87.8, +8.9 | +82.8 / +8.9, 85.4 / 93.2 (engine_eco_leaf_flat_5) | +1.4 / +3.9 / +4.2 |
| `walker_1000` | walker_1000_route_2, a35c5c4cead5 | walker_1000_signoff_4: SIGNOFF PASS | +117.4, +11.6 | | +35.2 / +6.9 / +6.9 |
| `walker_1000-leaf` | walker_1000_leaf_route_1, 541740fd9992 | walker_1000_leaf_signoff_3: SIGNOFF PASS | +117.4, +11.6 | | +35.2 / +6.9 / +6.9 |
| `engine_1000` | engine_1000_route_22, e685b668683d | engine_1000_signoff_10: SIGNOFF PASS | +28.0, +7.3 | +9.4 / +7.3, 72.8 / 85.5 (engine_1000_flat_8) | -119.1 / +2.8 / -13.2: listed misses |
| `engine_1000-eco` | engine_1000_eco_route_16, 5a7472550572 | engine_1000_eco_signoff_7: SIGNOFF PASS, 1.08% of cells changed | +39.3, +7.3 | +9.9 / +7.3, 72.9 / 85.5 (engine_1000_eco_flat_5) | -119.2 / +2.8 / -13.2: listed misses |
| `engine_1000-leaf` | engine_1000_route_22 byte for byte, revised walker | engine_1000_leaf_signoff_4: SIGNOFF PASS | +28.0, +7.3 | +8.6 / +7.3, 72.9 / 85.5 (engine_1000_leaf_flat_4) | -119.1 / +2.8 / -13.2: listed misses |
| `engine_1000-eco-leaf` | engine_1000_eco_route_16 byte for byte, revised walker | engine_1000_eco_leaf_signoff_4: SIGNOFF PASS, 1.08% of cells changed | +39.3, +7.3 | +9.9 / +7.3, 72.9 / 85.6 (engine_1000_eco_leaf_flat_4) | -119.2 / +2.8 / -13.2: listed misses |

The flat checks ran on sign-off's netlists and parasitics of each level. At 850 MHz the skew at
FF is 73.3 to 73.4 ps in `func` and 92.3 ps in `shift`, and insertion is 524.0 ps at SS.
At 1000 MHz the skew at FF is 59.3 ps in `func` and 91.3 ps in `shift`, and insertion is 512.7
to 512.8 ps at SS, on all four engine revisions. The readings with the crosstalk terms (`make
readings-grade`) ran on every level of both grades on the builds named above.

## Sign-off of releases 1.3 and 1.4

Release 1.4 (commit 813408f) signed the 850 MHz grade, whose levels, release run and open items
stand in its own section below. Its 1000 MHz grade was that of release 1.3.

Release 1.3 puts register stages into the top's RTL, lays out every engine revision of both
grades again on it, and signs off all twelve levels again. Every level gave SIGNOFF PASS in a
whole `--record` run of this release, one run at a time, on databases that `make` built from the
committed files (`runs/signal_integrity.rst`, Sign-off), and the flat check passes on all eight
engine revisions. The walkers are those of release 1.2, byte for byte, signed again because their
own runs name the new top's source copies. The crosstalk target is met by `engine` and
`engine-leaf`, missed by 0.4 ps by the 850 MHz ECO revisions and missed at 1000 MHz (Release 1.3,
Open items). In the release run of the 850 MHz grade (`make signoff-grade GRADE=850
SIGNOFF_FLAGS=--release` in a clean clone of 2fa97f9, its build folder filled from empty by
`make views-grade`) all six levels gave SIGNOFF PASS within the record, and the run failed only
on the ECO revisions' crosstalk target (`runs/release.rst`). In the release run of the 1000 MHz
grade (the same command with `GRADE=1000` in a clean clone of 4b136ab, whose build folder `make
views-grade` had filled from empty at cfa19f8, a commit with the same build inputs) all six
levels gave SIGNOFF PASS within the record in 162 minutes, and the run failed only on the
crosstalk target of the four engine revisions and on the revised walker's views, both listed
misses (`runs/release.rst`).

| Level | Run of release 1.3 | Setup, hold (ps) | Flat check, setup / hold / skew (ps) |
|---|---|---|---|
| `walker`, `walker-leaf` | walker_signoff_7, walker_leaf_signoff_2 | +125.6, +9.5 | |
| `engine` | engine_signoff_7 | +62.8, +8.8 | +97.9 / +8.8 / 47.2 (engine_flat_8) |
| `engine-eco` | engine_eco_signoff_3 | +62.8, +8.8 | +101.5 / +8.8 / 47.2 (engine_eco_flat_2) |
| `engine-leaf` | engine_leaf_signoff_4 | +62.8, +8.8 | +98.2 / +8.8 / 47.2 (engine_leaf_flat_2) |
| `engine-eco-leaf` | engine_eco_leaf_signoff_4 | +62.8, +8.8 | +97.7 / +8.8 / 47.2 (engine_eco_leaf_flat_2) |
| `walker_1000`, `walker_1000-leaf` | walker_1000_signoff_3, walker_1000_leaf_signoff_2 | +117.4, +11.6 | |
| `engine_1000` | engine_1000_signoff_6 | +53.5, +7.6 | +47.3 / +7.6 / 93.9 (engine_1000_flat_5) |
| `engine_1000-eco` | engine_1000_eco_signoff_4 | +27.6, +7.6 | +20.9 / +7.6 / 96.5 (engine_1000_eco_flat_2) |
| `engine_1000-leaf` | engine_1000_leaf_signoff_2 | +53.5, +7.6 | +45.9 / +7.6 / 93.9 (engine_1000_leaf_flat_2) |
| `engine_1000-eco-leaf` | engine_1000_eco_leaf_signoff_2 | +27.6, +7.6 | +23.4 / +7.6 / 96.5 (engine_1000_eco_leaf_flat_2) |

The scan shift, four-state reset and floorplan targets pass on every revision of both grades
(checks_850_1, checks_1000_1). In release 1.3 `make checks` failed at both grades on the
crosstalk target of the revisions that missed it, and at 1000 MHz also on the revised walker's
views. The ECO revisions' sdc check was seen to fail again on the base's constraints at both
grades (eco_sdc_base_2, eco1000_sdc_base_2). CI (`.ci/run`) passed in a clean clone of
639a861, after release 1.4's release run, with an empty HOME (18 steps, 20 minutes).

Release 1.3 is commit 2fa97f9, whose scripts and configurations built and signed every level;
later commits change documents and run records and add one reading (`make engine-sessions`,
`eco-sessions`), which builds and changes no layout. Release 1.2's sign-off, below, is history.
Release 1.0 is commit d6f1d24, release 1.1 commit 4b0655e and release 1.2 commit 5184723.

| Level | Run | Commit | Setup, hold (ps) |
|---|---|---|---|
| `walker` | walker_signoff_6 | c78fd2e | +125.6, +9.5 |
| `engine` | engine_signoff_3 | 582fa59 | +58.0, +7.2 |
| `engine-eco` | engine_eco_signoff_2 | 5cda26f | +61.0, +4.5 |
| `walker_1000` | walker_1000_signoff_2, walker_1000_release_1 | 4fdd7f3, 6f544b6 | +117.4, +11.6 |
| `engine_1000` | engine_1000_signoff_4, engine_1000_release_1 | 4b0655e, 6f544b6 | +5.1, +8.3 |
| `engine_1000-eco` | engine_1000_eco_signoff_3, engine_1000_eco_release_1 | 4b0655e, 6f544b6 | +5.1, +8.3 |
| `walker-leaf` | walker_leaf_signoff_1, walker_leaf_release_1 | c311fb2, 5184723 | +125.6, +9.5 |
| `engine-leaf` | engine_leaf_signoff_1, engine_leaf_release_1 | ebdcf53, 5184723 | +58.0, +7.2 |
| `engine-eco-leaf` | engine_eco_leaf_signoff_2, engine_eco_leaf_release_1 | 5184723, 5184723 | +61.0, +4.5 |
| `walker_1000-leaf` | walker_1000_leaf_signoff_1, walker_1000_leaf_release_1 | ebdcf53, 5184723 | +117.4, +11.6 |
| `engine_1000-leaf` | engine_1000_leaf_signoff_1, engine_1000_leaf_release_1 | 5184723, 5184723 | +5.1, +8.3 |
| `engine_1000-eco-leaf` | engine_1000_eco_leaf_signoff_1, engine_1000_eco_leaf_release_1 | 5184723, 5184723 | +5.1, +8.3 |

## Release 1.5: transfers at the edges of a core reset

`rst_n` is asserted asynchronously, while every core register has a synchronous reset. Up to
release 1.4 the fill and root ports therefore took a beat or a pair at the first `clk` edge
after `rst_n` fell and lost it, and a fill beat taken at the last edge before the fall was
never written. `fill_ready` and `root_ready` now leave their registers through a gate with the
core reset and fall with `rst_n`, a beat in the fill input register moves on through the
column stages during the reset, and the walker reset takes one more stage so that the last
column still writes it (`doc/interface.rst`, Resets; `doc/plan.rst`, Resets). The unit bench
`tb_reset_edges` offers a beat and a pair as `rst_n` falls at eight points of the `clk`
period, and beats taken one to six edges before the fall. It fails on the previous RTL (232 of
1012 checks) and passes on the new one (1196 checks). The walker's RTL is unchanged.

The flat check now holds mode `shift` to the same clock targets as `func`, since one tester
clock enters at both clock pins and the `hclk` tree is padded to the `clk` registers.

The first 850 MHz layout of the new RTL read 98.5 ps of flat skew, because placement had left
the particle buffer's clock gates beside its write pointer, up to 130 um from their registers.
The clock tree stage now moves every gate to the median of its registers. At 1000 MHz, where
that alone gave 114.8 ps, a gate whose registers stand in groups more than 50 um apart also
gets a copy beside each further group (`runs/core_reset.rst`).

The new layouts are held to the crosstalk target by three steps of the layout flow:

- At 850 MHz the repair stage takes hold buffers that no hold check needs any more out of the
  paths that miss setup with the crosstalk terms, and out of output paths within 20 ps of that,
  wherever every path through them keeps 10 ps of hold at FF without them, and then repairs
  once more. The top reads +1.9 ps at SS with the terms.
- The I/O ECO, after its rounds on the moved ports' paths, repairs the internal paths that its
  wiring slows: an endpoint off the port paths that misses setup and reads 1 ps or more below
  its base slack frees the cells of its worst path. The 850 MHz ECO revisions read +1.4 ps at
  SS with the terms. At 1000 MHz its repair runs without the terms (Open items). It moves the
  moved ports' buffers and their feeds beside the new pins, as at 850 MHz, and a logic cell or
  register that drives a moved chain from more than 20 um away does so through a new buffer
  beside itself. The 1000 MHz ECO revisions read -93.4 ps at SS with the terms on the moved
  ports, above the base's own miss of -119.2 ps.
- At 1000 MHz port hold at FF is repaired after the repair stage in `func`, in sessions of the
  fast corner alone, as the 850 MHz grade does in `shift`; the scan inputs are left out at both
  grades, because sign-off times them in `func` as well (Open items). Hold at FF reads +2.8 ps
  in `func` with the terms on all four 1000 MHz engine revisions.

The runs are recorded in `runs/core_reset.rst` (Crosstalk on the cell-cell list outputs;
Crosstalk target of the ECO revisions and the 1000 MHz top). Every ECO of the earlier releases
is a stage that `make` runs again on the new layouts: the I/O ECO, the port buffers and
port-hold rounds, and the 850 MHz walker's metal-only revision, whose base walker is unchanged.
No script or patch has left the build.

## Release 1.4: spare cells and the metal-only ECO

Release 1.4 puts groups of unconnected spare cells into the 850 MHz walker and top, so that a
late fix costs a few metal and via masks, and makes the walker's empty-leaf revision again as a
metal-only change on them (`doc/plan.rst`, Spare cells and metal-only ECO; the procedure for
the next fix is in `doc/integration.rst`, Metal-only ECO). In release 1.4 the 1000 MHz grade
stayed as released in 1.3: every new setting was off in its grade files, and a clean `make
views-grade GRADE=1000` at 9f5a0ad, at 5d579a6 and at 813408f gave the release 1.3 hashes of all
60 of its DEF, GDS, view and abstract files (views_1000_rep_1 to _3), so its release 1.3
sign-off stood.

In the release run of the grade (`make signoff-grade GRADE=850 SIGNOFF_FLAGS=--release` in a
clean clone of 813408f with an empty build folder, 161 minutes at the committed 8 threads) all six
levels gave SIGNOFF PASS with every figure within the record, on the same DEF and GDS files as
the `--record` runs below, and the readings passed; the run failed only on the revised walker's
views, a listed miss (`runs/release.rst`, Release run of release 1.4).

- The walker holds 14 groups of 26 cells (23 spares and their own tie cells, 44.3 um²) in the
  four regions that its macros bound, every register within 20 um of a free spare of its own
  region (worst 17.50 um, `make check-spares`). It keeps its released outline at 56.97%
  utilization: a layout one row pair deeper (55.92%, signed as walker_signoff_8) moved the
  top's placement, and that top missed the 100 ps flat skew target by 5 ps. The spares'
  picture is `doc/images/walker_spares.png`.
- The top holds 50 groups of 24 cells (152.4 um²) along its strips and channels, every top
  register within 30 um of a group (worst 28.5 um, `make check-spares-engine`), none in the
  I/O ECO's M4 band or its buffers' region.
- `walker-leaf` is a metal-only change: the `d_pp` cone on six free spares of channel_1,
  routed on M2 and M3 in a scratch session with every other net held and spliced into the
  signed DEF. Only V1, M2, V2 and M3 differ from the base (`make check-leaf-layers`, GDS
  compared layer by layer), and sign-off's frozen check holds placement, base layers and V3 to
  M6 with no cell added, removed, resized or moved. Sign-off cannot hold M1, since it counts
  each new V1 via on the M1 pin that it lands on; the layer check holds the M1 mask.
- The engine's and the I/O ECO's repair now end with rounds that repair port hold in shift in
  sessions of the fast corner alone, each read at the slow corner alone and undone if setup
  falls, and the I/O ECO moves each moved port's buffer and the buffers that feed it beside
  the new pin. Release 1.4's 850 MHz ECO revision met the crosstalk target that it missed by
  0.4 ps in release 1.3.

| Level | Layout run, DEF | Sign-off runs (`--record`, `--release`) | Setup, hold (ps) | With the terms: setup SS / hold FF func / hold FF shift (ps) |
|---|---|---|---|---|
| `walker` | walker_spare_route_2, 17e9c4a144b1 | walker_signoff_9, walker_release_3: SIGNOFF PASS | +116.6, +10.3 | +44.1 / +4.0 / +4.0 |
| `walker-leaf` | walker_leaf_spare_eco_2, b2ee57861932 | walker_leaf_signoff_5, walker_leaf_release_3: SIGNOFF PASS | +118.7, +10.3 | +44.0 / +4.0 / +4.0 |
| `engine` | engine_route_27, 5f7c9e269483 | engine_signoff_8, engine_release_3: SIGNOFF PASS | +87.3, +8.4 | +12.8 / +3.8 / +4.0 |
| `engine-eco` | engine_eco_try_1, 07410f5a32a5 | engine_eco_signoff_4, engine_eco_release_3: SIGNOFF PASS | +87.5, +8.4 | +0.3 / +3.8 / +4.0 |
| `engine-leaf` | engine_route_27 byte for byte, revised walker | engine_leaf_signoff_5, engine_leaf_release_3: SIGNOFF PASS | +87.3, +8.4 | +12.8 / +3.8 / +4.0 |
| `engine-eco-leaf` | engine_eco_try_1 byte for byte, revised walker | engine_eco_leaf_signoff_5, engine_eco_leaf_release_3: SIGNOFF PASS | +87.5, +8.4 | +0.3 / +3.8 / +4.0 |

Every `--record` run above is a whole run, one at a time, on databases that `make` built from
the committed files; the `--release` runs are those of the release run, on databases built
there from empty, and give the same figures and readings. The engine draws 277.9 mW with 2.16% static drop. `make checks` on the
grade (checks_850_3, and again in the release run) passes scan shift, the four-state reset of both RTLs, the floorplan and
crosstalk targets of all six levels, the spare checks and the revised walker's masks, and the
flat check of all four engine revisions (insertion 481.7 ps and skew 63.6 to 64.7 ps, setup
+102.1 ps or more at SS, hold +8.4 ps at FF). It fails only on the revised walker's views
(Open items).

The figures with the terms are the layout tool's estimate. Records are in
`runs/spare_cells.rst`, `runs/engine_eco.rst`, `runs/signal_integrity.rst` (Port hold
repaired with the fast corner alone) and `runs/release.rst`; the review of the plan and of the built spares is in
`doc/design_review.rst` (P1 to P7, M1 to M7).

## Release 1.3: signal integrity of the top

Sign-off times the layout by plain tables. The layout tool's own reading with its crosstalk
terms (the sign-off aim at its usual coupling, with timing windows), which sign-off does not
make, put the worst `clk` path of the released 850 MHz top at -437.6 ps and of the 1000 MHz
top at -604.3 ps. Release 1.3 closes the top against that estimate. Its target is the
project's own: with the terms, every engine revision reads setup at least 0 at SS in `func`,
hold at least 0 at SS and FF in `func` and `shift`, and every crossing's path within its
bound, and each walker reads the same in its own reading. `make readings` writes the
readings and `make checks` judges them (`scripts/crosstalk_target.py`). In `func` the sixteen
`scan_in` feeds are held at 0 for the reading, because no `scan_in` value reaches a register
while `scan_en` is 0 (the equivalence check proves it); they are judged in `shift`.

The failing paths were sorted into the plan's classes and each cure was tried on the
released top first (`runs/signal_integrity.rst`). The repairs with the terms and the noise
cures at placement took the released 850 MHz top to -32.1 ps, and the rest needed register
stages in the top's RTL: a fill chain with a stage per column, relays on every lane and merge
link that crosses a walker, stages beside the walkers, output buffers beside the list pins
popped by the port readies, root-pair buffers beside the walkers with credits, and column
copies of the configuration and reset (`doc/plan.rst`, Signal integrity of the top; the new
latencies in `doc/interface.rst`, Latency). The walker's RTL is unchanged, and the engine
still runs 8.0000 tests per cycle. A reviewer with no part in the change found six faults
(`doc/design_review.rst`, V1 to V6), three of which were fixed in the RTL.

| Level | Reading with the terms: setup SS / hold FF func / hold FF shift (ps) | Plain (ps) | Layout run |
|---|---|---|---|
| `walker`, `walker-leaf` | +34.2 / +3.8 / +3.8 | +119.2 / +9.6 | as signed |
| `walker_1000`, `walker_1000-leaf` | +35.2 / +6.9 / +6.9 | +113.0 / +11.8 | as signed |
| `engine`, `engine-leaf` | +5.1 / +2.4 / +2.9, crossings +208.4 | +132.0 / +9.0 | engine_route_22 |
| `engine-eco`, `engine-eco-leaf` | +5.1 / +4.1 / -0.4, crossings +208.4 | +123.4 / +9.0 | engine_eco_route_9 |
| `engine_1000`, `engine_1000-leaf` | -127.6 / +2.3 / -14.1, crossings +38.9 | +53.9 / +7.7 | engine_1000_route_16 |
| `engine_1000-eco`, `engine_1000-eco-leaf` | -180.8 / +2.3 / -14.4, crossings +37.4 | +27.8 / +7.7 | engine_1000_eco_route_10 |
| released `engine` (1.2) | -437.6 / -15.6 / -19.4 | +99.5 / +7.7 | engine_route_12 |
| released `engine_1000` (1.2) | -604.3 / -61.8 / -63.8 | +42.0 / +8.4 | engine_1000_route_7 |

The figures with the terms are the layout tool's estimate, not sign-off's. The walkers' DEFs,
views and GDS are those of release 1.2 (hashes in `runs/signal_integrity.rst`).

## Release 1.2: empty leaf pairs

In the `-leaf` levels a leaf pair that the criterion does not accept, and in which either
leaf holds no particle, is retired with no particle record and no oversize event. It still
counts in TESTS, and its context goes on as after a particle record, so PP_RECORDS falls by
the number of such pairs and OVERSIZE only by those walked with the threshold at 0
(`doc/plan.rst`, Kasolite-DTT specification, Empty leaf pairs). The released levels are
unchanged and keep their rule. The change is one term of the walker's `d_pp`, kept as a
patch (`eco/empty_leaf.patch`) that `make leaf-sources` applies to copies of the RTL, model,
benches and cases in `build/leaf`; the patched model writes every expected file again.

The revised walker of each grade is an ECO on its signed routed walker (`make
walker-leaf-final`): `d_pp`'s cone from the patched RTL's synthesis, 6 new cells in fill
sites, no base cell moved, the clock tree, pins and outline kept. Each engine revision is the
released top of its pin plan byte for byte with the revised walker's views and GDS (`make
engine-leaf-final`, `eco-leaf-final`). Both pin plans are delivered in both grades.

| Target | walker-leaf | walker_1000-leaf |
|---|---|---|
| ECO size, at most 0.5% of instances, no base cell moved | 6 added, 0.025%, 0 moved (walker_leaf_signoff_1) | 6 added and 1 removed, 0.028%, 0 moved (walker_1000_leaf_signoff_1) |
| Equivalence with the patched RTL | sign-off equiv and rtl pass; the project's equivalence check equivalent, and not equivalent on the released netlist | sign-off equiv and rtl pass; the project's equivalence check equivalent |
| Views against the released walker, 0.5 ps | 0.48 ps at most, pass | 1.63 ps at SS on `scan_out[2]`, 0.56 and 0.51 on `cc_data[2]`, `cc_data[20]`: miss (Open items) |
| Mutants, coverage | 29 of 30, 17 of 20; lines 99.1%, branches 99.3% | the same |
| Power at TT, drop | 33.7 mW, 0.24% | 39.7 mW, 0.31% |

| Target | 850 MHz | 1000 MHz |
|---|---|---|
| Engine revisions, setup and hold at sign-off | engine-leaf +58.0 / +7.2 ps; engine-eco-leaf +61.0 / +4.5 ps | engine_1000-leaf +5.1 / +8.3 ps; engine_1000-eco-leaf +5.1 / +8.3 ps |
| Flat check, every revision | engine-leaf setup +66.6, hold +7.2 ps; engine-eco-leaf +69.0, +4.5 ps (engine_leaf_flat_1, engine_eco_leaf_flat_1) | engine_1000-leaf setup +22.0, hold +8.3, shift hold +1.8 ps; engine_1000-eco-leaf +24.6, +8.3, +2.4 ps (engine_1000_leaf_flat_1, engine_1000_eco_leaf_flat_1) |
| Throughput | 8.0000 tests per cycle, 6.80 G tests/s | 8.0000 tests per cycle, 8.00 G tests/s |
| Engine power at TT, drop | 274.2 mW, 2.15% | 322.6 mW, 1.84% |
| Engine mutants | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 |

The released bench fails on the revised RTL and the patched bench on the released RTL, each
in exactly the four runs that read the `leafpairs` case (`make leaf-demo`). The patch was
reviewed by a reviewer with no part in it, and its five findings were fixed
(`doc/design_review.rst`, R1 to R5). The record is `runs/functional_eco.rst`, and
`doc/integration.rst` says which walker views go with which engine revision.

## Targets and results

Figures name the run that made them. Runs are listed in `runs/runs.csv` and described in
`runs/*.rst`; the whole sign-off runs are recorded in `runs/signoff.csv`. The figures below are
those of the release 1.5 layouts and runs in the Status table. The release runs of both grades
(walker_release_4 to engine_eco_leaf_release_4, walker_1000_release_3 to
engine_1000_eco_leaf_release_3) gave the same sign-off figures; the checks of the 1000 MHz
release run gave the same floorplan, Vt and flat timing figures as checks_1000_4 and the flat
checks that the table names.

| Target | Specification | 850 MHz grade | 1000 MHz grade |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.176 ns, 1.000 ns | walker +116.6 / +10.3 ps; engine +87.6 / +8.9 ps; ECO +87.8 / +8.9 ps (walker_signoff_10, engine_signoff_10, engine_eco_signoff_7) | walker +117.4 / +11.6 ps; engine +28.0 / +7.3 ps; ECO +39.3 / +7.3 ps (walker_1000_signoff_4, engine_1000_signoff_10, engine_1000_eco_signoff_7) |
| Fabric clock | 2.5 ns | within mode func's figures, whose worst paths are clk's; the hclk group +497.3 ps at SS by plain tables in the layout tool's reading (engine_route_35) | the same; hclk +356.0 ps (engine_1000_route_22) |
| Shift mode at 100 MHz | 10 ns | engine setup +5,219.9 ps, hold +8.9 ps (engine_signoff_10) | engine setup +5,077.2 ps, hold +7.3 ps (engine_1000_signoff_10) |
| Clock insertion, flat, port to any register or SRAM, `func` and `shift` | 595 ps at every corner | 524.0 ps at SS, 418.7 TT, 362.7 FF (engine_flat_10) | 512.7 ps at SS, 411.2 TT, 356.8 FF (engine_1000_flat_8) |
| Clock skew, flat, `func` | 100 ps at every corner | 85.4 ps at SS, 78.1 TT, 73.4 FF (engine_flat_10); the same at SS in every revision | 72.8 ps at SS, 64.3 TT, 59.3 FF (engine_1000_flat_8); 72.9 ps at SS in the other revisions |
| Clock skew, flat, `shift` | 100 ps at every corner | 93.2 ps at SS, 91.4 TT, 92.3 FF (engine_flat_10); the same at SS in every revision | 85.5 ps at SS, 88.2 TT, 91.3 FF (engine_1000_flat_8); 85.5 to 85.6 ps at SS in the other revisions |
| Setup and hold, flat across the hierarchy | not negative | setup +101.9 ps SS, hold +8.9 ps FF (engine_flat_10); every revision passes, the ECO revisions with +82.8 ps or more | setup +9.4 ps SS, hold +7.3 ps FF (engine_1000_flat_8); every revision passes, with +8.6 ps or more |
| Walker insertion and skew | 300 ps, 40 ps | 196.8 ps mean at SS, 23.6 ps (walker_signoff_10) | 180.7 ps, 21.6 ps (walker_1000_signoff_4) |
| Throughput | 8 tests per cycle; 6.8 and 8.0 G tests/s | 8.0000 tests per cycle with 16 contexts, 6.80 G tests/s (engine_signoff_10) | 8.0000 tests per cycle, 8.00 G tests/s (engine_1000_signoff_10) |
| Walker outline | 56% utilization within one point | 13,227 um², 56.97% (checks_850_7) | 13,292 um², 56.54% (checks_1000_4) |
| Engine outline | at most 149,000 um², 2:1 | 148,142 um², 544.32 by 272.16 um, 2.0000:1, the released pin plan pin for pin (engine_signoff_10) | the same (engine_1000_signoff_10) |
| Channels between walkers | at most 10 um | 9.99 um at most (targets check, checks_850_7) | 9.99 um at most (targets check, checks_1000_4) |
| SLVT share | at most 28% of cells | walker 7.1%, engine top 16.6%, whole engine 8.9% (checks_850_7) | walker 6.9%, engine top 25.2%, whole engine 10.7% (checks_1000_4) |
| Static IR drop | 0.75% walker, 2.25% top | walker 0.27%, engine 2.16%, ECO 2.16% (walker_signoff_10, engine_signoff_10, engine_eco_signoff_7) | walker 0.31%, engine 1.85%, ECO 1.85% (walker_1000_signoff_4, engine_1000_signoff_10, engine_1000_eco_signoff_7) |
| Walker cells | 22,000 (estimate) | 19,667 synthesized at 16 contexts | 19,867 synthesized |
| Top cells | 15,000 (estimate) | 26,799 synthesized with the register stages | 27,016 synthesized |
| Power at TT, workload window | (none) | walker 33.9 mW; engine 277.6 mW (walker_signoff_10, engine_signoff_10) | walker 39.7 mW; engine 327.0 mW (walker_1000_signoff_4, engine_1000_signoff_10) |
| Mutants caught | 26 of 30, 14 of 20 | engine 27 of 30 and 20 of 20; walker 29 of 30 and 17 of 20 (engine_signoff_10, walker_signoff_10) | the same (engine_1000_signoff_10, walker_1000_signoff_4) |
| ECO size | at most 3% of instances, no clock cell | 66 added, 976 resized and 16 moved, 1,058 of 47,448 cells; 2.57% by sign-off's count; no clock cell (engine_eco_route_18, engine_eco_signoff_7) | 79 added, 327 resized and 34 moved, 440 of 51,650 cells; 1.08% by sign-off's count; no clock cell (engine_1000_eco_route_16, engine_1000_eco_signoff_7) |
| ECO budgets | fill inputs 50%, particle outputs 55% | held by sign-off's sdc check under the revision's own limits | the same |

The SRAM macros have typical-only timing views and stated power (3.5 and 1.0 mW a macro at
850 MHz, 4.12 and 1.18 mW at 1000 MHz), so every figure that touches them is an estimate.

## Open items

Each miss of the project's own checks stands in `tb/pending` under a key without a colon
(`crosstalk/LEVEL/READING/GROUP`, `leaf-views/LEVEL/CORNER/PIN/ARC/TABLE`), with its figure and
cause. The crosstalk target and the views comparison list a miss under such a row and end OPEN,
and fail on a miss under no row or on a row that no longer fails.

- The 1000 MHz grade misses the crosstalk target on setup at SS: -119.1 ps on `engine_1000` and
  `engine_1000-leaf` (+48.2 ps plain), on the `cc_data` outputs: the walkers' list outputs cross
  74 to 97 um of channel into their stages, fences that held the stages at the pins crowded the
  outer channels, and the repair rounds stop at the south channel's density cap (release 1.3
  tried three cures; its best read -127.6 ps). The ECO revisions read -119.2 ps on the same
  path (+8.3 ps plain, the worst by plain tables), and -93.4 ps at worst on the moved ports (`pp_data[3]`): the ECO's
  repair runs without the terms (with them it passed its change limit in release 1.3 and read
  -326.5 ps in release 1.5), and it gives each far driver of a moved chain a buffer beside
  itself, without which the ports read -229.7 ps (`runs/core_reset.rst`, Crosstalk target of
  the ECO revisions and the 1000 MHz top). All these figures are the layout tool's estimate.
- The 1000 MHz grade misses the crosstalk target on shift hold at FF by 13.2 ps on `scan_in[12]`
  into `u_walker_6` (six scan inputs and `root_valid` under 0), on all four engine revisions
  (+7.3 ps plain; release 1.3 read -14.1 ps). The port hold rounds leave the scan inputs out at
  both grades and run in `func` alone at 1000 MHz. Their setup reading holds `scan_in` at 0 in
  `func`, as the readings do, and takes the worst path, which is the listed -119.1 ps, while
  sign-off times these ports in `func` too: a `shift` round's hold buffers read -39.3 ps on the
  scan inputs (engine_1000_signoff_8, SIGNOFF FAIL) and -2.9 ps flat on `root_valid`
  (engine_1000_flat_7).
- The revised walkers' views miss the 0.5 ps bound on slow-corner output arcs: at 850 MHz
  `scan_out[3]` by 2.47 ps, at 1000 MHz `scan_out[2]` by 1.63 ps, `cc_data[2]` by 0.56 and
  `cc_data[20]` by 0.51 ps. Every view arc carries the walker's own crosstalk estimate, and the
  change's wiring moves neighbouring timing windows; without the terms the arcs move 0.03 and
  0.08 ps. At 850 MHz three attempts left 2.45 to 2.46 ps (`runs/spare_cells.rst`, Metal-only
  revision of the walker); at 1000 MHz no view was written again.
- The 850 MHz top keeps the gate move alone, with 85.4 ps of flat skew in `func` and 93.2 ps in
  `shift` at SS; the gate copies that took the 1000 MHz top to 54.9 ps on the layout build were
  not tried at 850 MHz. In `shift` the `hclk` registers come 8 ps before the earliest `clk`
  register (430.8 against 438.6 ps).
- The layout's repair sessions (the engine's repair on extracted wires and the I/O ECO) load
  the slow and the fast corner at once, and the port budgets then count from one reference
  register for both corners, while sign-off and the readings take the register nearest each
  corner's own mean. Port hold at FF is therefore repaired again after them in sessions of the
  fast corner alone (in `shift` at 850 MHz, in `func` at 1000 MHz), and the I/O
  ECO's internal rounds pick their endpoints in the two-corner session, which read the 850 MHz
  entry-38 enable at -23.5 ps where the reading gave -1.3 ps.
- The walker keeps its released outline at 56.97% utilization, 0.03 points under the top of its
  window; one row pair deeper (55.92%) moved the top's placement and broke the flat skew target
  by 5 ps.
- Spare reach is judged to the nearest free spare of a group; a given kind stands 20 to 30 um
  from the farthest registers in most regions (reported by `make check-spares`, not judged).
- The review of the built spares and the metal-only script (`doc/design_review.rst`, M1 to
  M7) leaves open: the mapper cannot build OA and OAI cells, full adders or cones that read an
  input port (M1); no spare flop can yet be taken as a register (M2); the splice does not
  merge via definitions or keep a net's non-default rule (M6). Eight small loops stay on the
  rerouted tie nets.
- The flat check places each output budget at the register whose clock arrival is nearest
  the mean, so a revision can read a few ps apart from its base on an unchanged top path.
- The bench's empty-leaf batches never bring the list queues near full; queue room while
  empty pairs retire is covered by the walker unit bench alone (design review, R3).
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
  what the router could reach and was dropped. Its read into the particle output buffer is
  among the longest paths with the crosstalk terms at 1000 MHz.
- The review of the top's register stages names three register-to-register hops that still
  span more than a walker pitch (V3 to V5: root offers to the eastern walkers, the
  configuration and reset copies, the run-control flags). The 850 MHz readings pass on them.
- The walkers' views carry their own crosstalk estimate (above), so sign-off's plain reading
  of the top is more cautious on every walker arc than plain tables would be.
- The SRAM macros have typical-only views, so their timing carries a doubled derate and
  their power is stated, not simulated.
- No metal fill and no antenna rules are judged: the kit has neither for sign-off.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's tests, the pair-test, walker and engine unit benches, the
sign-off command's function checks (lock, design, bench, coverage, mutants) at both
levels, the four-state reset check, the walker flow through placement with an
equivalence check of its netlist against the RTL, the floorplan check, the engine's
synthesis and the early sign-off of the engine, then the 1000 MHz walker's testbench at
1.0 ns, its flow through placement with its equivalence check and floorplan check, and the
1000 MHz engine's synthesis and early sign-off, and last the patched sources of the
empty-leaf revision with the lock, design and bench checks of the revised walker. `make
signoff` rebuilds every level and all four engine revisions of both grades to GDS from a
clean checkout, runs the whole sign-off of each, one at a time, and the project's own
checks of each grade; `make signoff SIGNOFF_FLAGS=--release` holds every run to the release
bars.

Among the engine unit benches, `tb_reset_events` times a core reset so that each walker's
reset register rises while a pulse stands on one of its seven event pins, once for every pin
and walker, and then reads STATUS and every event counter at the bus, which must hold their
reset values (engine mutant record, Event pins in a core reset).

A grade is chosen with `GRADE=850` (the default) or `GRADE=1000` on make's command line;
the 1000 MHz results go to folders ending in `_1000`, and its settings over the 850 MHz ones
stand in `flow/walker/config_1000.mk` and `flow/engine/config_1000.mk`.

| Target | Builds |
|---|---|
| `make synth-walker`, `make synth-engine` | synthesized netlists |
| `make walker-place`, `walker-cts`, `walker-route`, `walker-final`, `walker-gds`, `walker-views` | walker stages, GDS and views |
| `make engine-place`, `engine-cts`, `engine-route`, `engine-final`, `engine-gds`, `engine-views` | engine stages, GDS and views |
| `make eco-final`, `eco-gds`, `eco-views` | the ECO revision on the base's database |
| `make leaf-sources`, `leaf-bench`, `leaf-unit`, `leaf-demo` | the patched sources of the empty-leaf revision, its benches, and each bench against the other RTL |
| `make walker-leaf-final`, `walker-leaf-gds`, `walker-leaf-views`, `walker-leaf-equiv` | the revised walker, an ECO on the signed walker, and its equivalence with the patched RTL |
| `make engine-leaf-final`, `eco-leaf-final` (and `-gds`, `-views`, `-timing`) | the engine revisions with the revised walker, on each pin plan |
| `make views`, `make views-grade` | hand-off views of every level and revision, of both grades or of one |
| `make walker-signoff`, `engine-signoff`, `eco-signoff`, `walker-leaf-signoff`, `engine-leaf-signoff`, `eco-leaf-signoff` | whole sign-off of a level or revision |
| `make engine-crosstalk`, `eco-crosstalk` | the layout tool's crosstalk estimate of a routed engine |
| `make readings`, `make readings-grade`, `make engine-readings` (and `eco-`, `walker-`, `-leaf-`) | the five readings with the crosstalk terms of every routed level, which the targets check judges |
| `make engine-sessions`, `eco-sessions` | the ports' shift hold at FF of a routed engine as a session with both corners reads it and as one with the fast corner alone |
| `make engine-channels` | cell density of each channel of the routed engine |
| `make check-spares`, `make check-spares-engine` | the spare groups of the routed walker (and its revision) and top: reach to a free spare, keepouts and each spare flop's clock path |
| `make check-leaf-layers` | the masks of the metal-only walker revision against its base |
| `make walker-spare-picture`, `make walker-leaf-spare-trial` | the walker's spare groups drawn; the empty-leaf cone mapped onto the placed walker's spares |
| `make checks` | scan shift, flat timing and targets (the crosstalk target included) of every engine revision, four-state reset of both RTLs, the revised walker's views against the released ones, the spare checks and the revised walker's masks |
| `make signoff-grade` | all of the above for one grade |
| `make signoff` | both grades from a clean checkout |

Build results go to `build/`, which is never committed. The layout is deterministic and does
not follow the thread count (`NUM_CORES`): clean clones of commits 79daa88 and 5dd7c73, built
with `make views-grade GRADE=1000` and `GRADE=850` from empty build folders at 4 threads, gave
the routed DEFs and GDS files of all twelve levels byte for byte as the signed ones, which were
built at other thread counts (about 50 minutes a grade beside sign-off runs).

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
- `runs/`: the run table and records; release 1.5's fix and layouts in `runs/core_reset.rst`,
  the 1000 MHz grade in `runs/speed_grade_1000.rst`,
  the empty-leaf revision in `runs/functional_eco.rst`, release runs in `runs/release.rst`
- `eco/README.rst`: the empty-leaf patch, its copies and cases
