# Timing ECO of npe_slice on the routed database

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set reports $build/reports
file mkdir $reports

# design
read_db $build/5_route.odb
source flow/kit.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */ICG* */DFFHQx4_ASAP7*}]
unset_dont_use [get_lib_cells */HB*_ASAP7*]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# extracted parasitics
# The repair sees the routed wires, as sign-off does. One set of extraction rules serves both corners.
proc extract_both {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $::build/5_2_eco.spef
  read_spef -corner slow $::build/5_2_eco.spef
  read_spef -corner fast $::build/5_2_eco.spef
}
extract_both
puts [format "eco: before, setup %.1f ps (TNS %.1f) at SS, hold %.1f ps at FF" [sta::worst_slack -max] \
  [sta::total_negative_slack -max] [sta::worst_slack -min]]

# repair
# Fill and decap cells come out so that new buffers and resized cells can be placed, and only the nets whose pins
# changed or moved lose their wires. Setup comes first, and hold repair may not break it.
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} { lappend fill_masters $master }
  }
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [$inst getMaster]] >= 0} { odb::dbInst_destroy $inst }
}

set before {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
}

global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

# Every net of a new, resized or moved cell is routed again.
set touched {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set now [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/5_2_eco_congestion.rpt

# fill and detailed route
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $reports/5_2_eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "eco: $violations violations after detailed routing"
write_db $build/5_2_eco.odb

# result
extract_both
puts [format "eco: after, setup %.1f ps (TNS %.1f) at SS, hold %.1f ps at FF" [sta::worst_slack -max] \
  [sta::total_negative_slack -max] [sta::worst_slack -min]]
if {$violations > 0} { error "the ECO's detailed routing left $violations violations" }
