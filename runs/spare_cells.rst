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

First layout with spares
------------------------

``make signoff`` ran in a clean clone of 6b68efc with an empty build folder from 21:38, beside CI and the working
build until 22:28 and alone after that. Its spare stage gave the working build's result to the figure (45 islands,
1,260 cells, farthest logic cell 29.3 to 31.2 um from each kind). The stages to detailed routing:

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Result
   * - synthesis and floorplan
     - 21:44
     -
   * - placement
     - 22:05
     -
   * - spare cells
     - 22:12
     - 45 islands, 1.09% of the standard-cell area
   * - clock tree and scan stitching
     - 22:26
     - eight chains; setup -0.8 ps, hold +3.9 ps on placement wires
   * - global route and repair
     - 23:04
     - 0 overflow after 10 extra rounds; 26 free-group buffers, 221 hold buffers (release 1.1: 234); setup
       -18.4 ps, hold +3.5 ps, 16,029 um2 with the macros
   * - detailed route (8 threads)
     - 00:32
     - 20,857 violations in the first pass (release 1.1: 20,860), then 2,541, 1,680, 49, 8, 8 and 0

The floorplan check on a copy of the routed database (``CHECK_DB``, 1 thread) failed the reach of three kinds::

   FAIL floorplan_spares: 630 free spare cells, 0 in use, 630 ties; farthest logic cell from each kind (um):
     BUFx2 39.8, AO21x1 38.6, XNOR2x1 33.5, OAI21x1 34.4, AOI21x1 34.3, XOR2x1 41.0, OR2x2 38.1, INVx2 40.0,
     AND2x2 34.5, NAND2x1 33.9, SDFHx1 33.4, NOR2x1 33.1, problems (1): a logic cell is 41.0 um from the nearest
     free XOR2x1_ASAP7_75t_R

On the clocked database the farthest had been 34.7 um, so the cells that global routing's repair added (109
repeaters in 65 nets, 15 buffers and 221 hold buffers) went where no logic stood at placement. Since 6b68efc's
``make signoff`` runs this check on the final database, that run could not have passed, and it was stopped after
detailed routing. A margin on the logic cells' places cannot bound where later stages put cells, so the islands
must reach every point of the rows instead.

With the rows as the points to reach, every 2 um along each row, and islands at most 34 um from every such point,
the spare stage on the same placed database gave 44 islands (1,232 cells with their ties, 100.08 um2, 1.06% of the
standard-cell area), with every logic cell 34.2 to 35.4 um at most from each kind. Any cell that a later stage
places on a row is then within about 34 um of an island's centre. Only the spare stage has run with this version;
the clock tree, routing and the ECO stage have not.

Timing ECO of the first layout with spares
------------------------------------------

The flow's timing ECO stage on that routed database began well: 117 SLVT swaps took setup at SS from -13.1 to
+3.9 ps in its own session (release 1.1: +1.4 ps after 393 swaps), and the same two port registers as in release
1.1 got their clock buffers (-60.1 to -38.2 ps and -55.8 to -34.0 ps from the mean at SS). Seven endpoints needed hold
cells. Four of them, at the write-data pins of table bank 1, could not be legalised with every other cell locked::

   eco: HB2xp67_ASAP7_75t_R at u_table.g_bank[1].u_bank.u_macro/wd_in[121], hold -4.7 to 20.1 ps at SS and FF
   [INFO DPL-0034] Detailed placement failed on the following 4 instances:
   [INFO DPL-0035]  eco_hold_015558
   ...
   [ERROR DPL-0036] Detailed placement failed.

So ``make signoff`` of 6b68efc stopped at the ECO stage after 179 minutes, with exit status 2. Release 1.1's layout
placed its hold cells there, and the likely cause is a spare island in the free sites beside the bank's pin edge,
which the hold cells needed. That was not confirmed: the island places near bank 1 and the free sites there were not
looked at.

Metal-only ECO on a copy of the routed database
-----------------------------------------------

With no final database, both trials ran on a copy of the routed database (``make eco-trial
ECO_START_DB=<copy>/6_final.odb``). The reach trial passed: the stage took ``spare_reach_1_XOR2x1_0``, 2.9 um from
``output545``, and then stopped, naming the cell and the distance, and wrote no database::

   eco: STOP tests/eco/trial_reach.eco:5: flip5 needs a XOR2x1 within 40.0 um of output546, and the nearest free
   one, spare_reach_8_XOR2x1_0, is 45.5 um away

The status trial made its edits (``spare_reach_18_OR2x2_0``, 15.2 um from the register; four nets to route again)
and then stopped in the detailed router, which found no access point for a pin far from the change::

   [ERROR DRT-1231] Pin u_output_queue.entry\[1924\]$_DFF_P_/SE does not have access point

So the stage has not yet written a changed database, and the sign-off command has not judged a trial: ``frozen``,
``equiv``, ``crossings``, ``drc``, ``lvs`` and ``slack`` of the trial are not run. The timing ECO stage's own detailed
routing runs in a session that places fill again first (``flow/eco_apply.tcl``); whether that, or its pin access, is
what the metal-only stage lacks was not found.

Release 1.2
-----------

The layout of 6465831 (``release_1_2.rst``) is the first release with spare cells. Its spare stage gave 48 islands,
1,344 cells with their ties, 109.18 um2 or 1.17% of 9,346 um2 of standard cells: the islands that reach every point
of the rows within 34 um took more than the 1.1% aim on their own, and the unit loop ended at one island a unit.
The floorplan check on the final database::

   PASS floorplan_spares: 672 free spare cells, 0 in use, 672 ties; farthest logic cell from each kind (um):
     INVx2 33.2, AND2x2 33.5, AOI21x1 33.7, NAND2x1 33.4, NOR2x1 33.1, SDFHx1 33.8, XOR2x1 33.9, XNOR2x1 33.4,
     OR2x2 34.7, AO21x1 33.9, BUFx2 33.2, OAI21x1 33.6

So the cells that global routing and the ECO stage added lie within reach too, unlike those of 6b68efc's layout.
The timing ECO stage placed its 8 hold cells at flop pins, none at a macro pin, so the stage's placement of a
macro pin's hold cell beyond the halo, the repair of 6b68efc's DPL-0036, did not run. The stage's routing stopped
twice on DRT-1231 at pins of untouched nets, and routed clean in its third session with both nets' wires destroyed.

Three of the project's checks had not met a database with spares before: the floorplan check's self-test and the
shares check's self-test each picked a spare cell as the first cell of its kind and stopped, since a dont-touch
cell cannot be rewired or swapped (ODB-0370, ODB-0368), and the hand-off steps counted the spares' 672 open outputs
as drivers without parasitics. Each now leaves the spare cells out, and still fails on its damaged input.

Metal-only ECO trials on release 1.2
------------------------------------

``make eco-trial ECO_BUILD=<folder>`` ran in the clone of release 1.2 at 8988a67, on a copy of its final database
(sha256 34113b8f...), from 16:50. The status trial took ``spare_u_counters_0_OR2x2_0``, 24.9 um from the status
register, and routed its four nets in the stage's first session (8 threads, 22 minutes, peak 29.9 GB), with no
DRT-1231 this time::

   eco: or0 is spare_u_counters_0_OR2x2_0 (OR2x2_ASAP7_75t_R), 24.9 um from u_ring_node.reply_status[0]$_SDFF_PN0_
   eco: 4 nets routed again: spare_u_counters_0_OR2x2_0_low, _011694_, _010180_, eco_reply_status_0
   eco: 0 violations after detailed routing
   eco: setup 0.6 ps at SS, hold 5.3 ps at SS and FF, over the whole design

The ``signoff`` command judged the trial with ``signoff/npe_slice_eco.toml`` (4 threads)::

   PASS  frozen       4 of 4 items passed, 182 s
   PASS  crossings    6 of 6 items passed, 227 s
   ERROR equiv        5 of 6 items passed, 242 s
           error registers: 1 of 9385 registers' next states are undecided: u_scaler.u_exact_predictor.sum_row[56]
   PASS  lvs          7 of 7 items passed, 267 s
   PASS  slack        36 of 36 items passed, 314 s
   PASS  drc          3 of 3 items passed, 1295 s
   SIGNOFF FAIL npe_slice_eco (not signed off): 5 passed; failed: equiv; ...

So the change is metal-only (``frozen`` with the base layers, ports, pins and outline kept) and routes, times and
traces clean, but the trial is not passed: ``equiv`` compares the changed layout with a fresh synthesis of the
patched RTL (64,731 cells against the release synthesis's 64,681, with internal nets renamed throughout, so flat
synthesis changed logic far from the patch too), and it could not decide
``sum_row[56]`` of the exact predictor, the same register whose proof the rtl check leaves to random cycles in
every release. An undecided point fails ``equiv``. Whether a reference closer to the release netlist, or the rtl
check against the patched RTL, would settle it was not tried.

``make eco-trial`` stopped after the status trial, so the reach trial ran on its own (``make eco-trial-reach``, 2
threads; it routes nothing) and passed::

   eco: STOP tests/eco/trial_reach.eco:7: flip7 needs a XOR2x1 within 40.0 um of output547, and the nearest free
   one, spare_reach_22_XOR2x1_0, is 74.2 um away
   PASS eco-trial-reach: the stage stopped on the spare out of reach and wrote no database
