# Scan stitching and clock tree of npe_slice

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set reports $build/reports
file mkdir $reports

# design
read_db $build/3_1_spares.odb
source flow/kit.tcl
read_sdc constraints/func.sdc
set block [ord::get_db_block]

# cells kept out of repair
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */ICG* */DFFHQx4_ASAP7*}]

# wire parasitics
# The platform estimates clock wires at 51 ohm/um, while the tree runs on M5 at 19, so the clock takes M5's values.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

# clock gates
source flow/clock_gates.tcl

# scan chains
source flow/scan.tcl

# macro clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the registers. Their clock
# pins come off the net for the build and are joined to the register tree afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[[$pin getNet] getName] ne "core_clk"} { error "[$inst getName]/clk is not on core_clk" }
  $pin disconnect
  lappend macro_clock_pins $pin
}

# clock tree
# The tree is built on the two clock nets only. Its sinks are then the clock gates, each with its own leaf buffers,
# and the free registers, and nothing behind a gate gets a tree. The tree builder takes the gates for
# macros: it clusters them as it does registers, and balances its register tree to their CLK pins rather than to an
# estimate of their insertion delay, which put the free registers 50 to 100 ps after the gated ones. Dummy loads
# are left out, because with two corners loaded the tree builder picks them from the FF Liberty and finds no master
# for them (CTS-0118).
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable -clk_nets {core_clk ring_clk} -repair_clock_nets -dont_use_dummy_load \
  -no_insertion_delay -macro_clustering_size 12 -macro_clustering_max_diameter 40

# SRAM clocks on the register tree
# Each SRAM takes the leaf net of the ungated core_clk tree whose buffer is nearest its clock pin. Leaves behind a
# clock gate are never used, because the SRAM runs on the free clock.
proc free_core_leaf {net} {
  foreach bterm [$net getBTerms] { return [expr {[$bterm getName] eq "core_clk"}] }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match BUF* $master]} { return 0 }
    return [free_core_leaf [[[$iterm getInst] findITerm A] getNet]]
  }
  return 0
}
set leaf_nets {}
foreach net [$block getNets] {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && ![$iterm isOutputSignal]} { incr sinks }
  }
  if {$sinks > 0 && [free_core_leaf $net]} { lappend leaf_nets $net }
}
foreach pin $macro_clock_pins {
  set pin_box [$pin getBBox]
  set best ""
  set best_distance 0
  foreach net $leaf_nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set box [[$iterm getInst] getBBox]
      set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
        set driver [[$iterm getInst] getName]
      }
    }
  }
  if {$best eq ""} { error "no ungated core_clk leaf for [[$pin getInst] getName]" }
  $pin connect $best
  puts [format "clock: %s/clk on %s, driver %s %.1f um away" [[$pin getInst] getName] [$best getName] $driver \
    [ord::dbu_to_microns $best_distance]]
}

# late registers
# The tree is balanced to the copies' CLK pins, so the free registers would be clocked a copy and a leaf buffer
# ahead of the gated ones, and a copy with one light leaf reaches its registers 20 to 30 ps before one with six. Each
# such group gets a chain of buffers ahead of it instead, one stage at a time, until its mean arrival at SS is
# within 12 ps of the clock's mean register arrival: ahead of the copy's CLK pin for gated registers, and ahead of
# the registers themselves for free ones. The mean is taken once, before the first stage, since each stage also moves
# it later and would call for more. All registers are then clocked together, and the port budgets, which
# count from that mean, hold at every register. A free chain's last buffer drives up to 22 registers, so it is a
# BUFx6f, as the leaves are.
proc gate_copy {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return $inst }
    if {[string match BUF* $master]} { return [gate_copy [[$inst findITerm A] getNet]] }
  }
  return ""
}

proc delay_early_groups {groups prefix buffer_cell} {
  global block
  set stages 0
  estimate_parasitics -placement
  set means {}
  foreach clock {core_clk ring_clk} {
    dict set means $clock [dict get [lindex [::clock_arrival::measure $clock] 2] slow]
  }
  for {set round 0} {$round < 6} {incr round} {
    if {$round > 0} { estimate_parasitics -placement }
    set added 0
    set index 0
    dict for {name group} $groups {
      lassign $group loads registers
      set sum 0.0
      foreach pin $registers {
        dict for {clock corners} [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise] {
          set sum [expr {$sum + [dict get $corners slow] - [dict get $means $clock]}]
        }
      }
      if {$sum / [llength $registers] < -12e-12} {
        lassign [split [lindex $loads 0] /] inst_name pin_name
        set driver_net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
        insert_buffer -net [get_nets [$driver_net getName]] -load_pins [lmap pin $loads { sta::find_pin $pin }] \
          -buffer_cell $buffer_cell -buffer_name clkbuf_${prefix}_${round}_$index \
          -net_name clknet_${prefix}_${round}_$index
        incr added
      }
      incr index
    }
    puts "clock: round $round, $added buffers ahead of $prefix groups"
    incr stages $added
    if {$added == 0} break
  }
  puts "clock: $stages buffers ahead of [dict size $groups] $prefix groups"
}

set copy_registers {}
set free_registers {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set copy [gate_copy $net]
  if {$copy ne ""} {
    dict lappend copy_registers [$copy getName] [$inst getName]/CLK
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      dict lappend free_registers [$net getName] [$inst getName]/CLK
    }
  }
}
set copy_groups {}
set free_groups {}
dict for {name registers} $copy_registers {
  dict set copy_groups $name [list [list $name/CLK] $registers]
}
dict for {name registers} $free_registers {
  dict set free_groups $name [list $registers $registers]
}

set ::clock_tree_built 1
read_sdc constraints/func.sdc
delay_early_groups $copy_groups copy BUFx4f_ASAP7_75t_L
delay_early_groups $free_groups free BUFx6f_ASAP7_75t_L

# constraints with the built tree
# The port budgets now count from the mean register arrival. scan_en is left free, so that the shift paths along
# the chains get hold repair too.
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# repair
# Setup is repaired first, at SS, and hold after it at FF with a margin for the parasitics still to come.
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10

# detailed placement
detailed_placement
check_placement -verbose
global_connect
write_db $build/4_cts.odb

# timing
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1 > $reports/4_cts_latency.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/4_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  -digits 1 > $reports/4_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_cell_usage -verbose -file $reports/4_cts_cells.rpt
