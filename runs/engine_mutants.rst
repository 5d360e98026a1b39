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
