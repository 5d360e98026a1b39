Kasolite-DTT interface
======================

The engine (``dtt_engine``) has four streaming ports on the core clock ``clk`` and an
AHB-Lite register port on the fabric clock ``hclk``. The two clocks are asynchronous.
Every streaming port uses a valid/ready handshake: a transfer takes place on a rising
edge of ``clk`` at which both valid and ready are high. Valid never waits for ready.
Once valid is high, the payload holds and valid stays high until the transfer.

Engine ports
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - 
     - west
     - core clock, 1.176 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low, asserted asynchronously
   * - ``hclk``
     - in
     - 1
     - 
     - west
     - fabric clock, 2.5 ns
   * - ``hresetn``
     - in
     - 1
     - hclk
     - west
     - fabric reset, active low, released synchronously to ``hclk``
   * - ``fill_valid``, ``fill_last``
     - in
     - 1, 1
     - clk
     - west
     - node-fill beat valid, last beat of a load
   * - ``fill_index``
     - in
     - 9
     - clk
     - west
     - node index written by the beat
   * - ``fill_data``
     - in
     - 128
     - clk
     - west
     - node word
   * - ``fill_ready``
     - out
     - 1
     - clk
     - west
     - the engine takes a fill beat
   * - ``root_valid``, ``root_last``
     - in
     - 1, 1
     - clk
     - west
     - root pair valid, last pair of a batch
   * - ``root_data``
     - in
     - 32
     - clk
     - west
     - root pair
   * - ``root_ready``
     - out
     - 1
     - clk
     - west
     - the engine takes a root pair
   * - ``cc_valid``
     - out
     - 1
     - clk
     - east
     - cell-cell beat valid
   * - ``cc_data``
     - out
     - 256
     - clk
     - east
     - eight cell-cell lanes of 32 bits
   * - ``cc_ready``
     - in
     - 1
     - clk
     - east
     - the receiver takes a cell-cell beat
   * - ``pp_valid``
     - out
     - 1
     - clk
     - east (south end)
     - particle record valid
   * - ``pp_data``
     - out
     - 64
     - clk
     - east (south end)
     - particle record
   * - ``pp_ready``
     - in
     - 1
     - clk
     - east (south end)
     - the receiver takes a particle record
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - hclk
     - west
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hrdata``, ``hresp``
     - out
     - 1, 32, 1
     - hclk
     - west
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     - 
     - west
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan_clk
     - west
     - scan chain ends

Every port is registered next to its pin, except ``cc_ready`` and ``pp_ready``. Those two
drive the load enable of the output register and the queue pop directly, so a beat is
never sent twice and the full rate is kept. Their timing budget includes that fan-out.
``fill_ready`` and ``root_ready`` leave their registers through a gate with the core reset,
which the reset synchronizer asserts together with ``rst_n``, so both fall as soon as
``rst_n`` does.

Data formats
------------

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
   * - node (128)
     - [23:0] x, [47:24] y, [71:48] z, unsigned Q0.24 of the local box; [87:72] radius,
       IEEE FP16 in box units; [103:88] base; [111:104] count; [112] leaf; [127:113] zero
   * - root pair (32)
     - [8:0] target node, [17:9] source node, [30:18] tag, [31] zero
   * - cell-cell record (32)
     - [8:0] target, [17:9] source, [30:18] tag, [31] lane valid; a lane with bit 31 low
       carries no record, and its other bits are free
   * - particle record (64)
     - [15:0] target particle base, [23:16] target count, [39:24] source particle base,
       [47:40] source count, [60:48] tag, [63:61] zero

The children of an interior node are the nodes ``(base + i) mod 512`` for
``i = 0 .. c - 1``, where ``c = ((count - 1) mod 8) + 1``. A tree therefore uses counts
of 1 to 8, and any other count is read by that rule. A leaf's particles are at
consecutive particle indices from base, count of them. Bits that the table marks zero
are ignored on input and driven low on output.

Phases
------

Fill and traversal are separate phases. A load writes node words, and a run walks root
pairs against the loaded tree.

.. list-table::
   :header-rows: 1

   * - State
     - ``fill_ready``
     - ``root_ready``
     - Left by
   * - core reset, or configuration not yet landed
     - 0
     - 0
     - configuration lands: to empty
   * - empty (no load since reset)
     - 1
     - 0
     - accepted fill beat: to load
   * - load
     - 1
     - 1 while the root buffer has room
     - the ``fill_last`` beat written in every walker: to idle; a beat taken before then
       continues the load
   * - idle
     - 1, except as below
     - 1 while the root buffer has room
     - accepted fill beat: to load; root pair taken from the root buffer: to run
   * - run
     - 0
     - 1 while the root buffer has room
     - ``root_last`` pair accepted, every pair done and the lists drained: to idle

The root buffer holds two root pairs. In idle, a waiting root pair starts a run only once
``fill_ready`` has been low for one cycle and no accepted fill beat is still in the
input register. A fill beat accepted up to that point starts a load, which comes first:
``fill_ready`` then rises again and stays high until its ``fill_last`` beat, and the
root pair waits. A fill beat and a root pair accepted in the same cycle are ordered the
same way. The load therefore always finishes before any root pair of the next run is
dispatched, and no fill beat is taken while a root pair is outstanding.

A run ends when the ``root_last`` pair has been accepted, every accepted root pair has
been walked to its end, and every walker queue, merger stage, output FIFO and output
register is empty. Only then does ``fill_ready`` rise and STATUS.BATCH_END set, so every
record of a run leaves the engine before the next load can start. When a root pair of the
next batch is already waiting, ``fill_ready`` stays low, the next run starts at once and
BATCH_END is set for a cycle or two only. Records of one run
carry the tags of its root pairs.

The configuration (THETA_INV2 and P2P_THRESHOLD) that the walkers use is latched when a
run starts and holds until it ends, so every pair of a batch is tested with one θ⁻² and
one threshold. A register write that completes on the bus before the first root pair of
a batch is accepted applies to that batch. A run uses the values that the core holds when
it starts, and the core takes a value while the write is still in its wait states. A write
that has completed when a run starts therefore applies to that run, one that begins after it
applies from the next run, and one in progress at the run start may apply to either.

Streaming ports
---------------

Node fill
  A beat writes ``fill_data`` into node ``fill_index`` of both tree copies of every
  walker. Beats may come in any order and may repeat an index; the last write wins.
  The engine never stalls a load: ``fill_ready`` stays high from the first beat to the
  ``fill_last`` beat. A load may write any set of nodes, and nodes that it leaves out
  keep their values. Node memories are not cleared by a reset.

Root pair
  A pair starts one walk with the test of (target, source). The order in which walks run
  and the walker that takes a pair are free. Root pairs are accepted in load (and wait),
  idle and run. A pair with ``root_last`` high is the last of a batch.

Cell-cell list
  A beat carries lane ``i`` (bits ``32i+31 .. 32i``) from walker ``i``. A lane's bit 31
  marks it valid, and ``cc_valid`` is high when any lane is valid. Each lane carries its
  walker's records in the order that the walker decided them. The order across lanes
  and walkers is free.

Particle list
  One record a transfer, from all walkers. Records of one walker keep the order in which
  it decided them. The order across walkers is free.

Both list ports may be held off for any number of cycles. No record is dropped, and the
walkers stall until the ports take records again.

Latency
-------

Every stream passes registers between the ports and the walkers, one stage for each walker
that it crosses, so that no wire of the top spans more than about one walker pitch. Each list
port's ready reaches only an output buffer of two records beside the pins, so one record
leaves per cycle under any pattern of ready. The figures count ``clk`` edges from the one that
takes a beat or record at one end to the first at which it is at the other end, with the
port's ready held high.

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.3
     - Release 1.2
   * - fill beat, port to the walkers of column c (walkers c and c+4)
     - c + 2
     - 3
   * - root pair, port to a walker's pins
     - 4
     - 3
   * - first root pair of a run at a walker's pins, from the start of the run
     - 4
     - 2
   * - configuration at the walker pins, from the start of the run
     - 2
     - 1
   * - cell-cell record, pins of a walker in column c to the port
     - 6 - c
     - 3
   * - particle record, pins of walker 0, 1, 4 or 5 to the port
     - 7
     - 4
   * - particle record, pins of walker 2, 3, 6 or 7 to the port
     - 6
     - 4
   * - walker event to its counter, and walker busy to the run end
     - one more than release 1.2
     -

The configuration reaches every walker at least two cycles before the first root pair of a
run. The phases and the run end are unchanged at the ports: a run ends only once every stage,
relay, queue and output buffer is empty.

AHB-Lite registers
------------------

The slave decodes ``haddr[11:2]`` and ignores ``haddr[1:0]`` and ``hsize``; every
access is a 32-bit word access. A transfer is taken when ``hsel``, ``hready`` and
``htrans[1]`` are high. IDLE and BUSY transfers get a zero-wait OKAY response. The
slave accepts an address phase in the first ``hclk`` cycle after ``hresetn`` rises.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4454_0810
     - [7:0] contexts per walker (``NUM_CONTEXTS``), [15:8] walkers (8), [31:16] 0x4454
   * - 0x004
     - CTRL
     - WO, reads 0
     - 
     - [0] CLEAR_COUNTERS, [1] CLEAR_OVERFLOW; write 1 to act
   * - 0x008
     - STATUS
     - RO, core
     - 
     - [0] CONFIGURED, [1] LOADED, [2] LOADING, [3] RUNNING, [4] BATCH_END, [5] OVERFLOW
   * - 0x010
     - THETA_INV2
     - RW, write through core
     - 0x1000
     - [15:0] θ⁻², unsigned U4.12
   * - 0x014
     - P2P_THRESHOLD
     - RW, write through core
     - 0x0040
     - [15:0] particle-pair threshold
   * - 0x040 + 8n
     - COUNTn_LO
     - RO, core
     - 0
     - [31:0] of a snapshot of counter n
   * - 0x044 + 8n
     - COUNTn_HI
     - RO
     - 0
     - [15:0] bits 47:32 of the last snapshot taken by a COUNTn_LO read (any n)

All other offsets read 0 and ignore writes, with an OKAY response. Writes to RO
registers are ignored. Bits outside the listed fields read 0 and ignore writes. The ID value shown is that of the built engine, with 16 contexts
per walker.

The counters are 48 bits wide and wrap. They count events of all eight walkers. In the
revised levels of release 1.2 (``-leaf``), a leaf pair that is not accepted and in which
either leaf holds no particle gives no record and no oversize event, so PP_RECORDS and
OVERSIZE leave it out (Kasolite-DTT specification, Empty leaf pairs). It is still counted in
TESTS.

.. list-table::
   :header-rows: 1

   * - n
     - Counter
     - Counts
   * - 0
     - TESTS
     - pair tests whose decision was taken
   * - 1
     - CC_RECORDS
     - cell-cell records
   * - 2
     - PP_RECORDS
     - particle records
   * - 3
     - SPLITS
     - split decisions, a single-child split included; a split whose push was dropped counts
       in OVERFLOWS instead
   * - 4
     - OVERSIZE
     - leaf pairs at or over the threshold, sent to the particle list
   * - 5
     - OVERFLOWS
     - pushes dropped because the pair-stack pool was empty
   * - 6
     - ROOTS_DONE
     - root pairs walked to their end

STATUS bits:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - CONFIGURED
     - the core holds a configuration since its last reset
   * - 1
     - LOADED
     - a load has finished since the last core reset
   * - 2
     - LOADING
     - a load is in progress
   * - 3
     - RUNNING
     - a run is in progress, draining included
   * - 4
     - BATCH_END
     - the last run has ended and drained; cleared when a load or run starts
   * - 5
     - OVERFLOW
     - a push was dropped since the last CLEAR_OVERFLOW or core reset

Accesses through the core
~~~~~~~~~~~~~~~~~~~~~~~~~

A STATUS read, a COUNTn_LO read, a CTRL write and a THETA_INV2 or P2P_THRESHOLD write
need the core domain. Each takes a request to the core and its answer back, with
``hreadyout`` low meanwhile (about six ``hclk`` cycles at the nominal clocks). Every
request carries the current THETA_INV2 and P2P_THRESHOLD values, and the core takes them
as its pending configuration.

- A THETA_INV2 or P2P_THRESHOLD write completes only when the core has taken the new
  value. Its register changes when the write completes with OKAY.
- A COUNTn_LO read takes all 48 bits of counter n in one core cycle and returns bits
  31:0. COUNTn_HI then returns bits 47:32 of that same snapshot. A counter that counts
  while it is read gives a value that lies between its counts at the start and at the
  end of the access.
- CLEAR_COUNTERS zeroes every counter in one core cycle. Events in that cycle are not
  counted.
- While the core domain is in reset, as seen by the fabric side, such an access ends
  with a two-cycle ERROR response and has no effect.
- An access to ID, a THETA_INV2 or P2P_THRESHOLD read, a COUNTn_HI read, a CTRL read, a
  write to any read-only register and any access to an unmapped offset have zero wait
  states.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum assertion
     - Effect
   * - ``rst_n``
     - 4 ``clk`` cycles and 3 ``hclk`` cycles, both clocks running
     - every core register returns to reset; walks, queued records and counters are lost;
       node memories keep their contents but LOADED clears, and every fill beat taken
       before ``rst_n`` fell is still written; ``fill_ready`` and ``root_ready`` fall with
       ``rst_n``, so no beat or pair is taken at a ``clk`` edge at which ``rst_n`` is low;
       ``cc_valid`` and ``pp_valid`` are low from the second ``clk`` edge after ``rst_n``
       falls, so a record offered at the first can still be taken there; all four stay
       low until the configuration lands again
   * - ``hresetn``
     - 2 ``hclk`` cycles
     - every fabric register returns to its reset value; the defaults are then sent to
       the core as a normal request; a running batch keeps its configuration
   * - both
     - the longer of the two
     - as both; the core waits for the defaults before it takes a fill beat

A reset of one domain alone leaves the other running. The handshake between the domains
is a four-phase request and acknowledge. The request bundle and the answer bundle are
held registers that are not reset, and each side loads its bundle only when the previous
handshake has finished. A reset of either side can therefore never change a bundle while
the other side is sampling it.

After a core reset the core asks for the configuration again, and ``fill_ready`` and
``root_ready`` stay low until a request has landed. After a fabric reset the fabric side
waits until any handshake in progress has finished, then sends the default values as a
request of its own. An AHB access in the first ``hclk`` cycle after ``hresetn`` rises is
taken and answered normally (a core access waits for that request first).

Walker ports
------------

The walker (``dtt_walker``) is a hard macro inside the engine. Its ports are registered
next to their pins, except ``cc_ready`` and ``pp_ready``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``, ``rst``
     - in
     - 1, 1
     - inner
     - core clock; synchronous reset, active high
   * - ``fill_valid``, ``fill_index``, ``fill_data``
     - in
     - 1, 9, 128
     - inner
     - node write; a beat at the pins in cycle t is in both tree copies from cycle t+2
   * - ``root_valid``, ``root_data``
     - in
     - 1, 32
     - inner
     - root pair; taken in a cycle in which ``root_ready`` is high
   * - ``root_ready``
     - out
     - 1
     - inner
     - the walker has a free context and at least 24 free pool entries
   * - ``cfg_theta_inv2``, ``cfg_p2p_threshold``
     - in
     - 16, 16
     - inner
     - configuration, taken only while the walker holds no traversal
   * - ``busy``
     - out
     - 1
     - inner
     - a walk, a root pair, a queued record or an output record is held
   * - ``ev_test``, ``ev_cc``, ``ev_pp``, ``ev_split``, ``ev_oversize``, ``ev_overflow``, ``ev_done``
     - out
     - 1 each
     - inner
     - one-cycle event pulses, at most one of each per cycle
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - inner
     - scan
   * - ``cc_valid``, ``cc_data``, ``cc_ready``
     - out, out, in
     - 1, 31, 1
     - outer
     - cell-cell records, bits 30:0 of the record
   * - ``pp_valid``, ``pp_data``, ``pp_ready``
     - out, out, in
     - 1, 64, 1
     - outer
     - particle records

``root_ready`` is a register. When it is high, a root pair offered in that cycle is
taken. ``busy`` is low only when nothing of a walk is left in the walker, so that a
walker whose ``busy`` is low has no record to send. The engine never writes a node while
a walker is busy, and never offers a root pair before the last fill beat is written.
