# Power of npe_slice at TT from one run's activity

set design $::env(POWER_DESIGN)
set run $::env(POWER_RUN)

# design
set platform $::env(FLOW_HOME)/platforms/asap7
if {[string match *.odb $design]} {
  read_db $design
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeram7_64x256.lef
  read_verilog $design
}

# typical corner
# The SRAMs have only this one typical view, so their figures are estimates.
set lib_dir $platform/lib/NLDM
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib
if {![string match *.odb $design]} {
  link_design npe_slice
}
read_sdc constraints/func.sdc

# Every cell with a function must have a TT view, or its power would silently count as zero.
set unlinked {}
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {[get_property $cell liberty_cell] eq "NULL" && ![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    lappend unlinked $name
  }
}
if {[llength $unlinked]} {
  puts "FAIL $run: [llength $unlinked] cells without a TT view: [lrange [lsort -unique $unlinked] 0 9]"
  exit 1
}

# wires
# A routed database brings its extracted SPEF, a placed one gets estimates, and a synthesized netlist has
# pin loads only.
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set wires "SPEF"

  # A SPEF of another netlist leaves drivers without parasitics, which only warnings would show. Output pins with
  # no net (the spare cells') have no wire and are not counted.
  source scripts/annotation.tcl
  if {[catch {driver_annotation} parasitics]} {
    puts "FAIL $run: $parasitics for $::env(POWER_SPEF)"
    exit 1
  }
  set unannotated_drivers [llength [dict get $parasitics missing]]
  set partial_drivers [dict get $parasitics partial]
} elseif {[string match *.odb $design]} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set wires "placement estimates"
} else {
  set wires "pin loads only"
}

# activity
read_vcd -scope power_dump_top/bench/dut $::env(POWER_VCD)
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
  puts "FAIL $run: no activity read from $::env(POWER_VCD)"
  exit 1
}
set annotated_share [expr {100.0 * $annotated / ($annotated + $unannotated)}]
if {$annotated_share < 95.0} {
  puts [format "FAIL %s: activity for %.2f%% of the pins only (%d of %d), at least 95%%" $run $annotated_share \
    $annotated [expr {$annotated + $unannotated}]]
  exit 1
}

# power
# design_power lists internal, switching, leakage and total for the whole design, then for the sequential,
# combinational, clock, macro and pad groups. Standard cells are the first three groups.
report_power
set groups [sta::design_power [sta::cmd_scene]]
set total [lindex $groups 3]
set cell_power [expr {[lindex $groups 7] + [lindex $groups 11] + [lindex $groups 15]}]
set macro_power [lindex $groups 19]
if {abs($total - $cell_power - $macro_power - [lindex $groups 23]) > 1e-3 * $total} {
  puts "FAIL $run: the power groups do not add up to the total"
  exit 1
}
report_power -instances [get_cells -filter "ref_name =~ fakeram*"]

# The spare cells and their ties are in every figure above; their own share is given beside them. Their inputs are
# tied, so it is leakage alone.
set spare_power 0.0
set spare_leakage 0.0
set spares [get_cells -quiet spare_*]
foreach cell $spares {
  set figures [sta::instance_power $cell [sta::cmd_scene]]
  set spare_power [expr {$spare_power + [lindex $figures 3]}]
  set spare_leakage [expr {$spare_leakage + [lindex $figures 2]}]
}

puts [format "FIGURE %s_cell_mw %.4f" $run [expr {1e3 * $cell_power}]]
puts [format "FIGURE %s_logic_dynamic_mw %.4f" $run \
  [expr {1e3 * ([lindex $groups 4] + [lindex $groups 5] + [lindex $groups 8] + [lindex $groups 9])}]]
puts [format "FIGURE %s_logic_leakage_mw %.4f" $run [expr {1e3 * ([lindex $groups 6] + [lindex $groups 10])}]]
puts [format "FIGURE %s_clock_dynamic_mw %.4f" $run [expr {1e3 * ([lindex $groups 12] + [lindex $groups 13])}]]
puts [format "FIGURE %s_clock_leakage_mw %.4f" $run [expr {1e3 * [lindex $groups 14]}]]
puts [format "FIGURE %s_sram_estimate_mw %.4f" $run [expr {1e3 * $macro_power}]]
puts [format "FIGURE %s_spare_cells %d" $run [llength $spares]]
puts [format "FIGURE %s_spare_mw %.6f" $run [expr {1e3 * $spare_power}]]
puts [format "FIGURE %s_spare_leakage_mw %.6f" $run [expr {1e3 * $spare_leakage}]]
puts [format "FIGURE %s_annotated_pct %.2f" $run $annotated_share]
puts "FIGURE ${run}_wires $wires"
if {$wires eq "SPEF"} {
  puts "FIGURE ${run}_unannotated_drivers [expr {$unannotated_drivers + $partial_drivers}]"
}
