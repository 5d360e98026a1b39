Kasolite-DTT specification
==========================

Kasolite-DTT is the dual-tree traversal engine of a fast-multipole gravity accelerator.
It takes root pairs of octree cells from the tree builder, tests each cell pair against
the opening criterion, and writes accepted pairs to a cell-cell list and near leaf pairs
to a particle list. Eight identical walkers test one pair per cycle each. The top level
loads their node memories, deals out root pairs, merges their output lists and holds
the AHB-Lite registers. The block is built in ASAP7 for 850 MHz (1.176 ns) at the SS
corner (0.63 V, 100 C) with 5% on-chip variation, as eight walker partitions and a top
level. The ports, registers and phases are given in the Kasolite-DTT interface
document. This document gives the function, the structure and the physical plan.

RTL freeze
----------

The walker's RTL is frozen at commit 4aa751f (commit c78fd2e added assertions only, which
leave its netlist byte-identical) and the top's at commit 610283a, the core reset of release
1.5. Both levels have been routed and put through sign-off on them, and a later change needs
a reason from a report, a review or a failing test.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
     - Notes
   * - hardened partition
     - ``walker`` (``dtt_walker``)
     - eight instances, one layout
   * - top level
     - ``engine`` (``dtt_engine``)
     - walkers as hard macros
   * - core clock
     - ``clk``
     - 1.176 ns in mode ``func``
   * - fabric clock
     - ``hclk``
     - 2.5 ns in mode ``func``, asynchronous to ``clk``
   * - shift clock
     - ``scan_clk``
     - 10 ns, created on both ``clk`` and ``hclk`` in mode ``shift``
   * - modes
     - ``func``, ``shift``
     - ``shift`` holds ``scan_en`` at 1 and both resets inactive
   * - core reset
     - ``rst_n``
     - asynchronous assertion, synchronized at the top
   * - fabric reset
     - ``hresetn``
     - used directly by the ``hclk`` registers
   * - walker reset
     - ``rst``
     - synchronous, active high, registered from the core reset

ASAP7 scan flops have no asynchronous reset, so every core and fabric register has a
synchronous reset. Only the core reset synchronizer uses asynchronous-clear cells, and
it is left out of the scan chains.

Pair test
---------

A walk tests pairs (A, B) of a target cell A and a source cell B. The decision is taken
in this order:

1. The pair is accepted when (rA + rB)² θ⁻² < d², with every rounding toward rejection.
   It goes to the cell-cell list.
2. Otherwise, when both cells are leaves and nA nB is under the threshold register, it
   goes to the particle list.
3. Otherwise, when both cells are leaves, it goes to the particle list as well and is
   counted as oversize, since neither cell can be split.
4. Otherwise one cell is split and one stack entry is pushed. The interior cell is split
   when the other is a leaf. When both are interior, the cell with the larger radius is
   split, and the target on a tie. Radii are compared by the 15 magnitude bits of their
   FP16 codes, so an out-of-range radius is larger than any other.

Here n is the 8-bit count field of a leaf, taken as it is (0 to 255), and the threshold
test is strict (nA nB < threshold, a 16-bit product against the 16-bit register).

Arithmetic
~~~~~~~~~~

All quantities are integers. Coordinates are in units of 2⁻²⁴ of the box, so that
X = xA − xB, Y = yA − yB and Z = zA − zB lie in ±(2²⁴ − 1), and

    D = X² + Y² + Z²  (units of 2⁻⁴⁸, below 3·2⁴⁸).

A radius is converted exactly from the 15 magnitude bits of its FP16 code (the sign bit
is ignored). With exponent field e and fraction f:

.. list-table::
   :header-rows: 1

   * - e
     - R (units of 2⁻²⁴)
   * - 0
     - f
   * - 1 to 15
     - (1024 + f) · 2^(e − 1)
   * - 16 to 31
     - out of range: the pair is never accepted

Every radius below 2.0 is therefore exact. Two rounding functions keep n significant
bits, where k = bitlen(v) − n for v ≥ 2ⁿ:

- round_up(v, n) is v when v < 2ⁿ, else ⌈v / 2ᵏ⌉ · 2ᵏ;
- round_down(v, n) is v when v < 2ⁿ, else ⌊v / 2ᵏ⌋ · 2ᵏ.

With T the THETA_INV2 register (unsigned U4.12, so θ⁻² = T / 4096):

.. list-table::
   :header-rows: 1

   * - Step
     - Value
   * - radius sum, rounded up to 12 bits
     - S = round_up(RA + RB, 12)
   * - square, rounded up to 16 bits
     - P = round_up(S², 16)
   * - left side, rounded up to 16 bits
     - L = round_up(P · T, 16)
   * - distance, rounded down to 16 bits
     - Dr = round_down(D, 16)
   * - accepted
     - both radii in range and L < Dr · 4096

L is the left side in units of 2⁻⁶⁰ and Dr · 4096 is d² in the same units. Every
rounding can only raise the left side or lower the right side, so a pair is never
accepted that the exact test would reject. A pair of a node with itself has D = 0 and
is never accepted. The relative error of each rounded value is below 2⁻¹¹, so the
test is that of the exact criterion with θ⁻² raised by at most 0.11% (θ lowered by at most
0.06%).

Walks and the pair stack
~~~~~~~~~~~~~~~~~~~~~~~~

A walk starts with its root pair and ends when its stack is empty. A split of cell C of
the pair pushes the entry (side, stay, next, remaining), where side names the split
cell (target or source), stay is the other node, next is the first child of C and
remaining is its number of children. The next pair of the walk always comes from the top
entry: (next, stay) when the target was split and (stay, next) when the source was
split. Taking a pair advances next by one (modulo 512) and lowers remaining by one, and
the entry is removed when remaining reaches zero. The walk is depth first, and its
records are those of the recursive algorithm: every pair that is tested is decided once.

The walker keeps the stack entries of all its contexts in one pool of 256 linked entries
in the 256x32 pair-stack macro, with the top two entries of each context in flops. A
flop bitmap gives a free entry in the cycle that it is needed. An entry in the macro
is 32 bits: split side, the node that stays, next child and remaining count (22 bits),
the link to the entry below (8 bits) and two zero bits.

A walk needs up to two entries for each tree level below its root pair, one for each
side. A tree of 512 nodes can be deeper than the pool allows for many walks at once, so
the pool keeps a reserve:

- A walker takes a root pair only while at least 24 pool entries are free.
- One active context at a time holds the reserve of 48 entries. It keeps the reserve
  until its walk ends, and the reserve then passes to the next active context in index
  order.
- Any other context pushes into the pool only while more than 48 entries are free.
  Otherwise it keeps its pair, which is tested again once entries are free or it holds
  the reserve. A test that is repeated this way is counted once.
- When the pool is empty and the context that holds the reserve must push, the push is
  dropped and the pair is retired as if its child range were done. The overflow is
  counted and STATUS.OVERFLOW is set, so the walk ends and never hangs.

The reserve covers every walk whose root pair has at most 24 tree levels below each of
its cells, which is all trees built from Q0.24 coordinates. Any number of such walks
finish with no loss. A deeper tree can overflow the pool only in the walk that holds the
reserve, and only after 48 of its own entries.

Walker
------

Each walker holds two copies of the 512-node tree, copy A for the target and copy B for
the source, so that both nodes of a pair are read in one cycle. Each copy is two
``fakeram_256x128`` macros, bank 0 for nodes 0 to 255 and bank 1 for 256 to 511. A
fill beat writes its node into bank ``index[8]`` of both copies. Sixteen traversal
contexts (``NUM_CONTEXTS``) share the pair stack. Twelve were planned, and 16 was chosen
from trial synthesis within the allowed 10 to 16 as the count whose walker came nearest
the 22,000-cell estimate.

A context holds at most one pair in flight, and the decision for a pair comes back to
its context eleven cycles after issue. A walker therefore tests one pair per cycle while
eleven or more contexts are eligible, and min(contexts, 11)/11 of a pair per cycle
otherwise.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - I
     - round-robin pick among eligible contexts; node addresses registered at the macro pins
   * - M
     - both copies read; bank multiplexers; 256-bit node register
   * - S
     - center differences (25 bits) and magnitudes; radius conversion and sum; leaf flags; count product against the threshold; larger radius
   * - Q1, Q2
     - three 24-bit squares in two stages, D summed; radius sum rounded up, then squared and rounded up
   * - A
     - D rounded down; left side multiplied by θ⁻²
   * - C
     - left side rounded up; compare
   * - D
     - decision register, with separate copies for the context table, the stack and the queues
   * - U
     - next pair of the context; push or range advance
   * - P
     - stack spill or refill request; queue write
   * - E
     - context marked eligible again

A split of a cell with a single child takes that child's pair next and needs no stack
entry. Each decision needs at most one stack access. A push spills the older flop entry when
both are full. A refill is requested when one flop entry is left and the context has
entries in the macro, ahead of the pop that needs it. A context that waits for a refill
is not eligible.

The cell-cell and particle queues hold 16 records each in flops. A context issues only
while each queue has a free entry for every pair in flight, so records are never dropped
and the loop stalls cleanly under back-pressure. A record is written to its queue in
stage P and leaves through the walker's output register.

A walker takes a new configuration only while it holds no traversal. The engine also
holds the configuration constant for a whole run (Kasolite-DTT interface, Phases).

Top level
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - AHB-Lite slave and registers (``hclk``)
     - ID, CTRL, STATUS, THETA_INV2, P2P_THRESHOLD, counter snapshots
   * - domain crossing
     - four-phase request and answer between ``hclk`` and ``clk``, held bundles, two-flop synchronizers
   * - core control
     - phases, pending and active configuration, run end, counters of 48 bits
   * - root-pair dispatcher
     - input register, root buffer of two, round-robin offer to walkers whose ``root_ready`` was high and whose buffer beside the walker has room
   * - node-fill broadcast
     - input register at the west pins, then one stage per column along the center channel, each loading from the column to its west
   * - list merger
     - a stage beside each walker, a relay for each walker that a lane crosses, lane FIFOs, an output buffer of two beats beside the pins; particle merge tree of 2:1 stages of three entries with relays on its long links, a 64-entry buffer and an output buffer of two records
   * - reset logic
     - core reset synchronizer, registered reset tree with one stage per column

The top's planned size is its synthesized size with the register stages of release 1.3:
26,802 cells, 11,346 of them flip-flops. The estimate of 15,000 cells at the RTL freeze held
neither the 64-entry particle buffer, whose 3,968 flip-flops the throughput target of 8 tests
per cycle needed (Engine throughput, workload run), nor the register stages, which every
path longer than about one walker pitch took in release 1.3 and which added 3,042
flip-flops. Release 1.0's top synthesized to 20,902 cells with 8,304 flip-flops (run
engine_signoff_3).

Particle merge depth
~~~~~~~~~~~~~~~~~~~~

The particle port carries one record per cycle for all eight walkers, and a walker can
hold only about five particle records beyond the room that it keeps for its pairs in
flight. A workload whose particle share is 5% on average still brings bursts of up to
1.3 records per cycle over a few hundred cycles, in which the walkers stalled on queue
room and lost 0.25% of their issue slots. The last stage of the merge tree is therefore
a 64-entry buffer, which absorbed every burst of the workload run (its peak was 80
records in a trial with 128 entries, so the margin is small). Each 2:1 stage offers room
to both inputs together, so a lone input is never turned away.

Domain crossing
~~~~~~~~~~~~~~~

The fabric side raises a request level after loading a held request bundle (operation,
counter index, THETA_INV2 and P2P_THRESHOLD). The core side synchronizes the request,
takes the bundle, loads its held answer bundle (a 48-bit value and the STATUS bits) and
raises the acknowledge. The fabric takes the answer when the synchronized acknowledge
rises, drops the request, and the core drops the acknowledge. Neither bundle is reset,
and each is loaded only while its side's handshake is idle. Both bundles are therefore
stable for at least two destination cycles before they are sampled, whatever either
reset does. The core's ``core_up`` flag (low in reset) crosses to ``hclk`` through its own
synchronizer, so that accesses during a core reset end with ERROR.

Resets
~~~~~~

The core reset is asserted asynchronously through a two-flop synchronizer with
asynchronous-clear cells and released on the second ``clk`` edge. It then passes three
register stages and a fourth one in each column on its way to the walkers, whose ``rst``
input is registered once more at the walker pin. A walker register is therefore in reset
from the sixth ``clk`` edge after ``rst_n`` falls until the seventh after it rises, and a
core reset of 4 cycles resets the walkers before the top leaves reset. The minimum assertion of 4 ``clk``
cycles and 3 ``hclk`` cycles covers the synchronizer, the reset tree and the fabric side's
synchronizer of ``core_up``. ``hresetn`` needs 2 ``hclk`` cycles because every fabric
register uses it directly.

The core registers see the reset only at the next ``clk`` edge, so ``fill_ready`` and
``root_ready`` are gated with the synchronizer's output, which falls with ``rst_n``, and
neither port takes a transfer at an edge at which ``rst_n`` is low. A fill beat already in
the input register moves on through the column stages during the reset like the beats
ahead of it and reaches the last column's walkers before their reset does, so every beat
taken before ``rst_n`` fell is written in every walker.

Decisions on open points
------------------------

- Register writes take effect for the next batch only after the core has acknowledged
  them, and the bus write is held until then, so two completed writes always apply
  together.
- A run ends only when every record of it has left the engine.
- Walks that need more pool entries than are free wait rather than lose pairs, as long
  as the tree is within the 24 levels that the reserve covers.

Walker port budgets
-------------------

Every walker port is registered next to its pin, except ``cc_ready`` and ``pp_ready``.
A port's outside share is its input or output delay, counted from the mean clock arrival
at the walker's registers. A path between a top register and a walker register next to a
pin has one period less the setup uncertainty, 1,141 ps. A register next to the pin needs
about 100 ps for its input buffer, a short wire and setup, so 40% of the period (470 ps)
inside the walker leaves a wide margin, and the top keeps 60% (706 ps) for its
clock-to-output, the wire from its last distribution stage in the center channel and
the buffers on it. ``cc_ready`` and ``pp_ready`` drive the output register's load enable
and the queue pop directly, so they keep 60% inside the walker for that fan-out. The top
drives them from registers beside the walker's outer edge, so 40% outside is enough.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Outside share
   * - ``rst``, ``fill_*``, ``root_valid``, ``root_data``, ``cfg_*``
     - func
     - 60% (706 ps)
   * - ``root_ready``, ``busy``, ``ev_*``, ``cc_valid``, ``cc_data``, ``pp_valid``, ``pp_data``
     - func
     - 60% (706 ps)
   * - ``cc_ready``, ``pp_ready``
     - func
     - 40% (470 ps)
   * - ``scan_in``, ``scan_out``
     - func
     - 40% (470 ps)
   * - every port
     - shift
     - 40% of 10 ns

Floorplan
---------

The walker's width is set by its macro row along the inner edge. Copy A's two banks face
each other across a 14 um pin channel (MY and R0), copy B's likewise, and the stack macro
ends the row facing a 14 um logic column. With 16.72 um node macros, the 8.36 um stack
macro and small gaps on the placement grid, the row needs 4 × 16.72 + 2 × 14 + 8.36 + 14
= 117.24 um, and the walker is about 118.9 um wide. Its depth is the 84 um of the macros
plus a logic band toward the outer edge, which holds the context table, the datapath, the
decision logic and the queues. The band is sized from the synthesized netlist so that the
routed walker lands at 56% utilization (standard-cell area with taps, clock tree and
buffers, fill excluded, over core area less macro area). The first routed walker is
118.9 um by 111.8 um. Every channel and column beside a macro is at least 14 um wide, so
each of its rows gets taps. Inner-edge signals reach the band over the macros on M5 and
M6, which the macros leave free.

The engine outline is a 2:1 rectangle. The walkers stand in two rows of four with 10 um
channels between them, and the bottom row is mirrored (MX), so every walker's inner edge
faces the center channel and its outer edge the die edge. For a walker of width w the
die is 4w + 68 um wide (10 um channels and 19 um end strips), and half as tall. The
north and south channels take what is left of the height, (2w + 34 − 2d − 10)/2 for a
walker of depth d, so they are wider than the planned 12 um when the walker is less deep
than wide (about 19 um for the first routed walker). Walkers c and c + 4 share fill
copy c and stand in one column; the particle merge pairs neighbours in a row. The west
strip holds the AHB slave, the crossing, the reset synchronizer and the fill and root
input stages; the east strip holds the lane FIFOs, the 256-bit output register and, at its
south end, the particle output register. Top signals route on M2 to M7, and over a walker
only on M7.

Clock, power, test and Vt
-------------------------

``clk`` enters at the west edge and runs as a balanced trunk along the center channel to
the eight walker clock pins at the middle of each inner edge. The top's register tree is
built first. The trunk is then padded below its root with SLVT buffers, the Vt of the
register tree, so that the walkers' registers land on the mean of the top's registers at
SS. The bars are 595 ps from the port to any register and 100 ps of skew, both measured
flat across the hierarchy at every corner and in both modes, of which 40 ps is the walker's
own. In shift one tester clock enters at both clock pins, so its spread covers the ``hclk``
registers too. A walker
pin may come at most 380 ps after the port, so that the walkers' latest register stays
inside the insertion bar. SRAM clock pins hang on the register tree. ``hclk`` feeds only
the west strip. Before the tree is built, every clock gate moves to the median of its
registers, since placement leaves it beside its enable logic. At 1000 MHz a gate whose
registers stand in groups more than 50 um apart also gets a copy beside each further group,
because the particle buffer's entries spread over the south channel.

The walker grid uses the M1 and M2 rails, M5 vertical and M6 horizontal straps, and M5
straps across each macro's M4 supply pins; its supply pins are its M6 straps. The top
adds M7 straps over the walkers and in the channels, and M8 and M9 power-only straps fed
by bumps at a 40 um pitch, VDD and VSS alternating. Each bump is modelled as source points
across its 16 um footprint on the M9 straps beneath it. The static drop of 3% per rail is
shared as 0.75% inside a walker and 2.25% at the top, since the two add. Each 256x128
macro is taken at 3.5 mW and each 256x32 macro at 1.0 mW.

Every register is a scan flop except the two flops of the core reset synchronizer. A
walker has four chains, stitched by placement. The engine has sixteen chains, each two
walker chains and a segment of top registers. A chain's scan input feeds its walker
directly, because the walker's pins must match the RTL with ``scan_en`` at 0. In each
segment the ``clk`` registers come first and the ``hclk`` registers last, so a chain crosses from ``clk`` to ``hclk`` registers once, at its
end, and never back. The ``hclk`` tree is short, because it feeds only the west strip, and
it is padded with SLVT buffers to the ``clk`` registers' insertion, so that the crossing
at the end of each chain and the AHB outputs hold in shift mode at every corner. Clock gates (ICG, test enable on
``scan_en``) sit on the register groups that load under an enable. Cells are mapped to
LVT and RVT, with SLVT allowed up to 28% of the cells.

1000 MHz speed grade
--------------------

The 1000 MHz grade is the same block with ``clk`` at 1.000 ns in mode ``func`` and every
other target as released, in both revisions. It drops into the same chip floorplan, so
the engine outline (544.32 by 272.16 um), both pin plans, the port names, the scan chains
and the clock ports are those of the 850 MHz grade. Its levels are ``walker_1000``,
``engine_1000`` and ``engine_1000-eco``, built with ``GRADE=1000`` into folders of their
own, and the 850 MHz levels stay as released. The port budgets are shares of the period,
so each port path loses 15% of its time as well.

The grade shares the RTL of both levels with the 850 MHz grade (RTL freeze), and differs
only in its constraints and layout. Its engine places every signal pin from the released
engine's pin plan, kept in the repository, because the pin placer would otherwise order the bits from
the new netlist. Synthesis for the 1.0 ns period closes every register
path of the walker without a new stage, because the 850 MHz netlist had been mapped to
ripple adders and small multipliers that fitted 1.176 ns. The walker therefore keeps its
eleven-cycle loop, its 16-entry list queues and the issue bound of 14, and its outline
follows from the netlist by the 850 MHz rules, at 56.5% utilization. Its outline at this
freeze is 13,292 um², a core of 117.828 by 110.700 um inside a 0.54 um margin.

The scan inputs of the walkers keep no register ahead of the walker's pin, because the
walker's scan inputs must equal the RTL's with ``scan_en`` at 0. Each walker chain instead
starts at the scan flop nearest its ``scan_in`` pin, about 12 um from it, so that the
engine's path from its ``scan_in`` port ends close to the walker's edge. The top's repair
places the repeaters on that path.

Sign-off does not judge crosstalk, and the engine's layout stages leave the layout tool's
crosstalk terms out. In the 1000 MHz engine the routing stage reads the worst 2,000 paths
with and without those terms after global routing, and every net of 40 um or more whose
estimated delta exceeds its path's slack gets a rule of double spacing on M2 to M7 before
the global route is run again.

Each 256x128 macro is taken at 4.12 mW and each 256x32 macro at 1.18 mW, their stated
power scaled with the clock, and the engine draws about 322 mW at TT. The bump array
belongs to the chip and is unchanged. The top's M7 straps stand at 5.4 um instead of 10.8
um, because the drop at 1000 MHz is highest at the walkers' supply nodes, which the M7
straps feed through the walkers' M6 straps; twice as many crossings took the top's drop from
2.54% to 1.84%.

Sign-off takes the engine's port budgets from the mean clock arrival at the top's own
registers, while the flat check takes it over the walkers' registers too, about 51 ps later
at FF. A repair that held the list outputs 60 ps longer for that drove setup far negative
once the pins kept the released plan, so the 1000 MHz engine's repair holds them to the
budget alone, and the flat check passes without the margin.

Empty leaf pairs (revision of release 1.2)
------------------------------------------

In the released block every leaf pair that the criterion does not accept gives a particle
record. From release 1.2 on, the revised levels retire such a pair with no record when
either leaf holds no particle, since the particle pipeline gains nothing from it:

.. list-table::
   :header-rows: 1

   * - Pair
     - Released levels
     - Revised levels (``-leaf``)
   * - accepted
     - cell-cell record
     - cell-cell record
   * - not accepted, both leaves, nA nB > 0
     - particle record, oversize event if nA nB reaches P2P_THRESHOLD
     - the same
   * - not accepted, both leaves, nA nB = 0
     - particle record, oversize event if P2P_THRESHOLD is 0
     - no record, no oversize event
   * - not accepted, not both leaves
     - split, one stack entry
     - the same

A retired pair is tested and counted in TESTS, pushes nothing, and its context goes on with
its next entry exactly as after a particle record. The counters therefore keep their
meaning in both, except that PP_RECORDS and OVERSIZE count only the pairs that give a
record:

.. list-table::
   :header-rows: 1

   * - Counter
     - Released levels
     - Revised levels
   * - PP_RECORDS
     - every leaf pair not accepted
     - leaf pairs not accepted with nA nB > 0, so it falls by the number of empty pairs
   * - OVERSIZE
     - leaf pairs not accepted at or over the threshold
     - the same pairs with nA nB > 0, so it falls only by empty pairs walked with the
       threshold at 0
   * - TESTS, CC_RECORDS, SPLITS, OVERFLOWS, ROOTS_DONE
     - as released
     - as released

Only the walker's decision changes. The next state of ``d_pp`` gains the term that both
counts (bits 111:104 of each node, carried to the decision register as
``test_source_cell[23:16]`` and ``test_target_cell[23:16]``) are nonzero, and ``d_oversize``
stays, because the oversize event is ``p_pp && p_oversize``. No register or clock sink is
added and every register keeps its name. ``in_flight`` counts a pair out at the record
stage whether or not it pushes, so the issue bound and the queue room are unchanged, and
the throughput stays 8 pair tests per cycle.

The change is an ECO on the signed databases of both grades, and the released levels stay
as they are. The revised walker of each grade starts from that grade's signed routed
walker: the patched RTL is synthesized with the released settings, the fan-in cone of
``d_pp`` is copied into the database, its new cells go into free sites, no base cell moves,
and the clock tree, pins and outline stay. The revised walker's timing views must match the
released ones (clock latency and every port arc within 0.5 ps at each corner), because
``cc_ready``, ``pp_ready`` and ``scan_in`` are not registered at the walker's edge. Each
engine revision keeps its released top exactly and takes the revised walker's views and
GDS. Both pin plans are delivered:

.. list-table::
   :header-rows: 1

   * - Level
     - Grade
     - Starts from
     - Limits
   * - ``walker-leaf``
     - 850 MHz
     - ``walker`` routed database
     - ``walker``
   * - ``engine-leaf``
     - 850 MHz
     - ``engine`` final database
     - ``engine``
   * - ``engine-eco-leaf``
     - 850 MHz
     - ``engine-eco`` final database
     - ``engine-eco``'s
   * - ``walker_1000-leaf``
     - 1000 MHz
     - ``walker_1000`` routed database
     - ``walker_1000``
   * - ``engine_1000-leaf``
     - 1000 MHz
     - ``engine_1000`` final database
     - ``engine_1000``
   * - ``engine_1000-eco-leaf``
     - 1000 MHz
     - ``engine_1000-eco`` final database
     - ``engine_1000-eco``'s

The RTL, reference model, unit benches, engine testbench and test cases of the revision are
the released ones with one patch applied to copies, and the expected files of every case
are written again by the patched model. The released sources are not edited. The locked
``leafpairs`` case holds one empty pair (nodes 18 and 19, tag 10), so the released bench
fails on the revision and the patched bench fails on the released levels. Three cases of
an octree whose empty octants are leaves of count 0 are walked with P2P_THRESHOLD at 0, at
its reset value and at 0xFFFF, as further batches of the ``leafpairs`` run.

Signal integrity of the top (release 1.3)
-----------------------------------------

Sign-off times the top by plain tables. The layout tool also reads it with crosstalk terms,
in which a net whose neighbours switch within its timing window gets a later late edge and
an earlier early one, and a path adds the delta of every long stage. Every east-west net of
the top runs in a channel on M2, M4 or M6, because only M7 crosses a walker, so a long path
is a string of repeaters beside other strings. Release 1.3 closes the top against that
reading, which is the layout tool's estimate and not a sign-off figure: with the terms, every
engine revision of both grades must meet setup at SS in ``func`` and hold at SS and FF in
``func`` and ``shift``, and every crossing's path must stay within its bound. Each walker must
meet the same in its own reading. The targets check reads the five readings of every level
(``make readings``, then ``make checks``).

In ``func`` the sixteen ``scan_in`` feeds are held at 0 for the reading. ``scan_en`` is 0
in that mode, so no ``scan_in`` value reaches a register, which the equivalence check with
``scan_en`` at 0 proves. The feeds are judged in ``shift``. Sign-off still times them in
``func`` by plain tables against their port budget, so the layout's repairs keep timing them
there. Held at 0 in the repairs as well, the feeds lost their repair after placement and
read -725 ps at SS in ``func`` by the layout tool's plain timing (run engine_route_16).

Register stages
~~~~~~~~~~~~~~~

Every data path that ran more than about one walker pitch got a register stage where it
crosses a walker, with its valid and back-pressure staged with it:

.. list-table::
   :header-rows: 1

   * - Path
     - Stages
   * - node fill
     - the input register, then one stage per column along the center channel, each loading
       from the column to its west
   * - cell-cell lane of a walker in column c
     - a stage of two records beside the walker, whose room is the walker's ``cc_ready``,
       3 - c relays of two records, the lane queue at the east edge
   * - particle records
     - a stage of two records beside each walker, whose room is its ``pp_ready``; relays on
       the links from the western pairs' stages to the eastern pairs' and from those to the
       64-entry buffer
   * - ``cc_ready``, ``pp_ready``
     - an output buffer of two beats beside each list's pins, popped by the port's ready and
       refilled through its registered room, so that neither ready is registered
   * - root pairs
     - a buffer of one pair beside each walker, popped by the walker's ``root_ready``; its
       room returns to the dispatcher as a credit through a register, so a pair is taken once
   * - configuration
     - a copy per column, loaded in the run's second cycle; dispatch starts one cycle later
   * - walker reset
     - three common stages and a fourth per column
   * - walker events and ``busy``
     - a register beside each walker; the empty flags come from registered occupancy, at the
       same delay as ``busy``, so that a run never ends with a record in a lane

The walker's RTL does not change, and the engine still runs 8.0000 tests per cycle. The
latencies are in the Kasolite-DTT interface document (Latency).

Layout
~~~~~~

The noise cures of the layout tool run at placement, where the placement's density target
counts their buffers, and the repairs from the clock tree on take the crosstalk terms. After
the global route's repair and after every repair round the density of each channel is
printed, and the rounds stop once a channel passes the placement's density target of 0.35.
In the 850 MHz grade two more rounds follow: hold buffers that earlier stages put on paths
that now miss setup with the crosstalk terms, or on output paths within 20 ps of that, come
out wherever every path through them keeps 10 ps of hold at FF without them, and the repair
runs again. The output paths get the 20 ps because the repair session takes one reference
register for the port budgets of both corners, so an output path that passes there can miss
in a session of the slow corner alone.
Both grades keep the released pin plan pin for pin. The south channel keeps 131 M4 tracks
along the eastern half of the south edge for the I/O ECO, whose 66 moved nets leave
together and are routed at double spacing. At 850 MHz its repair takes the terms as well;
at 1000 MHz it repairs without them, since with them it read the port paths some 300 ps
worse in its session than the readings do. After the rounds on the moved ports' paths, the
ECO repairs the internal paths that its wiring slows: an endpoint off the port paths that
misses setup, and reads 1 ps or more below its slack in the base, frees the combinational
cells of its worst path for repair.

Spare cells and metal-only ECO (release 1.4)
--------------------------------------------

From release 1.4 the 850 MHz walker and top hold groups of unconnected spare cells, so that
a later fix costs a few metal and via masks, and the empty-leaf revision of that grade is
made again as a metal-only change on them. The 1000 MHz grade has no spares: ``SPARES`` and
``LEAF_METAL_ONLY`` are 0 in both of its grade files, and ``walker_1000-leaf`` keeps the
fill-site method.

A group holds one or two cells of each kind that late fixes use, at the smallest drive above
xp33 (x1, or x2 where the kit has no x1), because a spare may drive 20 to 30 um of wire and
the xp33 kinds miss the 320 ps slew limit at SS on such a net. The kit has NAND4 and NOR4
only at xp75 and below and NAND5 and NOR5 only at xp2, so three- to five-input NAND and NOR
are a NAND3x1 and a NOR3x1, or an AND or OR with a spare inverter. Each group has its own
tie cells: inputs of OR, NOR and OAI cells are tied high, all others low, and the library
sets no load limit on a tie output, so ``SPARE_TIE_LOADS`` bounds it. Outputs are open. The
gates and their tie nets are dont_touch from their creation after global placement, every
spare is FIRM after its first legalization, and a spare flop, which the tree builder refuses
while dont_touch, is held from the end of the clock tree stage. Spare flops have D tied
low, hang on ``clk`` leaves that reach the port through buffers alone, and are spliced into
the scan chains. Spares are layout cells: the RTL does not change and sign-off needs no
entry for them.

Spare groups of the walker
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells a group
     - Cells of the kind in the walker's netlist
   * - INVx1
     - 2
     - 4,235
   * - BUFx2, NAND2x1, NOR2x1, AND2x2, OR2x2
     - 1 each
     - buffers aside, 391, 316, 556, 712
   * - AND3x1, OR3x1, NAND3x1, NOR3x1
     - 1 each
     - 340, 100, and the wide NAND and NOR
   * - AND4x1, AND5x1
     - 2 each
     - 236, 261
   * - OR4x1, OR5x1
     - 1 each
     - 42, 26
   * - AOI22x1, OAI22x1, XOR2x1, XNOR2x1
     - 1 each
     - 7, 87, 213, 105
   * - SDFHx1
     - 2
     -
   * - TIEHIx1, TIELOx1
     - 1, 2
     -

AND4 and AND5 are the commonest wide gates of the decision and control logic, and two of
each let the one known change, the empty-leaf cone of two AND4, two AND5, an OR4 and an
inverter, fit in one group. Adders, multiplexers, flops and clock gates have no spare form.
A group is 26 cells and 3.16 um², laid as one run along a row over at most 14 um
(``SPARE_SPAN``).

The node macros obstruct M1 to M4 over their whole area, and a metal-only wire held below V3
must go round them. Reach is therefore counted inside each region that the macros bound: the
band above the macro row, the channel between each copy's two banks, and the stack column
with the strip above the stack macro. Every register must lie within 20 um (``SPARE_REACH``)
of a group of its own region, counted as Manhattan route length inside the region to the
nearest spare. A region w by h cut into nx by ny groups has its worst point
(w/nx - 14)/2 + h/(2 ny) from a group, and the planner takes the fewest groups that hold this
within 19 um, the 1 um (``SPARE_MARGIN``) left for legalization, then moves each row of
groups one row pair at a time while the worst point over the region's edges and inside
drops.

.. list-table::
   :header-rows: 1

   * - Region
     - Size, um
     - Groups
     - Worst point, um
   * - band
     - 117.83 by 26.66
     - 5, 23.6 um apart
     - 4.78 + 13.33 = 18.1 (four groups give 21.1)
   * - channel_1, channel_2
     - 12.01 by 84.04 (halos out)
     - 3 each, 28 um apart
     - ceil(84.04 / 38) = 3
   * - column_3
     - 21.4 by 84.0 (bounding box)
     - 3, rows at 14.5, 44.8 and 71.8 um
     - the upper two rows reach into the strip above the stack macro

The 14 groups hold 364 cells and 44.3 um², and the walker's utilization window counts them.
Counted into the depth, they grow the walker by one row pair to a core depth of 110.70 um
(die 13,291.5 um², 55.92% routed). The engine outline does not change with the walker's depth,
so its north and south channels narrow by the same 0.54 um, and on that walker the top's
placement moved: the particle buffer's entries spread round the south-east corner with their
clock gates there, and the top missed the 100 ps flat skew target by 5 ps. The walker
therefore keeps the outline of release 1.3 (``WALKER_CORE_DEPTH = 110.16``), at 56.97% routed,
inside the window by 0.03 points, and the top keeps its released floorplan and global
placement; the spares are made after global placement and do not change it
(runs/spare_cells.rst).

Spare groups of the top
~~~~~~~~~~~~~~~~~~~~~~~

The 850 MHz top holds groups of unconnected spare cells along every strip and channel that
holds top logic, so that a later fix can be made in the metal layers below V3 alone. The
setting ``SPARES`` turns them on in ``flow/engine/config.mk`` and off in
``flow/engine/config_1000.mk``, where every script takes its released path. A group has the
cells of ``SPARE_MIX``, all RVT at drive x1 (x2 for the smallest AND2 and buffer), and its own
TIEHI and TIELO cell, which hold every input: inputs of OR, NOR and OAI cells high, all others
low, and the flops' D low.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells a group
     - Share of the control cones' gates
   * - INVx1
     - 2
     - 38.7%
   * - AND2x2
     - 2
     - 15.6% (with OR2)
   * - OAI22x1
     - 2
     - 15.0% (every OA cell)
   * - AOI22x1
     - 1
     - 10.2% (every AO cell)
   * - NOR2x1, NAND2x1, AND3x1, XOR2x1
     - 1 each
     - 7.3%, 4.0%, 4.3%, 2.3% (with HA and FA)
   * - BUFx2, AND4x1, AND5x1, OR3x1, OR4x1, OR5x1, NAND3x1, NOR3x1, XNOR2x1
     - 1 each
     - under 1% each
   * - SDFHx1
     - 2
     -
   * - TIEHIx1, TIELOx1
     - 1 each
     -

Every kind is present once and the flops twice, and the three slots left of 22 go to the
kinds whose share stands furthest above one cell. The shares are those of the cells in the
fan-in cones of the control registers (``u_core_control``, ``u_root_dispatch``, ``u_ahb_regs``,
``u_core_link``, ``u_fabric_link``, ``u_event_counters`` and ``u_reset_tree``) of the
synthesized top: 1,630 registers and clock gates and 4,173 cells, counted by ``scripts/spare_mix.py``. The
list stages and mergers are left out because their cones are wide multiplexers (AO32, OA332)
that a fix would not rebuild from spares. A group is 24 cells, 3.05 um² and 11.29 um of row,
planned as one run of 16 um (``SPARE_SPAN``) in a single row, which legalization may spread
over the rows beside it.

Count and spacing at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every top register must lie within ``SPARE_REACH`` (R = 30 um) of the middle of a group,
counted as Manhattan route length. The walkers are hard blocks that a wire below V3 cannot
cross, so a route runs through the strips and channels, which the groups of each one cover
on their own. The rows keep 2 um from the walkers, so the rows of each region are:

.. list-table::
   :header-rows: 1

   * - Region
     - Length L along it (um)
     - Row depth h across it (um)
     - Pitch bound 2R - h - 1.4 (um)
     - Groups n
     - Pitch L / n (um)
   * - north channel
     - 505.12
     - 17.98
     - 40.62
     - 13
     - 38.9
   * - center channel
     - 505.12
     - 5.99
     - 52.61
     - 10
     - 50.5
   * - south channel
     - 500.88
     - 17.71
     - 40.89
     - 13
     - 38.5
   * - west strip
     - 272.16
     - 17.44
     - 41.16
     - 7
     - 38.9
   * - east strip
     - 272.16
     - 17.76
     - 40.84
     - 7
     - 38.9

A group stands in the middle of its region's depth, so the worst point of a region lies half
a pitch along it and half the depth across it from a group's middle. The planner counts a
point to the nearer end of a group's run, taking each end at the middle of its end cell
(0.7 um inside), and holds that within R less ``SPARE_MARGIN``. With the margin at half the
run (8 um), the pitch p must keep p/2 + h/2 within R - 0.7 um, and a region of length L
needs n = ceil(L / (2R - h - 1.4)) groups, 50 in all. In the strips the run lies across the
strip, whose width is h. The center channel has only 6 um of rows, so its groups stand
50.5 um apart. The gaps between walkers hold no rows, so no register and no group stand there.

No group stands where the I/O ECO puts its cells or wires:

- The south channel's region stops at the particle output register region
  (``PP_REGISTER_REGION``, the 24 by 36 um at the south-east corner), where the ECO's port
  buffers go.
- The east strip is planned over its whole height, and its lowest group, which would stand
  at 19.4 um inside that region, is moved to the first row above it (36.32 um). That group
  reaches the region's registers.
- The M4 band of the ECO's moved nets (131 tracks, y = 1.00 to 7.29 um, from the middle of
  the south edge to its east end) lies below the south channel's groups, which are planned
  on the row at 8.64 um and stand 8.37 um and higher once legalized.

The planner stops the placement stage if a group would still overlap either keepout.

Flow at the top
~~~~~~~~~~~~~~~

The groups are made in the placement stage right after global placement, at their planned
sites, and the gates and the tie nets are set dont_touch at once. The spare flops stay free
until the clock tree is built, because the tree builder cannot connect a dont_touch flop.
Each flop has D tied low, SE on the ``scan_en`` net behind its port buffer, and CLK on the
``clk`` port net, and is spliced into the scan link between two ``clk`` flops of one chain
where it adds the least wire, one flop a link. Every spare is set FIRM after the first
legalization, and the stage stops if the repairs changed or connected a spare.

The clock tree stage builds the ``clk`` tree with the spare flops as sinks, checks that each
one ends on a leaf that reaches the ``clk`` port through buffers alone, and sets them
dont_touch. The repair stage on extracted wires does not move a held flop's clock pin to
another leaf. Spare cells are ordinary cells for the channel density cap. The final stage
writes the spare list ``spares.csv`` (instance, kind, place, region, group, clock leaf, free
or used) beside the database and in ``views/``. A spare counts as used once an input leaves
its tie or its output drives a load. A flop's scan link does not count, with any hold
buffers that repair put on it, and neither do a tie cell's loads within its own group.

``make check-spares-engine`` reads the routed DEF, its netlist and the list, and fails if a
top register lies beyond R of a group's middle by route length through the channels, if a
spare stands in either keepout or is not FIRM, or if a spare flop's clock path holds
anything but buffers and inverter pairs from ``clk``. It also fails on a spare flop whose D
is not on a TIELO cell, whose SE does not come from ``scan_en``, or whose SI or QN is open.

Metal-only change
~~~~~~~~~~~~~~~~~

A metal-only change starts from the signed routed database. Its logic comes from the
patched RTL's synthesis, and the changed register's fan-in cone is mapped onto the spare
kinds alone. Each new gate takes the free spare nearest to its inputs and loads, counted
round the macros, the gates that it replaces lose their loads and have their inputs tied
off, and the used spares' tie connections are cut. No cell is added, removed, resized or
moved, fill included. The detailed router moves neighbouring wires, clock wires on M4 to M6
included, whatever their status, so the change's nets are routed in a scratch session read
from the signed DEF, in which every other net is special with its shapes as special wires,
on M2 and M3, and that wiring is spliced into the patched DEF. The change alters V1, M2, V2
and M3 alone. Sign-off's frozen check keeps ports, clock tree, placement, base layers, pins,
pin order and outline and holds V3 to the top layer, never logic or netlist. It cannot hold
M1, because it counts every new V1 via on the M1 pin that it lands on, so the project's layer
check compares the M1 mask of the GDS with the base's. The masks that change are the cost
of the fix. The procedure for the next fix is in the integration notes (Metal-only ECO).

Port hold at FF
~~~~~~~~~~~~~~~

A session with both corners loaded counts the port budgets from one reference register for
both, and there the outputs' shift hold at FF reads better than with the fast corner alone,
and the inputs' worse. A stage after the repair rounds of the engine and of the I/O ECO
(``5_3_port_hold``) therefore repairs port hold in sessions of the fast corner and one mode
alone, in ``shift`` at 850 MHz and in ``func`` at 1000 MHz (leaving the scan inputs out, which
sign-off times in ``func`` as well), reads setup at SS in a session of the slow corner alone
after each round, and undoes a round that takes setup below 0 (or below the reading before it,
where that was already negative). That reading cannot see a port path that a round slows while
a listed miss is worse, so the rounds at 1000 MHz stay in ``func``: a ``shift`` round on
``root_valid`` took its flat setup to -2.9 ps. The last stage of the 66 moved port nets had run from the logic in
the south-east corner up to each port's buffer beside its old east pin and back down to the
south edge, and the crosstalk terms took 62 of the 77 ps of ``pp_data[5]``'s hold there. The
I/O ECO now moves each moved port's own buffer beside its new pin, together with the hold and
repair buffers that feed that buffer alone, which removes the detour and adds no stage. On the
base with spare cells these feeding buffers stood beside the old pins as well, and with the port
buffer moved alone the port paths missed setup by 266 ps with the crosstalk terms. A new
buffer beside each pin was read as well and was not taken, because it added a stage on paths
that already carry hold buffers, and the port paths then missed setup by 204 ps after five
rounds. With the chain at the pin, the long net up to it is the output stage's own: at 1000 MHz
the OAI22x1 ahead of ``pp_data[10]`` drove 48 um to its chain, and the crosstalk terms took
137 ps on that net. At that grade a logic cell or register that drives a moved chain from more
than 20 um away therefore does so through a new BUFx4f beside itself, which brought the moved
ports from -229.7 to -93.4 ps at SS with the terms. The 850 MHz ECO meets the target without
these buffers and adds none.
