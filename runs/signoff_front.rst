Sign-off of the function checks
===============================

``signoff run signoff/npe_slice.toml --only lock,design,bench,mutants,coverage -j 3`` on commit 26dcc8b gave SIGNOFF
PARTIAL with every judged check passing::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 14 s
   PASS  bench        15 of 15 items passed, 146 s
   PASS  coverage     3 of 3 items passed, 154 s
   PASS  mutants      2 of 2 items passed, 401 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - bench_sustained_fields
     - 1600
   * - bench_sustained_ambiguous
     - 311
   * - bench_sustained_cycles
     - 1909 (excess -2, goal at most 0)
   * - bench_max_latency_cycles
     - 20 (goal at most 20)
   * - lines and branches covered
     - 99.45% and 98.65%
   * - mutants caught
     - 29 of 30 overall, 16 of 20 in control logic

Coverage misses lines 136 and 137 of ``npe_ring_agent.sv`` (two branches). The five surviving mutants are listed
below. Each is open until a test catches it.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
   * - 6 (all)
     - ``npe_input_stage.sv:44``, bit 19 of ``in_tkeep`` inverted in the any-kept reduction
   * - 98 (control)
     - ``npe_exception_queue.sv:64``, ``ext_escalate_grant`` stuck at 1 in the write-buffer place 1 select
   * - 102 (control)
     - ``npe_ring_node.sv:205``, bit 2 of the gap state code stuck at 0
   * - 107 (control)
     - ``npe_exact_predictor.sv:82``, a propagate term of the compare's carry tree stuck at 1
   * - 109 (control)
     - ``npe_ring_agent.sv:86``, bit 3 of the settle counter's increment inverted
