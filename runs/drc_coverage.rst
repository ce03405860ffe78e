DRC coverage of the release database
====================================

The ``signoff`` command's drc check runs the kit's deck on a draw of 81 of the 405 windows of the die (45 columns by
9 rows of 9.84 um), and ``--seed`` draws others. On the release rebuild of 0dde4e1 the check ran with the default
draw (inside ``make signoff``) and with ``--only drc --seed N`` for seeds 1 to 7, each with its own ``--out``. Every
one of the eight runs passed: no marker outside the rules that stock blocks break too.

``scripts/drc_windows.py`` then read the window files of the eight runs and found the window of the die that each
was cut from (it fails on a folder without window files, an unreadable file, or a file whose shapes no window holds
for the most part; it was seen to fail on a file that is not a GDS). Its output::

   $PYTHON_EXE scripts/drc_windows.py 442.8 88.56 DEFAULT_RUN/drc SEED1/drc ... SEED7/drc

   covered 233 of 405 windows (45 columns of 9.84 um by 9 rows of 9.84 um)
   map, north row first (# checked, . not checked):
     y  78.72 .....#.########..####.###..#####........#....
     y  68.88 .........#.#####.###..##############....#....
     y  59.04 ........#.#.#.##.###..###..#######.###...#...
     y  49.20 ....##########...###..###...#############..#.
     y  39.36 ....#.##########.###..####.#######.#######...
     y  29.52 ...############..###..####.#########....##...
     y  19.68 ....############.####.################......#
     y   9.84 ....############...#..###...#########........
     y   0.00 .......#.#..........#.####...########........
   not checked, by row (columns counted from 0 at the west edge):
     row 0: 30 of 45: 0 1 2 3 4 5 6 8 10 11 12 13 14 15 16 17 18 19 21 26 27 28 37 38 39 40 41 42 43 44
     row 1: 20 of 45: 0 1 2 3 16 17 18 20 21 25 26 27 37 38 39 40 41 42 43 44
     row 2: 12 of 45: 0 1 2 3 16 21 38 39 40 41 42 43
     row 3: 15 of 45: 0 1 2 15 16 20 21 26 36 37 38 39 42 43 44
     row 4: 13 of 45: 0 1 2 3 5 16 20 21 26 34 42 43 44
     row 5: 15 of 45: 0 1 2 3 14 15 16 20 21 25 26 27 41 42 44
     row 6: 23 of 45: 0 1 2 3 4 5 6 7 9 11 13 16 20 21 25 26 34 38 39 40 42 43 44
     row 7: 21 of 45: 0 1 2 3 4 5 6 7 8 10 16 20 21 36 37 38 39 41 42 43 44
     row 8: 23 of 45: 0 1 2 3 4 6 15 16 21 25 26 32 33 34 35 36 37 38 39 41 42 43 44

The first three draws checked 172 windows, the next three added 48 and the last two 13. The draws never took
columns 0 to 3 (the west 39 um) and took few of columns 36 to 44 (the east end, with the exception queue macro in
rows 5 to 7 of columns 42 and 43); columns 16 and 21 and most of 26 lie wholly on the three table banks and were
not drawn either. The bank and queue windows hold the macros' pins and the metal over them, which the deck saw only
where a drawn window reached them. So 172 windows, among them the whole west strip and most of the east end, were
not checked by the deck on this database, and no run here shows them clean. Further seeds were not run: the last
two added 13 windows together.
