# Spare cells of npe_slice
#
# Islands of spare cells go where each unit's logic lies on the placed design, so that a late logic fix can be made
# with metal and via changes only (flow/eco_metal.tcl). The mix and its reason are in the specification, Floorplan,
# Spare cells.

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set reports $build/reports
file mkdir $reports

# design
read_db $build/3_place.odb
source flow/kit.tcl
set block [ord::get_db_block]
set db [ord::get_db]

proc um {dbu} { ord::dbu_to_microns $dbu }
proc dbu {um} { ord::microns_to_dbu $um }

# island mix
# A copy of this list is in each island. Every spare has a tie cell of its own that holds all its inputs low, as the
# flow's other constant inputs have.
set island_mix {
  INVx2_ASAP7_75t_R 2
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 1
  AND2x2_ASAP7_75t_R 1
  OR2x2_ASAP7_75t_R 1
  XOR2x1_ASAP7_75t_R 1
  XNOR2x1_ASAP7_75t_R 1
  AO21x1_ASAP7_75t_R 1
  AOI21x1_ASAP7_75t_R 1
  OAI21x1_ASAP7_75t_R 1
  BUFx2_ASAP7_75t_R 1
  SDFHx1_ASAP7_75t_L 1
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
# The spares take about 1% of the standard-cell area, and no logic cell may be farther than this from the nearest
# spare of each kind, by Manhattan distance between cell centres.
set area_share 0.01
set reach_limit_um 40.0
# Islands are first put at most this far from every point of the rows, which leaves a margin for the spread of an
# island's cells when they are legalised.
set reach_target_um 34.0

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# logic cells and units
# The units are the RTL's instances below the top (u_aligner, u_scaler and so on). Synthesis flattens the design, so
# the cells that keep a unit's name are its registers, clock gates and named nets' drivers; their places mark where
# the unit's logic lies.
set logic {}
set standard_area 0
set unit_points [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[string match spare_* [$inst getName]]} { error "the placed design already has spare cells" }
  set standard_area [expr {$standard_area + [$master getWidth] * [$master getHeight]}]
  set point [center $inst]
  lappend logic $point
  if {[regexp {^(u_[a-z_]+(\.u_[a-z_]+)?)\.} [$inst getName] -> unit]} { dict lappend unit_points $unit $point }
}
set standard_area_um2 [expr {$standard_area / double([$block getDbUnitsPerMicron]) ** 2}]

set island_width 0
set island_cells 0
dict for {name count} $island_mix {
  set master [$db findMaster $name]
  if {$master eq "NULL"} { error "no master $name" }
  incr island_width [expr {$count * ([$master getWidth] + [$tie_master getWidth])}]
  incr island_cells [expr {2 * $count}]
}
set row_height [[$db findMaster INVx2_ASAP7_75t_R] getHeight]
set island_area_um2 [expr {[um $island_width] * [um $row_height]}]
set island_budget [expr {int(round($area_share * $standard_area_um2 / $island_area_um2))}]
puts [format "spares: %.1f um2 of standard cells, %.2f um2 and %d cells an island, %d islands for %.0f%%" \
  $standard_area_um2 $island_area_um2 $island_cells $island_budget [expr {100 * $area_share}]]

# islands of each unit
# The units are the RTL's instances one or two levels below the top (u_front_end.u_locator, u_scaler.u_multiplier,
# u_ring_node and so on). Each gets islands in proportion to its named cells, placed by k-means over those cells'
# places: the start cuts the unit's cells, sorted from west to east, into equal groups, so the result repeats exactly.
# A unit of 100 named cells or more gets at least one; a smaller one is served by its neighbours' islands and by the
# reach rule below.
proc kmeans {points count} {
  set sorted [lsort -integer -index 0 $points]
  set n [llength $sorted]
  set centers {}
  for {set k 0} {$k < $count} {incr k} {
    lappend centers [lindex $sorted [expr {(2 * $k + 1) * $n / (2 * $count)}]]
  }
  for {set iteration 0} {$iteration < 20} {incr iteration} {
    set sums [lrepeat $count {0 0 0}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance -1
      set k 0
      foreach c $centers {
        set d [expr {abs($x - [lindex $c 0]) + abs($y - [lindex $c 1])}]
        if {$best_distance < 0 || $d < $best_distance} { set best $k; set best_distance $d }
        incr k
      }
      lassign [lindex $sums $best] sx sy sn
      lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$sn + 1}]]
    }
    set moved {}
    set k 0
    foreach sum $sums {
      lassign $sum sx sy sn
      if {$sn > 0} {
        lappend moved [list [expr {$sx / $sn}] [expr {$sy / $sn}]]
      } else {
        lappend moved [lindex $centers $k]
      }
      incr k
    }
    if {$moved eq $centers} break
    set centers $moved
  }
  return $centers
}

# reach
# While some point of the rows is farther than the target from every island, the farthest one gets an island of its
# own. The figures reported at the end are taken from every logic cell.
proc farthest {points islands} {
  set worst -1
  set worst_point {}
  foreach point $points {
    lassign $point x y
    set nearest -1
    foreach island $islands {
      set d [expr {abs($x - [lindex $island end-1]) + abs($y - [lindex $island end])}]
      if {$nearest < 0 || $d < $nearest} { set nearest $d }
    }
    if {$nearest > $worst} { set worst $nearest; set worst_point $point }
  }
  return [list $worst $worst_point]
}
# The points to reach are every 2 um along every row rather than the logic cells alone, because later stages put
# repeaters and hold buffers where no logic stood at placement: with the logic cells as points, a repeater of global
# routing lay 41.0 um from the nearest XOR2.
set step [ord::microns_to_dbu 2.0]
set coarse [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {(([$box yMin] + [$box yMax]) / 2 / $step) * $step + $step / 2}]
  for {set x [expr {([$box xMin] / $step) * $step + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
    dict set coarse $x,$y 1
  }
}
set coarse [lmap key [dict keys $coarse] { split $key , }]

set named 0
dict for {unit points} $unit_points { incr named [llength $points] }
proc choose_islands {budget} {
  global unit_points named coarse reach_target_um
  set islands {}
  set lines {}
  foreach unit [lsort [dict keys $unit_points]] {
    set points [dict get $unit_points $unit]
    set count [expr {int(round(double($budget) * [llength $points] / $named))}]
    if {$count == 0 && [llength $points] >= 100} { set count 1 }
    if {$count == 0} continue
    set index 0
    foreach c [kmeans $points $count] {
      lappend islands [list [string map {. _} $unit]_$index {*}$c]
      incr index
    }
    lappend lines [format "spares: %s, %d named cells, %d islands" $unit [llength $points] $count]
  }
  set added 0
  while 1 {
    lassign [farthest $coarse $islands] worst point
    if {[um $worst] <= $reach_target_um} break
    lappend islands [list reach_$added {*}$point]
    lappend lines [format "spares: island reach_%d at (%.1f, %.1f) um, %.1f um from the nearest island" $added \
      [um [lindex $point 0]] [um [lindex $point 1]] [um $worst]]
    incr added
  }
  return [list $islands $lines]
}
# The units' share of islands shrinks until the islands with those added for reach are within 10% of the budget.
for {set units_budget $island_budget} {$units_budget > 0} {incr units_budget -1} {
  lassign [choose_islands $units_budget] islands lines
  puts "spares: $units_budget islands by unit give [llength $islands] in all"
  if {[llength $islands] <= 1.10 * $island_budget} break
}
foreach line $lines { puts $line }

# spare cells
# The cells of an island start at its centre and are legalised to the nearest free sites, with every other cell held
# in place.
set spares {}
foreach island $islands {
  lassign $island label x y
  set serial 0
  dict for {name count} $island_mix {
    set master [$db findMaster $name]
    set kind [lindex [split $name _] 0]
    for {set i 0} {$i < $count} {incr i} {
      set cell_name spare_${label}_${kind}_$i
      set inst [odb::dbInst_create $block $master $cell_name]
      set tie [odb::dbInst_create $block $tie_master spare_${label}_tie_${kind}_$i]
      set net [odb::dbNet_create $block spare_${label}_${kind}_${i}_low]
      [$tie findITerm L] connect $net
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} { $iterm connect $net }
      }
      foreach cell [list $inst $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      lappend spares $inst $tie
    }
  }
}
global_connect

set held {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend held $inst
    $inst setPlacementStatus FIRM
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
foreach inst $spares { $inst setPlacementStatus FIRM }
check_placement -verbose

# Sizing, buffering, timing repair and the ECO stage's swaps leave the spares and their tie nets alone. The scan,
# clock gate and clock tree steps skip every spare_* cell by name.
set spare_nets {}
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set spare_nets [$net getName] $net }
  }
}
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]
if {[dict size $spare_nets] != [llength [get_nets spare_*]]} { error "spare nets are not all named spare_*" }

# reach after legalisation, for each kind
set report [open $reports/3_spares.rpt w]
set spare_area 0
foreach inst $spares {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
}
set spare_area_um2 [expr {$spare_area / double([$block getDbUnitsPerMicron]) ** 2}]
set summary [format "spares: %d islands, %d cells with their ties, %.2f um2, %.2f%% of %.1f um2 of standard cells" \
  [llength $islands] [llength $spares] $spare_area_um2 [expr {100.0 * $spare_area_um2 / $standard_area_um2}] \
  $standard_area_um2]
puts $summary
puts $report $summary
set over {}
dict for {name count} $island_mix {
  set places {}
  foreach inst $spares {
    if {[[$inst getMaster] getName] eq $name} { lappend places [concat [list [$inst getName]] [center $inst]] }
  }
  lassign [farthest $logic $places] worst point
  set line [format "spares: %s, %d cells, farthest logic cell %.1f um from the nearest, at (%.1f, %.1f) um" \
    $name [llength $places] [um $worst] [um [lindex $point 0]] [um [lindex $point 1]]]
  puts $line
  puts $report $line
  if {[um $worst] > $reach_limit_um} { lappend over $name }
}
puts $report "island centres (um):"
foreach island $islands {
  lassign $island label x y
  puts $report [format "  %s %.1f %.1f" $label [um $x] [um $y]]
}
close $report
if {[llength $over]} {
  error "spares: [join $over {, }] out of reach of some logic cell by more than $reach_limit_um um"
}

write_db $build/3_1_spares.odb

save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/3_spares.png
