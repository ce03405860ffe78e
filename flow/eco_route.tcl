# Detailed routing of an ECO on a routed database

# The router can stop on a pin without an access point (DRT-1231), also on a net that the change did not touch. That
# pin's net then loses its wires too and joins the touched nets, and the router runs again, at most four times.
proc eco_detailed_route {report touched_name} {
  upvar 1 $touched_name touched
  set block [ord::get_db_block]
  for {set round 0} {1} {incr round} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} return
    if {$round >= 4 || ![regexp {Pin (\S+) does not have access point} $output -> blocked]} {
      error "eco: detailed routing stopped: $message"
    }
    set slash [string last / $blocked]
    set inst_name [string range $blocked 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
    if {$inst eq "NULL"} { error "eco: the router names a pin of no instance: $blocked" }
    set net [[$inst findITerm [string range $blocked [expr {$slash + 1}] end]] getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} { error "eco: pin $blocked has no access point and no wire to free" }
    puts "eco: $blocked has no access point, so net [$net getName] loses its wires and is routed again"
    odb::dbWire_destroy [$net getWire]
    dict set touched [$net getName] $net
  }
}
