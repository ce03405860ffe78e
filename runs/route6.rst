Route 6: the energy-per-field changes
=====================================

Route 6 is the first layout of commit b4cf6a3, in which the exact-fraction predictor masks its operand with the held
candidate bit and the table keeps its bank address and read select between lookups (``power.rst``, Energy per field
at 25% load, and The predictor and table changes). ``make signoff`` ran in a clean clone of b4cf6a3 with an empty
build folder on 2026-12-23 from 07:04, beside a CI run and two placement power runs. The flow scripts are those of
release 1.0, so the changes in the layout come from the RTL alone.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result, against the release 1.0 rebuild of the same scripts
   * - synthesis
     - 64,951 cells (sign-off's count), against 64,846
   * - placement
     - worst setup -13.1 ps on placement wires, against -5.8; 25%-load ratio 33.02% against 34.59% (``power.rst``)
   * - global route and repair
     - worst setup -39.1 ps and TNS -2,445 ps after repair, against -25.2 and -348; 234 hold buffers against 390.
       The worst path runs from the digit reducer's held candidate flop, which now drives the predictor's operand
       mask directly, through a long wire into stage A
   * - detailed route, 8 threads
     - 20,860 violations in the first pass, 0 at 09:41
   * - ECO
     - setup -20.1 ps before, +1.4 ps after 393 SLVT swaps (141 in release 1.0); 5 hold cells
   * - finish and GDS
     - GDS at 10:05

Sign-off
--------

``excerpts/signoff_route6_b4cf6a3.txt`` holds the command's lines::

   SIGNOFF FAIL npe_slice (not signed off): 27 passed; failed: clocks, record; open: goals

* clocks: port skew at SS, 59.8 ps against 58.8 allowed, on one of 375 port registers: the multiplier's stage 1
  valid flop, which ends scan chain 3 and so drives ``scan_out[3]``. It sits on a free leaf of the tree, and its clock
  arrives at 287.1 ps against a mean of 346.9 ps.
* record: the run record in ``signoff/`` holds route 5's figures, and two differ on this layout by more than the
  record allows (wire length 509,310 against 519,780 um, excepted endpoints 3,000 against 3,064). A new layout needs
  a new record (``--record``) once it passes.
* goals: the outline goal, open as listed.

Every other check passed: setup +1.7 ps at SS, hold +5.1 ps, drc on the default draw of 81 windows, lvs, ir, power,
mutants and the rest. The project's checks passed on the same database (scan shift, four-state reset, floorplan,
power, shares, hand-off):

.. list-table::
   :header-rows: 1

   * - Figure (standard cells at TT, routed, with SPEF)
     - release 1.0
     - route 6
   * - full load
     - 26.50 mW
     - 25.77 mW
   * - idle
     - 2.63 mW, 9.94%
     - 2.52 mW, 9.77%
   * - 25% load
     - 10.03 mW, 37.84%
     - 9.59 mW, 37.23%
   * - gated flops
     - 98.38%
     - 98.37%
   * - SLVT cells
     - 2.22%
     - 1.84%

So the changes lower the 25%-load ratio by 0.61 points and the 25%-load power by 0.44 mW on the routed database.

The port skew miss
------------------

The global-route stage puts a buffer ahead of a free leaf group whose mean arrival is more than 12 ps early, but it
does not look at single registers, and this register's group stands near the mean while it does not. Commit 5aa340f
adds a step to the ECO stage (``flow/eco_apply.tcl``): each register that a budgeted port reaches, or that reaches
an output, and that the ECO session reads more than 50 ps before the mean clock arrival at SS, gets a buffer of its
own ahead of its clock pin. On route 6's routed database that session found 413 such registers and two over 50 ps:
the stage 1 valid flop at -59.8 ps (the same figure as sign-off's) and the table's write-pending flop at -55.4 ps.
Sign-off's timing report gives the stage 1 valid flop a hold slack of 62 ps at FF and a setup slack of 427 ps or
more at its pins, so a buffer's 15 to 25 ps cost nothing there; the write-pending flop's slacks were not read.

``make gds`` then ran the ECO, finish and GDS stages of 5aa340f on route 6's routed database (12:30 to 13:13). The
ECO stage put an HB2xp67 ahead of each of the two clock pins. Its log says that the clock offset stayed at -55.4 and
-59.8 ps after the buffer: the arrival that the session read was not updated after insert_buffer, so the ladder ran
to its last cell. Commit 35cee59 mends that fault (the step finds timing again before each offset it reads); a probe
of the mended step on the same routed database read -55.4 to -33.9 and -59.8 to -38.0 ps with the first cell of the
ladder, BUFx2. The database signed off below still has the two HB2xp67 cells of 5aa340f.

``signoff run signoff/npe_slice.toml -j 11`` on that database (13:18 to 13:40) passed clocks (port skew 43.4 ps
on core_clk against 58.8, at the input control's ready flop; clock slew 24.3 ps), slack (setup +1.7 ps at SS, hold +5.1 ps at FF, +18.2 ps at SS) and every other
check but two: frozen, whose clock_tree item named exactly the two registers that the ECO moved to their own buffer,
and record. Commit 82fb7d5 names the two registers under the frozen check's ``except``, with the reason. A second
run, with ``--record`` (13:40 to about 14:00), then failed frozen on the two added buffers themselves
(``eco_clock_015519 (added), eco_clock_115520 (added)``), with every other check passing and the outline goal open
(SIGNOFF FAIL, 27 passed). Its record file is not committed, since the run failed. The project's checks on the same
database passed: power (37.23% at 25% load, 9.78% idle), shares, floorplan-final, scan-shift and four-state.
``make handoff`` was not run on it, and the drc check ran only on its default draw of 81 windows.

Commit bf5204b adds ``eco_clock_*`` to the ``except`` list.

Sign-off with the clock buffers named
-------------------------------------

``signoff run signoff/npe_slice.toml -j 11 --record`` with the configuration of bf5204b ran on the same database
(6_final.odb sha256 8d0a5b18...) on 2026-12-23 from 14:58 to 15:20 and ended in SIGNOFF OPEN: 28 checks passed and
the only open item is the outline goal, which stands in ``signoff/pending`` (``excerpts/signoff_route6_eco_r8.txt``).
The record check does not apply to a run that writes the record, hence 28 passed against release 1.0's 29.
Frozen passed (6 of 6). Its record, ``signoff.csv``, is committed with these figures:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command)
     - Release 1.0
     - Route 6 with the ECO of 5aa340f
   * - setup at SS, worst
     - +4.5 ps
     - +1.7 ps (digit reducer's held power to the predictor's carry row)
   * - hold, worst of SS, TT and FF
     - +3.4 ps at FF
     - +5.1 ps at FF (multiplier stage 1 to stage 2 sideband)
   * - port skew, core_clk at SS
     - 57.6 ps
     - 43.4 ps (0 of 375 port registers over 58.8)
   * - clock pin slew at TT
     - 35.6 ps
     - 24.3 ps
   * - static IR drop
     - 1.04% VDD, 0.73% VSS
     - 0.66% VDD, 0.61% VSS
   * - cell area
     - 10,067 um2
     - 10,025 um2
   * - wire length
     - 519,780 um
     - 509,310 um

``make handoff`` (with the power and shares logs of the same database and this sign-off report, commit 5aa340f
given to the power report) then rebuilt every view from this database and passed: the view checks and their
self-test (0 damages missed), the SDC read-back in both modes at SS and FF with 0 failures and no unconstrained
endpoint, the four damages of the read-back's self-test caught, and the power report with its self-test (9 passed,
0 failed); it wrote the manifest. The power report gives 9.78% idle and 37.23% at 25% load, 98.37% gated flops,
1.84% SLVT cells.

So this layout is signed off but for the outline goal, like release 1.0, with lower power and more margin on port
skew and clock slew, but with less setup margin (+1.7 against +4.5 ps). It was not rebuilt from a clean clone of
one commit: the stages to detailed routing ran in the clean clone of b4cf6a3, and the ECO, finish and GDS stages ran
again there from the ECO scripts of 5aa340f. DRC ran on the default draw of 81 windows only, until the draws below.

CI (``make ci`` with ``CI_SIGNOFF_THREADS=4``, in a clean clone of b4cf6a3 beside the flow run) passed: 6 passed,
0 failed, 677 s.

CI (``.ci/run`` with an empty HOME, in a clean clone of 6997911 beside the detailed routing of a flow run) passed:
6 passed, 0 failed, 808 s.

DRC draws
---------

Beside the sign-off run, the drc check ran on the same GDS with ``--only drc --seed N`` for seeds 1 to 8, each with
its own ``--out`` and 3 threads (28 to 33 minutes each), from 15:37 to 17:59. Each passed, as did the default draw
of the sign-off run. ``scripts/drc_windows.py`` then read the window files of the nine draws::

   $PYTHON_EXE scripts/drc_windows.py 442.8 88.56 DEFAULT_RUN/drc SEED1/drc ... SEED8/drc

   covered 238 of 405 windows (45 columns of 9.84 um by 9 rows of 9.84 um)
   map, north row first (# checked, . not checked):
     y  78.72 .....#.########..#.######..######.......#....
     y  68.88 .........#.#####.###..##############....#....
     y  59.04 ........#.#.#....####..##..###########...#...
     y  49.20 ....###########...##..###..###########.##..#.
     y  39.36 ....#.##########.###..####.###############...
     y  29.52 ...############..###..####.#########....##...
     y  19.68 .#..############.####.################......#
     y   9.84 ....############..###.####..#########........
     y   0.00 .........##.........#.####...########........
   not checked, by row (columns counted from 0 at the west edge):
     row 0: 30 of 45: 0 1 2 3 4 5 6 7 8 11 12 13 14 15 16 17 18 19 21 26 27 28 37 38 39 40 41 42 43 44
     row 1: 17 of 45: 0 1 2 3 16 17 21 26 27 37 38 39 40 41 42 43 44
     row 2: 11 of 45: 0 2 3 16 21 38 39 40 41 42 43
     row 3: 15 of 45: 0 1 2 15 16 20 21 26 36 37 38 39 42 43 44
     row 4: 12 of 45: 0 1 2 3 5 16 20 21 26 42 43 44
     row 5: 15 of 45: 0 1 2 3 15 16 17 20 21 25 26 38 41 42 44
     row 6: 24 of 45: 0 1 2 3 4 5 6 7 9 11 13 14 15 16 21 22 25 26 38 39 40 42 43 44
     row 7: 21 of 45: 0 1 2 3 4 5 6 7 8 10 16 20 21 36 37 38 39 41 42 43 44
     row 8: 22 of 45: 0 1 2 3 4 6 15 16 18 25 26 33 34 35 36 37 38 39 41 42 43 44

The draws depend on the layout: on this GDS the default draw and seeds 1 to 3 covered 192 windows, seeds 4 to 6
raised that to 228, and seeds 7 and 8 to 238. As on release 1.0 (``drc_coverage.rst``), the west strip (columns 0
to 3), the east end (columns 36 to 44) and the columns over the three table banks (16, 21 and 26) are rarely drawn.
So 167 windows of this layout were not checked by the deck, and no run here shows them clean.
