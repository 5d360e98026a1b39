Engine throughput, workload run
===============================

The workload run of the engine testbench walks 136 root pairs, enough for every context
of every walker (16 contexts) and the root buffer, and measures tests per cycle between
two counter snapshots taken while every walker holds 16 walks.

First measurement
-----------------

On commit 5372def the run printed::

    FIGURE contexts 16
    FIGURE tests_per_cycle 7.9800

against the specification's 8 tests per cycle. A debug copy of the bench counted each
walker's issue slots and the reason for every empty one over the same window. All 328
lost slots were particle queue room, in one burst of about 400 cycles in which the
walkers produced up to 129 particle records per 100 cycles against the port's one per
cycle. A walker holds only about five particle records beyond the room that it keeps for
its pairs in flight. The 2:1 merge stages also offered room to one input at a time, so a
lone valid input was turned away whenever the turn pointed at the idle one.

Fix
---

Commit 4aa751f lets each merge stage offer room to both inputs together and ends the
merge tree in a 64-entry buffer. The dispatcher also stopped offering a pair to a walker
that took its last free context in the cycle before, which had parked 202 offers on full
walkers. The debug count then showed every walker issuing in every cycle of the window.

The bench's window still read 7.9995, because the crossing snapshots a counter read one
core cycle earlier or later depending on the phase of ``clk`` against ``hclk``. The bench
now ends its window on a read whose address phase lies a whole number of common periods
of the two clocks (735 ns) after the first read, so both snapshots cross with the same
latency.

.. list-table::
   :header-rows: 1

   * - Commit
     - Lost slots in the window
     - tests_per_cycle
   * - 5372def
     - 328
     - 7.9800
   * - 4aa751f
     - 0
     - 8.0000 (130,000 tests in 16,250 cycles)

The 64-entry buffer costs about 1,900 um² of top-level area. Its depth was set from this
one workload: a trial with 128 entries peaked at 80, so the margin is small, and a
workload with longer particle bursts will stall the walkers, as the specification allows.
