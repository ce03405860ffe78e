# Parasitic annotation of the drivers after read_spef, for the power script and the hand-off steps.
# An output pin with no net (a spare cell's open output) has no wire to annotate and is counted apart; every other
# driver without parasitics, or with part of them, is a miss. An unreadable report is an error.
# Returns a dict: open (pins with no net), missing (names of the other unannotated drivers), partial (count).
proc driver_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> \
          unannotated listed partial]} {
    error "no parasitic annotation report to read"
  }
  set open_outputs 0
  set missing {}
  foreach name [split [string trim $listed] \n] {
    set name [string trim $name]
    if {$name eq ""} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 && [$pin net] eq "NULL"} {
      incr open_outputs
    } else {
      lappend missing $name
    }
  }
  if {$open_outputs + [llength $missing] != $unannotated} {
    error "read [expr {$open_outputs + [llength $missing]}] unannotated drivers of the $unannotated reported"
  }
  return [dict create open $open_outputs missing $missing partial $partial]
}
