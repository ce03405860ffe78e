# ECO of npe_slice on the routed database as the router wrote it: the threshold-voltage swaps that flow/eco.tcl
# chose, a clock buffer ahead of each port register clocked too early, then one delay cell at each endpoint that
# misses the hold margin at SS or FF

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set reports $build/reports
file mkdir $reports

read_db $build/5_route.odb
set block [ord::get_db_block]
set db [ord::get_db]

# threshold-voltage swaps
set applied 0
set file [open $build/5_2_eco_swaps.txt]
foreach line [split [read $file] "\n"] {
  if {$line eq ""} continue
  lassign $line name master_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name in the routed database" }
  if {[[$inst getMaster] getName] ne $master_name} {
    $inst swapMaster [$db findMaster $master_name]
    incr applied
  }
}
close $file
puts "eco: $applied swaps applied to the routed database"

# timing with the routed wires
# The parasitics are the ones flow/eco.tcl extracted from the same wires. An extraction in this session would drop
# the router's patches from the database that is written here. Nets that the ECO makes have no parasitics until
# the final extraction, which judges the result.
source flow/kit.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
read_spef -corner slow $build/5_2_eco.spef
read_spef -corner fast $build/5_2_eco.spef
puts [format "eco: after the swaps, setup %.1f ps at SS, hold %.1f ps at SS and FF" [sta::worst_slack -max] \
  [sta::worst_slack -min]]

# hold
# Sign-off read the port paths into the scan chains 4 ps worse than this session did on the same wires (route 2),
# so every endpoint below 5 ps at SS or FF gets a delay cell, sized to bring it to 12 ps at both corners while setup
# at SS keeps 20 ps. Both corners count: a scan input path into a register behind a heavily loaded gate copy missed
# at SS alone (route 3). The cell goes next to the endpoint, and only it is placed: every other cell is locked.
set hold_margin 5.0
set hold_target 12.0
# Paths from input ports read up to 9.4 ps worse at sign-off than here (route 4, ring_in_data[6] at FF: +7.4 ps here,
# -2.0 ps at sign-off), since sign-off times each corner in a session of its own and takes the port budgets' reference
# pin there. Their endpoints get a wider margin.
set port_margin 15.0
set port_target 22.0
set setup_keep 20.0
set ladder {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# The worst slack at the pin over the corners given.
proc endpoint_slack {pin kind corners} {
  set worst 1e30
  foreach corner $corners {
    set ends [find_timing_paths -path_delay $kind -corner $corner -to $pin -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends]} { set worst [expr {min($worst, [get_property [lindex $ends 0] slack])}] }
  }
  return $worst
}

# early port registers
# Port budgets count from the mean clock arrival at the registers, and sign-off allows a register that a port
# reaches, or that reaches a port, 58.8 ps from that mean. Route 6 put the last flop of a scan chain (scan_out[3])
# 59.8 ps before it at SS, on a free leaf whose other registers stand near the mean. Each such register that this
# session reads more than 50 ps early gets a buffer of its own ahead of its clock pin, the smallest of the ladder
# that brings it within 40 ps. The inputs that only set_max_delay times (the resets and scan_en) have no budget.
set clock_margin 50.0
set clock_target 40.0
set clock_ladder {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}
set budget_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {scan_en core_rst_n ring_rst_n}} { lappend budget_inputs $port }
}
set port_registers {}
set register_pins {}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -corner slow -group_path_count 100000 \
    -endpoint_path_count 1000] {
  lappend register_pins [get_property $path_end startpoint]
}
foreach path_end [find_timing_paths -from $budget_inputs -path_delay max -corner slow -group_path_count 100000 \
    -endpoint_path_count 1] {
  lappend register_pins [get_property $path_end endpoint]
}
foreach pin $register_pins {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq "" || ![string match {*DF*} [get_property $cell ref_name]]} continue
  set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {$clock_pin eq ""} continue
  dict set port_registers [get_full_name $clock_pin] $clock_pin
}
set means {}
foreach clock {core_clk ring_clk} {
  dict set means $clock [dict get [lindex [::clock_arrival::measure $clock] 2] slow]
}
# The arrivals are read from the timing graph's vertex, which an edit leaves stale until timing is found again: without
# the update, each register read the same offset after every cell of the ladder and got the last one (route 6).
proc clock_offset {pin} {
  sta::find_timing
  set offset 1e30
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    set offset [expr {min($offset, 1e12 * ([dict get $corners slow] - [dict get $::means $clock]))}]
  }
  return $offset
}
set early_clock {}
dict for {name pin} $port_registers {
  if {[clock_offset $pin] < -$clock_margin} { lappend early_clock $pin }
}
puts "eco: [dict size $port_registers] port registers, [llength $early_clock] more than $clock_margin ps before the\
  mean clock arrival at SS"

# Global routing follows the edits from here, so that the new nets get guides. Started after the edits, it left one
# new net of route 3 without guides, and the detailed router left that net open without reporting it.
set incremental [expr {[llength $early_clock] > 0}]
if {$incremental} { global_route -start_incremental }

set inserted {}
set index 0
foreach pin $early_clock {
  set clock_pin [get_full_name $pin]
  set before [clock_offset $pin]
  set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  set name eco_clock_$index
  incr index
  insert_buffer -buffer_cell [lindex $clock_ladder 0] -load_pins $pin -location \
    [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] -buffer_name $name \
    -net_name ${name}_net
  set net [[sta::sta_to_db_pin $pin] getNet]
  $net setSigType CLOCK
  set inst NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
  }
  if {$inst eq "NULL" || ![string match ${name}* [$inst getName]]} { error "eco: no clock buffer drives $clock_pin" }
  foreach cell $clock_ladder {
    if {[[$inst getMaster] getName] ne $cell} { $inst swapMaster [$db findMaster $cell] }
    if {[clock_offset $pin] >= -$clock_target} break
  }
  puts [format "eco: %s at %s, clock %.1f to %.1f ps from the mean at SS" [[$inst getMaster] getName] $clock_pin \
    $before [clock_offset $pin]]
  lappend inserted $inst
}

# A register's delay cell goes at the register. A macro's goes just beyond the rows' halo at the macro edge nearest
# its pin, since the macro's origin lies far from its pins and no fill is taken out there to make room.
proc hold_cell_location {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set box [$inst getBBox]
  if {![[$inst getMaster] isBlock]} {
    return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  }
  set pin_box [[sta::sta_to_db_pin $pin] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set step_x [ord::microns_to_dbu 4.0]
  set step_y [ord::microns_to_dbu 1.6]
  set edges [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $step_x}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $step_x}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $step_y}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $step_y}]]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# hold endpoints, with the clock buffers in place
set endpoints {}
foreach corner {slow fast} {
  foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $hold_margin] {
    set pin [get_property $path_end endpoint]
    if {[lsearch -exact $endpoints $pin] < 0} { lappend endpoints $pin }
  }
}
set port_endpoints {}
foreach corner {slow fast} {
  foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -corner $corner \
      -group_path_count 1000 -endpoint_path_count 1 -slack_max $port_margin] {
    set pin [get_property $path_end endpoint]
    if {[lsearch -exact $endpoints $pin] < 0} { lappend endpoints $pin }
    if {[lsearch -exact $port_endpoints $pin] < 0} { lappend port_endpoints $pin }
  }
}
puts "eco: [llength $endpoints] endpoints below $hold_margin ps of hold at SS or FF, or below $port_margin ps from\
  an input port ([llength $port_endpoints])"

if {!$incremental && [llength $endpoints]} { global_route -start_incremental }

set index 0
foreach pin $endpoints {
  set endpoint [get_full_name $pin]
  set hold_before [endpoint_slack $pin min {slow fast}]
  set setup_before [endpoint_slack $pin max slow]
  set target [expr {[lsearch -exact $port_endpoints $pin] >= 0 ? $port_target : $hold_target}]
  set name eco_hold_$index
  incr index
  insert_buffer -buffer_cell [lindex $ladder 0] -load_pins $pin -location [hold_cell_location $pin] \
    -buffer_name $name -net_name ${name}_net
  # insert_buffer may add a number to the names it is given, so the new cell is found as the endpoint's driver.
  set inst NULL
  foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
  }
  if {$inst eq "NULL" || ![string match ${name}* [$inst getName]]} { error "eco: no delay cell drives $endpoint" }
  set previous ""
  foreach cell $ladder {
    if {[[$inst getMaster] getName] ne $cell} { $inst swapMaster [$db findMaster $cell] }
    set setup [endpoint_slack $pin max slow]
    if {$setup < $setup_keep && $previous ne ""} {
      $inst swapMaster [$db findMaster $previous]
      break
    }
    if {[endpoint_slack $pin min {slow fast}] >= $target} break
    set previous $cell
  }
  set hold [endpoint_slack $pin min {slow fast}]
  set setup [endpoint_slack $pin max slow]
  puts [format "eco: %s at %s, hold %.1f to %.1f ps at SS and FF, setup %.1f to %.1f ps at SS" \
    [[$inst getMaster] getName] $endpoint $hold_before $hold $setup_before $setup]
  lappend inserted $inst
}

if {[llength $inserted]} {
  # Fill and decap cells come out only in a window around each new cell, so that the fill elsewhere stays as
  # the router saw it.
  set window_x [ord::microns_to_dbu 3.0]
  set window_y [ord::microns_to_dbu 0.6]
  set removed 0
  foreach inst $inserted {
    set loc [$inst getLocation]
    set x [lindex $loc 0]
    set y [lindex $loc 1]
    foreach other [$block getInsts] {
      if {![regexp {^(FILLER|DECAP)} [[$other getMaster] getName]]} continue
      set box [$other getBBox]
      if {[$box xMax] < $x - $window_x || [$box xMin] > $x + $window_x} continue
      if {[$box yMax] < $y - $window_y || [$box yMin] > $y + $window_y} continue
      odb::dbInst_destroy $other
      incr removed
    }
  }
  puts "eco: $removed fill and decap cells removed around the new cells"

  # only the new cells move
  set status {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $inserted $inst] >= 0} continue
    dict set status [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  foreach inst $inserted { $inst setPlacementStatus PLACED }
  detailed_placement
  dict for {name placement} $status { [$block findInst $name] setPlacementStatus $placement }
  check_placement -verbose

  # Each net of a new cell loses its wires and is routed again.
  set touched {}
  foreach inst $inserted {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  source flow/eco_route.tcl
  eco_free_nets touched
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental -congestion_report_file $reports/5_2_eco_congestion.rpt

  set fill_cells {}
  foreach flavour {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  set_routing_layers -signal M2-M7 -clock M4-M7
  eco_detailed_route $reports/5_2_eco_drc.rpt
  set violations [detailed_route_num_drvs]
  puts "eco: $violations violations after detailed routing"
  # The router reports no opens, so every net that lost its wires, or had none, must have one now.
  dict for {name net} $touched {
    if {[$net getWire] eq "NULL"} {
      puts "eco: net $name has no wire after detailed routing"
      incr violations
    }
  }
  if {$violations > 0} {
    write_db $build/5_2_eco_failed.odb
    error "the ECO's detailed routing left $violations violations or open nets"
  }
}

write_db $build/5_2_eco.odb
