# Self-test of the global placement checks on CI's placed database

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/ci"}]
source flow/ci/placement_checks.tcl

# design
read_db $build/3_global_place.odb
source flow/kit.tcl
set block [ord::get_db_block]

set passed 0
set failed 0
proc judge {damage failures words} {
  # Passes when one failure contains every word.
  global passed failed
  foreach failure $failures {
    set found 1
    foreach word $words {
      if {[string first $word $failure] < 0} { set found 0 }
    }
    if {$found} {
      puts "PASS self-test: $damage caught ($failure)"
      incr passed
      return
    }
  }
  puts "FAIL self-test: $damage missed, [llength $failures] failures: [join [lrange $failures 0 4] {; }]"
  incr failed
}

# undamaged database
# The database was written only after these checks passed, so it must still pass them when read back.
set failures [constraint_failures constraints/func.sdc]
lappend failures {*}[endpoint_failures] {*}[macro_failures] {*}[supply_failures]
if {[llength $failures]} {
  puts "FAIL self-test: the undamaged database has [llength $failures] failures: [join [lrange $failures 0 4] {; }]"
  incr failed
}

# constraint on a missing port
# A copy of the constraints names in_ready instead of in_tready. The good constraints are read again afterwards.
set file [open constraints/func.sdc]
set text [read $file]
close $file
set damaged_sdc $build/func_damaged.sdc
if {[regsub -all {get_ports in_tready\]} $text {get_ports in_ready]} text]} {
  set file [open $damaged_sdc w]
  puts -nonewline $file $text
  close $file
  judge "constraint on the missing port in_ready" [constraint_failures $damaged_sdc] {STA- in_ready}
  constraint_failures constraints/func.sdc
} else {
  puts "FAIL self-test: constraints/func.sdc has no in_tready constraint to damage"
  incr failed
}

# unconstrained endpoint
# One scan flop loses its clock, so its D pin has no check. Synchronizer stages are skipped because set_max_delay
# alone bounds their D pins, and so are names with brackets or escapes, which check_setup writes differently.
set flop ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match SDFH* [[$inst getMaster] getName]] && ![regexp {[][\\]|first_stage} $name]} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  puts "FAIL self-test: no scan flop to take the clock from"
  incr failed
} else {
  set clock_pin [$flop findITerm CLK]
  set clock_net [$clock_pin getNet]
  $clock_pin disconnect
  judge "clock pin of [$flop getName] disconnected" [endpoint_failures] \
    [list "unconstrained endpoint [$flop getName]/D"]
  $clock_pin connect $clock_net
}

# macro off its tracks
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} { lappend banks $inst }
}
lassign $banks first second
lassign [$first getLocation] x y
$first setPlacementStatus PLACED
$first setLocation [expr {$x + 1}] [expr {$y + 1}]
$first setPlacementStatus FIRM
judge "[$first getName] moved 1 dbu north and east" [macro_failures] \
  [list "macro [$first getName] has" "off the routing tracks"]
$first setPlacementStatus PLACED
$first setLocation $x $y
$first setPlacementStatus FIRM

# overlapping macros
lassign [$second getLocation] x y
$second setPlacementStatus PLACED
$second setLocation {*}[$first getLocation]
$second setPlacementStatus FIRM
judge "[$second getName] moved onto [$first getName]" [macro_failures] [list overlaps [$first getName] [$second getName]]
$second setPlacementStatus PLACED
$second setLocation $x $y
$second setPlacementStatus FIRM

# supply pin
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set supply_pin [$inst findITerm VDD]
  if {$supply_pin ne "NULL"} break
}
set supply_name "[[$supply_pin getInst] getName]/VDD"
$supply_pin disconnect
judge "$supply_name disconnected" [supply_failures] [list "$supply_name not on VDD"]
$supply_pin connect [$block findNet VDD]

# repaired database
set failures [concat [endpoint_failures] [macro_failures] [supply_failures]]
if {[llength $failures]} {
  puts "FAIL self-test: the repaired database has [llength $failures] failures: [join [lrange $failures 0 4] {; }]"
  incr failed
}

# verdict
# Nothing is written back, so the damage never leaves this session.
puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
