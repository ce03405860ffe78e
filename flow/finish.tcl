# Final database, views and reports of npe_slice

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set reports $build/reports
file mkdir $reports

# design
read_db $build/5_2_eco.odb
source flow/kit.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# supplies
global_connect
check_placement -verbose

# views
# Taps, fill and decap cells have no function and stay out of the netlist.
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical_cells [$master getName] }
  }
}
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $physical_cells $build/6_final.v

# parasitics
# One set of extraction rules serves both corners, read into each so that hold at FF sees its own wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef

# timing, setup at SS and hold at FF
report_clock_skew -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/6_final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  -digits 1 > $reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
puts [format "final: setup WNS %.1f ps, TNS %.1f ps at SS" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts [format "final: hold WNS %.1f ps, TNS %.1f ps at FF" [sta::worst_slack -min] [sta::total_negative_slack -min]]

# area and threshold voltages
report_design_area
report_cell_usage -verbose -file $reports/6_final_cells.rpt
set logic_cells 0
set slvt_cells 0
set spare_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {[string match spare_* [$inst getName]]} { incr spare_cells; continue }
  incr logic_cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt_cells }
}
puts [format "final: %d cells without taps, fill and spares, %.1f%% SLVT; %d with the %d spare cells and ties" \
  $logic_cells [expr {100.0 * $slvt_cells / $logic_cells}] [expr {$logic_cells + $spare_cells}] $spare_cells]

# picture
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/6_final.png
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/6_final_small.png
