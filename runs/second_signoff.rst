Second sign-off run
===================

The sign-off command ran with every check on the database of route 2 (flow of commit c3f96b3, RTL of commit 4931c7c)
in both modes, as ``signoff run signoff/npe_slice.toml -D flow=build/eco2 -j 8 --record``, where ``build/eco2`` held
the flow's results of the ECO with the swaps applied to the router's own database. It took 13.5 minutes and ended
in SIGNOFF FAIL with 27 checks passed and one failed. The whole output is in ``excerpts/signoff_route2.txt`` and the
recorded figures in ``signoff.csv``::

   FAIL  slack        32 of 36 items passed, 186 s
           fail hold/func/FF: -0.007297 ns (at least 0), scan_in[2] to u_output_queue.entry[210]$_DFF_P_/SI; 3 of 20555 endpoints miss
   PASS  clocks       16 of 16 items passed, 520 s
   PASS  routing      5 of 5 items passed, 654 s
   PASS  drc          3 of 3 items passed, 805 s
   SIGNOFF FAIL npe_slice (not signed off): 27 passed; failed: slack

.. list-table::
   :header-rows: 1

   * - figure
     - route 1
     - route 2
   * - setup at SS, functional (ps)
     - -66.4
     - +0.4
   * - hold at FF (ps)
     - -7.5
     - -7.3 (``scan_in[2]`` only)
   * - registers on port paths, worst from the mean (ps)
     - 152
     - 25.2
   * - clock pin slew at TT (ps)
     - 138
     - 37.8
   * - pins over the slew limit
     - 13
     - 0
   * - static IR drop
     - pass
     - 0.66% (4.6 mV)
   * - failed checks
     - rtl, crossings, slack, clocks, electrical, record
     - slack

A run on the database written by the ECO session itself (before the swaps moved to a fresh read of the routed
database) failed routing, DRC and LVS as well: the extraction in that session had dropped the router's patches, which
left 7,198 corner-spacing misses on M2 to M5 and 8 M2 shapes missing from the GDS. Its timing equalled the run above.

The remaining hold miss is on the scan input of chain 2. The input delay counts from the mean register arrival, and
the chain's first flop is clocked 41 ps after the reference register at FF, more than the port buffer's delay. It is
listed in ``signoff/pending`` and needs one delay cell, which the ECO stage does not place yet.
