# Global routing of npe_slice

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set reports $build/reports
file mkdir $reports

# design
read_db $build/4_cts.odb
source flow/kit.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */ICG* */DFFHQx4_ASAP7*}]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# layers
# Signals use M2 to M7 and the clock M4 to M7. M8 and M9 carry only the supply straps.
set_routing_layers -signal M2-M7 -clock M4-M7

# The table banks block M1 to M4 over the full core height, so every east-west net crosses them on M6. With the
# platform's 0.25 on every layer, the middle of bank 1 overflowed by one track in 120 gcells and 50 rounds did not
# clear it. M6 keeps its full capacity, and the lower layers keep the platform's reserve for pin access.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M5 0.1
set_global_routing_layer_adjustment M6 0
set_global_routing_layer_adjustment M7 0.1

# global route
# Overflow stops the run here, with the congestion map in the reports, before any repair.
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt -verbose

# timing on global-route parasitics
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# repair
# Each round of repair is legalised and its moved nets routed again before the next estimate. The slew and
# capacitance margins cover the step from global-route estimates to extracted parasitics, which in the first routed
# run left 13 pins over the 320 ps slew limit (long scan steps between clock gates and the scan_en tree). The last
# hold misses are repaired on the routed database.
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100

# Hold repair may use the kit's delay cells, which the platform bars with the other small cells. Plain buffers
# stalled at -66 ps on paths that needed 180 ps between a free register and a gated one.
unset_dont_use [get_lib_cells */HB*_ASAP7*]
# A 20 ps margin put 6,933 endpoints in reach and the repair made no progress in 25 minutes. At 10 ps there were 320.
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_timing.rpt
check_placement -verbose

# timing
estimate_parasitics -global_routing
report_clock_skew -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/5_1_grt_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  -digits 1 > $reports/5_1_grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt_electrical.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_cell_usage -verbose -file $reports/5_1_grt_cells.rpt

# gate to detailed routing
# Detailed routing takes most of an hour, so it starts only within 50 ps of setup. A run that misses keeps its
# database under another name for diagnosis.
set setup_slack [sta::worst_slack -max]
if {$setup_slack < -50} {
  write_db $build/5_1_grt_failed.odb
  error [format "setup slack %.1f ps after global routing, more than 50 ps short" $setup_slack]
}
write_db $build/5_1_grt.odb
