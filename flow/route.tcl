# Detailed routing of npe_slice

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set reports $build/reports
file mkdir $reports

# design
read_db $build/5_1_grt.odb

# fill
# Fill and decap cells go in before the router, which then sees their M1 shapes. Decap cells added after
# routing can break spacing to the wires beside them.
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# detailed route
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/5_route_drc.rpt -drc_report_iter_step 10 -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"

# The database and DEF are written before any parasitic extraction, which drops the router's patches.
write_db $build/5_route.odb
write_def $build/5_route.def
report_design_area
if {$violations > 0} { error "detailed routing left $violations violations" }
