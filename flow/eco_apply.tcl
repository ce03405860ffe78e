# Threshold-voltage swaps of the ECO, applied to the routed database as the router wrote it

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]

read_db $build/5_route.odb
set block [ord::get_db_block]
set db [ord::get_db]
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
write_db $build/5_2_eco.odb
