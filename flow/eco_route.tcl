# Detailed routing of an ECO on a routed database

# The router can stop on a pin without an access point (DRT-1231), also on a net that the change did not touch, and
# a second try in the same session stops on the same pin. The pin's net is therefore added to the file that
# ECO_FREE_NETS names, and the session exits with status 3, so that make runs the stage again with that net's wires
# destroyed along with the changed ones. A fresh session then finds the pin's access points.
proc eco_free_nets {touched_name} {
  upvar 1 $touched_name touched
  if {![info exists ::env(ECO_FREE_NETS)] || ![file exists $::env(ECO_FREE_NETS)]} return
  set block [ord::get_db_block]
  set file [open $::env(ECO_FREE_NETS)]
  foreach name [split [string trim [read $file]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name to free" }
    dict set touched $name $net
    puts "eco: net $name is routed again, since a pin of it had no access point in an earlier run"
  }
  close $file
}

proc eco_detailed_route {report} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} return
  if {![info exists ::env(ECO_FREE_NETS)] || ![regexp {Pin (\S+) does not have access point} $output -> blocked]} {
    error "eco: detailed routing stopped: $message"
  }
  set block [ord::get_db_block]
  set slash [string last / $blocked]
  set inst_name [string range $blocked 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
  if {$inst eq "NULL"} { error "eco: the router names a pin of no instance: $blocked" }
  set net [[$inst findITerm [string range $blocked [expr {$slash + 1}] end]] getNet]
  if {$net eq "NULL"} { error "eco: pin $blocked has no access point and no net" }
  set freed {}
  if {[file exists $::env(ECO_FREE_NETS)]} {
    set file [open $::env(ECO_FREE_NETS)]
    set freed [split [string trim [read $file]] "\n"]
    close $file
  }
  if {[lsearch -exact $freed [$net getName]] >= 0} {
    error "eco: pin $blocked has no access point although its net [$net getName] was routed again"
  }
  set file [open $::env(ECO_FREE_NETS) a]
  puts $file [$net getName]
  close $file
  puts "eco: $blocked has no access point, so the stage runs again with net [$net getName] routed again"
  exit 3
}
