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

# free registers on global-route wires
# The tree stage balances on placement wires, which read the copy and leaf stages of a gated branch too fast. On
# route 4 sign-off put free port registers up to 72 ps before the mean at SS, against 58.8 ps allowed, where the tree
# stage had every free group within 12 ps. Each free group is measured again here and gets a further BUFx6f ahead
# of it while its mean arrival at SS is more than 12 ps before the clock's mean register arrival.
proc behind_gate {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match ICG* $master]} { return 1 }
    if {[string match BUF* $master]} { return [behind_gate [[[$iterm getInst] findITerm A] getNet]] }
  }
  return 0
}

set block [ord::get_db_block]
set free_groups {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {![behind_gate $net]} { dict lappend free_groups [$net getName] [$inst getName]/CLK }
}
set means {}
foreach clock {core_clk ring_clk} {
  dict set means $clock [dict get [lindex [::clock_arrival::measure $clock] 2] slow]
}
set stages 0
for {set round 0} {$round < 4} {incr round} {
  if {$round > 0} { estimate_parasitics -global_routing }
  set early {}
  dict for {net_name pins} $free_groups {
    set sum 0.0
    foreach pin $pins {
      dict for {clock corners} [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise] {
        set sum [expr {$sum + [dict get $corners slow] - [dict get $means $clock]}]
      }
    }
    set offset [expr {$sum / [llength $pins]}]
    if {$offset < -12e-12} { lappend early $pins $offset }
  }
  puts "clock: round $round, [expr {[llength $early] / 2}] free groups more than 12 ps early on global-route wires"
  if {![llength $early]} break

  # The router follows the edits, so that the new nets get guides. insert_buffer legalizes its cell with the
  # detailed placer, which crashed (signal 8 in Opendp::pointOffMacro) until a detailed_placement had set it up.
  global_route -start_incremental
  detailed_placement
  set index 0
  foreach {pins offset} $early {
    set driver_net [[[$block findInst [lindex [split [lindex $pins 0] /] 0]] findITerm CLK] getNet]
    puts [format "clock: %d registers on %s at %.1f ps" [llength $pins] [$driver_net getName] [expr {$offset * 1e12}]]
    insert_buffer -net [get_nets [$driver_net getName]] -load_pins [lmap pin $pins { sta::find_pin $pin }] \
      -buffer_cell BUFx6f_ASAP7_75t_L -buffer_name clkbuf_late_${round}_$index -net_name clknet_late_${round}_$index
    incr index
    incr stages
  }
  detailed_placement
  global_route -end_incremental
}
puts "clock: $stages buffers ahead of [dict size $free_groups] free groups on global-route wires"
estimate_parasitics -global_routing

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
