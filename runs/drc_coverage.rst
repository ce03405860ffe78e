DRC coverage of the release database
====================================

The ``signoff`` command's drc check runs the kit's deck on a draw of 81 of the 405 windows of the die (45 columns by
9 rows of 9.84 um), and ``--seed`` draws others. On the database of the release rebuild of 0dde4e1 the check ran with
the default draw (inside ``make signoff`` and the release runs, the same 81 windows each time) and with ``--only drc
--seed N`` for seeds 1 to 20, each with its own ``--out`` and 3 threads (27 to 35 minutes each). Every one of the
21 draws passed, with no marker outside the rules that stock blocks break too. The GDS of the release 1.0 rebuild of
7b0e2a9 differs from that one only in its header dates (``release_1_0.rst``), so the draws hold for it too.

``scripts/drc_windows.py`` then read the window files of the 21 draws and found the window of the die that each was
cut from (it fails on a folder without window files, an unreadable file, or a file whose shapes no window holds for
the most part, and it was seen to fail on a file that is not a GDS). Its output::

   $PYTHON_EXE scripts/drc_windows.py 442.8 88.56 DEFAULT_RUN/drc SEED1/drc ... SEED20/drc

   covered 274 of 405 windows (45 columns of 9.84 um by 9 rows of 9.84 um)
   map, north row first (# checked, . not checked):
     y  78.72 ..#..#.########.##########.########.....##...
     y  68.88 #....#...#######.####.##############....#....
     y  59.04 ...#.#..#.######.####.###..###########...#...
     y  49.20 ....###########..####.###..##############..#.
     y  39.36 ...#############.###..####.###############...
     y  29.52 ...#############.####.####.#########...###...
     y  19.68 .#.#############.####.################....#.#
     y   9.84 ..#.############.####.####..##########..#....
     y   0.00 #.....##.#...#......#.####...#########.......
   not checked, by row (columns counted from 0 at the west edge):
     row 0: 26 of 45: 1 2 3 4 5 8 10 11 12 14 15 16 17 18 19 21 26 27 28 38 39 40 41 42 43 44
     row 1: 13 of 45: 0 1 3 16 21 26 27 38 39 41 42 43 44
     row 2: 9 of 45: 0 2 16 21 38 39 40 41 43
     row 3: 12 of 45: 0 1 2 16 21 26 36 37 38 42 43 44
     row 4: 10 of 45: 0 1 2 16 20 21 26 42 43 44
     row 5: 12 of 45: 0 1 2 3 15 16 21 25 26 41 42 44
     row 6: 17 of 45: 0 1 2 4 6 7 9 16 21 25 26 38 39 40 42 43 44
     row 7: 17 of 45: 1 2 3 4 6 7 8 16 21 36 37 38 39 41 42 43 44
     row 8: 15 of 45: 0 1 3 4 6 15 26 35 36 37 38 39 42 43 44

The first three draws checked 172 windows, the next three added 48, seeds 6 and 7 added 13, seeds 8 and 9 added 12,
seeds 10 to 13 added 9 and seeds 14 to 20 added 20, so each further draw adds two or three windows. The draws rarely
take the west strip (columns 0 to 3) or the east end (columns 36 to 44, with the exception queue macro in rows 5 to 7
of columns 42 and 43), and they took column 16 once and few windows of columns 21 and 26, which lie on the three
table banks. The bank and queue windows hold the macros' pins and the metal over them, which the deck saw only where
a drawn window reached them. So 131 windows, most of the west strip and of the east end among them, were not checked
by the deck on this layout, and no run here shows them clean. Further seeds were not run, because the last seven
added 20 windows together.
