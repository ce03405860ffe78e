# Global placement of npe_slice for continuous integration, with the checks that gate a landing

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/ci"}]
source flow/ci/placement_checks.tcl

# design
read_db $build/2_floorplan.odb
source flow/kit.tcl

# constraints
# The shift mode's names are judged by the early sign-off run, because a second mode read into this session crashes
# the timer.
set failures [constraint_failures constraints/func.sdc]

# cells kept out of repair
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */ICG* */DFFHQx4_ASAP7*}]

# wire parasitics
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# scan enable
unset_case_analysis [get_ports scan_en]

# global placement
# Signals stay on M2 to M7, so the routability estimate counts no M8 or M9 track. Unlike the flow's placement
# stage, this one is not timing-driven, because none of the checks below depends on timing.
set_routing_layers -signal M2-M7 -clock M4-M7
buffer_ports -inputs -outputs
global_placement -routability_driven -density 0.60
global_connect

# unconstrained endpoints
# The functional mode holds scan_en low again, as its constraints say.
set_case_analysis 0 [get_ports scan_en]
lappend failures {*}[endpoint_failures]

# macros and supplies
lappend failures {*}[macro_failures]
lappend failures {*}[supply_failures]

# verdict
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "global placement checks: [llength $failures] failures, no database written"
  exit 1
}
puts "global placement checks: constraints, endpoints, macros and supplies clean"
write_db $build/3_global_place.odb
