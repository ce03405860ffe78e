# Scan chains of npe_slice, stitched by location on the placed design

set block [ord::get_db_block]
set db [ord::get_db]

# clock domains
# Each scan flop's clock is traced back through clock gates, buffers and inverters to its port.
proc clock_port {net} {
  global clock_port_of
  if {[info exists clock_port_of($net)]} { return $clock_port_of($net) }
  set port ""
  foreach bterm [$net getBTerms] { set port [$bterm getName] }
  if {$port eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set port [clock_port [[$inst findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set port [clock_port [[$inst findITerm A] getNet]]
      }
    }
  }
  set clock_port_of($net) $port
  return $port
}

# Spare flops (spare_*) have every input tied low and belong to no chain.
set domain_flops [dict create core_clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domain_flops $port]} {
    error "scan flop [$inst getName] is clocked from '$port', not core_clk or ring_clk"
  }
  dict lappend domain_flops $port $inst
}
puts "scan: [llength [dict get $domain_flops core_clk]] core_clk flops,\
  [llength [dict get $domain_flops ring_clk]] ring_clk flops"

# synchronizers
# A chain must never end on a first stage, and its QN should reach nothing but its own second stage. Each
# synchronizer therefore heads its domain's chain as first stage then second stage, the only two flops of its
# instance.
set synchronizer_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(.*\.)first_stage\$} $name -> prefix]} continue
  set pair [list $inst]
  foreach other [$block getInsts] {
    set other_name [$other getName]
    if {$other_name ne $name && [string first $prefix $other_name] == 0 && [string match SDFH* [[$other getMaster] getName]]} {
      lappend pair $other
    }
  }
  if {[llength $pair] != 2} { error "synchronizer $prefix has [llength $pair] flops, expected 2" }
  lappend synchronizer_flops {*}$pair
}
puts "scan: [llength $synchronizer_flops] synchronizer flops lead their chains"

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each clock gate's flops are visited nearest first, from where the chain stands. Consecutive flops then share
# the gate's subtree, and only the steps between gates face its skew, which needed hold buffers on thousands of
# SI pins when chains ran by location alone.
proc nearest_order {flops x y} {
  set left {}
  foreach inst $flops { lappend left [concat [list $inst] [center $inst]] }
  set order {}
  while {[llength $left] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set entry [lindex $left $best]
    lappend order [lindex $entry 0]
    set x [lindex $entry 1]
    set y [lindex $entry 2]
    set left [lreplace $left $best $best]
  }
  return $order
}

# The gates follow one another from east to west by the centre of their flops.
proc domain_order {flops x y} {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set placed {}
  dict for {name members} $groups {
    set sum 0
    foreach inst $members { incr sum [lindex [center $inst] 0] }
    lappend placed [list $name [expr {$sum / [llength $members]}]]
  }
  set order {}
  foreach entry [lsort -integer -decreasing -index 1 $placed] {
    set group [nearest_order [dict get $groups [lindex $entry 0]] $x $y]
    lappend order {*}$group
    lassign [center [lindex $group end]] x y
  }
  return $order
}

# chain assignment
# The core_clk flops are cut into seven chains of equal length in that order, and chain 7 holds every ring_clk
# flop. Each domain's synchronizers head its first chain.
set core_box [$block getCoreArea]
set east [$core_box xMax]
set middle [expr {([$core_box yMin] + [$core_box yMax]) / 2}]
foreach port {core_clk ring_clk} {
  set heads($port) {}
  set rest($port) {}
}
foreach inst $synchronizer_flops {
  lappend heads([clock_port [[$inst findITerm CLK] getNet]]) $inst
}
dict for {port flops} $domain_flops {
  foreach inst $flops {
    if {[lsearch -exact $synchronizer_flops $inst] < 0} { lappend rest($port) $inst }
  }
}
set core_order [concat $heads(core_clk) [domain_order $rest(core_clk) $east $middle]]
set ring_order [concat $heads(ring_clk) [domain_order $rest(ring_clk) $east $middle]]

# chain ends
# With scan_en low each scan_out shows the last flop of its chain. Every chain therefore ends on a flop of the free
# clock with a synchronous reset, the one nearest the end it would otherwise have, so that no output is unknown
# after reset.
proc reset_flop {inst} {
  set clock_net [[$inst findITerm CLK] getNet]
  return [expr {[llength [$clock_net getBTerms]] > 0 && [regexp {\$_SDFF_P[PN][01]_$} [$inst getName]]}]
}

proc nearest_tail {order candidates used} {
  lassign [center [lindex $order end]] x y
  set best ""
  set best_distance -1
  foreach inst $candidates {
    if {[lsearch -exact $used $inst] >= 0} continue
    lassign [center $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no flop with a reset is left to end a chain" }
  return $best
}

set core_candidates [lmap inst $rest(core_clk) { expr {[reset_flop $inst] ? $inst : [continue]} }]
set ring_candidates [lmap inst $rest(ring_clk) { expr {[reset_flop $inst] ? $inst : [continue]} }]
set count [llength $core_order]
set tails {}
foreach chain {0 1 2 3 4 5 6} {
  set cut [lrange $core_order [expr {$chain * $count / 7}] [expr {($chain + 1) * $count / 7 - 1}]]
  lappend tails [nearest_tail $cut $core_candidates $tails]
}
set core_order [lmap inst $core_order { expr {[lsearch -exact $tails $inst] < 0 ? $inst : [continue]} }]
set count [llength $core_order]
set chain_flops [dict create]
foreach chain {0 1 2 3 4 5 6} {
  set cut [lrange $core_order [expr {$chain * $count / 7}] [expr {($chain + 1) * $count / 7 - 1}]]
  dict set chain_flops $chain [concat $cut [list [lindex $tails $chain]]]
}
set ring_tail [nearest_tail $ring_order $ring_candidates {}]
set ring_order [lmap inst $ring_order { expr {$inst ne $ring_tail ? $inst : [continue]} }]
dict set chain_flops 7 [concat $ring_order [list $ring_tail]]

# stitching
# scan_in feeds the first SI through a port buffer. The RTL ties scan_out low, and the tie cells behind the
# output buffers are removed, so that the last QN drives the port buffer instead.
set input_buffer [$db findMaster BUFx2_ASAP7_75t_R]
set chain_file [open $::build/scan_chains.txt w]
set total_length 0
foreach chain {0 1 2 3 4 5 6 7} {
  set flops [dict get $chain_flops $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set in_net [$scan_in getNet]
  if {[llength [$in_net getITerms]] != 0} { error "scan_in\[$chain\] already has loads" }
  set buffer [odb::dbInst_create $block $input_buffer "scan_in_buffer_$chain"]
  set buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $buffered
  set pin [$scan_in getBBox]
  $buffer setLocation [expr {[[$block getCoreArea] xMax] - 2000}] [$pin yMin]
  $buffer setPlacementStatus PLACED

  set previous $buffered
  set previous_place [list [$pin xMin] [$pin yMin]]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set place [center $inst]
    incr total_length [expr {abs([lindex $place 0] - [lindex $previous_place 0]) + abs([lindex $place 1] - [lindex $previous_place 1])}]
    set previous [[$inst findITerm QN] getNet]
    set previous_place $place
  }

  set out_net [$scan_out getNet]
  set port_driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} { set port_driver [$iterm getInst] }
  }
  if {$port_driver eq "" || ![string match BUF* [[$port_driver getMaster] getName]]} {
    error "scan_out\[$chain\] has no port buffer"
  }
  set tie_net [[$port_driver findITerm A] getNet]
  [$port_driver findITerm A] disconnect
  [$port_driver findITerm A] connect $previous
  set tie_pins [$tie_net getITerms]
  if {[llength $tie_pins] != 1 || ![string match TIE* [[[[lindex $tie_pins 0] getInst] getMaster] getName]]} {
    error "scan_out\[$chain\] was not driven by a tie cell alone"
  }
  odb::dbInst_destroy [[lindex $tie_pins 0] getInst]
  odb::dbNet_destroy $tie_net

  set names {}
  foreach inst $flops { lappend names [string map {\\ {}} [$inst getName]] }
  puts $chain_file [join $names]
  puts [format "scan: chain %d, %d flops, first %s, last %s" $chain [llength $flops] \
    [lindex $names 0] [lindex $names end]]
}
close $chain_file
puts [format "scan: %.0f um of chain wire by Manhattan distance" [ord::dbu_to_microns $total_length]]

# checks
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    error "scan flop [$inst getName] is left out of every chain"
  }
}
dict for {chain flops} $chain_flops {
  if {[string match *first_stage* [[lindex $flops end] getName]]} { error "chain $chain ends on a synchronizer" }
  if {![reset_flop [lindex $flops end]]} { error "chain $chain ends on a flop without a reset" }
}
