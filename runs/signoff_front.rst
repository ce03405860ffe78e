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

Coverage misses lines 136 and 137 of ``npe_ring_agent.sv`` (two branches). Five mutants survived that run:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Test that now catches it
   * - 6 (all)
     - ``npe_input_stage.sv:44``, bit 19 of ``in_tkeep`` inverted in the any-kept reduction
     - ``corner``: multi-beat fields whose middle beats keep one byte each, at every byte position
   * - 98 (control)
     - ``npe_exception_queue.sv:64``, ``ext_escalate_grant`` stuck at 1 in the write-buffer place 1 select
     - ``escalations``: rounds of same-cycle escalations that fill the write buffer on each of its four places
   * - 102 (control)
     - ``npe_ring_node.sv:205``, bit 2 of the gap state code stuck at 0
     - ``ring``: a frame arriving with the last response byte must be dropped
   * - 107 (control)
     - ``npe_exact_predictor.sv:82``, a propagate term of the compare's carry tree stuck at 1
     - ``fractions``: 19 typed-in 17-digit values near the divisibility bound, which must cost one cycle each
   * - 109 (control)
     - ``npe_ring_agent.sv:86``, bit 3 of the settle counter's increment inverted
     - ``resets``: a request held through a core reset is served no sooner than 63 cycles after it

With those checks, ``signoff run signoff/npe_slice.toml --only bench,mutants -j 3`` on commit 86ee43e gave::

   PASS  bench        15 of 15 items passed, 72 s
   PASS  mutants      2 of 2 items passed, 265 s

with all 30 mutants and all 20 control mutants caught. The value set for mutant 107 was found from a bit model of the
predictor, since three million random tries never reached the residues that the fault needs. Its expected results are
correctly rounded by the reference model.
