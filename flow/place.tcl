# Placement of npe_slice

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set reports $build/reports
file mkdir $reports

# design
read_db $build/2_floorplan.odb
source flow/kit.tcl
read_sdc constraints/func.sdc

# cells kept out of repair
# The platform bars the small-drive cells for pin access, DFFHQx4 has no scan twin, and clock gates are
# left to the tree.
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */ICG* */DFFHQx4_ASAP7*}]

# wire parasitics
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# scan enable
# The flow leaves scan_en free, so its net to every SE pin and clock gate is buffered like any other. The modes of
# the sign-off hold it with case analysis.
unset_case_analysis [get_ports scan_en]

# global placement
# The ports get buffers first, so the timing-driven placement sees their drivers and loads.
# Signals stay on M2 to M7, so the routability estimate counts no M8 or M9 track.
set_routing_layers -signal M2-M7 -clock M4-M7
buffer_ports -inputs -outputs
global_placement -timing_driven -routability_driven -density 0.60
global_connect

# repair
# Slew, capacitance and fanout first, then setup with ideal clocks. Both corners are loaded, so every resize is
# checked at SS and FF. Hold waits for the clock tree.
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

# detailed placement
# Legalization moves cells on the critical paths by up to 12 um (about 60 ps at SS here), so a second setup repair
# runs on the legal placement.
detailed_placement
improve_placement
optimize_mirroring
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
global_connect
write_db $build/3_place.odb

# timing at SS
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/3_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  -digits 1 > $reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
report_cell_usage

# picture
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/3_place.png
