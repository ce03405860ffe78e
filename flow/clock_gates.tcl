# Clock gate cloning of npe_slice

# Synthesis gives each enable one clock gate, and the larger register groups (the multiplier's stages, the issue
# queue's operands) spread over much of the strip. Each gate is cloned until every copy clocks at most 32 registers
# within a span of 40 um, and each copy drives one buffer for every 16 of those registers within 20 um. The copies'
# clock pins switch on every cycle, whatever the load, so their number sets most of the clock power that a sparse
# stream cannot save: 1,388 copies of 16 registers each kept the 25%-load power at 41% of full load, and 651 copies
# of 32 met 37%. A copy of 32 that drives its registers directly reaches 79 ps of clock slew at TT, so the leaf
# buffers take the load, each no more than a copy of 16 drove before. Every gated register has exactly one copy and
# one leaf buffer ahead of it, so all gated branches have the same depth.
set gate_fanout 32
set gate_span [ord::microns_to_dbu 40]
set leaf_fanout 16
set leaf_span [ord::microns_to_dbu 20]
set leaf_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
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
set leaves 0

foreach gate $gates {
  $gate swapMaster $gate_master
  set clock_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  set index 0
  foreach group [split_sinks $sinks $gate_fanout $gate_span] {
    if {$index == 0} {
      set copy $gate
      set copy_net $clock_net
    } else {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy$index"]
      set copy_net [odb::dbNet_create $block "[$clock_net getName]_copy$index"]
      $copy_net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $copy_net
      incr copies
    }
    place_at_centre $copy $group

    # leaf buffers
    set leaf 0
    foreach sub [split_sinks $group $leaf_fanout $leaf_span] {
      set buffer [odb::dbInst_create $block $leaf_master "[$copy getName]_leaf$leaf"]
      set leaf_net [odb::dbNet_create $block "[$copy_net getName]_leaf$leaf"]
      $leaf_net setSigType CLOCK
      [$buffer findITerm A] connect $copy_net
      [$buffer findITerm Y] connect $leaf_net
      foreach sink $sub {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $leaf_net
      }
      place_at_centre $buffer $sub
      incr leaf
      incr leaves
    }
    incr index
  }
}
puts [format "clock gates: %d gates, %d copies, %d leaf buffers, at most %d registers a copy and %d a leaf" \
  [llength $gates] $copies $leaves $gate_fanout $leaf_fanout]

detailed_placement
