Runs
====

Each row is one run of the flow that decided something. Slack is at SS with 5% OCV and the specification's
uncertainty, with placement parasitics before the clock tree and propagated clocks after it. Records of the runs that
changed the design are beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - pin-access trial
     - scratch netlist
     - detailed route
     - 
     - 
     - 
     - 0
     - 0 upright, no access turned
     - 
     - ``r5_pin_access.rst``
   * - slot-width synthesis
     - eb5f03c
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 13,800 at 24 characters
     - ``slot_chars.rst``
   * - place 1
     - working tree at 07:56, scaler unfinished, hierarchical synthesis
     - placement
     - -105.7
     - -8,434
     - 
     - 
     - 
     - 17,735
     - ``placement.rst``
   * - place 2
     - eb5f03c
     - placement
     - -59.6
     - -641
     - 
     - 
     - 
     - 14,984
     - ``placement.rst``
   * - clock tree 1
     - eb5f03c
     - clock tree and repair
     - -12.7
     - -48
     - -66.2
     - 
     - 
     - 
     - ``placement.rst``
   * - place 3
     - a2d6720
     - placement
     - -68.6
     - -865
     - 
     - 
     - 
     - 15,191
     - ``placement.rst``
   * - place 4
     - a2d6720
     - placement, pins spread evenly
     - -4.6
     - -58
     - 
     - 
     - 
     - 15,091
     - ``placement.rst``
   * - route 1
     - a2d6720
     - GDS, sign-off in both modes
     - -66.4
     - -1,043
     - -8.2
     - 0
     - 0 (router), no judged marker (sign-off)
     - 15,859
     - ``first_route.rst``, ``first_signoff.rst``
   * - place 5
     - 4931c7c (RTL freeze)
     - placement, SLVT allowed in repair
     - -5.8
     - -36
     - 
     - 
     - 
     - 15,305
     - ``clock_tree.rst``
   * - clock tree 2
     - 4931c7c
     - cloned gates, balanced free registers, repair
     - -0.8
     - -1
     - +4.5
     - 
     - 
     - 15,966
     - ``clock_tree.rst``
   * - global route 2
     - 4931c7c
     - global route and repair, hold margin 10 ps
     - -8.0
     - -40
     - +5.9
     - 0
     - 
     - 16,025
     - ``second_route.rst``
   * - route 2
     - 4931c7c
     - detailed route, ECO, GDS, sign-off in both modes (flow c3f96b3)
     - +0.4 (after ECO; -21.5 routed)
     - 0
     - -7.3 (sign-off); -3.4 (flow)
     - 0
     - 0 (router), sign-off DRC and LVS pass
     - 16,025
     - ``second_route.rst``, ``second_signoff.rst``
   * - route 2, hold ECO
     - 4931c7c
     - delay cells placed and routed on the routed database of route 2, GDS, sign-off in both modes (flow 0ead3a8)
     - +0.4
     - 0
     - +0.5 (sign-off); +5.0 (flow)
     - 0
     - 0 (router), sign-off DRC and LVS pass
     - 16,026
     - ``third_route.rst``
   * - clock tree 3
     - 4931c7c
     - gate copies of at most 32 registers within 40 um, repair
     - -4.7
     - -10
     - +2.3
     - 
     - 
     - 15,657
     - ``clock_tree.rst``
   * - global route 3
     - 4931c7c
     - global route and repair, hold margin 10 ps (clean checkout of 0ead3a8)
     - +0.1
     - 0
     - +9.6
     - 0
     - 
     - 15,743
     - ``third_route.rst``
   * - route 3
     - 4931c7c
     - detailed route, ECO, GDS, sign-off in both modes, from a clean checkout (flow 0ead3a8, ECO 787b215)
     - +4.7
     - 0
     - +5.2 (flow)
     - 0
     - 0 (router); sign-off: clock pin slew 79.4 ps at TT, one ECO net open
     - 15,743
     - ``third_route.rst``
   * - route 2 with its hold ECO, recorded
     - 4931c7c
     - ECO, GDS, sign-off in both modes with ``--record`` (flow 2369394 on route 2's routed database)
     - +0.4
     - 0
     - +0.5 (sign-off); +5.0 (flow)
     - 0
     - 0 (router); SIGNOFF PASS, before the outline goal joined the locked limits (c39f6ba), with the 25%-load
       ratio (41.45%) open in ``signoff/pending``
     - 16,026
     - ``third_route.rst``
   * - clock tree 4
     - 4931c7c
     - gate copies of at most 32 registers within 40 um, each with BUFx6f leaves of 16, balanced copies, repair
     - -5.8
     - -13
     - +0.4
     - 
     - 
     - 15,887
     - ``fourth_route.rst``
   * - global route 4
     - 4931c7c
     - global route and repair (clean checkout of f701baa)
     - -28.4
     - -409
     - +9.9
     - 0
     - 
     - 
     - ``fourth_route.rst``
   * - route 4
     - 4931c7c
     - detailed route at 8 threads, ECO, GDS, sign-off in both modes (make signoff, 146 minutes)
     - +1.6
     - 0
     - +5.1 (flow); -2.0 (sign-off)
     - 0
     - 0 (router); sign-off: port skew 71.8 ps at SS, hold -2.0 ps at FF on ring inputs
     - 15,959
     - ``fourth_route.rst``
   * - global route 5
     - 4931c7c
     - free register groups balanced again on global-route wires (22 buffers), repair (rerun of route 4 from this
       stage at 175a724)
     - -25.2
     - -348
     - +9.9
     - 0
     - 
     - 
     - ``fourth_route.rst``
   * - route 5
     - 4931c7c
     - detailed route at 8 threads, ECO with a 15 ps hold margin on input-port paths, GDS, sign-off in both modes
     - +4.5
     - 0
     - +5.0 (flow); +3.4 (sign-off)
     - 0
     - 0 (router); sign-off: every check but the outline goal
     - 15,966 (final stage of the release rebuild, which repeats route 5)
     - ``fourth_route.rst``
   * - release rebuild
     - 4931c7c
     - ``make signoff`` in a clean clone of 0dde4e1 with an empty build folder, every stage to the GDS, ECO, sign-off
       in both modes, project checks and hand-off (283.6 minutes)
     - +4.5
     - 0
     - +5.0 (flow); +3.4 (sign-off)
     - 0
     - 0 (router); SIGNOFF OPEN, 28 passed, outline goal open
     - 15,966
     - ``release.rst``
   * - sign-off with ``--record``
     - 4931c7c
     - sign-off in both modes on the release rebuild's database, in the checkout at b9880b9 (new shift SDC)
     - +4.5
     - 0
     - +3.4 (sign-off)
     - 
     - SIGNOFF OPEN, 28 passed, outline goal open; 40,848 timed endpoints
     - 
     - ``release.rst``
   * - sign-off at 02198b1
     - 4931c7c
     - ``make signoff`` in the release clone at 02198b1 on the same database, no flow stage rebuilt, sign-off in both
       modes, project checks and hand-off (57.7 minutes)
     - +4.5
     - 0
     - +3.4 (sign-off)
     - 
     - SIGNOFF OPEN, 28 passed, outline goal open; record check passes
     - 
     - ``release.rst``
   * - release 1.0 rebuild
     - 4931c7c
     - ``make signoff`` in a clean clone of 7b0e2a9 with an empty build folder, every stage to the GDS, ECO, sign-off
       in both modes, project checks and hand-off; final database the same to the byte as the rebuild of 0dde4e1
     - +4.5
     - 0
     - +5.0 (flow); +3.4 (sign-off)
     - 0
     - 0 (router); SIGNOFF OPEN, 29 passed, outline goal open
     - 15,966
     - ``release_1_0.rst``
   * - route 6
     - b4cf6a3
     - ``make signoff`` in a clean clone of b4cf6a3 with an empty build folder, every stage to the GDS, ECO, sign-off
       in both modes, project checks and hand-off
     - +1.7 (sign-off)
     - 0
     - +5.1 (sign-off)
     - 0
     - 0 (router); SIGNOFF FAIL, 27 passed, port skew 59.8 ps and the run record
     - 10,025 (sign-off)
     - ``route6.rst``
   * - route 6, ECO of 5aa340f
     - b4cf6a3
     - the ECO, finish and GDS stages of 5aa340f on route 6's routed database (two clock buffers ahead of early
       port registers), sign-off in both modes with ``--record``, project checks and hand-off
     - +1.7 (sign-off)
     - 0
     - +5.1 (sign-off)
     - 0
     - 0 (router); SIGNOFF OPEN, 28 passed, outline goal open
     - 10,025 (sign-off)
     - ``route6.rst``
   * - release 1.1 rebuild
     - b4cf6a3
     - ``make signoff`` in a clean clone of 35cee59 with an empty build folder, every stage to the GDS, ECO with the
       mended clock-offset read (BUFx2 ahead of the two early port registers), sign-off in both modes, project
       checks and hand-off; the release run fails on the outline goal alone
     - +1.7 (sign-off)
     - 0
     - +5.1 (sign-off)
     - 0
     - 0 (router); SIGNOFF OPEN, 29 passed, outline goal open; record check passes
     - 10,025 (sign-off)
     - ``release_1_1.rst``
   * - release 1.1, second machine
     - b4cf6a3
     - ``make gds`` in a clean clone of 15f41af with an empty build folder, then the drc check on 40 draws (the
       default and seeds 1 to 39) of its GDS
     - +1.7 (sign-off of the same database in release 1.1)
     - 0
     - +5.1 (same)
     - 0
     - 0 (router); database equal to the release 1.1 run's to the byte, GDS but for its date; 40 drc draws passed,
       313 of 405 windows
     - 10,025 (same)
     - ``release_1_1.rst``
   * - release 1.1, second machine, sign-off again
     - b4cf6a3
     - ``make signoff`` at 4ff92ca on the second machine's database (every stage up to date), and seeds 40 to 99 of
       the drc check
     - +1.7 (sign-off)
     - 0
     - +5.1 (sign-off)
     - 0
     - 0 (router); SIGNOFF OPEN, 29 passed, outline goal open; record check passes; 100 drc draws passed, 356 of
       405 windows
     - 10,025 (sign-off)
     - ``release_1_1.rst``
   * - release 1.1, second machine, DRC coverage
     - b4cf6a3
     - seeds 100 to 119 of the drc check, and 18 seeds that ``scripts/drc_seeds.py`` chose for the windows left
     - as above
     - 0
     - as above
     - 0
     - 138 drc draws passed, 405 of 405 windows
     - as above
     - ``release_1_1.rst``
   * - first layout with spare cells
     - b4cf6a3
     - ``make signoff`` in a clean clone of 6b68efc: detailed route, then the timing ECO stage failed to place four
       hold cells at table bank 1
     - -18.4 (global route), +3.9 after the ECO's swaps (its own session)
     - -138.5 (global route)
     - +3.5 (global route)
     - 0
     - 0 (router)
     -
     - ``spare_cells.rst``
   * - release 1.2
     - 6465831
     - ``make signoff`` in a clean clone of 10393ed: every stage to the GDS (149 minutes, two ECO routing rounds
       after DRT-1231), the ``signoff`` command with every check in both modes, the project's own checks and the
       hand-off views
     - -16.0 (global route), +0.6 (sign-off)
     - -42.3 (global route), 0 (sign-off)
     - +10.0 (global route), +5.3 (sign-off)
     - 0
     - 0 (router); SIGNOFF OPEN, 29 passed, outline goal open; default drc draw and seeds 1 to 3, 187 of 405
       windows
     - 10,075.8 (sign-off)
     - ``release_1_2.rst``
