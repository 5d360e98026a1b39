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
test is that of the exact criterion with θ raised by at most 0.1%.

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
fill beat writes its node into bank ``index[8]`` of both copies. Twelve traversal
contexts (``NUM_CONTEXTS``) share the pair stack.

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
     - center differences (25 bits) and magnitudes; radius conversion
   * - Q1, Q2
     - three 24-bit squares in two stages; radius sum rounded up, then squared and rounded up
   * - A
     - D summed; left side multiplied by θ⁻²
   * - C
     - roundings and compare; leaf flags; count product against the threshold; larger radius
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
     - input register, root buffer of two, round-robin offer to walkers whose ``root_ready`` is high
   * - node-fill broadcast
     - input register at the west pins, two distribution stages, one write to all eight walkers per beat
   * - list merger
     - lane stages per walker, lane FIFOs, 256-bit output register; particle merge tree of 2:1 round-robin stages to one 64-bit stream
   * - reset logic
     - core reset synchronizer, registered reset tree to the walkers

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
asynchronous-clear cells and released on the second ``clk`` edge. It then passes two
register stages on its way to the walkers, whose ``rst`` input is registered once more at
the walker pin. A walker register is therefore in reset from the fourth ``clk`` edge
after ``rst_n`` falls until the fifth after it rises. The minimum assertion of 4 ``clk``
cycles and 3 ``hclk`` cycles covers the synchronizer, the reset tree and the fabric side's
synchronizer of ``core_up``. ``hresetn`` needs 2 ``hclk`` cycles because every fabric
register uses it directly.

Decisions on open points
------------------------

- Register writes take effect for the next batch only after the core has acknowledged
  them, and the bus write is held until then, so two completed writes always apply
  together.
- A run ends only when every record of it has left the engine.
- Walks that need more pool entries than are free wait rather than lose pairs, as long
  as the tree is within the 24 levels that the reserve covers.
