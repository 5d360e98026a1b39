Kasolite-DTT design review
==========================

The plan was reviewed against the statement of work before design started, by working
concrete cases through it. A second reading of the plan added six cases (D1 to D6), a
reading of the clock balance after the first engine layout added three (C1 to C3), a
reading of the plan's 1000 MHz speed grade added five (S1 to S5), and a reading of the built
1000 MHz grade by a reviewer with no part in it added eight (G1 to G8). A reading of the
plan's functional ECO (empty leaf pairs) added five (E1 to E5), and a review of its patch by
a reviewer with no part in it added five more (R1 to R5). A reading of the plan's closure of
the top against the crosstalk terms added five (X1 to X5), and a review of the top's register
stages by a reviewer with no part in them added six (V1 to V6). Two readings of the plan's
spare cells and metal-only ECO added seven (P1 to P7), and a review of the built spare cells
and metal-only script by a reviewer with no part in them added seven (M1 to M7). Each
row gives the failing case, its severity, the fix that the specification now carries, and
the testbench run or layout run that covers it. Runs are named as in the testbench's
run table (tb/README.rst) and the run records in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two 8-particle leaves with d = 6(rA + rB), θ⁻² = 4 and threshold 64 are accepted by
       the criterion but were sent to the particle list, because the leaf test came first
     - high
     - Accept first, then leaf pairs under the threshold (strictly), then split; leaf
       pairs at or over the threshold go to the particle list and are counted as oversize
     - model tests; bench run ``leafpairs``
   * - R2
     - A fill beat and a root pair accepted in the same cycle, or a fill with a gap, or a
       fill offered while a pair is in transit, let a walk read a half-written tree
     - high
     - Explicit load and run phases with ``fill_last`` and ``root_last``; a root pair is
       outstanding until its walk ends; same-cycle acceptance loads first
     - bench run ``overlap``
   * - R3
     - A walker finishes two of twelve root pairs while ``busy`` stays high, and no
       counter shows it
     - medium
     - ``ev_done`` per finished root pair, counted in ROOTS_DONE
     - bench run ``leafpairs``
   * - R4
     - A root pair accepted right after a core reset is tested with the default θ⁻²
       before the configuration lands; a fabric reset changes θ⁻² inside a running walk
     - high
     - Readies stay low after a core reset until a configuration lands; the configuration
       is latched for a whole run
     - bench runs ``core_reset``, ``fabric_reset``
   * - R5
     - A synchronizer on ``hresetn`` holds the slave in reset through the first address
       phase, so the first write is lost with an OKAY response
     - high
     - ``hresetn`` is used directly by the ``hclk`` registers
     - bench run ``fabric_reset``
   * - R6
     - Fixed stack regions of 23 entries overflow on a 25-node tree of 12 levels walked
       from (root, root), and a dropped push could repeat a pair forever
     - high
     - A shared pool of 256 linked entries with a bitmap allocator; an empty pool drops
       the push, retires the pair, counts and flags it
     - bench runs ``deep``, ``overflow``
   * - R7
     - A square walker of 116 um leaves 32 um of band, less than the 42 um stack macro
       upright, and a 12.8 um sliver with no taps
     - high
     - The stack macro ends the macro row facing a logic column; channels and columns of
       at least 14 um; the walker grows in depth if the band overflows
     - walker floorplan and placement runs (runs/)
   * - R8
     - One source point per 40 um bump puts the top's static drop at 2.4 to 3.7% against
       a 2.0% share
     - high
     - Bumps modelled as pads with source points across their footprint; stronger M8 and
       M9; drop shared as 0.75% walker and 2.25% top
     - IR-drop analysis at both levels in sign-off
   * - R9
     - In shift mode the ``hclk`` registers are clocked about 450 ps before the ``clk``
       registers, so an ``hclk`` to ``clk`` hop in a chain misses hold by about 250 ps
     - medium
     - A chain crosses from ``clk`` to ``hclk`` registers at most once, at its end
     - shift-mode hold at the fast corner in sign-off; the scan shift simulation
   * - R10
     - A registered ``cc_ready`` sends a beat twice or halves the rate
     - high
     - ``cc_ready`` and ``pp_ready`` drive the output enable and the queue pop directly,
       within the port budget
     - engine timing of those paths at SS; bench run ``backpressure``
   * - R11
     - End strips of 15 um leave rows under 14 um beside the walkers, with no taps
     - medium
     - 12 um north and south channels and 19 um end strips; die (4w + 68) by (2w + 34) um
     - floorplan check in CI; the tap rule of the early sign-off
   * - D1
     - A walker that goes idle mid-batch takes a new θ⁻² written by software or sent by a
       fabric reset, so one batch is walked with two settings
     - high
     - The engine latches the configuration at the start of a run and holds it to the
       run's end; new values apply from the next run
     - bench runs ``config``, ``fabric_reset``
   * - D2
     - With registered readies, a fill beat offered one cycle after a root pair is
       accepted while the run starts
     - high
     - A waiting root pair starts a run only after ``fill_ready`` has been low for a
       cycle and the fill input register is empty; a fill accepted by then loads first
     - bench run ``overlap``
   * - D3
     - Eight octants refined toward their shared corner for 20 levels (489 nodes), 64
       root pairs: eight deep walks need 304 entries of a 256-entry pool, and pairs are lost
     - high
     - A 48-entry reserve held by one context at a time; other contexts wait for entries
       and repeat their test; a drop only for trees deeper than 24 levels
     - bench run ``deep``
   * - D4
     - A reset of one domain changes the held bundle while the other domain samples it,
       so the core can take a mix of old and default θ⁻² bits
     - high
     - Bundles are not reset and are loaded only when the previous handshake has
       finished; a four-phase handshake that either reset leaves consistent
     - bench run ``resets`` (a reset in every cycle of a transfer)
   * - D5
     - A run ends while records wait behind a low ``cc_ready``, so old records follow
       the next tree's load
     - high
     - A run ends only when every queue, merger stage and output register is empty;
       ``fill_ready`` stays low until then and STATUS.BATCH_END reports it
     - bench run ``end_of_run``
   * - D6
     - θ⁻² and the threshold written in consecutive cycles: a batch started 6 ns later
       uses the new θ⁻² with the old threshold
     - medium
     - A register write is held on the bus until the core has taken the value; a batch
       whose first root pair is accepted after the write completes uses it
     - bench run ``config``
   * - C1
     - Delaying the trunk so that the walkers' registers meet the top's registers moves the
       hold risk onto paths from top registers into the walkers, and the ECO can't repair
       it, since it may touch no clock cell and only 3% of the instances
     - medium
     - The trunk pad follows the flat analysis at SS and FF, and hold across the walker
       boundary is closed in both directions in the base revision by repair on the
       walker's fast view, which is written in a session of its own without the port's
       driving cell
     - flat timing check at SS, TT and FF in both modes on the base revision
       (runs/engine_closure.rst)
   * - C2
     - With ``hclk`` padded to the ``clk`` mean, the last hop of each chain, from a ``clk``
       register to an ``hclk`` register, loses the head start that an early ``hclk`` tree
       gave it in shift mode
     - medium
     - The pad stays, and the hop's hold is shown in shift mode at every corner; repair
       sees it because the layout flow times the shift mode beside the functional one
     - shift-mode hold at SS, TT and FF in sign-off and in the flat check; the scan shift
       simulation of every chain
   * - C3
     - Padding the trunk does not close the worst setup path, ``scan_in[15]`` to
       ``u_walker_7`` in functional mode, which counts from the top's mean and ran some
       520 um from the west edge
     - medium
     - The flat analysis with ``scan_en`` held at 0 still times the path, because the timer
       keeps the scan flop's checks on SI, so the path is real. It is met by repeaters once
       the layout no longer over-buffers long nets. A top register at the head of each chain
       was tried and dropped, since it changes the walkers' scan inputs with ``scan_en`` at 0
       and fails the equivalence checks
     - flat timing of the scan inputs in functional mode; engine sign-off
   * - S1
     - Stages added for 1000 MHz do not fit the walker's outline at 56% within one point: one
       datapath stage with the 53-bit side bundle and the partial squares is about 200
       flops, about one point, where the 850 MHz outline goal left 153 um² of growth
     - high
     - The 1000 MHz walker has no outline goal until its RTL freeze and may grow in depth
       into the north and south channels inside the engine's outline. No stage was needed:
       the unchanged RTL synthesized for 1.0 ns met the period, and the walker kept the
       850 MHz outline rules (56.5%)
     - walker_1000 sign-off; targets check at 56% within one point; engine die-area goal
       (1000 MHz speed grade record)
   * - S2
     - A stage between the node read and the decision holds one more record in flight, and
       the issue condition (``cc_count + in_flight + valid_m`` at most 14) leaves five records
       of room, so five such stages would stop issue while a list port is busy
     - high
     - Each such stage gets one more entry in both list queues, or goes after the decision.
       The RTL of the 1000 MHz grade is the 850 MHz RTL, so the queues and the bound stand
     - bench throughput figure (8.0000 tests per cycle at 1.0 ns) and the back-pressure run
   * - S3
     - ``scan_in`` into a walker in mode ``func``, +58.0 ps at 1.176 ns, becomes about -48 ps at
       1.0 ns, and a register ahead of the walker's pin fails equivalence
     - high
     - Each walker chain starts at the flop nearest its ``scan_in`` pin, about 12 um from it.
       On the engine routed at 1.0 ns the worst scan input went from -13.7 ps to +54.9 ps
       in the layout timer, with the repeaters that the top's repair already places
     - engine_1000 sign-off and the flat check in mode ``func``
   * - S4
     - A bare ``*`` row in the locked open-item list would be a project key, not a level's
     - medium
     - Not a fault: the lock check passes with level rows under the locked ``*`` row
     - lock check in CI
   * - S5
     - The speed grade dropped the ECO revision, whose particle outputs keep about +67 ps and
       ``pp_ready`` about +4 ps at 1.0 ns with nothing to check them
     - medium
     - ``engine_1000-eco`` is built by the same scripted ECO stage on the 1000 MHz base, under
       limits of its own
     - engine_1000-eco sign-off with its ``[frozen]`` counts and the sdc check under its own
       limits
   * - G1
     - The 1000 MHz engine kept the outline but not the pin plan: 387 of its 622 signal pins
       stood elsewhere than in the released engine, because the pin placer orders the bits
       of each region from the netlist
     - high
     - The 1000 MHz grade places every signal pin from the released plan, generated from
       the released engine's DEF and committed; all 622 match
     - pin comparison of the 1000 MHz floorplan with the released DEF; engine_1000-eco
       ``[frozen]`` pins against its base
   * - G2
     - The crosstalk readings never scored the first net of a path (after a launching
       flop) nor the net into an output port, so 84 long output nets could not be spaced
     - medium
     - A stage now starts at the path's first point and may end at an output port
     - crosstalk report of the final 1000 MHz engine
   * - G3
     - The engine's synthesis did not bring the walker's views up to date, so a changed
       walker could be routed against its old abstract
     - medium
     - The views' rule always asks the walker's make, which rebuilds them only when the
       walker changed
     - ``make -n synth-engine`` after a walker change
   * - G4
     - The hold margin for the flat check's later mean reached the base but not the ECO's
       repair of the moved particle outputs, and no flat check reads the ECO revision
     - medium
     - The ECO stage holds the list outputs with the same margin. The flat check now reads
       every engine revision, the ECO revisions included (release 1.2)
     - engine_1000-eco sign-off; open item in the README
   * - G5
     - The doubled M7 straps stand in the channels too, where the drop is low
     - low
     - Kept: M7 runs north to south, so it crosses the channels' east-west nets rather than
       carrying them, and the engine routed with no marker
     - engine_1000 sign-off, routing and DRC
   * - G6
     - The four-state reset check runs its clock at 1.176 ns in both grades
     - low
     - Kept: the check is a zero-delay simulation of the same RTL, so the period does not
       change what it shows; it is run once for each grade only because ``make checks`` is
     - four-state reset check at both grades
   * - G7
     - Changes of the engine's repair stage change the 850 MHz grade's stamps, so its
       byte identity had to be shown again on the final tree
     - low
     - The 850 MHz layout settings that the 1000 MHz grade added are all off at their
       defaults; the 850 MHz netlists and routed DEFs were compared again (1000 MHz speed
       grade record)
     - hash comparison of the 850 MHz netlists and DEFs
   * - G8
     - Figures in the documents came from earlier layouts than the signed one
     - low
     - Documents now quote the signed databases' runs
     - this table's runs
   * - E1
     - A locked case already holds an empty leaf pair: ``leafpairs`` pair tag 10 (nodes 18
       and 19, node 18 a leaf of count 0) is not accepted and gives a particle record, so the
       revision gives 9 records where the locked files expect 10, and ``leafpairs``,
       ``config``, ``core_reset`` and ``fabric_reset`` fail. OVERSIZE stays 5, because a zero
       product is under a threshold of 1 or more
     - high
     - The patch in eco/ also copies the test cases, whose expected files the patched model
       writes again; the specification states that PP_RECORDS falls by the empty pairs and
       OVERSIZE only at threshold 0
     - ``make leaf-demo``: the released bench fails on the revised RTL and the patched bench
       on the released RTL, each in exactly those four runs; the patched bench passes all
       twelve on the revision (runs/functional_eco.rst)
   * - E2
     - New bench runs would break the bench's limit of twelve runs
     - medium
     - The empty-leaf walks are further batches of the ``leafpairs`` run
     - bench check of walker-leaf and engine-leaf (CI and whole sign-off)
   * - E3
     - The base pin plan would never get the change, yet the chip owner has not chosen
       between the pin plans
     - medium
     - Engine revisions on both ``engine`` and ``engine-eco`` of both grades
     - sign-off of engine-leaf, engine-eco-leaf, engine_1000-leaf and engine_1000-eco-leaf
   * - E4
     - A ``d_oversize`` term would change no output, since the oversize event is
       ``p_pp && p_oversize``
     - low
     - Only ``d_pp`` is patched
     - equivalence of each revised walker with the patched RTL; the cone has 7 cells; the
       mutant check proves the old ``!accept && both_leaf`` term of ``d_oversize`` redundant
   * - E5
     - ``cc_ready``, ``pp_ready`` and ``scan_in`` are not registered at the walker's edge, and
       the router moves neighbouring wires under a top that can no longer change
     - low
     - The revised walker's views are compared with the released ones before any engine
       revision is timed (clock latency and every port arc within 0.5 ps at each corner);
       the ECO keeps the wires of nets that only gain a pin, takes its inputs from the
       copies nearest the decision register and keeps new cells 2 um clear of the port paths
     - ``make check-leaf-views``: passes at 850 MHz (0.48 ps at most); misses at 1000 MHz on
       three slow-corner arcs (1.63 ps at most, ``scan_out[2]``), listed open with three
       attempts; engine revisions' sign-off and flat check
   * - R1
     - The patch changed the engine testbench's default case folder to the build tree, which
       is not part of the rule and tied the patched bench to one place
     - medium
     - The hunk is dropped; the revised levels' design files pass ``+cases`` to each run, and
       ``make leaf-bench`` passes the copy's cases
     - bench check of walker-leaf and engine-leaf; ``make leaf-demo``
   * - R2
     - No test read the top bit of the 8-bit count: a walker that tested only bits 22:16 of
       each cell passed every bench
     - low
     - Every fourth non-empty leaf of the empty-leaf tree holds 128 or 255 particles (115
       particle records with a count of 128 per batch), and the unit bench draws such counts
     - the bits 22:16 copy fails ``leafpairs`` (239 records where 354 are expected in each
       empty-leaf batch) and 8 of 9 empty-leaf unit scenarios
   * - R3
     - A comment and the eco notes said that the empty-leaf walks keep every context busy;
       a probe saw 7 to 12 of 16 contexts active and no queue near full. Queue room while pairs
       retire is covered by the walker unit bench alone
     - low
     - Both now say that the short walks spread over many contexts
     - walker unit bench, empty-leaf scenarios (423 retirements decided with the particle
       queue's room low at 16 contexts, seed 1, in the review's probe)
   * - R4
     - The unit bench counted the empty pairs of a scenario but did not fail one that had none
     - low
     - An empty-leaf scenario draws its tree again, up to 20 times, until the reference walk
       retires an empty pair, and fails if none does
     - ``make leaf-unit``
   * - R5
     - The model's comment said "no particle on one side", though pairs with both leaves empty
       are retired too
     - low
     - The comment now says that a leaf pair with an empty leaf is retired without a record
     - model tests

   * - X1
     - Staging every long top path breaks the control contracts between the top and the
       walkers: a late configuration copy, a root offer held through a low ``root_ready``
       taken twice, a walker reset that arrives after the top leaves reset, a run that ends
       with a record in a lane
     - high
     - Only data paths are staged with their valid and back-pressure; the configuration has a
       copy per column and dispatch waits for it; a root pair crosses only through a buffer of
       one beside the walker with credits back to the dispatcher; the walker reset takes one
       more stage and still reaches the walkers before the top leaves a four-cycle core
       reset; ``busy`` and the empty flags are snapshots of one cycle
     - locked bench at commit e7c53c5 (16 of 16 runs, 8.0000 tests per cycle, mutants and
       coverage); ``tb_engine`` (one take per root pair, configuration at the walker pins
       before the first pair), ``tb_reset_load``; assertions on root pairs and on the run end
   * - X2
     - The engine's ``cc_ready`` and ``pp_ready`` fell under the staging rule, which sends a
       record twice or halves the rate
     - high
     - Neither is registered; each list has an output buffer of two beats beside its pins,
       popped by the port's ready and refilled through its registered room
     - ``tb_merge`` with toggling and random readies on both lists (no cycle with the ready
       high and no beat); locked bench; the readings of the 850 MHz top
       (runs/signal_integrity.rst), where no path from either port fails
   * - X3
     - Noise cures in the repair rounds crowd the center channel again
     - high
     - The cures run at placement only and the rounds take the terms alone; the density of
       every channel is printed after global routing and after each round, and the rounds
       stop once a channel passes the placement's density target of 0.35
     - the channel table of runs/signal_integrity.rst; engine_route_17 ends with every
       channel at 0.301 or less and one gcell edge short of a track; at 1000 MHz the rounds
       of engine_1000_route_10 stopped at the cap
   * - X4
     - The re-applied I/O ECO cannot space its 66 moved nets, and the plan named the wrong
       layers
     - medium
     - The base keeps 131 M4 tracks along the eastern half of the south edge; the ECO routes
       the 66 nets at double spacing and its repair takes the terms
     - ``engine-eco`` readings and sign-off (runs/signal_integrity.rst)
   * - X5
     - The scan feeds can take neither cure at 1000 MHz, and the crossings fit no class
     - high
     - The readings hold the sixteen ``scan_in`` feeds at 0 in ``func`` (no ``scan_in`` value
       reaches a register while ``scan_en`` is 0, which the equivalence check proves) and
       judge them in ``shift``; the crossings are a class of their own
     - the readings of every level; no crossing path failed in any reading (the released
       1000 MHz top read +95.4 ps against its bound with the terms, where the plan's reading
       gave -278.8 ps), so the crossing bundles were not moved into the west strip. Held at 0
       in the repairs as well, the feeds lost their repair and read -725 ps by plain timing
       (engine_route_16), so the repairs time them
   * - V1
     - A core reset in the middle of a load cleared the fill chain, so a beat already on its
       way reached the western walkers only and the walkers' trees differed afterwards
     - low
     - A beat in the chain runs on to the last column during a core reset
     - ``tb_reset_load`` (fails on 642d82e, passes on e7c53c5)
   * - V2
     - The run-end assertions fired at the first edge of a simulation that starts from zeros,
       before any core reset
     - low
     - The assertions wait until a core reset has been seen
     - the reviewer's locked-bench build with assertions on, 12 of 12 runs after the fix
   * - V3
     - The root offers, the readies and the credits still cross up to 3.8 walker pitches in
       one register-to-register hop
     - medium
     - None in the RTL; the hops are single wires between registers
     - readings of both grades: the root class reads no failing path at 850 MHz and -51.7 ps
       at worst at 1000 MHz (runs/signal_integrity.rst)
   * - V4
     - The configuration and walker-reset copies fan out from one register over 1.5 pitches
       or more
     - medium
     - None in the RTL, for the same reason; a chained reset copy would leave no spare edge in
       the four-cycle reset
     - readings of both grades
   * - V5
     - ``load_pending``, ``busy`` and the empty flags still run 1.6 to 1.9 pitches into the
       phase logic in one hop
     - medium
     - None in the RTL; the readings decide
     - readings of both grades
   * - V6
     - One packed array was written from four processes, and two ports of the core control
       went unused (lint)
     - low
     - Each column's copy is a register of its own and the unused ports are gone
     - lint with every warning on, clean at e7c53c5
   * - P1
     - The fast-corner port-hold repair was put in the base, but the 850 MHz shift-hold miss
       is made by the I/O ECO, whose rounds load both corners and read ``pp_data[5]`` at
       +9.0 ps where the fast corner alone reads -0.4 ps with the terms
     - high
     - A stage after the repair rounds of the base and of the I/O ECO repairs port hold in
       shift in sessions of the fast corner alone, reads setup in a session of the slow corner
       alone after each round and undoes a round that takes it below 0; the I/O ECO moves each
       moved port's own buffer beside its new pin
     - ``make eco-sessions`` on engine_eco_route_12 (+25.7 ps both corners, +15.8 ps fast
       corner alone) and the crosstalk target of ``engine-eco`` (checks_850_2), on the base of
       release 1.3; the round alone on the 1.3 ECO repaired ``pp_data[5]`` and was undone for
       setup (engine_eco_hold_1); on the spare base see runs/spare_cells.rst
   * - P2
     - The release 1.2 route step cannot hold M1 and V3 upward, because the detailed router
       moves neighbours and clock wires whatever their status
     - high
     - The change is routed in a scratch session from the signed DEF with every other net
       special, on M2 and M3, and spliced into the patched DEF; ``[frozen]`` keeps ports, clock
       tree, placement, base layers, pins, pin order and outline and holds V3 to M6, and the
       project's layer check holds M1, which sign-off's check counts under every new V1 via
     - ``walker-leaf`` frozen check (walker_leaf_signoff_3: no cell added, removed, resized or
       moved, 31 nets rerouted, the change's list) and ``make check-leaf-layers`` (V1, M2, V2
       and M3 alone); view comparison (runs/spare_cells.rst)
   * - P3
     - The spares left 0.22 points of the walker's window, and the stated reason for a fixed
       outline was wrong
     - medium
     - The walker may grow by one row pair; it was built so (55.92%), and the top laid out on
       it missed the flat skew target, so the walker keeps its released outline at 56.97%,
       0.03 points under the window's top, and the top its released floorplan
     - floorplan targets check and sign-off's die-area goal (walker_signoff_9); channel
       densities of engine_route_27 (south 0.318 against the cap of 0.35)
   * - P4
     - Shared flow files carry the 850 MHz changes into the 1000 MHz grade
     - medium
     - Every new setting is 0 or empty in both 1000 MHz grade files, and
       ``walker_1000-leaf`` keeps the fill-site method
     - a clean ``make views-grade GRADE=1000`` at 9f5a0ad gave the release 1.3 hashes of all
       60 DEF, GDS, view and abstract files (runs/spare_cells.rst)
   * - P5
     - A spare flop hung on the nearest leaf can sit behind a clock gate or on the wrong clock
     - medium
     - Spare flops take ``clk`` before the tree is built, so each is a sink of a leaf that
       reaches ``clk`` through buffers alone; the tree stage checks that and holds them; the
       spare list records each flop's clock leaf
     - ``make check-spares`` and ``check-spares-engine`` (no clock gate on any spare flop's
       path), shown failing on a flop clocked from a clock gate; a trial that uses one spare
       flop as a register was not run
   * - P6
     - Reach was counted across macros that a metal-only wire cannot cross
     - medium
     - Reach is the route length inside each region that the macros bound in the walker and
       through the channels at the top; spares are x1 drive
     - ``make check-spares`` (worst 17.50 um against 20 um) and ``check-spares-engine``
       (worst 28.5 um against 30 um); the spare mapping counts distance round the macros
   * - P7
     - The spare mix could not build the cone that the plan named as its example
     - low
     - Every walker group holds two AND4, two AND5, an OR4 and two inverters, and the cone was
       mapped onto the placed walker's spares before the base was signed
     - ``make walker-leaf-spare-trial`` (seven cells in group 8, +432.0 ps at SS) and the
       metal-only revisions (six or seven spares in channel_1)
   * - M1
     - The spare mix and the mapper cannot build the walker's common cells: an OA21 maps to
       two AND2 and an OR2 where a group holds one AND2, OA33 and OA332 (1,138 in the walker)
       stop the mapper, a full adder has no function to map, and a cone that reads an input
       port stops; only the one known cone was tried
     - high
     - Not fixed in this release. Factoring OA and OAI cells as products of sums, adding
       AO21, OA21, AOI21 and OAI21 to the mix and taking port inputs through a copy are the next
       step, with a trial that maps every small register cone of the decision and control
       logic onto the spare list
     - open (README, Open items)
   * - M2
     - No spare flop can be used: the mapper drops flop kinds and needs the changed register in
       the base, and the patch refuses a spare whose output drives a load, which every spare
       flop's scan link does; nothing would time a new register's hold
     - high
     - Not fixed in this release; the patch must accept a flop whose output feeds scan links
       alone and map a new register onto it, with its hold timed
     - open; a trial that uses one spare flop as a register was not run
   * - M3
     - Reach was counted to the nearest listed spare of any kind, used ones included: per kind
       the band reads up to 30.6 um (INVx1) and channel_1 after the change 46.7 um (AND5x1),
       and a list with every channel_1 spare used still passed
     - medium
     - Reach counts free spares other than tie cells, the revised walker's list is checked as
       well, and the reach of every kind is reported beside the judged figure
     - ``make check-spares`` (fails on a list with channel_1 all used); the per-kind reach
       stays a listed weakness (20 to 30 um for most kinds)
   * - M4
     - The revised walker's database loses the dont_touch of every spare tie net (42 of 42 in
       the base, 0 in the revision), because it is read back from the spliced DEF; a dead gate
       would be tied to the nearest TIELO, which is a spare group's for 74% of the walker's
       cells
     - medium
     - The read-back sets the spare groups' tie nets dont_touch again (42, as in the base;
       the spare cells were already held), and a dead gate is tied to the nearest tie cell of
       the base, never a spare group's (commit d8bf4cd)
     - fixed; the revision's DEF, GDS and views are the same bytes; the tie-off has still not
       run on a layout, since the known cone ties off nothing
   * - M5
     - Some checks pass silently or bound nothing: the spare check passed a spare layout with
       spares off, its walker branch did not check the flops' connections, the metal-only
       read-back prints the changed register's slack without judging it, and
       ``walker-leaf`` has no goal on ``nets_rerouted``
     - medium
     - The spare check fails on spare cells in a grade without spares; the read-back stops
       when the changed register's setup at SS or hold at FF is under
       ``LEAF_REGISTER_MARGIN``; ``walker-leaf`` holds ``nets_rerouted`` at the change's 30
       nets (commits d8bf4cd, 0c16e25); the walker branch of the spare check now checks each
       spare flop's D (tied low while free), scan links, enable and clock inverters as the
       top's branch does
     - ``make check-spares`` with spares off on the spare walker (fails); the read-back with a
       margin of 500 ps (fails, +418.0 ps); the spare check on a walker netlist with one spare
       flop's D and SI changed (fails on both)
   * - M6
     - The splice copies wiring but not the routed DEF's via definitions, and a branch added to
       a net with a non-default rule takes the rule's width
     - low
     - Not fixed; the known change uses neither
     - open
   * - M7
     - The 1000 MHz grade was asserted untouched, not shown, and the run record was missing
     - medium
     - A clean ``make views-grade GRADE=1000`` at 9f5a0ad reproduced all 60 files of release
       1.3 (runs/spare_cells.rst); the walker's stamps take the spare script in every grade,
       which reruns the 1000 MHz stages with the same bytes
     - views_1000_rep_1
