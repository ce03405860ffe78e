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
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# extracted parasitics
# The repair sees the routed wires, as sign-off does. One set of extraction rules serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/5_2_eco.spef
read_spef -corner slow $build/5_2_eco.spef
read_spef -corner fast $build/5_2_eco.spef
puts [format "eco: before, setup %.1f ps (TNS %.1f) at SS, hold %.1f ps at SS and FF" [sta::worst_slack -max] \
  [sta::total_negative_slack -max] [sta::worst_slack -min]]

# threshold-voltage swaps
# Only swaps to the SLVT twin are made, on the cells of each failing setup path. The kit's LVT, RVT and SLVT twins
# share footprint and pins, so every wire stays and the router need not run again. A first version repaired freely,
# placed the changed cells again and routed their nets, and the detailed router then reported two million
# violations across the design. The resizer's own swap move (repair_timing -sequence vt_swap) crashed here. Hold
# misses get delay cells in flow/eco_apply.tcl, which places and routes only those.
set db [ord::get_db]
set swaps 0
for {set round 0} {$round < 8 && [sta::worst_slack -max] < 0} {incr round} {
  set swapped 0
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 1 \
      -slack_max 0] {
    foreach point [get_property $path_end points] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $point pin]]]
      set name [[$inst getMaster] getName]
      if {[string match ICG* $name] || ![regsub {_(L|R)$} $name _SL twin]} continue
      set master [$db findMaster $twin]
      if {$master eq "NULL"} continue
      $inst swapMaster $master
      incr swapped
    }
  }
  puts "eco: round $round, $swapped cells swapped to SLVT"
  incr swaps $swapped
  if {$swapped == 0} break
}
puts "eco: $swaps cells swapped to SLVT"
puts [format "eco: after, setup %.1f ps (TNS %.1f) at SS, hold %.1f ps at SS and FF" [sta::worst_slack -max] \
  [sta::total_negative_slack -max] [sta::worst_slack -min]]

# The extraction drops the router's patches from this session's database, and a GDS streamed from it missed 8 M2
# shapes. The swaps therefore go into the routed database as the router wrote it, read again on its own.
set swap_file [open $build/5_2_eco_swaps.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match *_SL $name]} { puts $swap_file [list [$inst getName] $name] }
}
close $swap_file
