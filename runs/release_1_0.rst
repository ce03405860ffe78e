Release 1.0 rebuild
===================

``make signoff`` ran in a clean clone of commit 7b0e2a9 with an empty build folder on 2026-12-23, on a 15-core
machine that also ran DRC draws and CI beside it. It rebuilt every stage to the GDS, ran the ``signoff`` command with
every check in both modes, the project's own checks and ``make handoff``, and ended with exit status 0 after
313.5 minutes. The clone lay beside the locked limits, so the lock check applied and passed.

The final database is the one of the earlier clean rebuild of 0dde4e1 (``release.rst``) to the byte: both
``6_final.odb`` files have sha256 7b53b6760b221793bffc0e1f96db3fa2fe98047604cd4264fda0a5c64e323b32. The two GDS files
differ only in the dates of their library and structure headers (210 records), which a short record-by-record
comparison showed, so the DRC draws run on the earlier GDS (``drc_coverage.rst``) hold for this one. The global-route
database is not the same to the byte (the cause was not looked into), but its log and every later stage's
database are.

Stages
------

Times are the ends of each stage's output, from the start at 01:26.

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Minutes
     - Result
   * - synthesis and floorplan
     - 01:31
     - 5
     - 64,846 cells after synthesis
   * - placement, scan stitching
     - 01:57
     - 26
     - eight chains
   * - clock tree
     - 02:14
     - 17
     - 104 gates and 547 copies, 1,388 leaf buffers
   * - global route and repair
     - 02:48
     - 34
     - 22 free-group buffers, 390 hold buffers
   * - detailed route (8 threads)
     - 04:16
     - 88
     - 21,790 violations in the first pass, then 0 after 81 minutes of routing, peak 28.8 GB
   * - ECO and finish (8 threads)
     - 05:05
     - 49
     - setup +4.5 ps at SS, hold +5.0 ps at FF
   * - GDS
     - 05:08
     - 3
     -
   * - ``signoff`` command, 8 threads
     - 05:43
     - 35
     - SIGNOFF OPEN, 29 passed, outline goal open
   * - scan shift, four-state, floorplan, power, shares
     - 06:14
     - 31
     - all pass, utilization open as listed
   * - hand-off views, SDC read-back, power report
     - 06:39
     - 25
     - pass, SDC read-back with 0 failures in both modes at both corners

Sign-off
--------

``excerpts/signoff_7b0e2a9.txt`` holds the command's lines::

   SIGNOFF OPEN npe_slice (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults

Every figure that the command prints is the same as in the run at 02198b1 on the earlier rebuild, and every check
ends as it did there, but the lock check, which had nothing to compare in that clone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.0 rebuild
   * - setup at SS, extracted, 5% OCV
     - 0 ps
     - +4.5 ps
   * - hold at SS, TT and FF
     - 0 ps
     - +3.4 ps
   * - port skew, core_clk at SS
     - at most 58.8 ps
     - 57.6 ps
   * - clock pin slew at TT
     - at most 60 ps
     - 35.6 ps
   * - static IR drop
     - at most 2% per rail
     - 1.04% VDD (7.27 mV)
   * - die area (goal)
     - at most 31,470 um2
     - 39,214 um2 (open)
   * - timed endpoints
     -
     - 40,848
   * - cells after synthesis
     - about 50,000 (estimate)
     - 64,846

The project's checks on the same database (``build/signoff-full/*.log``):

* scan shift through every chain, four-state reset: pass.
* floorplan: pass but utilization, open in ``signoff/pending``: 43.2% (standard cells and taps 10,197 um2, macros
  5,770 um2, core 36,938 um2). Eight chains of 1,277 (six), 1,278 and 446 flops, 9,386 scan flops, 651 clock gates.
* power at TT from the bench's activity with the routed SPEF: idle 2.634 mW, 25% load 10.028 mW and full load 26.499
  mW of standard cells, so 9.94% and 37.84% against 15% and 40%. The SRAMs take 9.67 mW, an estimate.
* shares: 9,234 of 9,386 flops gated (98.38%), 1,564 of 70,447 cells SLVT (2.22%).

Release run
-----------

``signoff run signoff/npe_slice.toml --release -j 6 --out build/signoff/release_v1`` ran on the same database in the
same clone, beside ``make signoff``, from 05:10 to 05:54 (``excerpts/signoff_release_7b0e2a9.txt``)::

   SIGNOFF FAIL npe_slice (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

A release allows nothing open, so the outline goal, open in ``signoff/pending``, fails it.

Changed checks at 393f19e
-------------------------

The commits after 7b0e2a9 add a self-test to the hand-off view checks, stitch the chains in CI, give CI's
global-placement checks a self-test and correct records. None of them is an input of a flow stage or of the
``signoff`` command. In the same clone, checked out at 393f19e, ``make floorplan-final`` and ``make handoff`` ran
again on the same database:

* ``make floorplan-final``: the same lines as in the rebuild (8 passed, utilization open as listed) and its
  self-test's seven damages caught.
* The new self-test of the hand-off view checks (``flow/handoff/check_self_test.sh``) on this rebuild's views:
  each of its seven damaged views (GDS, both SDC files, LEF, netlist, slow SPEF, fast Liberty) failed its own
  check, "0 damages missed". The rest of ``make handoff`` is unchanged and was not run again.

Continuous integration
----------------------

``.ci/run`` in a clean clone of 393f19e, with an empty ``HOME``, while this rebuild was in detailed routing::

   PASS model-check (39 s)
   PASS signoff-front (299 s)
   PASS unit (506 s)
   PASS ci-flow (585 s)
   PASS ci-floorplan (99 s)
   PASS ci-early (118 s)
   ci: 802 s
   6 passed, 0 failed

CI's floorplan check now judges the scan chains (eight chains of 1,277, 1,277, 1,277, 1,277, 1,277, 1,277, 1,278 and
446 flops on CI's stitched database) and its self-tests caught all seven floorplan damages and all five damages of
the global-placement checks.

Hand-off views
--------------

``build/handoff/manifest.txt`` of this run (file, bytes, sha256), from ``build/flow/6_final.odb`` with sha256
7b53b6760b221793bffc0e1f96db3fa2fe98047604cd4264fda0a5c64e323b32. Against the manifest of the run at 02198b1
(``release.rst``), the GDS differs only in its header dates, each SPEF only in its ``*DATE`` line, and the power
report only in the commit that it names and in the checksum of the flow's SPEF, which carries its own date. Every other view is the same to the byte::

   npe_slice.lef                 68988  93337e71f934e264074d6080c93b4a8723e0932f990b88ac743a2f5be50a14f4
   npe_slice.v                 9265378  0cee634d17ab93cd07b231a14fc6d50334858ef8030aa6555da08c489dcb2703
   npe_slice_pg.v             11378950  9b17a7ab9bb5cb6efb9962015b67d3e9f931801d11737e24855fa4a4856de43c
   npe_slice.gds             103927844  a0ec3a0fadb6868cffe3f755b580396881bdad7ea53e63476481907daa3e57ae
   npe_slice_func.sdc             6632  401c6f662f9713d40cde2dd0715f0ff3f77464fa9013e2340aa1e48380cfe48d
   npe_slice_shift.sdc          536053  fcb713cb74f32863ab4c7326dcc0b847b63c2f70fdf79a72f2b1680ad73c1b6f
   npe_slice_slow.lib           302269  a3848c59fb363fa5463cf16c64bd627cf0f19d1c1f15bc0e5824b2aa314e99dc
   npe_slice_slow.spef       121183852  41ab6e33a3dfb8e0be9b8a722a9384a81c69e62500935c65e2856223b0cee601
   npe_slice_fast.lib           301844  9896e07cfe3603e745cd3f4d62ce7d15ccf51ea9109817b91ef6b750309c6c2f
   npe_slice_fast.spef       121183852  98a7ac971071501b124241d4fe75dc24d63a9ab7ac3dc112761105888bca1d39
   npe_slice_power.rst            3381  f6cc5f42f545afd07050919b4203637b981a55423554e20169121aad2982d52d

