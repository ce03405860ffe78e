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
# A first pass with the pins free lets each pin move to its cells within its edge. The ports then get buffers,
# and the timing-driven pass places against the pins.
set density 0.60
global_placement -skip_io -density $density
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
buffer_ports -inputs -outputs
global_placement -timing_driven -routability_driven -density $density

# repair
# Slew, capacitance and fanout first, then setup with ideal clocks. Both corners are loaded, so every resize is
# checked at SS and FF. Hold waits for the clock tree.
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

# detailed placement
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose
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
report_cell_usage -verbose -file $reports/3_place_cells.rpt

# picture
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/3_place.png
