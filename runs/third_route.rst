Hold ECO and third routed run
=============================

Route 2 left two misses: hold of 7.3 ps at FF on the scan input path into chain 2, which its ECO stage could not
mend with threshold-voltage swaps alone, and the 25%-load power ratio (41.45% against 40%). This record covers the
ECO stage that places and routes delay cells, tried first on the routed database of route 2, and route 3, which
takes the frozen RTL (commit 4931c7c) from a clean checkout through ``make signoff`` with fewer clock-gate copies
(``clock_tree.rst``, "Fewer copies for power").

Hold ECO on route 2
-------------------

``flow/eco_apply.tcl`` now reads the routed database as the router wrote it, applies the swaps that ``flow/eco.tcl``
chose, and reads the parasitics that ``flow/eco.tcl`` extracted from the same wires instead of extracting again,
which had dropped the router's patches. Every endpoint below 5 ps of hold at FF gets one delay cell next to it, the
smallest of BUFx2, HB1xp67 to HB4xp67 (RVT) that brings it to 12 ps while setup at SS keeps 20 ps. Fill and decap
come out only within 3 um and two rows of each new cell, every other cell is locked while the new ones are placed,
the nets of the new cells lose their wires, and global routing runs incrementally around the change. The detailed
router then works on the whole die, but only the changed nets are open.

On the routed database of route 2 (flow of commit 0ead3a8, run by hand into a scratch build folder)::

   eco: 58 swaps applied to the routed database
   eco: after the swaps, setup 0.4 ps at SS, hold -3.4 ps at FF
   eco: 3 endpoints below 5.0 ps of hold at FF
   eco: HB3xp67_ASAP7_75t_R at u_output_queue.entry[210]$_DFF_P_/SI, hold -3.4 to 14.0 ps at FF, setup 522.8 to 459.7 ps at SS
   eco: BUFx2_ASAP7_75t_R at u_scaler.issue_payload[2]$_DFF_P_/SI, hold 2.8 to 13.1 ps at FF, setup 1025.5 to 1003.0 ps at SS
   eco: BUFx2_ASAP7_75t_R at u_output_queue.entry[1831]$_DFF_P_/SI, hold 3.0 to 17.6 ps at FF, setup 986.0 to 956.1 ps at SS
   eco: 114 fill and decap cells removed around the new cells
   eco: 6 nets routed again

.. list-table::
   :header-rows: 1

   * - router iteration
     - 0
     - 1
     - 2
     - 3
   * - violations
     - 21
     - 12
     - 12
     - 0

The stage took 35 minutes at 4 threads, 27 of them in the detailed router, whose first passes sweep the whole die
(about 13 minutes each), with a peak of 29.4 GB. The earlier free ECO, which had reported two million violations,
differed in three ways: it extracted in its own session, it let the legaliser move every cell, and it put fill back
over the whole die.

The final stage read setup +0.4 ps at SS and hold +5.0 ps at FF. The ``signoff`` command on that database, every
check, both modes (``excerpts/signoff_route2_hold_eco.txt``), passed 28 checks. Slack failed only because the
pending row for the hold miss no longer matched anything ("nothing fails under the pending row
npe_slice:slack:hold/*: remove the row"); its figures were setup +0.37 ps and hold +0.54 ps. The new ``[frozen]``
section, which compares the final database with the routed one for ports, logic, clock tree, pins and outline,
passed 5 of 5 items in a run of its own.

Route 3: fewer gate copies, from a clean checkout
------------------------------------------------

``make signoff`` ran in a clean clone of commit 0ead3a8 with an empty build folder, at the Makefile's 4 threads. It
rebuilt synthesis, floorplan and placement byte for byte as in route 2 (same netlist and placed database), then
cloned the gates to at most 32 registers within 40 um (651 gates), and went on to the GDS:

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - clock tree
     - 547 copies of 104 gates, 58 buffers ahead of 152 free registers, 564 hold buffers; setup -4.7 ps, hold +2.3 ps
   * - global route
     - no overflow; setup +0.1 ps, hold +9.6 ps after repair (16 minutes)
   * - detailed route
     - 21,664, 2,529, 1,717, 52, 4, 4, then 0 violations
   * - ECO
     - 21 SLVT swaps; setup +4.7 ps; one hold cell at FF (the first version of the stage)

The ECO stage of 0ead3a8 looked at FF alone, while the flow's worst hold was -1.9 ps at SS, on ``scan_in[1]`` into
``u_exception_queue.g_place[1].place_entry[243]``, whose gate copy drives 32 registers and clocks them 73 ps after
its leaf at SS. The run was stopped in the ECO stage, the stage was given both corners (commit 787b215, which added
that endpoint to the first), and ``make signoff`` in the same clone, updated to 787b215, reran only the ECO stage
and what follows it. The final stage read setup +4.7 ps and hold +5.2 ps; 68,865 cells, 2.5% SLVT.

The ``signoff`` command, every check, both modes (``excerpts/signoff_route3.txt``), ended in SIGNOFF FAIL with 23
checks passed:

* clocks: clock pin slew at TT of 79.4 ps against 60 ps, on 258 of 9,386 register clock pins, the worst on the
  issue queue's operand registers. The copies of up to 32 registers over up to 40 um are more than an ICGx5 drives
  within the limit. Placement wires had shown 18 pins over 60 ps, and route 2's figures had suggested that those
  read about twice sign-off's; at the register pins they did not.
* routing, LVS and parasitics: the new net from the second hold cell to ``stage1_sideband[195]/SI`` had no wires.
  The ECO stage had started incremental global routing after inserting the cells, so that net got no guides, and
  the detailed router left it open without reporting a violation.
* slack: only the stale pending row for route 2's hold miss ("nothing fails under the pending row").
* record: the figures differ from route 2's recorded ones, as expected for a new layout.

The power script on the same database (``make power`` with its SPEF) gave idle 2.14 mW (8.76%) and 25% load
9.11 mW (37.24%) against 24.46 mW at full load, which passes both power targets.

So fewer copies close the power target and break clock pin slew. Larger groups behind one copy would need a
buffer after the gate or a stronger gate, and a new run from the clock tree. In the time left, the flow went back
to copies of at most 16 registers within 20 um (commit 2369394), whose tree, global and detailed routes are route
2's exactly, and the ECO stage now starts incremental global routing before its edits and fails on any new net
left without wires.

Final: route 2 with its hold ECO
--------------------------------

With the gates back at 16 registers within 20 um, the clock-tree, global-route and route stages' inputs were the
same as route 2's to the byte, so ``make gds`` in the working build folder reran only the ECO stage of commit
2369394 and what follows it, on route 2's routed database. The stage found the three endpoints of the run on route 2
above (none more at SS), and all six of their nets had wires after the detailed router (21, 12, 12, then 0
violations). The final stage read setup +0.4 ps at SS and hold +5.0 ps at FF; 69,817 cells, 2.2% SLVT.

The pending row for the hold miss was removed, and the ``signoff`` command ran on that database with every check,
both modes, and ``--record`` (``excerpts/signoff_route2_final.txt``)::

   SIGNOFF PASS npe_slice: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, worst over modes and corners
     - +0.37 ps (func, SS, ``reduced_power[1]`` to ``carry_row[55]``)
   * - hold, worst
     - +0.54 ps (FF, ``ring_in_data[7]`` to ``u_ring_node.held_entry[7]``)
   * - port skew, core_clk
     - 21.6 ps at SS (limit 58.8 ps)
   * - clock pin slew at TT
     - 37.8 ps, no pin over 60 ps
   * - IR drop
     - 0.66% on VDD, 0.57% on VSS
   * - frozen against the routed database
     - 5 of 5 items

The project's scripts on the same database: scan shift (8 chains, 9,386 flops), four state, floorplan (utilization
43.4%, open in ``signoff/pending``), gated flops 98.38%, SLVT 2.17%, idle power 14.34% passed, and the 25%-load
ratio stayed at 41.45%, open in ``signoff/pending``.
