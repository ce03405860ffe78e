Release 1.1 rebuild
===================

``make signoff`` ran in a clean clone of commit 35cee59 with an empty build folder on 2026-12-23, on a 15-core
machine that also ran DRC draws, CI and a sign-off run of route 6 beside it. During detailed routing the clone was
fast-forwarded to e220a8d; the commits between change only ``README.md``, ``runs/*.rst``, a report excerpt and the
run record ``runs/signoff.csv`` (which the sign-off command's record check then compared against), none of them an
input of a flow stage. The run rebuilt every stage to the GDS, ran the ``signoff`` command with every check in both
modes, the project's own checks and ``make handoff``, and ended with exit status 0 after 295 minutes. The sign-off
command's lock check ran and passed.

Against release 1.0 (tag v1.0), the inputs differ in the RTL of b4cf6a3 (the exact-fraction predictor masks its
operand with the held candidate bit, and the table keeps its bank address and read select between lookups;
``power.rst``), in the ECO stage of 5aa340f and 35cee59 (a clock buffer ahead of each port register that the ECO
session reads more than 50 ps before the mean clock arrival at SS; ``route6.rst``), and in the sign-off
configuration of 82fb7d5 and bf5204b (the frozen check lets those two registers and their buffers change, with the
reason).

The stages to detailed routing repeat route 6 (``route6.rst``): every stage log to the routed database is the same
line for line, but the lines that carry times and memory. The routed databases are not the same to the byte (the
cause was not looked into). The ECO stage differs from route 6's by the mended offset read of 35cee59: it put a
BUFx2 ahead of each of the two early port registers (-55.4 to -33.9 ps and -59.8 to -38.0 ps from the mean at SS, as
the ECO session reads them), where route 6 got HB2xp67.

Stages
------

Times are the ends of each stage's output, from the start at 15:21.

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Minutes
     - Result
   * - synthesis and floorplan
     - 15:26
     - 5
     - 64,955 cells after synthesis (sign-off's count 64,951)
   * - placement
     - 15:50
     - 24
     - log as route 6's
   * - clock tree and scan stitching
     - 16:02
     - 12
     - 104 gates and 524 copies, 1,273 leaf buffers, eight chains
   * - global route and repair
     - 16:37
     - 35
     - 26 free-group buffers, 234 hold buffers
   * - detailed route (8 threads)
     - 17:56
     - 79
     - 20,860 violations in the first pass, then 0
   * - ECO and finish (8 threads)
     - 18:47
     - 51
     - setup -20.1 ps before, +1.4 ps after 393 SLVT swaps; two clock buffers; 5 hold cells; 0 violations after
       routing the 14 changed nets again
   * - GDS
     - 18:50
     - 3
     -
   * - ``signoff`` command, 8 threads
     - 19:20
     - 30
     - SIGNOFF OPEN, 29 passed, outline goal open
   * - scan shift, four-state, floorplan, power, shares
     - 19:56
     - 36
     - all pass, utilization open as listed
   * - hand-off views, SDC read-back, power report
     - 20:16
     - 20
     - pass: SDC read-back with 0 failures in both modes at both corners, its four damages caught, the view checks'
       seven damages caught, the power report and its self-test (9 passed, 0 failed)

Sign-off
--------

``excerpts/signoff_release_1_1.txt`` holds the command's lines::

   SIGNOFF OPEN npe_slice (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults

The record check compared the run's figures with ``signoff.csv`` as committed at e220a8d (the figures of route 6
with the ECO of 5aa340f) and passed, 26 of 26 items. The figures that it prints are those of that route 6 run but for
the sign-off command's own power estimate (21.722 against 21.721 mW).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.0
     - Release 1.1
   * - setup at SS, extracted, 5% OCV
     - 0 ps
     - +4.5 ps
     - +1.7 ps (digit reducer's held power to the predictor's carry row)
   * - hold at SS, TT and FF
     - 0 ps
     - +3.4 ps
     - +5.1 ps at FF (multiplier stage 1 to stage 2 sideband)
   * - port skew, core_clk at SS
     - at most 58.8 ps
     - 57.6 ps
     - 43.4 ps (input control's ready flop; 0 of 375 port registers over)
   * - clock pin slew at TT
     - at most 60 ps
     - 35.6 ps
     - 24.3 ps
   * - static IR drop
     - at most 2% per rail
     - 1.04% VDD, 0.73% VSS
     - 0.66% VDD (4.65 mV), 0.61% VSS (4.24 mV)
   * - die area (goal)
     - at most 31,470 um2
     - 39,214 um2 (open)
     - 39,214 um2 (open)
   * - timed endpoints
     -
     - 40,848
     - 40,774
   * - cells after synthesis
     - about 50,000 (estimate)
     - 64,846
     - 64,951

The project's checks on the same database (``build/signoff-full/*.log``):

* scan shift through every chain (its self-test: 4 of 4 damaged inputs fail), four-state reset (2 of 2 floating
  resets caught): pass.
* floorplan: 8 passed but utilization, open in ``signoff/pending``: 43.1% (standard cells and taps 10,155 um2,
  macros 5,770 um2, core 36,938 um2). Eight chains: five of 1,277 flops, two of 1,278 and one of 446.
* power at TT from the bench's activity with the routed SPEF: idle 2.520 mW, 25% load 9.595 mW and full load 25.769
  mW of standard cells, so 9.78% and 37.24% against 15% and 40% (release 1.0: 9.94% and 37.84%). The SRAMs take
  9.67 mW, an estimate.
* shares: 9,234 of 9,387 flops gated (98.37%), 1,294 of 70,474 cells SLVT (1.84%).

Release run
-----------

``signoff run signoff/npe_slice.toml --release -j 6 --out build/signoff/release_v11`` ran on the same database in
the same clone, beside the project's checks, from 19:21 to 19:59 (``excerpts/signoff_release_run_1_1.txt``)::

   SIGNOFF FAIL npe_slice (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

A release allows nothing open, so the outline goal, open in ``signoff/pending``, fails it; every other check
passed, the record check among them.

Rebuild on a second machine
---------------------------

After the machine was replaced, ``make gds`` ran in a clean clone of 15f41af (tag v1.1, whose flow inputs are those
of 35cee59) with an empty build folder on 2026-12-23, on an otherwise idle 15-core machine with one CI run beside
its placement, from 21:21 to 23:16 (115 minutes, detailed routing 42 of them). The final database has the sha256 of
the release run's (49f8040f...), so every stage repeated to the byte, and the stage logs give the same figures (20,860
violations in the router's first pass, 234 hold buffers, 393 SLVT swaps, the two BUFx2 at the same registers with
the same offsets, final setup +1.4 ps at SS in the flow's own session, 70,474 cells).

The GDS differs from the release run's only in the date of streaming, which KLayout writes into the BGNLIB record and
the 200 BGNSTR records. ``scripts/gds_dates.py`` set that date to each second from 18:50:00 to 18:51:00 on
2026-12-23 and found the release GDS's sha256 at 18:50:17::

   $PYTHON_EXE scripts/gds_dates.py build/flow/6_final.gds 0bd46c91...c45025 '2026-12-23 18:50:00' '2026-12-23 18:51:00'
   build/flow/6_final.gds: equal to 0bd46c91...c45025 with every date set to 2026-12-23 18:50:17 (200 records)

It was seen to fail on a copy of that GDS with one byte changed, and on a file that is not a GDS. So the DRC draws
below, run on this GDS, hold for the release GDS.

DRC draws
---------

In the release run, the default draw inside ``make signoff`` and seeds 1 and 2 (``--only drc --seed N``, 3 threads
each) passed and checked 172 windows. Seeds 3 and 4 were started there and stopped after a minute, so they did not
run.

On the GDS of the second rebuild, which equals the release GDS but for its date (above), the drc check ran again with
the default draw and with seeds 1 to 39, each with ``--only drc``, its own ``--out`` and 3 threads, five at a time,
from 23:28 to 01:39 (819 to 1,137 s a draw). Every one of the 40 draws passed, with no marker outside the rules that
stock blocks break too (41,472 to 45,027 such markers a draw in 15 to 17 of those rules, which the check notes and
does not judge). ``scripts/drc_windows.py`` on the 40 draws::

   $PYTHON_EXE scripts/drc_windows.py 442.8 88.56 build/signoff/drc_seeddefault/drc build/signoff/drc_seed1/drc ... build/signoff/drc_seed39/drc

   covered 313 of 405 windows (45 columns of 9.84 um by 9 rows of 9.84 um)
   map, north row first (# checked, . not checked):
     y  78.72 ..########################.########.....###.#
     y  68.88 ##.#.#...#######.####.###############...#.#..
     y  59.04 .#.#.#..#######..####.####.###############...
     y  49.20 ...##################.####.###############.#.
     y  39.36 ...#############.###.#####################.#.
     y  29.52 ...############.#####.#######################
     y  19.68 .#.#############.####.################..#.###
     y   9.84 .###############.####.####..##########..#....
     y   0.00 #.....######.#......#.####...#########.#.#...
   not checked, by row (columns counted from 0 at the west edge):
     row 0: 21 of 45: 1 2 3 4 5 12 14 15 16 17 18 19 21 26 27 28 38 40 42 43 44
     row 1: 11 of 45: 0 16 21 26 27 38 39 41 42 43 44
     row 2: 7 of 45: 0 2 16 21 38 39 41
     row 3: 5 of 45: 0 1 2 15 21
     row 4: 7 of 45: 0 1 2 16 20 42 44
     row 5: 7 of 45: 0 1 2 21 26 42 44
     row 6: 12 of 45: 0 2 4 6 7 15 16 21 26 42 43 44
     row 7: 13 of 45: 2 4 6 7 8 16 21 37 38 39 41 43 44
     row 8: 9 of 45: 0 1 26 35 36 37 38 39 43

The default draw and seeds 1 and 2 checked 172 windows, as many as in the release run, and the default draw with
seeds 1 to 8 checked 238, as on the nearly identical GDS of route 6, so the draws repeat with the seed. Coverage
rose to 251 windows
after 11 draws, 274 after 21, 295 after 31 and 313 after 40. The last ten draws added 19 windows and the last five 6.

Seeds 40 to 99 then ran on the same GDS on 2026-12-24 from 02:31 to 07:18, the same way, three to five at a time
(946 to 1,387 s a draw). Each passed, with 40,082 to 45,595 markers a draw in 15 to 17 of the rules that stock
blocks break too. The window count, now with a cache of each file's window in its run folder (commit a503b7f, which
gave the same window for every file of 13 draws as the earlier version), on all 100 draws::

   $PYTHON_EXE scripts/drc_windows.py 442.8 88.56 build/signoff/drc_seeddefault/drc build/signoff/drc_seed1/drc ... build/signoff/drc_seed99/drc

   covered 356 of 405 windows (45 columns of 9.84 um by 9 rows of 9.84 um)
   map, north row first (# checked, . not checked):
     y  78.72 .##################################.#.#####.#
     y  68.88 ##.#.#.#########.####.###############.#####.#
     y  59.04 ##.###..#######..#########.###############..#
     y  49.20 #..#######################.##################
     y  39.36 ...#######################################.#.
     y  29.52 ..###########################################
     y  19.68 .############################################
     y   9.84 .###############.####.####.##############.#.#
     y   0.00 ##....########.#..###.####.#.#########.####..
   not checked, by row (columns counted from 0 at the west edge):
     row 0: 13 of 45: 2 3 4 5 14 16 17 21 26 28 38 43 44
     row 1: 6 of 45: 0 16 21 26 41 43
     row 2: 1 of 45: 0
     row 3: 2 of 45: 0 1
     row 4: 5 of 45: 0 1 2 42 44
     row 5: 3 of 45: 1 2 26
     row 6: 8 of 45: 2 6 7 15 16 26 42 43
     row 7: 7 of 45: 2 4 6 16 21 37 43
     row 8: 4 of 45: 0 35 37 43

The count ran to the same 313 windows after the first 40 draws, then 319 after 50, 328 after 60, 334 after 70, 341
after 80, 346 after 90 and 356 after 100, so the last ten draws added 10. The draw favours windows that hold many
signal wires, and the windows left hold few. Most lie in the west strip (columns 0 to 2), in the south row, at the
east end (columns 35 to 44, with the exception queue macro in rows 5 to 7 of columns 42 and 43), and in columns 15,
16, 21 and 26, which lie on the three table banks. The bank and queue windows hold the macros' pins and the metal
over them, which the deck saw only where a drawn window reached them. No run here shows those 49 windows clean.

Seeds 100 to 119 (2026-12-24, 07:34 to 08:46, five at a time, about 17 minutes a batch) raised the count to 365, so
a blind draw added about one window in two. The draw ranks each window by an exponential key divided by a weight
that grows with its signal wires, and the key is a hash of the top cell's name, the seed and the window, which the
command's source gives. ``scripts/drc_seeds.py`` computes that key for each window still unchecked and picks seeds
in which the key of such a window is below 0.004, the seeds that reach the most windows first. In the default draw
and seeds 1 to 99 and 116, each of the 82 windows drawn at most twice had been drawn in exactly the seeds where its
key was smallest, which bears this out. For the 48 windows left after 105 draws it chose 19 seeds below 200,000
(one of them, 116, was in the blind run already)::

   11161 (4,0 16,0 26,0 26,5)   19805 (0,1 0,3 1,3 41,1)   670 (6,6 28,0 37,8)     2425 (2,5 43,0 43,7)
   5082 (1,4 21,1 42,4)         7444 (26,6 38,0 43,6)      9845 (0,8 42,6 44,4)     28760 (0,4 3,0 16,6)
   49581 (15,6 17,0 43,8)       285 (5,0 21,0)             357 (35,8 43,1)          1816 (14,0 44,0)
   2554 (2,4 6,7)               3889 (2,6 2,7)             10035 (21,7 37,7)        10965 (16,1 16,7)
   15592 (4,7 7,6)              23649 (0,2 1,5)            116 (2,0)

(column, row from the south-west corner). The 18 new seeds ran from 08:47 to 09:53 the same way, and every one of
the 48 windows was in the draw of the seed chosen for it. The script reads no result of the check and only chooses
seeds. The coverage below is counted from the runs' own window files, so a seed that missed its window would show
there. Each of the 38 draws passed, with 40,876 to 45,193 markers a draw in
15 to 17 of the rules that stock blocks break too, and each report names the GDS of the second rebuild
(``4d7f6ccadcd7ecf0...``). The window count on all 138 draws (the default draw, seeds 1 to 119 and the 18 chosen
seeds)::

   $PYTHON_EXE scripts/drc_windows.py 442.8 88.56 build/signoff/drc_seed*   (138 run folders)

   covered 405 of 405 windows (45 columns of 9.84 um by 9 rows of 9.84 um)
   map, north row first (# checked, . not checked):
     y  78.72 #############################################
     ...
     y   0.00 #############################################

So the deck has run on every window of the die, each in at least one draw that passed, on a GDS that equals the
release GDS but for its date. What a single draw leaves out (the SRAMs as black boxes, the stock rules) stays as
the command notes it. ``scripts/drc_seeds.py`` was seen to fail on a list whose row names more windows than it
gives, on output without the list, and on a seed range in which some window has no seed, and it reports that every
window has been checked on the last count.

Hand-off views
--------------

``build/handoff/manifest.txt`` of this run (file, bytes, sha256), from ``build/flow/6_final.odb`` with sha256
49f8040fccbc7f667582c90b63b54a1876e3866f21b6cbdaaf5dbd95452d6746. The LEF is the same to the byte as release
1.0's, since the outline and pins did not change::

   npe_slice.lef                 68988  93337e71f934e264074d6080c93b4a8723e0932f990b88ac743a2f5be50a14f4
   npe_slice.v                 9203510  edb00e89e8e93459ba94800ad43b15fa39f4daf49abd7edf55aee7a9f24ed61e
   npe_slice_pg.v             11317892  e00089d0affa7e3cdd5729ec610a3a83988a9d80cc3c254f4a6fa2f9db5b6c9c
   npe_slice.gds             102349974  0bd46c911a09b18a5fc83911e18180f6fd77c183635405dfeb804db775c45025
   npe_slice_func.sdc             6917  72f08ab021189b6a1b26f0757d16280ae0feee5b855757e8a8ef47fce87212bb
   npe_slice_shift.sdc          536377  2314569f13c0fb02e6a1cae2380f89ff10e58714d29f79a8eef6ac7c121dce00
   npe_slice_slow.lib           301979  206a84d2fb62cdfb2499965af656679adff9df3fba6fd597f27c72ff3a7ff15e
   npe_slice_slow.spef       118671484  b6448b76fcce3d4511141a83f3296026de282d5d4ca532f5a7c908af23e7f07f
   npe_slice_fast.lib           301570  f78c4ebe6b5f3ae2dd4b25c93edb74ebf39a86dbd522336d66ec94e1f2e2a4f2
   npe_slice_fast.spef       118671484  f71a28bdd57a950d99aa178b5a4342b93a8434b82f5ac4e42c90224522623e2d
   npe_slice_power.rst            3416  e361db977dee546230ea70b68d374c331d1943e243c59915c097043c83cf8716


Sign-off again on the second machine
------------------------------------

The clone of the second rebuild was fast-forwarded to 4ff92ca, whose changes reach no flow stage (the clock edge
script and its make rule, the pin table and records), and ``make signoff SIGNOFF_THREADS=6`` ran there on
2026-12-24 from 02:51 to 03:48 (57 minutes), beside three to four DRC draws. Every flow stage was up to date by the
content of its inputs, so the run started at the ``signoff`` command. It ended with exit status 0
(``excerpts/signoff_second_machine_4ff92ca.txt``)::

   SIGNOFF OPEN npe_slice (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults

Every check gave the release run's result and item count. The record check passed 26 of 26 items against
``signoff.csv``, and the project's checks gave the release figures: idle 9.78%, 25% load 37.24%, 98.37% gated,
1.84% SLVT, the floorplan checks as before (utilization open as listed), the scan shift and four-state simulations
and their self-tests. ``make handoff`` passed, with the SDC read-back at 0 failures in both modes at both corners
and its four damages caught.

The manifest equals the release run's for the LEF, both netlists, both SDC files and both Liberty views. The GDS
differs by its date of streaming, the power report by the commit it names, and each SPEF is one byte shorter. The
release run's SPEF is not on this machine, so that difference was not traced; the SPEF's ``*DATE`` line names the
day of writing, and Thursday is one letter shorter than Wednesday.

The new clock edge step (``flow/handoff/clock_edges.tcl``, one OpenSTA session a corner on the hand-off netlist, SPEF
and functional SDC) read the transition that the SDC's ``BUFx2_ASAP7_75t_R`` gives at each clock pin:

.. list-table::
   :header-rows: 1

   * - Clock pin
     - SS, rise and fall (ps)
     - FF, rise and fall (ps)
   * - ``core_clk``
     - 74.3, 57.4
     - 32.6, 28.7
   * - ``ring_clk``
     - 110.9, 82.7
     - 47.4, 40.9

The integration notes had 68 and 105 ps at SS and 30 ps at FF (rising edge, ``core_clk`` and ``ring_clk``) from
an STA session on route 2, which no committed script made. The step was seen to fail on the hand-off SDC with its
``set_driving_cell`` removed (``names no driving cell on core_clk``), and ``scripts/pin_table.tcl``, which now puts
these figures in the notes' clock pin table, was seen to fail on a clock edge file that names a SPEF other than the
manifest's. The rest of the generated part of the notes came out the same as from the release run.

A second new step, ``flow/handoff/clock_to_output.tcl``, reads the earliest and the latest path from an ideal clock
edge to each of the 101 outputs at FF, with the hand-off SDC less its driving cell and without derates, which is how
the Liberty model is written. Its latest path equals the model's arc at the SDC's 4 fF load within 2 ps
(``in_tready`` 444.5 ps against 444.8 ps read off the fall table, ``out_tvalid`` 370.0 against 371.9 ps). The spread
between the two is 148.4 ps at ``in_tready``, 99.6 ps at ``out_tvalid``, 29.8 ps at ``scan_out[5]`` and at most
14.4 ps on the data outputs, 13.6 ps in the median. The integration notes had 93 and 61 ps from the first routed
database. The step was seen to fail on an SDC without its driving cell and on one whose output delays leave
``out_tvalid`` out (``no min path to out_tvalid``). ``make handoff`` at 500813d, with this step, passed from 04:03 to
04:12, and the pin table it feeds left the notes as committed.

The last figures of the notes that were kept by hand (the worst port hold slack at FF, the IR-drop share left to the
chip, the scan load time and the clock-to-output spread quoted in the text) now come from the generated part. The
flow's port slack files for the SDC read-back (``flow/handoff/slack.tcl``) head their figures with the sha256 of the
database and of both SPEF files, and ``scripts/pin_table.tcl`` takes them only when these match the database and the
hand-off manifest. It adds a port slack table (worst setup slack at SS and hold slack at FF of each bus, functional
mode), the scan load time of each chain at the shift SDC's clock period, and the share of the IR-drop limit that
each rail leaves to the chip's grid. The text quotes none of these figures any more. ``make handoff`` with the
changed steps, on the release 1.1 database, passed (07:37 to 07:51 on 2026-12-24): the hand-off SDC files came out
the same to the byte, all four read-backs and their self-tests passed, and the new table gives 7.1 ps at
``ring_in_data[7]`` and 38.1 ps at ``out_tdata[47]``, the figures that the text quoted. The script was seen to fail
on a slack file whose database hash was altered (``is not from build/flow/6_final.odb``), on one without a SPEF
line (``names 2 files read, 3 expected``) and on one without a port (``no hold figure for in_tkeep[5]``).


Timing views at each corner
---------------------------

The sign-off tool's closing guide (``signoff help closing``, signoff 1.6d, asap7 sections) names a trap of the
timing views: with several corners loaded in one session, the fast view takes the slow clock-to-output and hides
hold misses at the chip, and a view written with ``set_driving_cell`` counts the driver into every arc. The views
of this release are written one corner a session (``flow/handoff/timing.tcl``, called once for each corner by
``mk/handoff.mk``) from the functional SDC without its ``set_driving_cell`` line. The view check of ``make handoff``
on the release 1.1 database (07:37 to 07:51 on 2026-12-24, above) read these arcs from the two models (ps, larger of
rise and fall, smallest load)::

   model slow                                  model fast
     core_clk to out_tvalid             639.1    core_clk to out_tvalid             368.7
     core_clk to out_tdata              502.3    core_clk to out_tdata              299.8
     ring_clk to ring_out_valid         307.4    ring_clk to ring_out_valid         170.4
     core_clk tree, shortest branch     248.4    core_clk tree, shortest branch     160.0
     core_clk tree, longest branch      387.4    core_clk tree, longest branch      266.7

The check fails when any clock-to-output or clock tree arc of the fast model is not faster than the slow one's, but
that comparison had not been seen to fail. Its self-test (``flow/handoff/check_self_test.sh``) now also gives the
check the slow model under the fast library's name, as a stand-in for a fast model written with both corners loaded,
in a folder of its own. On the release 1.1 views (2026-12-24, 15:02) the check failed there with ``FAIL
npe_slice_fast.lib: 105 clock arcs not faster than at SS`` as its only failure (the 101 outputs' clock arcs and both
tree arcs of both clock pins), and the self-test passed with 0 damages missed. With the comparison taken out of
``flow/handoff/check.tcl`` for one run (not kept), the self-test failed (``no corner failure on the fast model with
the slow delays``, 2 damages missed).

``make handoff`` then ran at 5352d8c in the clone of the second rebuild, from 15:11 to 15:25 on 2026-12-24, and passed
with the new damage caught. It wrote both SDC files again from the same database and they came out the same to the
byte. The LEF, both netlists and both Liberty views equal the release manifest's too. All four read-backs gave 0 failures and their four damages
were caught. Against the release manifest, each SPEF is one byte shorter (its date line), the GDS is the second
rebuild's (its date of streaming), and the power report names the new commit.

Continuous integration
----------------------

``.ci/run`` in a clean clone of b054d54 (the records of this release), with an empty ``HOME``::

   PASS model-check (50 s)
   PASS signoff-front (298 s)
   PASS ci-flow (637 s)
   PASS unit (591 s)
   PASS ci-floorplan (90 s)
   PASS ci-early (121 s)
   ci: 848 s
   6 passed, 0 failed

On the second machine, ``.ci/run`` passed in a clean clone of 15f41af with an empty ``HOME``, beside the rebuild's
placement (6 passed, 0 failed, 473 s), and again in a clean clone of f99ef1e, beside the window count of the DRC
draws::

   PASS model-check (28 s)
   PASS signoff-front (138 s)
   PASS unit (221 s)
   PASS ci-flow (266 s)
   PASS ci-floorplan (45 s)
   PASS ci-early (63 s)
   ci: 374 s
   6 passed, 0 failed

In a clean clone of 9539e04 (the DRC records and two reflowed paragraphs), with nothing beside it, it passed again:
6 passed, 0 failed, 335 s.

In clean clones of b2eb5d4 (the clock edge step) and 8de3d63 (the clock-to-output step and the faster window
count), each beside DRC draws, it passed with 6 passed, 0 failed, in 495 s and 455 s. In a clean clone of c356140
(the generated port slack, scan load and IR-drop tables), beside five DRC draws, it passed in 529 s, and in one of
33f5e16 (the DRC coverage records), with nothing beside it, in 326 s. In a clean clone of 9f15147 (the corner damage
of the view check's self-test), with nothing beside it, it passed with 6 passed, 0 failed, in 397 s.
