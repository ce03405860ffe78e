number,draw,verdict,run,change
0,all,caught,test=rewrite,"rtl/npe_exact_predictor.sv:126: u_scaler.u_exact_predictor.padded[27] inverted in 'padded[2*j+1] ^ padded[2*j]', in the logic of u_scaler.u_exact_predictor.g_digit[13].one"
1,all,caught,test=load25,"rtl/npe_booth_encoder.sv:9: u_scaler.u_multiplier.g_digit[15].encoder.window[2] stuck at 1 in 'window[1] ^ window[0]', in the logic of u_scaler.u_multiplier.g_digit[16].encoder.one"
2,all,caught,test=load25,rtl/npe_product_adder.sv:25: u_scaler.u_multiplier.adder.group_generate[735] inverted
3,all,caught,test=load25,"rtl/npe_prefix_adder.sv:23: u_front_end.u_digit_reducer.u_final_adder.propagate_bits[375] stuck at 0 in 'propagate_bits[l][i] & propagate_bits[l][i - (1 << l)]', in the logic of u_front_end.u_digit_reducer.u_final_adder.propagate_bits"
4,all,caught,test=load25,"rtl/npe_normalizer.sv:20: u_scaler.u_normalizer.shifted_16[37] inverted (Yosys's $mux, pin Y, bit 37 of 64)"
5,all,caught,test=load25,"rtl/npe_compressor_4to2.sv:25: 'third[b] & (first[b] ^ second[b])' stuck at 0, in the logic of u_scaler.u_multiplier.g_level2[3].compressor.transfer_out"
6,all,survived,,"rtl/npe_input_stage.sv:44: u_front_end.u_input_stage.in_tkeep[19] inverted in '|in_tkeep', in the logic of u_front_end.u_input_stage.any_kept (Yosys's $reduce_or, pin A, bit 19 of 32)"
7,all,caught,test=backpressure,"rtl/npe_output_queue.sv:74: u_output_queue.g_entry[2].entry_result[43] inverted (Yosys's $dff, pin Q, bit 43 of 64)"
8,all,caught,test=fractions,"rtl/npe_digit_extractor.sv:149: 'assign exact_candidate = scale' stuck at 0, in the logic of u_front_end.u_digit_extractor.exact_candidate"
9,all,caught,test=load25,"rtl/npe_compressor_3to2.sv:18: 'first[b] ^ second[b]' inverted, in the logic of u_scaler.u_multiplier.g_level1[9].compressor.majority"
10,all,caught,test=load25,"rtl/npe_table.sv:28: '~table_read_valid' stuck at 0, in the logic of u_table.write_go"
11,all,caught,test=resets,"rtl/npe_field_aligner.sv:53: u_front_end.u_field_aligner.packed_nulls[1] stuck at 0 as the condition of 'if (arriving) begin', in the logic of u_front_end.u_field_aligner.packed_beat"
12,all,caught,test=load25,"rtl/npe_slice.sv:272: 'result.status == 2'(s)' stuck at 1 in 'result_valid & (result.status == 2'(s))', in the logic of u_counters.result_status"
13,all,caught,test=resets,"rtl/npe_ring_agent.sv:192: 'copied_command == COMMAND_REMOVE_HEAD' inverted in 'issue & (copied_command == COMMAND_REMOVE_HEAD)', in the logic of u_ring_agent.remove_head_request"
14,all,caught,test=load25,"rtl/npe_issue_queue.sv:115: u_scaler.u_issue_queue.g_entry[6].stored_meta[17] stuck at 0 (Yosys's $dff, pin Q, bit 17 of 38)"
15,all,caught,test=corner,"rtl/npe_scaler.sv:48: u_table.table_entry[6] stuck at 1 in '|table_entry[63:0]', in the logic of u_scaler.nrm_may_recirculate (Yosys's $reduce_or, pin A, bit 6 of 64)"
16,all,caught,test=load25,"rtl/npe_ring_node.sv:108: bit 1 of the value after 'receive_state <= RECEIVE_FORWARD;' inverted in 'receive_state <= RECEIVE_TAKE;', in the logic of u_ring_node.receive_state (Yosys's $mux, pin A, bit 1 of 2)"
17,all,caught,test=load25,rtl/npe_round_decision.sv:147: u_scaler.u_round_decision.second_pass_event stuck at 1
18,all,caught,test=load25,"rtl/npe_digit_reducer.sv:96: u_front_end.u_digit_reducer.g_level[2].g_group[1].first[1] stuck at 1 (Yosys's $or, pin Y, bit 0 of 31)"
19,all,caught,test=load25,"rtl/npe_locator.sv:144: u_front_end.u_locator.code[25] stuck at 1 in 'exponent_digit[j] ? code[j] : 4'd0', in the logic of u_front_end.u_locator.exponent_value (Yosys's $mux, pin B, bit 1 of 4)"
20,all,caught,test=load25,rtl/npe_input_control.sv:80: u_input_control.slots_clear inverted
21,all,caught,test=load25,rtl/npe_clock_gate.sv:9: u_scaler.u_issue_queue.g_entry[2].u_operand_gate.enable inverted at pin ENA of u_scaler.u_issue_queue.g_entry[2].u_operand_gate.u_icg
22,all,caught,test=load25,"rtl/npe_multiplier.sv:52: u_scaler.u_multiplier.selected[2010] stuck at 0 (Yosys's $xor, pin Y, bit 60 of 65)"
23,all,caught,test=load25,"rtl/npe_round_pack.sv:65: 'exponent_base <= 13'sd0' inverted, in the logic of u_round_pack.subnormal"
24,all,caught,test=escalations,"rtl/npe_exception_queue.sv:110: u_exception_queue.buffer_count[1] stuck at 0 (Yosys's $dff, pin Q, bit 1 of 3)"
25,all,caught,test=load25,"rtl/npe_counters.sv:58: u_core_reset.second_stage inverted as the condition of 'count <= 32'd0;', in the logic of u_counters.counter_bank[2].counter.count"
26,all,caught,test=resets,rtl/npe_sram_64x256.sv:11: u_exception_queue.u_sram.chip_enable stuck at 0 at pin ce_in of u_exception_queue.u_sram.u_macro
27,all,caught,test=load25,rtl/npe_reset_synchronizer.sv:13: u_core_reset.second_stage stuck at 0
28,all,caught,test=load25,rtl/npe_prefix_or.sv:18: u_front_end.u_locator.u_nonzero_scan.level_value[100] stuck at 1
29,all,caught,test=corner,rtl/npe_sram_256x128.sv:11: u_table.g_bank[0].u_bank.write_enable stuck at 0 at pin we_in of u_table.g_bank[0].u_bank.u_macro
90,control,caught,test=load25,"rtl/npe_input_control.sv:95: 'enable & credit_ok & slots_clear' stuck at 0 in 'enable & credit_ok & slots_clear & ~predict_slot_request', in the logic of u_input_control.ready"
91,control,caught,test=load25,rtl/npe_locator.sv:61: u_front_end.u_locator.mark[2] stuck at 0
92,control,caught,test=load25,"rtl/npe_ring_node.sv:167: the case match for 'COMMAND_READ_HEAD: command_valid = frame_length == 5'd2;' stuck at 1, in the logic of u_ring_node.command_valid"
93,control,caught,test=rewrite,"rtl/npe_exact_predictor.sv:82: bit 53 of 'first | second' inverted in 'propagate_bits[i] & propagate_bits[(i / span) * span - 1]', in the logic of u_scaler.u_exact_predictor.margin_carry"
94,control,caught,test=load25,rtl/npe_exception_queue.sv:44: u_exception_queue.buffer_drain inverted
95,control,caught,test=backpressure,"rtl/npe_output_queue.sv:109: u_output_queue.more_than_one stuck at 0 in 'result_valid | more_than_one', in the logic of u_output_queue.valid"
96,control,caught,test=resets,"rtl/npe_exception_queue.sv:111: bit 1 of a constant inverted in 'if (reset) begin', in the logic of u_exception_queue.buffer_read (Yosys's $mux, pin B, bit 1 of 2)"
97,control,caught,test=resets,"rtl/npe_ring_agent.sv:236: u_exception_queue.head_empty inverted in '~head_empty', in the logic of u_ring_agent.entry_capture"
98,control,survived,,"rtl/npe_exception_queue.sv:64: u_front_end.u_digit_extractor.ext_escalate_grant stuck at 1 in 'ext_escalate_grant & (ext_place == 2'(k))', in the logic of u_exception_queue.g_place[1].take_ext"
99,control,caught,test=resets,"rtl/npe_digit_extractor.sv:55: 'assign text_escalation = !located_unfinished' stuck at 0 in 'assign text_escalation = !located_unfinished', in the logic of u_front_end.u_digit_extractor.text_escalation"
100,control,caught,test=load25,"rtl/npe_ring_node.sv:249: u_ring_node.payload_shift stuck at 1 in 'copy_response | payload_shift', in the logic of u_ring_node.payload_gate.enable"
101,control,caught,test=rewrite,"rtl/npe_exact_predictor.sv:225: u_scaler.u_exact_predictor.margin_top inverted in 'margin_top & margin_carry', in the logic of u_scaler.u_exact_predictor.divisible"
102,control,survived,,"rtl/npe_ring_node.sv:205: bit 2 of the value after 'node_state <= NODE_GAP;' stuck at 0, in the logic of u_ring_node.node_state (Yosys's $mux, pin Y, bit 2 of 3)"
103,control,caught,test=load25,"rtl/npe_ring_node.sv:304: the value after 'ring_out_valid <= 1'b0;' stuck at 0, in the logic of u_ring_node.ring_out_valid"
104,control,caught,test=resets,"rtl/npe_exception_queue.sv:49: 'queue_free > 7'(pack_escalate_grant)' stuck at 0, in the logic of u_front_end.u_digit_extractor.ext_escalate_grant"
105,control,caught,test=load25,"rtl/npe_ring_node.sv:119: bit 2 of the value after 'frame_length <= frame_length + 5'd1;' stuck at 1 in 'frame_length <= 5'd1;', in the logic of u_ring_node.frame_length (Yosys's $mux, pin A, bit 2 of 5)"
106,control,caught,test=load25,"rtl/npe_issue_queue.sv:99: bit 0 of a constant inverted in 'tail == 3'(k)', in the logic of u_scaler.u_issue_queue.g_entry[1].write_here"
107,control,survived,,"rtl/npe_exact_predictor.sv:82: 'propagate_bits[i] & propagate_bits[(i / span) * span - 1]' stuck at 1 in 'propagate_bits[i] & propagate_bits[(i / span) * span - 1]', in the logic of u_scaler.u_exact_predictor.wrapped"
108,control,caught,test=backpressure,"rtl/npe_output_queue.sv:69: 'write_pointer == 5'(k)' stuck at 1 in 'result_valid & (write_pointer == 5'(k))', in the logic of u_output_queue.g_entry[7].u_entry_gate.enable"
109,control,survived,,"rtl/npe_ring_agent.sv:86: bit 3 of 'settle_count + 6'd1' inverted in 'settle_count <= settle_count + 6'd1;', in the logic of u_ring_agent.settle_count (Yosys's $mux, pin A, bit 3 of 6)"
