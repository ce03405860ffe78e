# Layout figures of the integration notes, written from the final database into doc/integration.rst

set database [expr {[info exists ::env(PIN_TABLE_DB)] ? $::env(PIN_TABLE_DB) : "build/flow/6_final.odb"}]
set chains_file [expr {[info exists ::env(PIN_TABLE_CHAINS)] ? $::env(PIN_TABLE_CHAINS) : "build/flow/scan_chains.txt"}]
set handoff [expr {[info exists ::env(PIN_TABLE_HANDOFF)] ? $::env(PIN_TABLE_HANDOFF) : "build/handoff"}]
set handoff_work [expr {[info exists ::env(PIN_TABLE_HANDOFF_WORK)] ? $::env(PIN_TABLE_HANDOFF_WORK) : \
  "build/handoff_work"}]
set signoff_report [expr {[info exists ::env(PIN_TABLE_SIGNOFF)] ? $::env(PIN_TABLE_SIGNOFF) : \
  "build/signoff-full/npe_slice/report.json"}]
set doc [expr {[info exists ::env(PIN_TABLE_DOC)] ? $::env(PIN_TABLE_DOC) : "doc/integration.rst"}]

proc fail {text} {
  puts "FAIL pin table: $text"
  exit 1
}
proc read_file {path} {
  if {![file exists $path]} { fail "$path is missing" }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}
proc um {value} { format %.2f [ord::dbu_to_microns $value] }

set database_sha [lindex [exec sha256sum $database] 0]
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# sources of the same database
# The Liberty views and the sign-off figures are taken only when their run names this database's hash.
set manifest [read_file $handoff/manifest.txt]
if {![regexp {\(sha256 ([0-9a-f]{64})\)} $manifest -> handoff_sha] || $handoff_sha ne $database_sha} {
  fail "$handoff/manifest.txt does not name $database ($database_sha)"
}
foreach name {npe_slice_slow.lib npe_slice_fast.lib npe_slice_shift.sdc} {
  set view $handoff/$name
  if {![regexp "[string map {. \\.} $name] +\\d+ +(\[0-9a-f\]{64})" $manifest -> listed]
      || $listed ne [lindex [exec sha256sum $view] 0]} {
    fail "$view differs from the one listed in $handoff/manifest.txt"
  }
}
set report [read_file $signoff_report]
if {[string first "\"$database_sha\"" $report] < 0} {
  fail "$signoff_report read no file with the sha256 of $database"
}

# outline
set lines {}
lappend lines ".. list-table::" "   :header-rows: 1" ""
lappend lines "   * - Box" "     - Width (um)" "     - Height (um)" "     - Lower left (um)"
foreach {name box} [list Die $die Core $core] {
  lappend lines "   * - $name" "     - [um [$box dx]]" "     - [um [$box dy]]" \
    "     - ([um [$box xMin]], [um [$box yMin]])"
}
lappend lines ""
set outline_lines $lines

# signal pins by bus
# Each bus is one row with the span of its pins' centres along the edge, in order of the edge and position.
set groups [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} { fail "[$bterm getName] has [llength $pins] pins, one expected" }
  set boxes [[lindex $pins 0] getBoxes]
  if {[llength $boxes] != 1} { fail "[$bterm getName] has [llength $boxes] shapes, one expected" }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  if {[$box yMax] == [$die yMax]} {
    set edge north
    set along [expr {([$box xMin] + [$box xMax]) / 2}]
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set along [expr {([$box xMin] + [$box xMax]) / 2}]
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set along [expr {([$box yMin] + [$box yMax]) / 2}]
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
    set along [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    fail "[$bterm getName] is not on the outline"
  }
  set name [$bterm getName]
  set bus [regsub {\[\d+\]$} $name ""]
  regexp {\[(\d+)\]$} $name -> bit
  set key [list $bus $edge $layer [string tolower [$bterm getIoType]]]
  dict lappend groups $key [list $along [expr {[info exists bit] ? $bit : ""}]]
  unset -nocomplain bit
}

set rows {}
dict for {key pins} $groups {
  lassign $key bus edge layer direction
  set positions [lsort -real [lmap pin $pins {lindex $pin 0}]]
  set bits [lsort -integer [lsearch -all -inline -not [lmap pin $pins {lindex $pin 1}] {}]]
  set name $bus
  if {[llength $bits] == 1} {
    set name "$bus\[[lindex $bits 0]\]"
  } elseif {[llength $bits]} {
    set name "$bus\[[lindex $bits end]:[lindex $bits 0]\]"
  }
  set first [um [lindex $positions 0]]
  set last [um [lindex $positions end]]
  set axis [expr {$edge in {north south} ? "x" : "y"}]
  set span [expr {$first eq $last ? "$axis = $first" : "$axis = $first to $last"}]
  set order [lsearch {north south east west} $edge]
  lappend rows [list $order [lindex $positions 0] $name $direction $layer $edge $span [llength $pins]]
}
set lines {}
lappend lines ".. list-table::" "   :header-rows: 1" ""
lappend lines "   * - Pins" "     - Direction" "     - Layer" "     - Edge" "     - Position of the pin centres (um)" \
  "     - Count"
foreach row [lsort -index 0 -integer [lsort -index 1 -real $rows]] {
  lassign $row order along name direction layer edge span count
  lappend lines "   * - ``$name``" "     - $direction" "     - $layer" "     - $edge" "     - $span" "     - $count"
}
lappend lines ""
set pin_lines $lines

# supply straps
set lines {}
lappend lines ".. list-table::" "   :header-rows: 1" ""
lappend lines "   * - Net" "     - Layer" "     - Straps" "     - Width (um)" "     - Centres, x (um)" "     - Pitch (um)" \
  "     - Extent, y (um)"
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} { fail "no $net pin" }
  set centres {}
  set layers {}
  set widths {}
  set extents {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
      lappend widths [um [$box getDX]]
      lappend extents "[um [$box yMin]] to [um [$box yMax]]"
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set centres [lsort -integer $centres]
  set pitches [lsort -unique [lmap a [lrange $centres 0 end-1] b [lrange $centres 1 end] {um [expr {$b - $a}]}]]
  set pitch [expr {[llength $pitches] == 1 ? [lindex $pitches 0] : "[lindex $pitches 0] to [lindex $pitches end]"}]
  lappend lines "   * - $net" "     - [join [lsort -unique $layers] {, }]" "     - [llength $centres]" \
    "     - [join [lsort -unique $widths] {, }]" "     - [um [lindex $centres 0]] to [um [lindex $centres end]]" \
    "     - $pitch" "     - [join [lsort -unique $extents] {, }]"
}
lappend lines ""
set supply_lines $lines

# scan chains
# The chain file comes from the clock-tree stage. Every flop it names must still be in this database, and a
# chain's clock is the port that its flops' clock pins trace back to.
proc clock_port {net} {
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}
set shift_periods [dict create]
foreach {-> clock period} [regexp -all -inline -line {^create_clock -name (\w+) -period ([\d.]+) } \
    [read_file $handoff/npe_slice_shift.sdc]] {
  dict set shift_periods $clock $period
}
set chain_text [string trim [read_file $chains_file]]
set lines {}
lappend lines ".. list-table::" "   :header-rows: 1" ""
lappend lines "   * - Chain" "     - Flops" "     - Clock" "     - Pins" "     - Load time at the shift SDC's period (us)"
set chain 0
foreach chain_line [split $chain_text "\n"] {
  set clocks {}
  foreach name $chain_line {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map [list {[} {\[} {]} {\]}] $name]] }
    if {$inst eq "NULL"} { fail "$name of chain $chain in $chains_file is not in $database" }
    lappend clocks [clock_port [[$inst findITerm CLK] getNet]]
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1 || [lindex $clocks 0] eq ""} { fail "chain $chain has the clocks {$clocks}" }
  if {![dict exists $shift_periods [lindex $clocks 0]]} {
    fail "no clock [lindex $clocks 0] in $handoff/npe_slice_shift.sdc"
  }
  set load [expr {[llength $chain_line] * [dict get $shift_periods [lindex $clocks 0]] / 1e6}]
  lappend lines "   * - $chain" "     - [llength $chain_line]" "     - ``[lindex $clocks 0]``" \
    "     - ``scan_in\[$chain\]`` to ``scan_out\[$chain\]``" "     - [format %.2f $load]"
  incr chain
}
if {$chain != 8} { fail "$chains_file holds $chain chains, 8 expected" }
lappend lines ""
set chain_lines $lines

# clock pins
# Capacitance and the clock tree paths come from the hand-off Liberty, from an ideal edge at the pin. The mean
# register arrival comes from the sign-off run's port skew check, with the sign-off's driver at the pin.
proc liberty_clock {text clock} {
  set first [string first "pin(\"$clock\")" $text]
  set last [string first "    pin(" $text [expr {$first + 1}]]
  set arcs [string range $text $first [expr {$last < 0 ? "end" : $last - 1}]]
  if {$first < 0 || ![regexp {clock : true;\s*capacitance : ([\d.]+);} $arcs -> capacitance]} {
    fail "no clock pin $clock in a hand-off Liberty view"
  }
  set paths {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern {timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\("([\d.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([\d.]+)"\);}
    if {![regexp [string map [list TYPE $type] $pattern] $arcs -> rise fall]} {
      fail "no $type on $clock in a hand-off Liberty view"
    }
    lappend paths [expr {min($rise, $fall)}] [expr {max($rise, $fall)}]
  }
  return [list $capacitance {*}$paths]
}
# Figures from the hand-off steps (flow/handoff/clock_edges.tcl and clock_to_output.tcl) are taken only when every
# file that the step read is the one listed in the hand-off manifest. Each returns its lines of figures.
proc handoff_figures {manifest path} {
  set text [read_file $path]
  set figures {}
  set files 0
  foreach line [split [string trim $text] \n] {
    if {[regexp {^# read (\S+) sha256 ([0-9a-f]{64})$} $line -> name sha]} {
      if {![regexp "\n[string map {. \\.} $name] +\\d+ +(\[0-9a-f\]{64})" $manifest -> listed] || $listed ne $sha} {
        fail "$path read a $name that is not the one in the hand-off manifest"
      }
      incr files
    } elseif {![string match "#*" $line]} {
      lappend figures $line
    }
  }
  if {$files != 3} { fail "$path names $files files read, 3 expected" }
  return $figures
}
proc clock_edges {manifest path} {
  set edges [dict create]
  foreach line [handoff_figures $manifest $path] {
    if {![regexp {^(\w+) +(rise|fall) +([\d.]+)$} $line -> clock edge slew]} { fail "$path: unread line '$line'" }
    dict set edges $clock $edge $slew
  }
  return $edges
}
proc mean_arrival {report corner clock} {
  set pattern {"name": "port_skew/func/CORNER/CLOCK",\s*"status": "\w+",\s*"text": "[^"]*, mean ([\d.]+);}
  if {![regexp [string map [list CORNER $corner CLOCK $clock] $pattern] $report -> mean]} {
    fail "no port skew of $clock at $corner in the sign-off report"
  }
  return [format %.0f [expr {1000 * $mean}]]
}
set lines {}
lappend lines ".. list-table::" "   :header-rows: 1" ""
lappend lines "   * - Clock pin" "     - Corner" "     - Pin capacitance (fF)" "     - Clock tree path, earliest to latest (ps)" \
  "     - Mean register arrival (ps)" "     - Edge with the sign-off driver, rise and fall (ps)"
foreach {corner process} {slow SS fast FF} {
  set edges($corner) [clock_edges $manifest $handoff_work/clock_edges_$corner.txt]
}
foreach clock {core_clk ring_clk} {
  foreach {corner process} {slow SS fast FF} {
    lassign [liberty_clock [read_file $handoff/npe_slice_$corner.lib] $clock] capacitance min_low min_high max_low max_high
    if {![dict exists $edges($corner) $clock rise] || ![dict exists $edges($corner) $clock fall]} {
      fail "no edge of $clock at $corner in $handoff_work/clock_edges_$corner.txt"
    }
    lappend lines "   * - ``$clock``" "     - $process" "     - [format %.1f $capacitance]" \
      "     - [format %.0f $min_low] to [format %.0f $max_high]" "     - [mean_arrival $report $process $clock]" \
      "     - [format %.0f [dict get $edges($corner) $clock rise]], [format %.0f [dict get $edges($corner) $clock fall]]"
  }
}
lappend lines ""
set clock_lines $lines

# clock-to-output at FF
# One row a bus: the earliest and the latest path over its pins, and the largest spread at one pin. The Liberty
# model's arc is the latest path.
set buses [dict create]
set spreads {}
foreach line [handoff_figures $manifest $handoff_work/clock_to_output_fast.txt] {
  if {![regexp {^(\S+) +([\d.]+) +([\d.]+)$} $line -> port earliest latest]} {
    fail "$handoff_work/clock_to_output_fast.txt: unread line '$line'"
  }
  set bus [regsub {\[\d+\]$} $port ""]
  set spread [expr {$latest - $earliest}]
  lappend spreads $spread
  if {![dict exists $buses $bus]} {
    dict set buses $bus [list 0 $earliest $latest 0 $port]
  }
  lassign [dict get $buses $bus] count low high widest widest_port
  if {$spread > $widest} {
    set widest $spread
    set widest_port $port
  }
  dict set buses $bus [list [incr count] [expr {min($low, $earliest)}] [expr {max($high, $latest)}] $widest $widest_port]
}
if {[dict size $buses] == 0} { fail "no clock-to-output figures" }
set spreads [lsort -real $spreads]
set middle [expr {[llength $spreads] / 2}]
set median [expr {[llength $spreads] % 2 ? [lindex $spreads $middle] :
  ([lindex $spreads $middle - 1] + [lindex $spreads $middle]) / 2.0}]
set lines {}
lappend lines ".. list-table::" "   :header-rows: 1" ""
lappend lines "   * - Pins" "     - Count" "     - Earliest (ps)" "     - Latest (ps)" \
  "     - Largest spread at one pin (ps)"
foreach bus [lsort -dictionary [dict keys $buses]] {
  lassign [dict get $buses $bus] count low high widest widest_port
  lappend lines "   * - ``$bus``" "     - $count" "     - [format %.0f $low]" "     - [format %.0f $high]" \
    "     - [format %.0f $widest] (``$widest_port``)"
}
lappend lines "" "The median spread over the [llength $spreads] output pins is [format %.1f $median] ps." ""
set output_lines $lines

# port slack
# The flow's final timing session on the database and the hand-off SPEF wrote each port's worst slack for the SDC
# read-back, which matched it group by group within 1 ps. One row a bus, functional mode.
proc flow_figures {path database database_sha manifest} {
  set figures [dict create]
  set reads 0
  foreach line [split [string trim [read_file $path]] \n] {
    lassign $line kind name value
    switch $kind {
      read {
        if {$name eq [file tail $database]} {
          if {$value ne $database_sha} { fail "$path is not from $database" }
        } elseif {![regexp "\n[string map {. \\.} $name] +\\d+ +(\[0-9a-f\]{64})" $manifest -> listed]
            || $listed ne $value} {
          fail "$path read a $name that is not the one in the hand-off manifest"
        }
        incr reads
      }
      port { dict set figures $name $value }
      group - endpoint {}
      default { fail "$path: unread line '$line'" }
    }
  }
  if {$reads != 3} { fail "$path names $reads files read, 3 expected" }
  if {![dict size $figures]} { fail "$path holds no port figures" }
  return $figures
}
set setup_figures [flow_figures $handoff_work/sdc/flow_func_slow.txt $database $database_sha $manifest]
set hold_figures [flow_figures $handoff_work/sdc/flow_func_fast.txt $database $database_sha $manifest]
set buses [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND CLOCK}} continue
  set port [$bterm getName]
  if {$port in {core_clk ring_clk}} continue
  set bus [regsub {\[\d+\]$} $port ""]
  if {![dict exists $buses $bus]} {
    dict set buses $bus [dict create direction [string tolower [$bterm getIoType]] count 0 setup {} hold {}]
  }
  dict set buses $bus count [expr {[dict get $buses $bus count] + 1}]
  foreach {side figures} [list setup $setup_figures hold $hold_figures] {
    if {![dict exists $figures $port]} { fail "no $side figure for $port" }
    set value [dict get $figures $port]
    if {$value in {none constant}} continue
    if {![string is double -strict $value]} { fail "$port: unread $side figure '$value'" }
    set worst [dict get $buses $bus $side]
    if {$worst eq "" || $value < [lindex $worst 0]} { dict set buses $bus $side [list $value $port] }
  }
}
proc worst_cell {worst count} {
  if {$worst eq ""} { return "no timed path" }
  lassign $worst value port
  return [expr {$count > 1 ? "[format %.1f $value] (``$port``)" : [format %.1f $value]}]
}
set lines {}
lappend lines "Functional mode, from the flow's final timing session on the database and the hand-off SPEF, which the" \
  "SDC read-back of ``make handoff`` compares with its own, port group by port group, within 1 ps." ""
lappend lines ".. list-table::" "   :header-rows: 1" ""
lappend lines "   * - Pins" "     - Direction" "     - Count" "     - Worst setup slack at SS (ps)" \
  "     - Worst hold slack at FF (ps)"
foreach bus [lsort -dictionary [dict keys $buses]] {
  lappend lines "   * - ``$bus``" "     - [dict get $buses $bus direction]" "     - [dict get $buses $bus count]" \
    "     - [worst_cell [dict get $buses $bus setup] [dict get $buses $bus count]]" \
    "     - [worst_cell [dict get $buses $bus hold] [dict get $buses $bus count]]"
}
lappend lines ""
set port_lines $lines

# static IR drop
set lines {}
lappend lines ".. list-table::" "   :header-rows: 1" ""
lappend lines "   * - Rail" "     - Worst drop" "     - Limit" "     - Left for the chip's grid up to the M9 straps"
foreach net {VDD VSS} {
  set pattern {"name": "drop/NET",\s*"status": "\w+",\s*"text": "([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at}
  if {![regexp [string map [list NET $net] $pattern] $report -> percent limit millivolts]} {
    fail "no IR drop of $net in the sign-off report"
  }
  set left [expr {$limit - $percent}]
  lappend lines "   * - $net" "     - [format %.2f $percent]% ([format %.2f $millivolts] mV)" \
    "     - $limit% for the slice and the chip together" \
    "     - [format %.2f $left]% ([format %.1f [expr {$millivolts * $left / $percent}]] mV)"
}
lappend lines ""
set drop_lines $lines

# document
# Only the text between the two marker comments is replaced.
set begin ".. pin_table.tcl begins"
set end ".. pin_table.tcl ends"
set text [read_file $doc]
set first [string first $begin $text]
set last [string first $end $text]
if {$first < 0 || $last < $first} { fail "$doc has no '$begin' and '$end' markers" }

set part [list $begin "" \
  "This part is generated by ``scripts/pin_table.tcl`` from ``$database``" \
  "(sha256 ``[string range $database_sha 0 15]...``), its hand-off views in ``$handoff``, the figures that" \
  "``flow/handoff/clock_edges.tcl`` and ``clock_to_output.tcl`` read from those views, the flow's port slack" \
  "for the SDC read-back, and the sign-off report ``$signoff_report``." \
  "Rerun the script after a rebuild rather than editing it." ""]
foreach {title body} [list Outline $outline_lines "Signal pins" $pin_lines "Supply pins" $supply_lines \
    "Clock pins" $clock_lines "Port slack" $port_lines "Clock-to-output at FF" $output_lines "Scan chains" $chain_lines \
    "Static IR drop" $drop_lines] {
  lappend part $title [string repeat ~ [string length $title]] "" {*}$body
}
set text "[string range $text 0 [expr {$first - 1}]][join $part \n]\n$end[string range $text [expr {$last + [string length $end]}] end]"
set file [open $doc.new w]
puts -nonewline $file $text
close $file
file rename -force $doc.new $doc
puts "PASS pin table: $doc from $database ($database_sha)"
