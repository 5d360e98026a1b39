Engine mutant check
===================

``signoff run signoff/engine.toml --only lock,design,bench,mutants`` draws 30 mutants over
all modules and 20 in control logic. The first run with the full bench, on the RTL after
commit 5372def, failed::

    FAIL  mutants      1 of 2 items passed, 883 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)

Six mutants survived. Three were answered with better tests in commit 1da8bb6:

.. list-table::
   :header-rows: 1

   * - Survivor
     - New test
   * - bit 17 of a 12x12 partial product of the distance, stuck at 0
     - a boundary case of 80 leaf pairs one unit either side of acceptance at distance
       scales from 2^3 to 2^22
   * - bit 18 of the counter answer bundle, stuck at 0
     - a counting case after the workload without a clear, so TESTS passes 2^18
   * - the fabric side starting a request before the acknowledge dropped
     - back-to-back core accesses with ``clk`` slowed below ``hclk``

The next run caught 27 of 30 (90%) and 18 of 20 control mutants (90%), and passed.

Three mutants still survive. The walker's configuration load while a root pair is taken
cannot be seen at the engine's ports, because the engine latches the configuration at the
start of a run, a cycle before any root pair reaches a walker. The core taking a request
again while its acknowledge is high repeats a clear or a snapshot within the access's own
window, which the specification allows. The stack macro's chip enable stuck high changes
only power.

Assertions for two survivors
----------------------------

The stack macro's chip enable stuck high (mutant 20) and the core taking a request again while
its acknowledge is high (mutant 18) are now answered by immediate assertions in the RTL, because
the engine's ports cannot show either one. The stack macro wrapper asserts that the macro's
``ce_in`` pin is low in every cycle in which the pair stack wants no access. An access is the
pair stack's ``ram_enable`` flop, which is set in the cycle after a spill (a write) or a refill
(a read) and enables the macro in stage P. The pin is read through the macro instance, since
mutant 20 sits at the pin and leaves ``ram_enable`` itself intact. The core link asserts that a
request is not taken while its acknowledge is high.

Each mutant was put into a scratch copy of the RTL, and the testbench was built with Verilator
as the testbench document gives. Every one of the twelve runs then stopped at the new assertion:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change in the copy
     - Runs failed
     - First message
   * - 20
     - ``.ce_in (1'b1)`` on the stack macro
     - 12 of 12
     - ``Assertion failed in dtt_engine_tb.dut.u_walker_0.u_pair_stack.u_ram: stack macro enabled with no access``
   * - 18
     - ``!ack`` removed from ``take``
     - 12 of 12
     - ``Assertion failed in dtt_engine_tb.dut.u_core_link: request taken while the acknowledge is high``

Without the new assertions, the copy with mutant 20 passes all twelve runs. The copy with mutant
18 still fails on the existing assertion of the answer bundle, a cycle after the second take, so
that rule already covered it in simulation. On the correct RTL with the assertions, all twelve
runs end with ``BENCH PASS``. Synthesis of the walker and of the engine gives byte-identical
netlists with and without the assertions.

The mutant check simulates the netlist that Yosys writes from the RTL, and assertions are
removed from it, so both mutants still count as survivors. The check was run again with
``signoff run signoff/engine.toml --only lock,design,bench,mutants -j 4`` and drew the same
mutants with the same verdicts:

.. list-table::
   :header-rows: 1

   * - Draw
     - Before the assertions
     - With the assertions
   * - all modules
     - 27 of 30 (90%)
     - 27 of 30 (90%)
   * - control logic
     - 18 of 20 (90%)
     - 18 of 20 (90%)

The survivors are mutants 0 (the walker's configuration load), 18 and 20 in the draw over all
modules, and mutants 93 and 106 in control logic, where the pool's ``empty`` flag is stuck inside
the context table's spill and overflow terms. The walker's own check
(``signoff run signoff/walker.toml --only lock,design,bench,mutants -j 4``) gives the same draw
and verdicts as before, 27 of 30 (90%) and 16 of 20 (80%). Its draw holds the stack macro's
``ce_in`` stuck at 0, which the deep run catches, and not stuck at 1. Both checks passed.

Pool and reset survivors
------------------------

Nine survivors were left after the assertions: mutants 93 and 106 of the control draw in the
engine check, and mutants 2, 15, 25, 90, 92, 93 and 100 of the walker's check, which puts its
mutants into walker 0 of the engine testbench. Five of them act only when a walk that holds
the reserve fills the pool of the walker with the mutant, four of those only in one context,
and new overflow tests catch them. The old overflow case sent four chain walks, which went to
walkers 0 to 3 in context 0, and its lists and counters were only checked against loss-free
bounds, so a walk that lost other pairs than the specification says still passed. The other
four survivors cannot be shown at the ports, or not within the bench's time.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Effect
     - Answer
   * - 93 (engine)
     - ``empty`` stuck at 1 in the holder term of ``spill_side``, context 12 of walker 6
     - a spill by the reserve holder lowers its pool depth, so its refills go wrong
     - overflow_late runs walker 6's chain walk in context 12
   * - 106 (engine)
     - ``empty`` stuck at 0 in the overflow term, context 3 of walker 6
     - the holder never overflows, and descends with no spill, losing its older flop entry
     - overflow runs walker 6's chain walk in context 3
   * - 15 (walker)
     - ``d_holder[0]`` stuck at 0 in the overflow term
     - as 106, in context 0
     - overflow runs walker 0's chain walk in context 0
   * - 25 (walker)
     - bit 7 of the free count stuck at 0
     - after the first spill the pool counts 128 entries fewer and runs empty at 128 entries
     - both overflow cases, compared exactly
   * - 93 (walker)
     - ``d_holder[c] && pool_empty`` stuck at 0 in ``hold_pair``, context 9
     - an overflow in context 9 also marks its pair as kept, so the next test is taken as a
       repeat and not counted
     - overflow_late runs walker 0's chain walk in context 9
   * - 100 (walker)
     - no reset of ``test_stages``, the valid bits of stages Q1 to C
     - none after a legal reset, see below
     - none, see below
   * - 2 (walker)
     - ``pp_space`` bound 12 instead of 14
     - the walker keeps room for two more particle records than it needs
     - none, see below
   * - 90 (walker)
     - ``fill_pending`` reset to 1
     - the fill register is written to its node in every reset cycle and the one after
     - none, see below
   * - 92 (walker)
     - ``above_reserve`` set by every release of an entry
     - after a refill, one push of a context without the reserve may take a reserve entry
     - none, see below

The context of mutant 106 is not named in the check's list. It was found by running the
check's own bench for mutant 106 with the chain walk of walker 6 in each context in turn, and
only context 3 failed.

Overflow cases
~~~~~~~~~~~~~~

The overflow and overflow_late cases each send one 150-level chain walk per walker, behind
20-level single-child walks that need no stack entry, in rounds of eight pairs. Round-robin
dispatch from walker 0 gives walker w pair 8r + w of round r, and a root pair takes the lowest
free context, so the chain walk of each walker runs in a chosen context. The short walks end
within a few hundred cycles and the reserve then passes to the chain walk, which has the pool
to itself. The specification then fixes its results: every push is dropped while the walk
holds 256 pool and 2 flop entries, so the generator models the walk with a stack of 258
entries, and the lists and all seven counters are compared exactly. The chain walks run in
these contexts:

.. list-table::
   :header-rows: 1

   * - Case
     - Walkers 0 to 7
   * - overflow
     - 0, 3, 5, 8, 10, 13, 3, 15
   * - overflow_late
     - 9, 4, 6, 2, 11, 7, 12, 1

The model of the dropped pushes gives 3 overflows, 1,803 tests, 512 cell-cell and 387 particle
records for a chain walk, which is what the old case's four walks showed in the engine. The
cases rely on the round-robin order, which the interface document leaves free, and that is
noted under the testbench's limits.

Core reset at full issue
~~~~~~~~~~~~~~~~~~~~~~~~

The core_reset run's resets came while walker 0 held few pairs. The run now also walks the
counting case until every context of every walker is active, slows ``clk`` to 4.3 ns, so that
the minimum reset is four ``clk`` cycles, pulses the core reset and then runs the leafpairs
case. A copy of the RTL without the reset of ``valid_m``, ``valid_s`` and ``test_stages``
fails it, because pairs in flight reach stage D after the reset, give a particle record before
any root pair and take ``in_flight`` below zero. Mutant 100 still passes, as explained below.

Survivors that the ports cannot show
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 2 changes only how early walker 0 stops issuing while its particle queue fills. Records,
their order in each lane and the counters do not change. With the particle port free, the
queue empties as fast as it fills and the bound is seldom reached. A trial batch gave walker 0
16 walks of 73 tests, 64 of them particle pairs, and the other walkers one test each, and it
took 1,301 cycles with the mutant and 1,298 without. Under back-pressure the walker stalls
either way, and the interface document sets no queue depth.

Mutant 90 writes the walker's fill register to its node during a reset. The register holds
the last beat that reached the walker, which the macros already hold. The top's fill stages
are cleared at the first ``clk`` edge of a core reset and the walker's registers at the
fifth, so that beat has been written by then. Before the first beat the register and the node
memories are both undefined, and a walk over a node that no load has written reads undefined
data with or without the mutant.

Mutant 100 removes the reset of ``test_stages`` alone, since Yosys keeps one reset per
register, and ``valid_s`` is still cleared. A minimum core reset holds the walker's registers
in reset for six ``clk`` edges, and every edge shifts a zero from ``valid_s`` into the five
stages, so they are empty when the reset ends. A copy of the RTL with this change passes the
core reset at full issue. No reset that the interface document allows leaves a pair in flight.

Mutant 92 lets a context without the reserve push into it once after every refill. Loss
follows only when the holder then needs more entries than are left, which takes many walks
near the reserve's depth in one walker and a holder walk that goes down to that depth twice.
A case of 128 walks over two 23-level spines did this, but the pool then serves one deep walk
at a time, and the batch needed more than 25,000 cycles for 40 of its 128 walks, far beyond
the bench's time. Otherwise the mutant only changes the schedule. A trial of the corner case
with every pair sent twice ended 1,148 cycles earlier with it and gave the same lists.

Each answer was first tried on a scratch copy of the RTL with the mutant in the named walker
only, built with ``--no-assert`` as the mutant check leaves assertions out. Each of mutants 93
and 106 of the engine and 15, 25 and 93 of the walker failed the overflow run, and the correct
RTL passed all twelve runs in 30.5 s, run one after another.

Results
~~~~~~~

Both checks were run again with the same draws::

    signoff run signoff/engine.toml --only lock,design,bench,mutants -j 4
    signoff run signoff/walker.toml --only lock,design,bench,mutants -j 4

.. list-table::
   :header-rows: 1

   * - Check and draw
     - Before
     - After
   * - engine, all modules
     - 27 of 30 (90%)
     - 27 of 30 (90%)
   * - engine, control logic
     - 18 of 20 (90%)
     - 20 of 20 (100%)
   * - walker, all modules
     - 27 of 30 (90%)
     - 29 of 30 (97%)
   * - walker, control logic
     - 16 of 20 (80%)
     - 17 of 20 (85%)

The engine's survivors are now mutants 0, 18 and 20, which the sections above explain. The
walker's are mutants 2, 90, 92 and 100. The bench step of the checks took 54 s for the engine
and 66 s for the walker, with the build, and both checks passed.

Event pins in a core reset
--------------------------

A walker's seven event pins (``ev_test`` to ``ev_done``) are registers that its reset register
clears. The engine's event counters and STATUS.OVERFLOW leave a core reset when the core reset
is released, and the walkers' reset registers six ``clk`` edges later, since the walker reset
runs through the reset tree's stages. A pin that kept its value through the walker's reset
would therefore be counted in those edges. The unit bench ``tb_reset_events`` (in
``tests/unit/engine/run.sh all``, which ``make ci`` runs) lets a core reset meet such a
pulse and reads the result at the engine's bus:

- It runs the overflow case once and records, for each walker and event pin, the ``clk``
  edges at which the pin is high, counted from the edge that takes the first root pair.
- A core reset then measures how many edges after the fall of ``rst_n`` each walker's reset
  register is first high (six for every walker).
- For each of the seven pins and eight walkers it runs the case again from the same state,
  with ``rst_n`` falling so that the walker's reset register is first high at the edge of a
  recorded pulse. Through the walker's own signals it checks that the reset met the pulse;
  where it did not, it tries the next pulse, up to four, and fails if none was met.
- After every reset it reads STATUS, which must read 0x01 (configured, nothing else), and
  the low and high words of all seven counters, which must read 0.

The bench takes about 35 s with its build. Runs on the RTL and on scratch copies of it, each
with one line of the walker's event-pin reset removed (the copies are not part of the
project):

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
     - First failure
   * - the project's RTL
     - PASS, 1,625 checks; every one of the 56 resets met its pulse at the first try
     -
   * - without ``ev_test <= 1'b0``
     - FAIL, 51 of 1,625 checks
     - counter 0 reads 6 after the reset aimed at walker 0's overflow pulse
   * - without ``ev_cc <= 1'b0``
     - FAIL, 9 of 1,625 checks
     - counter 1 reads 6 after the reset aimed at walker 5's overflow pulse
   * - without ``ev_pp <= 1'b0``
     - FAIL, 20 of 1,625 checks
     - counter 2 reads 6 after the reset aimed at walker 3's done pulse
   * - without ``ev_split <= 1'b0``
     - FAIL, 42 of 1,625 checks
     - counter 3 reads 6 after the reset aimed at walker 1's overflow pulse
   * - without ``ev_oversize <= 1'b0``
     - FAIL, 19 of 1,625 checks
     - counter 4 reads 6 after the reset aimed at walker 3's done pulse
   * - without ``ev_overflow <= 1'b0``
     - FAIL, 20 of 1,625 checks
     - STATUS reads 0x21 (OVERFLOW set) and counter 5 reads 6 after the reset aimed at walker
       0's overflow pulse; the same on each of the eight walkers
   * - without ``ev_done <= 1'b0``
     - FAIL, stopped by the root dispatcher's assertion
     - "more walks ended than were dispatched", at the reset aimed at walker 0's done pulse

A scratch copy of the bench whose ``rst_n`` fell one edge later than aimed, run on the
project's RTL, failed with 40 of the 56 walker and pin pairs missed after all their tries, so
the bench's own aim check does not pass a reset that met no pulse. A copy whose case folder
does not exist stops at once with a FAIL line.

Two other checks were run on the copy without ``ev_overflow <= 1'b0`` and do not show it.
``tb_engine`` from a random start (``SEED=1``) passes: its resets meet no overflow pulse. The
four-state reset check, on a scratch copy of its bench with reads of counter 5 and STATUS
added, passes, and both read their reset values; this was not traced further, but in
four-state simulation an unknown ``if`` condition takes the ``else`` branch, so a walker whose
reset register is still unknown loads the pin from its logic.
