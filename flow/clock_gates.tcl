# Clock gate cloning of npe_slice

# Synthesis gives each enable one clock gate, and the larger register groups (the multiplier's stages, the issue
# queue's operands) spread over much of the strip. The tree builder then hangs a tree of three or four levels under
# such a gate, and the gated registers end up 250 ps after the free ones. Here each gate is cloned until every copy
# clocks at most 16 registers within a span of 20 um, and each copy is placed among its own registers, so that it
# drives them directly within the clock slew limit and adds only its own delay.
set gate_fanout 16
set gate_span [ord::microns_to_dbu 20]
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
set block [ord::get_db_block]

# Registers are split at the median of the longer side of their bounding box until every group is small enough,
# in count and in span, to be driven straight from one gate within the clock slew limit.
proc split_sinks {sinks limit span} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit && $width + $height <= $span} { return [list $sinks] }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_sinks [lrange $sorted $half end] $limit $span]]
}

proc place_at_centre {inst sinks} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
  set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set copies 0

foreach gate $gates {
  $gate swapMaster $gate_master
  set clock_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set groups [split_sinks $sinks $gate_fanout $gate_span]
  place_at_centre $gate [lindex $groups 0]

  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy$index"]
    set copy_net [odb::dbNet_create $block "[$clock_net getName]_copy$index"]
    $copy_net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $copy_net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    place_at_centre $copy $group
    incr copies
  }
}
puts [format "clock gates: %d gates, %d copies, at most %d registers each" [llength $gates] $copies $gate_fanout]

detailed_placement
