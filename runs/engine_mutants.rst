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
