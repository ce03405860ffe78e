Spare cells
===========

The spare-cell stage (``flow/spares.tcl``) runs on the placed database of the frozen RTL, between placement and the
clock tree. Its first versions ran in the working build on 2026-12-24 and were judged on the clocked database
before any of them went to a release run.

First placement of islands
--------------------------

Islands by top-level unit alone gave u_scaler 19 of 41 islands and none to the aligner, locator or reducer, which sit
inside u_front_end. The units are now the RTL's instances one or two levels below the top, and a unit of 100 named
cells or more gets an island of its own. With islands put at most 34 um from every logic cell, the stage made 43
islands (1,204 cells with their ties, 97.8 um2, 1.04% of the standard-cell area), and every logic cell lay within
35.0 um of each kind after legalisation.

Tie nets named as their cells
-----------------------------

The first clocked database failed the sign-off command's ``structure``, ``equiv`` and ``rtl`` checks before they
started, because each tie cell and its net had the same name::

   ERROR: Cannot add cell `\spare_reach_0_tie_AND2x2_0' because a signal with the same name was already created

The nets are now named ``spare_<island>_<cell>_<n>_low``. On the clocked database of that version, run as the final
database with ``-D flow=``, ``structure`` (6 of 6 items) and ``equiv`` (6 of 6) passed, and ``signoff --early`` passed
lock, placement, exceptions, constrained (19 of 19) and sdc with 40,774 timed endpoints, as many as release 1.1 had,
so the tied spare flops add no endpoint. ``rtl`` was not waited for.

Dont-touch bars rewiring
------------------------

The floorplan check's self-test moved a spare's input from its tie to a logic net and stopped at once::

   [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance spare_u_counters_0_NAND2x1_0

A dont-touch instance or net refuses any change of its pins, so the self-test, and the ECO stage for each spare and
net it rewires, clears the flag first. The ECO stage sets it again after its edits.

Reach on the clocked database
-----------------------------

The floorplan check measures the reach of every kind on the database it is given. On the clocked database of the
34 um version it failed (the 41.5 um is that of a separate run for NOR2 on cell centres)::

   FAIL floorplan_spares: 602 free spare cells, 0 in use, 602 ties; farthest logic cell from each kind (um):
     BUFx2 40.6, AO21x1 38.6, XNOR2x1 39.7, OAI21x1 40.2, AOI21x1 41.1, XOR2x1 39.8, OR2x2 40.5, INVx2 38.9,
     AND2x2 40.7, NAND2x1 38.5, SDFHx1 41.0, NOR2x1 41.6

For NOR2 the only cell beyond 36 um was ``wire13507``, a BUFx12f repeater that repair put at (414.6, 10.7) um in
the empty east end, 41.5 um from the nearest NOR2. Cells that later stages add go where no logic stood at placement,
so the islands are now put at most 30 um from every logic cell. The units' share of islands then shrinks until all
islands are within 10% of the 1% budget. The stage gave 45 islands (1,260 cells with their ties, 102.35 um2, 1.09%)
with the farthest logic cell 29.3 to 31.2 um from each kind. The 34 um version ended the clock tree stage with
setup -0.6 ps and hold -10.4 ps on placement wires, and its global route was stopped for the new islands.
