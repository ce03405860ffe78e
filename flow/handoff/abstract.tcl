# Abstract and netlists of npe_slice for the chip

set views $::env(HANDOFF_DIR)

read_db $::env(HANDOFF_DB)

# abstract
# The abstract writer blocks the box of the shapes on each layer, which leaves the empty margin west of the core
# open. Every obstruction is widened to the whole die, so the chip's router never takes a track through the slice.
write_abstract_lef -bloat_occupied_layers $views/npe_slice.lef
set die [[ord::get_db_block] getDieArea]
set die_rect [format "RECT  %g %g %g %g ;" [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set lef [open $views/npe_slice.lef]
set lines [split [read $lef] \n]
close $lef
set inside 0
set widened 0
set kept {}
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} { set inside 1 }
  if {$inside && [regexp {^\s*END\s*$} $line]} { set inside 0 }
  if {$inside && [regexp {^(\s*)RECT\s} $line -> indent]} {
    set line "$indent$die_rect"
    incr widened
  }
  lappend kept $line
}
if {$widened == 0} { error "npe_slice.lef: no obstruction to widen" }
set lef [open $views/npe_slice.lef w]
puts -nonewline $lef [join $kept \n]
close $lef
puts "abstract: $widened obstructions widened to the die"

# netlists
# Taps, fill and decap cells have no function and stay out of both netlists.
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical_cells [$master getName] }
  }
}
write_verilog -remove_cells $physical_cells $views/npe_slice.v
write_verilog -include_pwr_gnd -remove_cells $physical_cells $views/npe_slice_pg.v
