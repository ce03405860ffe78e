# Floorplan and scan check of a placed or later npe_slice database

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/3_place.odb"}]
set self_test [expr {[info exists ::env(CHECK_SELF_TEST)] && $::env(CHECK_SELF_TEST) ne "0"}]
set every_check [expr {[info exists ::env(CHECK_NO_NA)] && $::env(CHECK_NO_NA) ne "0"}]

read_db $database
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]

proc um {dbu} { ord::dbu_to_microns $dbu }
proc dbu {um} { ord::microns_to_dbu $um }

# open misses
# Rows of signoff/pending whose key has no colon belong to the project's own checks.
set pending [dict create]
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*#} $line] || ![regexp {^\s*(\S+)\s+(.*\S)\s*$} $line -> key reason]} continue
    if {[string first : $key] < 0} { dict set pending $key $reason }
  }
  close $file
}

set results {}
proc report {key status figure problems} {
  global results
  set text "$key: $figure"
  if {[llength $problems]} {
    append text ", problems ([llength $problems]): [join [lrange $problems 0 4] {; }]"
    if {[llength $problems] > 5} { append text "; ..." }
  }
  lappend results [list $key $status $text $problems]
}
proc verdict {key figure problems} {
  report $key [expr {[llength $problems] ? "FAIL" : "PASS"}] $figure $problems
}

# damage for the self-test
# A pin moves to the wrong edge, a bank turns, a flop loses scan_en, a signal gets an M8 shape, a tap moves beside
# a bank and signals may use M9, and each of these must fail its own check. The scan damages take logic flops, not
# the spare flops, which are dont-touch and judged by the spare check.
set expected {}
if {$self_test} {
  set moved [$block findBTerm {in_tdata[0]}]
  set layer [$tech findLayer M6]
  foreach bpin [$moved getBPins] { odb::dbBPin_destroy $bpin }
  set die [$block getDieArea]
  set bpin [odb::dbBPin_create $moved]
  odb::dbBox_create $bpin $layer [expr {[$die xMax] - 70}] [dbu 40.0] [$die xMax] [expr {[dbu 40.0] + 32}]
  $bpin setPlacementStatus PLACED
  lappend expected floorplan_pins {in_tdata[0]}

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} { set turned $inst; break }
  }
  $turned setPlacementStatus PLACED
  $turned setOrient R90
  $turned setPlacementStatus FIRM
  lappend expected floorplan_macros [$turned getName]

  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} { set unscanned $inst; break }
  }
  set stray [odb::dbNet_create $block self_test_stray]
  [$unscanned findITerm SE] disconnect
  [$unscanned findITerm SE] connect $stray
  lappend expected floorplan_scan_enable [$unscanned getName]

  set victim [[$unscanned findITerm D] getNet]
  set wire [odb::dbSWire_create $victim ROUTED]
  odb::dbSBox_create $wire [$tech findLayer M8] [dbu 20.0] [dbu 20.0] [dbu 30.0] [dbu 21.0] STRIPE
  lappend expected floorplan_power_straps [$victim getName]

  foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} { set tap $inst; break }
  }
  set status [$tap getPlacementStatus]
  $tap setPlacementStatus PLACED
  $tap setLocation [expr {[[$turned getBBox] xMax] + [dbu 1.0]}] [[$turned getBBox] yMin]
  $tap setPlacementStatus $status
  lappend expected floorplan_keepouts [$tap getName]

  $block setMaxRoutingLayer [[$tech findLayer M9] getRoutingLevel]
  lappend expected floorplan_routing_layers M9

  # A spare gate's input moves from its tie cell to a logic net, and a spare flop leaves its fixed place.
  foreach inst [$block getInsts] {
    if {[string match spare_*_NAND2x1_* [$inst getName]] && ![string match *_tie_* [$inst getName]]} { set loose $inst; break }
  }
  if {[info exists loose]} {
    $loose setDoNotTouch 0
    [[$loose findITerm A] getNet] setDoNotTouch 0
    [$loose findITerm A] disconnect
    [$loose findITerm A] connect $victim
    lappend expected floorplan_spares [$loose getName]
  }
  foreach inst [$block getInsts] {
    if {[string match spare_*_SDFHx1_* [$inst getName]] && ![string match *_tie_* [$inst getName]]} { set moved_spare $inst; break }
  }
  if {[info exists moved_spare]} {
    $moved_spare setPlacementStatus PLACED
    lappend expected floorplan_spares [$moved_spare getName]
  }

  # Stitched chains also lose one link.
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [$inst isDoNotTouch]
        || [[$inst findITerm SI] getNet] eq "NULL"} continue
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $stray
    lappend expected floorplan_scan_chains [$inst getName]
    break
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]

# outline
# The die is five times as wide as tall, and the core lies inside it.
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
set problems {}
if {abs($aspect - 5.0) > 0.05} { lappend problems [format "aspect %.3f, not 5 within 1%%" $aspect] }
if {[$core dx] <= 0 || [$core dy] <= 0 || [$core xMin] < [$die xMin] || [$core yMin] < [$die yMin]
    || [$core xMax] > [$die xMax] || [$core yMax] > [$die yMax]} {
  lappend problems "core not inside the die"
}
verdict floorplan_outline [format "die %.2f x %.2f um (aspect %.3f), core %.2f x %.2f um" $die_width $die_height \
  $aspect [um [$core dx]] [um [$core dy]]] $problems

# utilization
# Every placed cell counts, taps and port buffers too, but not the fill and decap cells of a routed database, nor the
# spare cells and their ties, whose area is given beside it. The target is the specification's starting 52%.
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_size [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_size}]
set problems {}
if {abs($utilization - 52.0) > 2.0} { lappend problems [format "%.1f%% is not within 2 points of 52%%" $utilization] }
set with_spares [expr {100.0 * ($cell_area + $macro_area + $spare_area) / $core_size}]
verdict floorplan_utilization [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2; %.1f%% with %.0f um2 of\
  spare cells)" $utilization $cell_area $macro_area $core_size $with_spares $spare_area] $problems

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# keep-outs
# Rows and cells stay 3.24 um beside each macro and 1.08 um above and below it. Cells that are not yet on their
# rows (global placement) still overlap macros and halos, and are judged once every movable cell is legal.
set halo_x [dbu 3.24]
set halo_y [dbu 1.08]
set keepouts {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend keepouts [list [$macro getName] [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
proc overlaps {box keepout} {
  lassign $keepout name x0 y0 x1 y1
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}
set problems {}
set row_count 0
foreach row [$block getRows] {
  incr row_count
  foreach keepout $keepouts {
    if {[overlaps [$row getBBox] $keepout]} { lappend problems "row [$row getName] in the keep-out of [lindex $keepout 0]" }
  }
}
set site [[lindex [$block getRows] 0] getSite]
set off_site {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed] || ![$inst isPlaced]} continue
  lassign [$inst getOrigin] x y
  if {($x - [$core xMin]) % [$site getWidth] || ($y - [$core yMin]) % [$site getHeight]} { lappend off_site $inst }
}
set cell_count 0
set waiting 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  incr cell_count
  foreach keepout $keepouts {
    if {![overlaps [$inst getBBox] $keepout]} continue
    if {[llength $off_site] && ![$inst isFixed]} {
      incr waiting
    } else {
      lappend problems "[$inst getName] in the keep-out of [lindex $keepout 0]"
    }
  }
}
set figure "$cell_count cells and $row_count rows against [llength $keepouts] macro keep-outs"
if {[llength $off_site]} {
  append figure ", [llength $off_site] movable cells not yet legal ($waiting over a keep-out, left to detailed placement)"
}
verdict floorplan_keepouts $figure $problems

# macro placement
# Three table banks stand upright on the south core edge, mirrored so that their pins face east, and the
# exception queue sits in the north-east corner with its pins facing west.
proc pins_on_edge {inst edge} {
  set box [$inst getBBox]
  set tolerance [dbu 0.05]
  set away {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    switch $edge {
      east { set off [expr {[$box xMax] - [$pin xMax]}] }
      west { set off [expr {[$pin xMin] - [$box xMin]}] }
    }
    if {$off > $tolerance} { lappend away [[$iterm getMTerm] getName] }
  }
  return $away
}
set problems {}
set banks {}
set queues {}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED}} { lappend problems "$name is [$macro getPlacementStatus]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name outside the core"
  }
  switch [[$macro getMaster] getName] {
    fakeram_256x128 {
      lappend banks $name
      if {[$macro getOrient] ne "MY" || [$box getDY] <= [$box getDX]} {
        lappend problems "$name is [$macro getOrient], not upright at MY"
      }
      if {[$box yMin] != [$core yMin]} { lappend problems "$name not flush with the south core edge" }
      set away [pins_on_edge $macro east]
      if {[llength $away]} { lappend problems "$name has [llength $away] pins off its east edge" }
    }
    fakeram7_64x256 {
      lappend queues $name
      if {[$macro getOrient] ne "R0"} { lappend problems "$name is [$macro getOrient], not R0" }
      if {[$box xMax] != [$core xMax] || [$box yMax] != [$core yMax]} {
        lappend problems "$name not flush in the north-east core corner"
      }
      set away [pins_on_edge $macro west]
      if {[llength $away]} { lappend problems "$name has [llength $away] pins off its west edge" }
    }
    default { lappend problems "$name is an unexpected macro [[$macro getMaster] getName]" }
  }
}
if {[llength $banks] != 3} { lappend problems "[llength $banks] table banks instead of 3" }
if {[llength $queues] != 1} { lappend problems "[llength $queues] queue macros instead of 1" }
verdict floorplan_macros "[llength $banks] banks, [llength $queues] queue" $problems

# pin sides
# Input stream on the north edge over x = 10..190 um, output stream on the south edge over x = 305..360 um,
# everything else on the east edge, and every signal pin on M4 to M7. A pin's position is its centre, as in
# place_pins.
set problems {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  switch -glob $name {
    in_* { set side north; set low 10.0; set high 190.0 }
    out_* { set side south; set low 305.0; set high 360.0 }
    default { set side east; set low 0.0; set high $die_height }
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE"} continue
    set boxes [concat $boxes [$bpin getBoxes]]
  }
  if {![llength $boxes]} {
    lappend problems "$name not placed"
    continue
  }
  incr pin_count
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    if {$layer ni {M4 M5 M6 M7}} { lappend problems "$name on $layer" }
    switch $side {
      north { set on_edge [expr {[$box yMax] == [$die yMax]}]; set at [expr {([$box xMin] + [$box xMax]) / 2}] }
      south { set on_edge [expr {[$box yMin] == [$die yMin]}]; set at [expr {([$box xMin] + [$box xMax]) / 2}] }
      east { set on_edge [expr {[$box xMax] == [$die xMax]}]; set at [expr {([$box yMin] + [$box yMax]) / 2}] }
    }
    if {!$on_edge} {
      lappend problems "$name not on the $side edge"
    } elseif {$at < [dbu $low] || $at > [dbu $high]} {
      lappend problems [format "%s centred at %.3f um, outside %g..%g um" $name [um $at] $low $high]
    }
  }
}
verdict floorplan_pins "$pin_count signal pins" $problems

# scan enable
# Every flop is an SDFH scan flop and every clock gate has its test enable, both on scan_en through buffers only.
set scan_port [$block findBTerm scan_en]
set scan_net [expr {$scan_port eq "NULL" ? "NULL" : [$scan_port getNet]}]
proc root_net {net} {
  # Follows a net back through buffers and inverters and returns the net it starts on and the inversion count.
  set inversions 0
  for {set hops 0} {$hops < 100} {incr hops} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|HB|INV|CKINV)} [$master getName] -> kind]} break
    if {[string match *INV $kind]} { incr inversions }
    set input {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} { set input [$iterm getNet] }
    }
    if {$input eq "" || $input eq "NULL"} break
    set net $input
  }
  list $net $inversions
}
set problems {}
set flops {}
set gate_count 0
set root_cache [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} continue
  if {[regexp {^(ASYNC_DFF|DFF|SDF|DHL|DLL)} $master]} {
    if {![string match SDFH* $master]} {
      lappend problems "[$inst getName] is $master"
      continue
    }
    lappend flops $inst
  } elseif {[string match ICG* $master]} {
    incr gate_count
  } else {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL"} {
    lappend problems "[$inst getName] has SE open"
    continue
  }
  if {![dict exists $root_cache $net]} { dict set root_cache $net [root_net $net] }
  lassign [dict get $root_cache $net] root inversions
  if {$root ne $scan_net || $inversions % 2} { lappend problems "[$inst getName] has SE on [$root getName]" }
}
if {![llength $flops]} { lappend problems "no scan flops" }
if {$scan_net eq "NULL"} { lappend problems "no scan_en net" }
verdict floorplan_scan_enable "[llength $flops] scan flops and $gate_count clock gates" $problems

# scan chains
# Chains run from scan_in[i] to scan_out[i] through buffers only. Chains 0 to 6 hold core_clk flops and chain 7
# ring_clk flops, and no chain ends on the first stage of a synchronizer, which would put a metastable node on
# scan_out.
proc clock_root {net} {
  global clock_cache
  if {[dict exists $clock_cache $net]} { return [dict get $clock_cache $net] }
  set root unknown
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set root [$bterm getName] }
    }
  } else {
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set root [clock_root [[$inst findITerm CLK] getNet]]
    } elseif {[llength $inputs] == 1} {
      set root [clock_root [[lindex $inputs 0] getNet]]
    }
  }
  dict set clock_cache $net $root
  return $root
}
proc scan_loads {net} {
  # Scan inputs and scan_out ports reached from a net through buffers and inverters.
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return $found
}
set stitched 0
foreach flop $flops {
  if {[[$flop findITerm SI] getNet] ne "NULL"} { incr stitched }
}
if {!$stitched} {
  report floorplan_scan_chains N/A "not yet applicable, no SI pin is connected before the chains are stitched" {}
} else {
  set problems {}
  set clock_cache [dict create]
  set on_chain [dict create]
  set synchronizers {}
  foreach flop $flops {
    if {[regexp {(^|\.)first_stage} [$flop getName]]} { lappend synchronizers $flop }
  }
  if {![llength $synchronizers]} { lappend problems "no synchronizer first stage found by name" }
  set lengths {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set clock [expr {$chain < 7 ? "core_clk" : "ring_clk"}]
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend problems "scan_in\[$chain\] missing or open"
      continue
    }
    set net [$port getNet]
    set last ""
    set length 0
    while 1 {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        lappend problems "chain $chain forks or stops after [expr {$last eq {} ? "scan_in\[$chain\]" : [$last getName]}]"
        break
      }
      set load [lindex $loads 0]
      if {[string match *dbBTerm* $load]} {
        if {[$load getName] ne "scan_out\[$chain\]"} { lappend problems "chain $chain ends on [$load getName]" }
        if {$last ne "" && [lsearch -exact $synchronizers $last] >= 0} {
          lappend problems "chain $chain ends on synchronizer stage [$last getName]"
        }
        break
      }
      set flop [$load getInst]
      if {[dict exists $on_chain $flop]} {
        lappend problems "[$flop getName] on chain $chain and chain [dict get $on_chain $flop]"
        break
      }
      dict set on_chain $flop $chain
      incr length
      set flop_clock [clock_root [[$flop findITerm CLK] getNet]]
      if {$flop_clock ne $clock} { lappend problems "[$flop getName] on chain $chain is clocked by $flop_clock" }
      set last $flop
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        lappend problems "chain $chain stops at [$flop getName] with QN open"
        break
      }
    }
    lappend lengths $length
  }
  foreach flop $flops {
    if {![dict exists $on_chain $flop]} { lappend problems "[$flop getName] on no chain" }
  }
  verdict floorplan_scan_chains "8 chains of [join $lengths {, }] flops" $problems
}

# spare cells
# Every spare_* cell but a tie has each input on the net of a spare tie cell (TIELO) that drives nothing else, and
# every output open, so that it neither toggles nor loads a net; spare flops thus have clock, D, SI and SE low. Each
# spare and tie is fixed in place and kept from sizing and buffering (dont-touch), and each tie net too. A spare whose
# output drives a net has been used by a metal-only ECO and is counted apart. Every logic cell must lie within 40 um,
# by Manhattan distance between cell centres, of a free spare of each kind. A database from before the spare stage
# has none, and the check does not apply.
set problems {}
set spare_count 0
set tie_count 0
set used {}
set kinds [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  set master [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] ne "FIRM"} { lappend problems "$name is [$inst getPlacementStatus], not FIRM" }
  if {![$inst isDoNotTouch]} { lappend problems "$name is not dont-touch" }
  if {[string match TIELO* $master]} {
    incr tie_count
    set net [[$inst findITerm L] getNet]
    if {$net eq "NULL" || ![string match spare_* [$net getName]] || ![$net isDoNotTouch]} {
      lappend problems "tie $name does not drive a dont-touch spare net"
      continue
    }
    foreach iterm [$net getITerms] {
      if {![string match spare_* [[$iterm getInst] getName]]} { lappend problems "tie $name drives [[$iterm getInst] getName]" }
    }
    if {[llength [$net getBTerms]]} { lappend problems "tie $name drives a port" }
    continue
  }
  set in_use 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set in_use 1 }
  }
  if {$in_use} {
    lappend used $name
    continue
  }
  incr spare_count
  set box [$inst getBBox]
  dict lappend kinds $master [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]
          || ![string match spare_* [[$driver getInst] getName]]} {
        lappend problems "$name/[[$iterm getMTerm] getName] is not on a spare tie"
      }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend problems "$name/[[$iterm getMTerm] getName] drives [[$iterm getNet] getName]"
    }
  }
}
if {$spare_count + $tie_count + [llength $used] == 0} {
  report floorplan_spares N/A "not yet applicable, the database has no spare cells" {}
} else {
  # Logic cell places are rounded to 1 um here, which moves a distance by at most 1 um.
  set micron [dbu 1.0]
  set points [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set box [$inst getBBox]
    dict set points [expr {([$box xMin] + [$box xMax]) / 2 / $micron}],[expr {([$box yMin] + [$box yMax]) / 2 / $micron}] 1
  }
  set reach {}
  dict for {master places} $kinds {
    set worst 0
    dict for {key -} $points {
      lassign [split $key ,] px py
      set x [expr {$px * $micron + $micron / 2}]
      set y [expr {$py * $micron + $micron / 2}]
      set nearest -1
      foreach place $places {
        set d [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
        if {$nearest < 0 || $d < $nearest} { set nearest $d }
      }
      set worst [expr {max($worst, $nearest)}]
    }
    lappend reach [format "%s %.1f" [lindex [split $master _] 0] [um $worst]]
    if {[um $worst] > 40.0} { lappend problems [format "a logic cell is %.1f um from the nearest free %s" [um $worst] $master] }
  }
  verdict floorplan_spares [format "%d free spare cells, %d in use, %d ties; farthest logic cell from each kind (um): %s" \
    $spare_count [llength $used] $tie_count [join $reach {, }]] $problems
}

# routing layers
# Signals stay on M1 to M7 in the flow's settings and, once routed, in the wires. M8 and M9 carry only VDD and VSS.
set problems {}
set settings {}
set top_level [[$tech findLayer M7] getRoutingLevel]
if {[$block getMaxRoutingLayer] > 0} {
  set bottom [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
  set top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
  lappend settings "database $bottom-$top"
  if {[$block getMaxRoutingLayer] > $top_level} { lappend problems "the database allows signal routing up to $top" }
}
foreach script [lsort [glob -nocomplain flow/*.tcl]] {
  set file [open $script]
  set text [read $file]
  close $file
  foreach line [regexp -all -inline -line {^\s*set_routing_layers\s.*$} $text] {
    foreach {match kind range} [regexp -all -inline {\-(signal|clock)\s+(\S+)} $line] {
      lappend settings "[file tail $script] -$kind $range"
      if {![regexp {^M(\d)-M(\d)$} $range -> bottom top] || $top > 7 || $bottom < 1} {
        lappend problems "[file tail $script] sets -$kind $range"
      }
    }
  }
}
if {![llength $settings]} {
  lappend problems "no set_routing_layers in flow/*.tcl and none in the database"
}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layers {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]} {
      dict set layers [[$decoder getLayer] getName] 1
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      dict set layers [[[$decoder getTechVia] getTopLayer] getName] 1
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      dict set layers [[[$decoder getVia] getTopLayer] getName] 1
    }
  }
  foreach layer {M8 M9 Pad} {
    if {[dict exists $layers $layer]} { lappend problems "[$net getName] routed on $layer" }
  }
}
verdict floorplan_routing_layers "[join $settings {, }], $routed routed signal nets" $problems

# power straps
set problems {}
set straps [dict create]
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M8 M9}} continue
      if {[$net getName] ni {VDD VSS}} {
        lappend problems "[$net getName] has a shape on $layer"
      } else {
        dict incr straps "[$net getName] $layer"
      }
    }
  }
}
foreach net {VDD VSS} {
  foreach layer {M8 M9} {
    if {![dict exists $straps "$net $layer"]} { lappend problems "no $net strap on $layer" }
  }
}
set counts {}
dict for {strap count} $straps { lappend counts "$count $strap" }
verdict floorplan_power_straps [expr {[llength $counts] ? [join $counts {, }] : "no straps on M8 and M9"}] $problems

# verdict
set passed 0
set failed 0
if {$self_test} {
  foreach {key object} $expected {
    set caught 0
    foreach result $results {
      lassign $result name status text problems
      foreach problem $problems {
        if {$name eq $key && $status eq "FAIL" && [string first $object $problem] >= 0} { set caught 1 }
      }
    }
    if {$caught} {
      puts "PASS self-test: $key caught the damage to $object"
      incr passed
    } else {
      puts "FAIL self-test: $key missed the damage to $object"
      incr failed
    }
  }
  foreach result $results {
    lassign $result key status
    if {$status eq "N/A" && $every_check} {
      puts "FAIL self-test: $key does not apply to this database, so its damage was not tried"
      incr failed
    }
  }
} else {
  set open 0
  set skipped 0
  foreach result $results {
    lassign $result key status text
    if {$status eq "FAIL" && [dict exists $pending $key]} {
      puts "OPEN $text (listed in signoff/pending)"
      incr open
      continue
    }
    if {$status eq "PASS" && [dict exists $pending $key]} {
      puts "FAIL $text, but signoff/pending still lists it"
      incr failed
      continue
    }
    if {$status eq "N/A" && $every_check} {
      puts "FAIL $text, but every check must apply to this database"
      incr failed
      continue
    }
    puts "$status $text"
    switch $status {
      PASS { incr passed }
      FAIL { incr failed }
      N/A { incr skipped }
    }
  }
  dict for {key reason} $pending {
    if {[string match floorplan_* $key] && [lsearch -index 0 $results $key] < 0} {
      puts "FAIL signoff/pending lists $key, which no check has"
      incr failed
    }
  }
  puts "$open open, $skipped not applicable"
}
puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
