Port defects of release 1.1
===========================

Three rules of the interface document were broken at the ports by the RTL of release 1.1, each on legal input. All
three repairs are in the RTL of 6465831 and went into one new layout, release 1.2.

Defects and repairs
-------------------

Owed-slot timing
   RND registered its grant into ``recirculate_slot_request`` and the input control added that pulse to the owed
   count, so an unpredicted second pass granted at edge 10 after a field's last beat cleared the ``in_tready`` flop at
   edge 11, one edge late, and edge 11 still accepted a field. The table's ``table_slot_request`` was registered in
   the same way. Both requests are now combinational, the input control counts a request as owed from the edge that
   decides it, and only the slots owed before that edge can be repaid there. Every owed slot therefore keeps the next
   edge free, as the cycle model of the issue rule (``model/schedule.py``) already assumed.

Output-queue credit
   The ready flop was set only while the output queue's occupancy and the fields in flight added up to at most 22,
   from registered state alone, so 23 results in the 24-entry queue held ``in_tready`` low until a second result
   left. The acceptance at the edge that loads the flop is now counted, and the limit is 23.

First ring cycle after a ring reset
   The receive state was set to skip during the reset and left it only at an edge after the reset with
   ``ring_in_valid`` low, so a frame that started in the first ring cycle after the reset was dropped, and a frame
   for a later slice was not forwarded. During the reset the state now follows ``ring_in_valid``, so only a frame
   still passing at the reset's last edge is skipped.

Tests
-----

The slice testbench has a twelfth run, ``ports``, with one directed test for each defect. On the RTL of 90917ce it
failed with 9 errors, among them::

   ERROR at 6153.420 ns: owed slot: in_tready high at edge 11 from the last beat of '+29664079592411412.5E-2' (tag 13),
     although its unpredicted second pass was granted at edge 10, which owes a slot from that edge, so in_tready must
     be low at the next edge
   ERROR at 6447.420 ns: output credit: in_tready low at edge 5446, two edges after the transfer at edge 5444 left 23
     results in the 24-entry output queue and none in flight, so the queue could take a result for every accepted field
   ERROR at 10688.300 ns: first ring cycle after a 3-cycle ring reset, read counter 0: no response to 00 02 00 sampled
     at the third ring edge after ring_rst_n rose, although the first frame that starts after ring_in_valid has been
     low must be handled normally

On the repaired RTL it passes, with ``in_tready`` high, low and high at edges 10, 11 and 12. With only the credit and
ring repairs applied, the owed-slot test alone still failed.

The scaler and storage unit benches expected both requests one edge after the deciding edge and the old credit limit
of 22, so they failed on the repaired RTL (1,712 checks of the scaler bench, 8 of the storage bench's 21 tests). Their
expectations now follow the documents, and the storage bench checks the new limit exactly (23 committed with and
without an acceptance at the loading edge, and 24) and that a gap in the cycle of a request does not repay it. The
updated benches fail on the RTL of 90917ce. The ``escalations`` run no longer reached a full write buffer, because
with the earlier ``in_tready`` fall only 3 deadline refusals followed one another where the buffer needs 4. Its rounds
now send two ordinary fields after the first unpredicted one, which gives 5 refusals within 6 cycles, and each round
again sees an escalation find the buffer full.

Refusals on the deadline rule fell where unpredicted second passes come close together (slice testbench, same
stimulus):

.. list-table::
   :header-rows: 1

   * - Run
     - Second passes needed
     - Refused, 90917ce
     - Refused, repaired
     - Cycles, 90917ce
     - Cycles, repaired
   * - whole set of exact fractions (``fractions``)
     - 764
     - 185
     - 144
     - 1,479
     - 1,481
   * - ``burst``
     - 120
     - 16
     - 15
     - 717
     - 719
   * - ``workload`` (sign-off bench figure)
     - 311
     - 0
     - 0
     - 1,909
     - 1,909

The sign-off command's ``design``, ``bench``, ``coverage`` and ``mutants`` checks passed on f8c60ca (lines 99.5%,
branches 98.7%, mutants 100% of the drawn ones caught), with every bench figure within 0.03% of the record.

Layout
------

The repairs add a path from the product register through RND's grant to the ``in_tready`` flop and the owed
count of the input control. ``make grant-path`` reports the worst SS setup path from the product registers into
those registers on the final database and its extracted wires. On release 1.2 (``release_1_2.rst``) it runs from
``u_scaler.u_multiplier.product_valid`` through 13 cells to ``u_input_control.owed[4]``, 1,230.2 ps after the
clock edge against 1,438.2 ps required, so it has +208.0 ps of slack (``make signoff``, ``grant_path.log``)::

   Startpoint: u_scaler.u_multiplier.product_valid$_SDFF_PP0_
   Endpoint: u_input_control.owed[4]$_SDFF_PP0_
   ...
                             208.0   slack (MET)

   FIGURE grant_path_slack_ps 208.0
   FIGURE worst_setup_slack_ps 0.6

The worst path of the block is elsewhere, at +0.6 ps. The placer put the ready flop at (279.7, 41.3) um, beside
the product register at (277.8, 36.5) um and 90 um west and 47 um south of the ``in_tready`` pin at (189.7, 88.4)
um, so the grant path stays short and the flop's output crosses to the pin; ``in_tready``'s output budget passed in
the ``slack`` check of the sign-off run. In release 1.1 the grant ended at a flop in RND, whose output reached the
input control in the next cycle; no figure of that path was taken.

Before and after, from the sign-off command's records of release 1.1 and release 1.2 (``signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup at SS
     - +1.7 ps
     - +0.6 ps
   * - hold at FF
     - +5.1 ps
     - +5.3 ps
   * - cells after synthesis
     - 64,951
     - 64,681
   * - cell area
     - 10,024.7 um2
     - 10,075.8 um2
   * - timed endpoints
     - 40,774
     - 40,750
   * - endpoints under timing exceptions
     - 3,000
     - 2,996
   * - sign-off bench, 1,600 fields with 311 ambiguous
     - 1,909 cycles
     - 1,909 cycles
