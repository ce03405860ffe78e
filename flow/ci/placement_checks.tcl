# Checks of the globally placed npe_slice that gate a landing

# constraints
# A constraint that matches nothing only warns, so the warnings of the read are caught and returned as failures.
proc constraint_failures {sdc} {
  set failures {}
  utl::teeStringBegin
  read_sdc $sdc
  set sdc_log [utl::teeStringEnd]
  foreach line [split $sdc_log "\n"] {
    if {[regexp {^\[(WARNING|ERROR) STA-} $line]} { lappend failures "$sdc: $line" }
  }
  return $failures
}

# unconstrained endpoints
# An open SI pin is left alone until the chains are stitched, and an endpoint that check_setup lists but that has
# a path under set_max_delay (the reset synchronizers) is constrained.
proc endpoint_failures {} {
  set failures {}
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set setup_log [utl::redirectStringEnd]
  set heading ""
  set open_scan_inputs 0
  set bounded {}
  foreach line [split $setup_log "\n"] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      set heading $line
      if {![string match "*unconstrained endpoints*" $line]} { lappend failures "check_setup: $line" }
      continue
    }
    if {![string match "*unconstrained endpoints*" $heading]} {
      lappend failures "check_setup: $name"
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [string match */SI $name] && [[sta::sta_to_db_pin $pin] getNet] eq "NULL"} {
      incr open_scan_inputs
      continue
    }
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} {
      lappend failures "check_setup: endpoint $name not found"
      continue
    }
    utl::redirectStringBegin
    report_checks -to $pin -path_delay max -format end
    set path [utl::redirectStringEnd]
    if {[string match "*No paths found*" $path]} {
      lappend failures "unconstrained endpoint $name"
    } else {
      lappend bounded $name
    }
  }
  puts "endpoints: $open_scan_inputs open SI pins before stitching, [llength $bounded] bounded by set_max_delay alone\
    ([join $bounded {, }])"
  return $failures
}

# macros
# Every macro is fixed inside the core, overlaps no other and has each signal pin centred on a routing track of its
# layer, which the router needs for pin access. The kit's manufacturing grid is one database unit, so no origin can be
# off it, and the track test is the finer one.
proc macro_failures {} {
  set failures {}
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  set macro_pins 0
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED}} { lappend failures "macro $name is [$macro getPlacementStatus]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro $name outside the core"
    }
    foreach other [lrange $macros [expr {[lsearch -exact $macros $macro] + 1}] end] {
      set next [$other getBBox]
      if {[$box xMin] < [$next xMax] && [$box xMax] > [$next xMin] && [$box yMin] < [$next yMax] && [$box yMax] > [$next yMin]} {
        lappend failures "macro $name overlaps [$other getName]"
      }
    }
    set off_track 0
    foreach iterm [$macro getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} continue
      set pin [$iterm getBBox]
      set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
      set tracks [$block findTrackGrid $layer]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set positions [$tracks getGridY]
      } else {
        set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set positions [$tracks getGridX]
      }
      if {[lsearch -exact -integer -sorted $positions $centre] < 0} { incr off_track }
      incr macro_pins
    }
    if {$off_track} { lappend failures "macro $name has $off_track signal pins off the routing tracks" }
  }
  puts "macros: [llength $macros] judged, $macro_pins signal pins against the routing tracks"
  return $failures
}

# supplies
# Every cell and macro has its supply pins on VDD and VSS. The cells are not on their rows before detailed
# placement, so check_power_grid judges the grid and its pins alone here.
proc supply_failures {} {
  set failures {}
  set block [ord::get_db_block]
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $want} {
        incr unconnected
        if {$unconnected <= 5} { lappend failures "[$inst getName]/[[$iterm getMTerm] getName] not on $want" }
      }
    }
  }
  if {$unconnected > 5} { lappend failures "[expr {$unconnected - 5}] more supply pins unconnected" }
  puts "supplies: $unconnected supply pins off VDD and VSS"
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
      lappend failures "check_power_grid -net $net: $message"
    }
  }
  return $failures
}
