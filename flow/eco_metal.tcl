# Metal-only ECO of npe_slice
#
# Implements a gate-level change list on a copy of a final database by reconnecting pins of placed cells, spare
# cells included, and routing the changed nets again. No instance is added, removed, moved or resized, and fill and
# taps stay, so only metal and via layers change. The change list (tests/eco/*.eco) has one step a line:
#
#   spare LABEL KIND near INSTANCE      the nearest free spare whose master starts with KIND (OR2x2, SDFHx1, ...),
#                                       within ECO_REACH_UM of INSTANCE, is called LABEL from here on
#   connect CELL/PIN NET                CELL is an instance or a LABEL; the pin leaves its net, or its tie, first
#   disconnect CELL/PIN
#
# NET is net:NAME (a net of the start database), pin:INSTANCE/PIN (the net on that pin in the start database) or
# new:NAME (a net made for the change). Every reference is resolved on the start database before any step is taken,
# and a spare out of reach stops the stage before anything is written.
#
# Environment: ECO_DIR (the trial's own build folder, holding start.odb), ECO_CHANGES (the change list), ECO_REACH_UM
# (40 by default, the specification's island reach).

set eco_dir $::env(ECO_DIR)
set changes_file $::env(ECO_CHANGES)
set reach_um [expr {[info exists ::env(ECO_REACH_UM)] ? $::env(ECO_REACH_UM) : 40.0}]
set reports $eco_dir/reports
file mkdir $reports

puts "eco: start database $eco_dir/start.odb sha256 [lindex [exec sha256sum $eco_dir/start.odb] 0]"
read_db $eco_dir/start.odb
set block [ord::get_db_block]
set db [ord::get_db]

proc um {dbu} { ord::dbu_to_microns $dbu }
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# The database keeps the backslash that escapes a bus index in a flattened name.
proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  return $inst
}
proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
  return $net
}
proc fail {message} {
  puts "eco: STOP $message"
  exit 1
}

# change list
set steps {}
set file [open $changes_file]
set line_number 0
foreach line [split [read $file] "\n"] {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    spare {
      if {[llength $words] != 5 || [lindex $words 3] ne "near"} { fail "$changes_file:$line_number: spare LABEL KIND near INSTANCE" }
    }
    connect {
      if {[llength $words] != 3} { fail "$changes_file:$line_number: connect CELL/PIN NET" }
    }
    disconnect {
      if {[llength $words] != 2} { fail "$changes_file:$line_number: disconnect CELL/PIN" }
    }
    default { fail "$changes_file:$line_number: unknown step [lindex $words 0]" }
  }
  lappend steps [concat [list $line_number] $words]
}
close $file
puts "eco: [llength $steps] steps in $changes_file"

# spares
# Each spare step takes the nearest free spare of its kind, by Manhattan distance between cell centres. A spare is
# free while every output is open. A kind with no free spare within the reach stops the stage, naming the cell.
set free {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match TIELO* [[$inst getMaster] getName]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
  }
  if {!$used} { lappend free $inst }
}
puts "eco: [llength $free] free spare cells"
set labels [dict create]
foreach step $steps {
  set words [lassign $step line_number kind]
  if {$kind ne "spare"} continue
  lassign $words label spare_kind - anchor_name
  set anchor [find_inst $anchor_name]
  if {$anchor eq "NULL"} { fail "$changes_file:$line_number: no instance $anchor_name" }
  lassign [center $anchor] ax ay
  set best ""
  set best_distance -1
  foreach inst $free {
    if {![string match ${spare_kind}_* [[$inst getMaster] getName]]} continue
    lassign [center $inst] x y
    set distance [expr {abs($x - $ax) + abs($y - $ay)}]
    if {$best_distance < 0 || $distance < $best_distance} { set best $inst; set best_distance $distance }
  }
  if {$best eq ""} {
    fail "$changes_file:$line_number: $label needs a $spare_kind near $anchor_name, and the layout has no free spare of that kind"
  }
  if {[um $best_distance] > $reach_um} {
    fail [format "%s:%d: %s needs a %s within %.1f um of %s, and the nearest free one, %s, is %.1f um away" \
      $changes_file $line_number $label $spare_kind $reach_um $anchor_name [$best getName] [um $best_distance]]
  }
  dict set labels $label $best
  set free [lsearch -all -inline -not -exact $free $best]
  puts [format "eco: %s is %s (%s), %.1f um from %s" $label [$best getName] [[$best getMaster] getName] \
    [um $best_distance] $anchor_name]
}

# pins and nets, resolved on the start database
proc find_pin {ref line_number} {
  global labels changes_file
  if {![regexp {^(.+)/([^/]+)$} $ref -> cell pin]} { fail "$changes_file:$line_number: $ref is not CELL/PIN" }
  set inst [expr {[dict exists $labels $cell] ? [dict get $labels $cell] : [find_inst $cell]}]
  if {$inst eq "NULL"} { fail "$changes_file:$line_number: no instance or label $cell" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { fail "$changes_file:$line_number: [$inst getName] has no pin $pin" }
  return $iterm
}
set new_nets [dict create]
set actions {}
foreach step $steps {
  set words [lassign $step line_number kind]
  switch -- $kind {
    connect {
      lassign $words ref target
      set iterm [find_pin $ref $line_number]
      if {[regexp {^net:(.+)$} $target -> name]} {
        set net [find_net $name]
        if {$net eq "NULL"} { fail "$changes_file:$line_number: no net $name" }
      } elseif {[regexp {^pin:(.+)$} $target -> pin_ref]} {
        set net [[find_pin $pin_ref $line_number] getNet]
        if {$net eq "NULL"} { fail "$changes_file:$line_number: $pin_ref is open" }
      } elseif {[regexp {^new:(\S+)$} $target -> name]} {
        if {![dict exists $new_nets $name]} {
          if {[find_net $name] ne "NULL"} { fail "$changes_file:$line_number: net $name exists already" }
          dict set new_nets $name ""
        }
        set net new:$name
      } else {
        fail "$changes_file:$line_number: $target is not net:NAME, pin:INSTANCE/PIN or new:NAME"
      }
      lappend actions [list connect $iterm $net]
    }
    disconnect {
      lappend actions [list disconnect [find_pin [lindex $words 0] $line_number]]
    }
  }
}

# edits
# Global routing follows the edits, so that the changed nets get guides, as in the timing ECO (flow/eco_apply.tcl).
source flow/kit.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# The spares and their tie nets are dont-touch, which bars any change of their pins; each spare in use, and each
# net that one of its pins leaves, is freed for the edits and held again after them.
set held {}
foreach action $actions {
  set iterm [lindex $action 1]
  foreach object [list [$iterm getInst] [$iterm getNet]] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
}

set touched [dict create]
set instances_before [llength [$block getInsts]]
foreach action $actions {
  lassign $action kind iterm net
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  if {$kind eq "disconnect"} {
    puts "eco: $pin_name disconnected from [expr {$old eq "NULL" ? "nothing" : [$old getName]}]"
    continue
  }
  if {[string match new:* $net]} {
    set name [string range $net 4 end]
    if {[dict get $new_nets $name] eq ""} { dict set new_nets $name [odb::dbNet_create $block $name] }
    set net [dict get $new_nets $name]
  }
  $iterm connect $net
  dict set touched [$net getName] $net
  puts "eco: $pin_name from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to [$net getName]"
}
if {[llength [$block getInsts]] != $instances_before} { error "eco: the instance count changed" }
foreach object $held { $object setDoNotTouch 1 }

# Each changed net loses its wires and is routed again. A tie net left with no load keeps its tie cell, unrouted.
source flow/eco_route.tcl
eco_free_nets touched
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets routed again: [join [dict keys $touched] {, }]"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

eco_detailed_route $reports/eco_drc.rpt
set violations [detailed_route_num_drvs]
puts "eco: $violations violations after detailed routing"
dict for {name net} $touched {
  set loads 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
  if {$loads > 0 && [$net getWire] eq "NULL"} {
    puts "eco: net $name has no wire after detailed routing"
    incr violations
  }
}
if {$violations > 0} {
  write_db $eco_dir/eco_failed.odb
  error "eco: detailed routing left $violations violations or open nets"
}

# views
set physical_cells {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical_cells [$master getName] }
  }
}
write_db $eco_dir/eco.odb
write_def $eco_dir/eco.def
write_verilog -remove_cells $physical_cells $eco_dir/eco.v

# timing on extracted wires, setup at SS and hold at SS and FF, through every changed net
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $eco_dir/eco.spef
read_spef -corner slow $eco_dir/eco.spef
read_spef -corner fast $eco_dir/eco.spef
set through {}
dict for {name net} $touched {
  set loads 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
  if {$loads == 0} continue
  set sta_net [get_nets -quiet $name]
  if {[llength $sta_net] != 1} { error "eco: no timing net for $name" }
  lappend through $sta_net
}
foreach {kind corner} {max slow min slow min fast} {
  report_checks -path_delay $kind -corner $corner -through $through -format full_clock_expanded -digits 1 \
    >> $reports/eco_paths.rpt
}
puts [format "eco: setup %.1f ps at SS, hold %.1f ps at SS and FF, over the whole design" [sta::worst_slack -max] \
  [sta::worst_slack -min]]
