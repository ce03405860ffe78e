Release rebuild
===============

``make signoff`` in a clean clone of commit 0dde4e1 (flow and RTL as in 175a724, RTL frozen at 4931c7c), with the
build folder empty, on 2026-12-22 on a 15-core machine: every stage to the GDS, the ECO, the ``signoff`` command with
every check in both modes, the project's own checks and ``make handoff``. It ended with exit status 0 after 283.6
minutes (1,260 minutes of CPU). The run repeats route 5 (``fourth_route.rst``): the same 22 free-group buffers and
390 hold buffers at global route, the same 21,790 first-pass routing violations, the same 141 SLVT swaps and 64
delay cells in the ECO, and the same sign-off figures.

The release 1.0 rebuild of 7b0e2a9 later gave the same final database to the byte (``release_1_0.rst``).

Stages
------

Times are the ends of each stage's output, from the start at 14:31.

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Minutes
     - Result
   * - synthesis and floorplan
     - 14:35
     - 4
     - 64,846 cells after synthesis
   * - placement, scan stitching
     - 14:56
     - 20
     - 8 chains
   * - clock tree
     - 15:12
     - 16
     - two-level gating, 104 gates and 547 copies (651 gate cells), 1,388 leaf buffers
   * - global route and repair
     - 15:52
     - 41
     - 22 free-group buffers; 390 hold buffers
   * - detailed route (8 threads)
     - 17:09
     - 77
     - 0 violations after 69.5 minutes of routing, peak 28.9 GB; design area 15,962 um2
   * - ECO (8 threads)
     - 17:56
     - 47
     - setup -7.7 ps, 141 SLVT swaps to +4.5 ps; 64 delay cells, 55 of them on input-port paths
   * - fill and GDS
     - 17:59
     - 3
     - setup +4.5 ps at SS, hold +5.0 ps at FF; design area 15,966 um2
   * - ``signoff`` command, 8 threads
     - 18:24
     - 26
     - SIGNOFF OPEN, 28 passed, outline goal open
   * - scan shift, four-state, floorplan, power, shares
     - 18:51
     - 26
     - all pass; utilization open as listed
   * - hand-off views, SDC read-back, power report
     - 19:15
     - 24
     - pass; shift-mode SDC open as listed

Detailed routing took 69.5 minutes here against 35.4 for the same database in the run of route 5, on another
machine of the same kind.

Three cell areas appear in this record, and they count different cells (cell type report of the final stage,
``build/flow/logs/6_final.log``). The flow's design area (15,962 um2 after detailed routing, 15,966 um2 at the end)
holds the standard cells, the taps and the four macros. The floorplan check's 10,197 um2 holds the standard cells and
the taps, and the sign-off command's 10,067 um2 holds the standard cells alone, so the 4,451 taps (130 um2) are the
difference. None of them counts fill or decap cells.

Sign-off
--------

``excerpts/signoff_rebuild.txt`` holds the command's lines. Its verdict::

   SIGNOFF OPEN npe_slice (not signed off): 28 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults

The lock check had nothing to compare in the clone, which had no locked limits beside it; CI compares them in the
checkout. The drc check ran on 81 of the 405 windows of the die (see ``drc_coverage.rst`` for the other draws).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release rebuild
   * - setup at SS, extracted, 5% OCV
     - 0 ps
     - +4.5 ps
   * - hold at SS, TT and FF
     - 0 ps
     - +3.4 ps
   * - port skew, core_clk at SS
     - at most 58.8 ps
     - 57.6 ps (0 of 375 port registers over)
   * - clock pin slew at TT
     - at most 60 ps
     - 35.6 ps
   * - die area (goal)
     - at most 31,470 um2
     - 39,214 um2 (open)
   * - standard-cell area without taps (sign-off figure)
     - 
     - 10,067 um2
   * - full-load power at TT, sign-off figure with the SRAM estimate
     - 
     - 21.95 mW
   * - timed endpoints
     - 
     - 40,122
   * - cells after synthesis
     - about 50,000 (estimate)
     - 64,846

The project's checks on the same database (``build/signoff-full/*.log``):

* scan shift through every chain, four-state reset: pass.
* floorplan: pass but utilization, open in ``signoff/pending``: 43.2% (standard cells and taps 10,197 um2, macros
  5,770 um2, core 36,938 um2); eight chains, six of 1,277 flops, one of 1,278 and one of 446; 9,386 scan flops, 651
  clock gates.
* power at TT from the bench's activity with the routed SPEF: idle 2.634 mW, 25% load 10.028 mW, full load 26.499
  mW of standard cells, so 9.94% and 37.84% against 15% and 40%; SRAMs 9.67 mW, an estimate.
* shares: 9,234 of 9,386 flops gated (98.38%), 1,564 of 70,447 cells SLVT (2.22%).
* IR drop (sign-off report): VDD 1.04% (7.27 mV), VSS 0.73% (5.08 mV).
* hand-off: views written and checked; SDC read-back 0 failures in both modes at both corners; in shift mode 16,599
  register endpoints were unconstrained in OpenSTA, in the flow's own session too (then open in ``signoff/pending``;
  closed at 02198b1, below).

The sign-off command's 21.95 mW averages the energy of the whole ``+test=workload`` run over its 12,798 ns, and
14.97 mW of it is the SRAM estimate (``build/signoff-full/npe_slice/report.json`` of the run at 02198b1). The
project's 26.50 mW counts standard cells only, over the 1,909 cycles that the run prints as its window (8,633 to
10,877 ns), so the two figures are not comparable.

Release run
-----------

``signoff run signoff/npe_slice.toml --release -j 6`` on the same database, in the clone, took 41 minutes
(``excerpts/signoff_release.txt``)::

   SIGNOFF FAIL npe_slice (not signed off): 28 passed; failed: goals; not applicable: lock, antenna, rebuilt, levels, faults

A release allows nothing open, so the outline goal, open in ``signoff/pending``, fails it. Every other check
passed, drc on its own draw of 81 windows among them.

After the shift SDC changed, ``signoff run signoff/npe_slice.toml --release -j 8`` ran again on the same database,
in the checkout at 17bdd79 (whose sign-off inputs are those of 02198b1), and took 28.7 minutes
(``excerpts/signoff_release_17bdd79.txt``)::

   SIGNOFF FAIL npe_slice (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

The lock check passed in the checkout, beside the locked limits, and the outline goal alone failed again.

Sign-off at 02198b1
-------------------

The shift-mode SDC and the hand-off scripts changed after 0dde4e1 (commits b9880b9 and 02198b1): the shift SDC
holds ``scan_en`` high on the scan flops' SE pins instead of the port, and bounds it as a static input to the clock
gates' SE pins, because OpenSTA passes no clock edge through a gate whose SE is held constant. None of these files
is an input of the flow. ``make signoff`` in the same clone, checked out at 02198b1, on 2026-12-22 from 22:57: make
found the input hashes of every flow stage unchanged and rebuilt no stage, then ran the ``signoff`` command (29
minutes at 8 threads), the project's checks and ``make handoff``, and ended with exit status 0 after
57.7 minutes.

``excerpts/signoff_02198b1.txt`` holds the command's lines::

   SIGNOFF OPEN npe_slice (not signed off): 28 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults

Every figure of the table above is the same, but the timed endpoints: 40,848 against 40,122, since the gates' SE
pins are now timed in shift mode. The record check passed against ``signoff.csv``, which the run with ``--record``
at b9880b9 on the same database wrote (SIGNOFF OPEN, 28 passed, lock passing in the checkout). The project's checks
gave the figures listed above again (power, shares, floorplan, scan shift, four-state). The hand-off SDC read-back
found no unconstrained endpoint in either mode at SS and FF (16,599 in shift mode before), every port group and
path group within 1 ps of the flow's own session, and the self-test's four damages failed as they must; the new
one, ``scan_en`` held at the port again in the shift SDC, left 16,876 endpoints unconstrained.

Hand-off views
--------------

``build/handoff/manifest.txt`` of the run at 02198b1 (file, bytes, sha256), from ``build/flow/6_final.odb`` with
sha256 7b53b6760b221793bffc0e1f96db3fa2fe98047604cd4264fda0a5c64e323b32. Against the manifest of the rebuild at
0dde4e1, only ``npe_slice_shift.sdc`` (generated from the new shift SDC, 6,293 bytes before) and
``npe_slice_power.rst`` (which names the commit) changed::

   npe_slice.lef                 68988  93337e71f934e264074d6080c93b4a8723e0932f990b88ac743a2f5be50a14f4
   npe_slice.v                 9265378  0cee634d17ab93cd07b231a14fc6d50334858ef8030aa6555da08c489dcb2703
   npe_slice_pg.v             11378950  9b17a7ab9bb5cb6efb9962015b67d3e9f931801d11737e24855fa4a4856de43c
   npe_slice.gds             103927844  48d7bf24408c9ca5c7b8d92603f734d8440d3806dcd897f9b79d66b6b7daecb5
   npe_slice_func.sdc             6632  401c6f662f9713d40cde2dd0715f0ff3f77464fa9013e2340aa1e48380cfe48d
   npe_slice_shift.sdc          536053  fcb713cb74f32863ab4c7326dcc0b847b63c2f70fdf79a72f2b1680ad73c1b6f
   npe_slice_slow.lib           302269  a3848c59fb363fa5463cf16c64bd627cf0f19d1c1f15bc0e5824b2aa314e99dc
   npe_slice_slow.spef       121183850  19fe798cbf3021671214ea2d6ae4cddd315dd134e13c8e7ee70470a9077455ce
   npe_slice_fast.lib           301844  9896e07cfe3603e745cd3f4d62ce7d15ccf51ea9109817b91ef6b750309c6c2f
   npe_slice_fast.spef       121183850  146449ee72b5317dd70cf08dfdf373d5eb37ff11b17fa0c6bc93ce313daa9304
   npe_slice_power.rst            3381  039a3fa0c64955702d2f68960ebf81a9eb14ac26d6bbebbb5a6eff6542cc95ae
