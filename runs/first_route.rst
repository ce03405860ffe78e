First routed run
================

The first route took place 4 (commit a2d6720, WNS -4.6 ps at placement) through scan stitching, the clock tree,
global and detailed routing, fill and the GDS. The stages are ``flow/scan.tcl`` and ``flow/cts.tcl``
(``4_cts.odb``), ``flow/global_route.tcl`` (``5_1_grt.odb``), ``flow/route.tcl`` (``5_route.odb`` and its DEF),
``flow/finish.tcl`` (``6_final.odb``, DEF, Verilog, SPEF and pictures) and the ``gds`` target of the Makefile. Every
run used OpenROAD 26Q2 on 8 threads. Slack is at SS for setup and at FF for hold, with 5% OCV and the
specification's uncertainty.

Scan chains
-----------

The 9,166 scan flops (8,720 on ``core_clk``, 446 on ``ring_clk``) are stitched into chains 0 to 6 of 1,245 or 1,246
flops and chain 7 of 446. Each synchronizer heads its domain's first chain as first stage then second stage, so no
first stage ends a chain or drives another flop's SI. The order is written to ``build/flow/scan_chains.txt``.

We first cut the core into seven bands of equal flop count, running west along each band and back east
(21,708 um of chain wire by Manhattan distance). After the clock tree, 6,235 endpoints needed hold repair, mostly
SI pins whose neighbours sat under different clock gates, and about 10,400 buffers went in. The chains now visit
each clock gate's flops nearest first and the gates from east to west. That costs 35,089 um of chain wire, but only
1,755 endpoints needed hold repair (3,265 buffers).

Clock tree
----------

The tree uses BUFx12f with the clock wires estimated on M5, and the SRAM clock pins are hung on the ungated
``core_clk`` leaves after the build. The tree builder's own balancing treats each clock gate as a macro with the
insertion delay of its subtree. On place 2 it put the gates at 150 ps and delayed the free registers behind chains
of twelve buffers to 480 ps, so every enable into a gate lost about 350 ps. With ``-no_insertion_delay`` the gates
are clocked with the free registers:

.. list-table::
   :header-rows: 1

   * - tree (place 2, before repair)
     - WNS (ps)
     - TNS (ps)
   * - gates balanced by insertion delay
     - -162.1
     - -65,875
   * - ``-no_insertion_delay``
     - -189.8
     - -12,020

The price is skew between the free registers and the gated ones. On place 4 the free registers sit at about 185 ps
and the gated ones at up to 440 ps at SS (setup skew 266 ps as reported), because each gate adds about 60 ps and its
own subtree of two or three levels.

Global routing
--------------

With the platform's adjustment of 0.25 on every layer, global routing on the first clock tree did not clear its
overflow in 50 rounds, then dropped the clock NDRs and started again. We stopped it after 35 minutes. A run with
``-allow_congestion`` placed all 120 overflowing gcells over table bank 1 (x = 201.8 to 218.3 um, y = 30 to 59 um)::

   M2  ... 25.37%   1 /  0 / 30
   M4  ... 17.62%   1 /  0 / 84
   M6  ... 18.17%   1 /  0 /  7

The banks obstruct M1 to M4 over the whole core height, so every east-west net crosses them on M6, the only
horizontal signal layer above them. With M6 at full capacity (M2 and M3 at 0.25, the rest at 0.1) the same
database routed with no overflow in 50 s, and place 4 did so in 1 min 48 s.

Timing at global route and the gate
-----------------------------------

``global_route.tcl`` stops before detailed routing when setup is more than 50 ps short. The first route stopped
there::

   worst slack max -67.0
   worst slack min -0.1
   tns max -1780.8
   Error: global_route.tcl, 79 setup slack -67.0 ps after global routing, more than 50 ps short

The failing paths have two causes that no physical step removes. The RND correction path from
``u_scaler.u_multiplier.product_sideband[19]`` to ``u_scaler.u_round_decision.field_high[62]`` runs through a chain
of eleven OR gates (about 600 ps at SS) after the multiplier, and both its inputs and its outputs fail, so no clock
skew helps it. The input stream paths from ``in_tkeep`` into ``u_front_end.u_input_stage`` fail by up to 58 ps against
the 440 ps input delay. We routed that database anyway, by copying ``5_1_grt_failed.odb`` to ``5_1_grt.odb``, to
learn what the router and the extraction do with it. The flow keeps its gate.

Detailed routing
----------------

Fill and decap cells (117,229) go in before the router, so that it sees their M1 shapes. Detailed routing on M2 to
M7 converged in 1 h 17 min with a peak of 28.7 GB::

   iteration    0      1      2     3    4    5    6
   violations   21950  2760   1787  89   7    7    0

   Total wire length = 476734 um.
   Total number of vias = 727510.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - run time
   * - place 4
     - -4.6
     - -58
     -
     -
     -
     - 15,091
     -
   * - clock tree and repair
     - -58.4
     - -3,993
     - -7.3
     -
     -
     - 15,710
     - 7 min
   * - global route and repair
     - -67.0
     - -1,781
     - -0.1
     - 0
     -
     - 15,859
     - 25 min
   * - detailed route
     -
     -
     -
     -
     - 0
     - 15,859
     - 1 h 17 min
   * - final, extracted
     - -66.4
     - -1,043
     - -8.2
     -
     - 0
     - 15,859
     - 3 min

Cell area includes the four macros (5,770 um2) and the taps, and leaves out fill. The final database has 70,765
cells without taps and fill, 1,097 clock buffers, 13,318 repair buffers, and no SLVT cell.

What failed and what was not checked
------------------------------------

- Setup misses by 66.4 ps at SS on the RND correction path and by up to 58 ps on the input stream paths, with
  extracted parasitics. Both need RTL or synthesis work, not another physical iteration.
- Hold misses by 8.2 ps at FF on ``in_tkeep`` into the input stage and in the multiplier's stage 2, and 13 pins
  exceed the 320 ps slew limit (long scan steps between clock gates and the ``scan_en`` tree at the gates' SE pins).
  Global-route repair now runs with slew and capacitance margins of 20% and a hold margin of 20 ps.
- The registers on port paths are not within 58.8 ps (5% of the period) of the mean clock arrival, because the free
  registers sit about 250 ps ahead of the gated ones. Sign-off's port skew check will fail until the tree is balanced
  across the clock gates.
- The GDS is streamed with the platform's .lyt: block pins on datatype 251 with labels on 2, vias as cells, the
  standard cells merged from the L and R libraries. The fakeram macros have no GDS in the platform and stay empty
  cells, so sign-off treats them as black boxes.
- The ``signoff`` command was not run on this database, and the scan chains were not simulated.
