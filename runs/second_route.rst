Second routed run
=================

The second run took the frozen RTL (commit 4931c7c) from synthesis to the GDS with the changes that route 1 and its
sign-off run called for: the prefix-tree increments and the high part's increment carried with a second pass (RND
correction path), the beat gate open on every transfer (input stream), operands held rather than forced to zero
(power and the issue valid's fan-out), SLVT allowed in repair, the clock tree with cloned gates
(``clock_tree.rst``), chains that end on flops with a reset, a 10 ps hold margin at global route, and the ECO stage on
the routed database. Every stage used OpenROAD 26Q2 on 4 to 8 threads.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - note
   * - synthesis
     -
     -
     -
     - 64,850 cells, 14,195 um2
   * - place 5
     - -5.8
     - -36
     -
     - 15,305 um2, 41.4% of the core
   * - clock tree and repair
     - -0.8
     - -1.4
     - +4.5
     - 1,388 gates, 70 buffers ahead of 152 free registers, 363 hold buffers
   * - global route and repair
     - -8.0
     - -40
     - +5.9
     - no overflow, 642,162 um of wire before repair, 176 hold buffers
   * - detailed route
     - -21.5
     - -31.9
     - -3.4
     - 0 violations after 8 passes, 519,489 um of wire, 772,489 vias, 1 h 0 min with pin access, peak 28.8 GB;
       slack extracted
   * - ECO, SLVT swaps
     - +0.4
     - 0
     - -3.4
     - 58 cells swapped on the failing paths, wires unchanged
   * - final, extracted
     - +0.4
     - 0
     - -3.4
     - 69,814 cells without taps and fill, 2.2% SLVT, 16,025 um2

Global route
------------

Before repair, global-route parasitics put setup at -177.7 ps (enable nets of the cloned issue-queue gates) and hold
at -68.2 ps, and setup repair closed to +0.006 ps. Hold repair with the 20 ps margin of route 1 then found 6,933
endpoints and had not finished its first pass after 25 minutes::

   [INFO RSZ-0046] Found 6933 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -67.779 | -2324.520 | ...stored_operands[66]$_DFF_P_/D

The worst hold paths end at registers behind a few leaf buffers whose global routes were slower than the tree
builder's M5 estimate, up to 123 ps for one leaf at FF, which put about 620 registers 50 to 90 ps after the mean
arrival. With a 10 ps margin 320 endpoints were left and 176 buffers mended them. Whatever hold the extracted
parasitics still miss is repaired by ``flow/eco.tcl`` on the routed database.

Detailed route
--------------

Fill and decap cells need their SLVT flavour too, since filler placement works by the rows' threshold voltage
(DPL-0050 stopped the first attempt). The router then converged in eight passes::

   iteration    0       1      2      3    4    5    6    7
   violations   15123   2136   1692   22   2    1    1    0

Extracted, the routed database missed setup at SS by 21.5 ps on 4 endpoints (TNS -31.9 ps), in the exact-fraction
predictor's carry-save rows, and hold at FF by 3.4 ps on one endpoint.

ECO
---

The first ECO stage repaired setup and hold freely against the extracted parasitics (7 buffers, 11 resized cells, 2
hold buffers, then +0.4 ps setup and +5.0 ps hold before routing), placed the changed cells again and destroyed the
wires of the 83 nets that touched them. The detailed router then reported over two million violations at 80% of its
first pass and was stopped::

   eco: 83 nets routed again
   [INFO DPL-0001] Placed 118620 filler instances.
       Completing 80% with 2073272 violations.

The cause was not found. The resizer's swap move alone (``repair_timing -sequence vt_swap -match_cell_footprint``)
then crashed with signal 11. The ECO stage now swaps the cells of each failing setup path to their SLVT twins, which
share footprint and pins, so the wires stay::

   eco: before, setup -21.5 ps (TNS -31.9) at SS, hold -3.4 ps at FF
   eco: round 0, 58 cells swapped to SLVT
   eco: after, setup 0.4 ps (TNS 0.0) at SS, hold -3.4 ps at FF

The hold miss needs a delay cell, which means placing and routing again, so it stays open in ``signoff/pending``.

