# npe_slice scan shift mode (ps, fF)

# core clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan on
# scan_en is high while shifting, so every scan flop takes SI and every clock gate is held open. The case is set on
# the scan flops' SE pins, not on the port: OpenSTA passes no clock edge through a clock gate whose SE input is held
# constant, so a case on the port would leave the registers behind the gates untimed in a plain OpenSTA session.
# The spare flops (spare_*) are on no chain and their SE is tied low, so they take no case.
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH* && name !~ spare_*"] \
  -filter "lib_pin_name == SE"]
# scan_en is static while shifting, since the tester changes it only with both clocks stopped. The clock gates' SE
# pins therefore take it as an asynchronous input: the bound keeps its buffer tree within one shift period, and it
# has no clock to hold against.
set_max_delay -ignore_clock_latency -from [get_ports scan_en] 10000
set_false_path -hold -from [get_ports scan_en]
# The tester holds both resets inactive during shift.
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports ring_rst_n]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they take 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# scan ports
# Chains 0 to 6 run on core_clk and chain 7 on ring_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 4000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 4000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[7]}]

# functional ports
# The stream and ring pins keep their functional budgets, so no port is left unconstrained while shifting.
set stream_in [get_ports {in_tdata[*] in_tkeep[*] in_tuser[*] in_tvalid}]
set stream_out [get_ports {out_tdata[*] out_tuser[*] out_tvalid}]
set_input_delay {*}$core_outside -max 440 $stream_in
set_input_delay {*}$core_outside -min 0 $stream_in
set_output_delay {*}$core_outside -max 540 [get_ports in_tready]
set_output_delay {*}$core_outside -min 0 [get_ports in_tready]
set_output_delay {*}$core_outside -max 500 $stream_out
set_output_delay {*}$core_outside -min 0 $stream_out
set_input_delay {*}$core_outside -max 610 [get_ports out_tready]
set_input_delay {*}$core_outside -min 0 [get_ports out_tready]
set ring_in [get_ports {ring_in_data[*] ring_in_valid}]
set ring_out [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}$ring_outside -max 4000 $ring_in
set_input_delay {*}$ring_outside -min 0 $ring_in
set_output_delay {*}$ring_outside -max 4000 $ring_out
set_output_delay {*}$ring_outside -min 0 $ring_out

# core and ring crossing
# Functional words between the two clocks still cross in this mode, though scan flops capture SI. They keep the
# functional bound of one core period without a hold check, because the two tester clocks have no fixed phase.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] 1176
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] 1176
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
