First pass past placement
=========================

This pass took place 4 (commit a2d6720, WNS -4.6 ps) through scan stitching, the clock tree and global routing, and
started detailed routing. It did not reach a routed database in this session, so the sign-off command has not yet
judged a layout.

Scan and clock tree
-------------------

``flow/scan.tcl`` stitched eight chains by location: chains 0 to 6 with 1,245 to 1,248 ``core_clk`` flops each and
chain 7 with the 446 ``ring_clk`` flops, synchronizer flops first in their chains. ``flow/check_floorplan.tcl`` passed
its chain check on the stitched database.

The clock tree left a wide spread of insertion delay on ``core_clk`` (``reports/4_cts_latency.rpt``)::

   127.2         network latency u_front_end.u_field_aligner.field_valid$_SDFF_PP0_/CLK
           508.6 network latency u_scaler.u_multiplier.stage2_carry[54]$_DFF_P_/CLK
   127.2   508.6 latency
           381.4 skew

The tree builder balances the branches behind the 100 or so clock gates coarsely against the free branches, and the
multiplier's gated stages sit at the far end of the strip from the clock pin. Repair after the tree gave::

   worst slack max -58.4
   worst slack min -7.3
   tns max -3992.7
   Design area 15710 um^2 43% utilization.

and inserted 3,265 hold buffers at FF. The skew is the next thing to fix: clock the gates from a balanced trunk, or
give the gated branches their own insertion target, before more hold buffers are spent on it.

Global routing
--------------

With the platform's layer adjustment of 0.25 on every layer the global router did not clear its overflow: the middle
of the second bank overflowed by one track in about 120 gcells, and 50 extra rounds did not remove it. The banks block
M1 to M4 over the full core height, so every east-west net crosses them on M6 (M5 and M7 run north-south). We gave M6
its full capacity and kept a smaller reserve on M4, M5 and M7 (``flow/global_route.tcl``). The router then finished
in 1 min 48 s with no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              877563        238739           27.20%             0 /  0 /  0
   M4              998749        159249           15.94%             0 /  0 /  0
   M6              944004        155660           16.49%             0 /  0 /  0
   Total          5844259        823084           14.08%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 588835 um

Timing with global-route parasitics was -133.1 ps setup and -49.6 ps hold, and repair at that stage brought it to
-64.9 ps setup (TNS -3,280 ps) with hold met (+1.0 ps). The worst endpoints are RND's correction of the high word
(``u_round_decision.field_high[62]``).

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
   * - clock tree and repair
     - -58.4
     - -3,993
     - -7.3
     -
   * - global route, before repair
     - -133.1
     - -13,809
     - -49.6
     - 0
   * - global route, after repair
     - -64.9
     - -3,280
     - +1.0
     - 0

Not done
--------

Detailed routing, filling, the GDS, extraction and the full sign-off run had not finished when the session ended, so
routing DRC, LVS, the slack at SS and FF with extracted parasitics, power, IR drop and the hand-off views are open.
