Placement and first clock tree
==============================

Place 1
-------

The first placement ran on the netlist synthesized while the scaler was still being written, with hierarchical
synthesis. Before repair the worst path ended in PACK::

   0* | ... | -198.510 | -17394.0 | -19622.0 | 222 | u_round_pack/result\[20\]$_SDFF_PN0_/D

and after ``repair_timing`` it was still -105.7 ps (TNS -8,434 ps) at 48% utilization. PACK computed the binary
exponent from q with a constant multiply, then the subnormal shift and rounding, all in one cycle. We moved the exponent
arithmetic into RND, which had about 600 ps of slack on that output, and made PACK compare against constants (commit
20ca228). A SAT-based equivalence check found the new PACK equal to the old one, but its command and log were not
kept. The unit benches passed at that commit.

Place 2
-------

With flat synthesis, ``SLOT_CHARS`` = 24 and the exponent in RND, placement closed at WNS -59.6 ps and TNS -641 ps
(14,984 um2, 41% utilization). The worst endpoints were::

   u_scaler.u_round_decision.field_high[60]/D     -60
   u_scaler.issue_multiplicand[59]/D              -40
   u_scaler.u_exact_predictor.sum_row[55]/D       -20
   u_input_control.ready/D                         -7

The first three are long arithmetic (the correction increment of H, the normalizing shift, the predictor's carry-save
tree) that timing repair can still size. The last one was a structural problem: the ``in_tready`` flop sat at
x = 333 um, far from its pin on the north edge, because the predictor's stage B drove both that flop and the field's
record in the scaler to the east.

Clock tree 1
------------

After the clock tree on place 2 the path into ``u_input_control.ready`` failed by 221 ps before repair::

   0* | ... | -220.871 | -14711.4 | -13746.8 | 273 | u_input_control.ready$_SDFF_PP0_/D

Repair brought setup to -12.7 ps and hold to -66.2 ps. We removed the cause rather than rely on repair: stage B now
drives only ``predict_slot_request`` and a local flop, and the predicted mark crosses the strip one cycle later and
is merged into the field's record at edge 8 (commit a2d6720). The scaler's unit bench passes on three seeds with the
change and fails without the merge.

Place 3
-------

Placement of that RTL gave WNS -68.6 ps and TNS -865 ps (15,191 um2).

Place 4
-------

The floorplan's pin spreading used integer division, so 195 stream pins piled up near x = 10 and 305 um. With the pins
spread evenly over their ranges, placement of the same netlist closed at WNS -4.6 ps and TNS -58 ps (15,091 um2 with
the macros, 41% of the core), with no slew, capacitance or fanout violation. The remaining paths run from the digit
reducer into the predictor's carry-save registers (``sum_row`` and ``carry_row``). Hold at FF was -18.5 ps before the
clock tree, which repairs it. This placement meets the aim of WNS within 5% of the period (-59 ps).

Worst path of each stage (place 4)
----------------------------------

The worst setup endpoint of each stage's registers at SS with placement parasitics and ideal clocks, from
``report``-style queries on ``3_place.odb`` (``find_timing_paths`` to the D pins of each group). The two ring-agent
rows are the crossing's held words under ``set_max_delay``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slack (ps)
     - Endpoint
   * - IN
     - 11.4
     - ``u_input_stage.beat_nulls_before[110]``
   * - ALN
     - 13.0
     - ``u_field_aligner.g_position[16].position_code[3]``
   * - LOC
     - 56.5
     - ``u_locator.located_malformed``
   * - EXT
     - 81.8
     - ``u_digit_extractor.extracted_exact_candidate``
   * - RED
     - 1.3
     - ``u_digit_reducer.reduced_significand[63]``
   * - table entry
     - 528.0
     - ``u_table.table_entry[76]``
   * - NRM, issue register
     - -0.7
     - ``u_scaler.issue_multiplicand[61]``
   * - issue queue
     - 32.2
     - ``u_issue_queue.g_entry[6].stored_operands[159]``
   * - predictor
     - -4.6
     - ``u_exact_predictor.carry_row[15]``
   * - MUL (worst of three stages)
     - 3.2
     - ``u_multiplier.product[117]``
   * - RND
     - -0.7
     - ``u_round_decision.field_high[63]``
   * - PACK
     - -1.8
     - ``u_round_pack.result[33]``
   * - output queue
     - 168.2
     - ``u_output_queue.out_tdata[55]``
   * - exception queue
     - 136.4
     - ``u_exception_queue.g_place[0].place_entry[2]``
   * - input control
     - 15.7
     - ``u_input_control.ready``
   * - counters
     - 38.3
     - ``u_counters.counter_bank[5].counter.count[31]``

Every stage is within 5 ps of the period at placement, which is consistent with the restated budget of about 900 ps
of logic and wire per stage. The clock tree, the extracted wires and hold repair still come on top.
