# Hand-off views of npe_slice against the routed database

set views $::env(HANDOFF_DIR)
set corners {slow fast}
set failures 0

proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

# files
set files {npe_slice.lef npe_slice.v npe_slice_pg.v npe_slice.gds npe_slice_func.sdc npe_slice_shift.sdc}
foreach corner $corners {
  lappend files npe_slice_$corner.lib npe_slice_$corner.spef
}
foreach name $files {
  if {![file exists $views/$name] || [file size $views/$name] == 0} {
    fail "$views/$name is missing or empty"
  }
}
if {$failures} {
  puts "handoff check: $failures failures"
  exit 1
}

# copies
foreach {copy source} [list npe_slice.gds $::env(HANDOFF_GDS) npe_slice_func.sdc constraints/func.sdc \
                            npe_slice_shift.sdc constraints/shift.sdc] {
  if {[catch {exec cmp -s $views/$copy $source}]} { fail "$copy differs from $source" }
}

# ports of the database
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set signal_ports {}
set port_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ni {POWER GROUND}} { lappend signal_ports $name }
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
  }
  dict set port_layers $name [lsort -unique $layers]
}
set all_ports [lsort [dict keys $port_layers]]
set signal_ports [lsort $signal_ports]

# abstract
# Each pin must sit on the layers of its port in the layout, and M1 to M7 must be blocked over the whole core.
read_lef $views/npe_slice.lef
set master [[ord::get_db] findMaster npe_slice]
if {$master eq "NULL"} {
  fail "npe_slice.lef holds no macro npe_slice"
} else {
  if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    fail "npe_slice.lef: size [$master getWidth] by [$master getHeight], die [$die dx] by [$die dy] (nm)"
  }
  set pins {}
  foreach mterm [$master getMTerms] {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] { lappend layers [[$box getTechLayer] getName] }
    }
    dict set pins [$mterm getName] [lsort -unique $layers]
  }
  if {[lsort [dict keys $pins]] ne $all_ports} {
    fail "npe_slice.lef: [dict size $pins] pins against [llength $all_ports] ports in the database"
  }
  set misplaced 0
  dict for {name layers} $port_layers {
    if {![dict exists $pins $name] || [dict get $pins $name] ne $layers} { incr misplaced }
  }
  if {$misplaced} { fail "npe_slice.lef: $misplaced pins missing or on other layers than their ports" }

  set blocked {}
  foreach box [$master getObstructions] {
    if {[$box xMin] <= [$core xMin] && [$box yMin] <= [$core yMin] &&
        [$box xMax] >= [$core xMax] && [$box yMax] >= [$core yMax]} {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $blocked} { fail "npe_slice.lef: $layer is not blocked over the core" }
  }
  puts "abstract: [dict size $pins] pins, core blocked on [lsort -unique $blocked]"
}

# netlists
foreach {name expected} [list npe_slice.v $signal_ports npe_slice_pg.v $all_ports] {
  set netlist [open $views/$name]
  set text [read $netlist]
  close $netlist
  set ports {}
  foreach {line range msb lsb port} [regexp -all -inline -line {^\s*(?:input|output|inout)\s+(\[(\d+):(\d+)\])?\s*(\S+);} $text] {
    if {$range eq ""} {
      lappend ports $port
    } else {
      for {set bit $lsb} {$bit <= $msb} {incr bit} { lappend ports "$port\[$bit\]" }
    }
  }
  if {![regexp -line {^module npe_slice\M} $text] || [lsort $ports] ne $expected} {
    fail "$name: module npe_slice with [llength $ports] ports, [llength $expected] expected"
  }
}

# parasitics
set signal_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { incr signal_nets }
}
foreach corner $corners {
  set spef [open $views/npe_slice_$corner.spef]
  set text [read $spef]
  close $spef
  set nets [regexp -all -line {^\*D_NET } $text]
  if {![regexp {\*DESIGN "npe_slice"} $text] || $nets != $signal_nets} {
    fail "npe_slice_$corner.spef: $nets nets for npe_slice, $signal_nets signal nets in the database"
  }
}

# timing models
# Every port gets exactly the arcs of its row, all related to the row's clock. The resets have no hold check and
# scan_en is held by case analysis in the functional SDC, so they get fewer arcs.
set expected {
  {^in_t(data|keep|user)\[}   core_clk {hold_rising setup_rising}
  {^(in_tvalid|out_tready)$}  core_clk {hold_rising setup_rising}
  {^scan_in\[[0-6]\]$}        core_clk {hold_rising setup_rising}
  {^core_rst_n$}              core_clk {setup_rising}
  {^(in_tready|out_tvalid)$}  core_clk {rising_edge}
  {^out_t(data|user)\[}       core_clk {rising_edge}
  {^scan_out\[[0-6]\]$}       core_clk {rising_edge}
  {^ring_in_(data\[|valid$)}  ring_clk {hold_rising setup_rising}
  {^scan_in\[7\]$}            ring_clk {hold_rising setup_rising}
  {^ring_rst_n$}              ring_clk {setup_rising}
  {^ring_out_(data\[|valid$)} ring_clk {rising_edge}
  {^scan_out\[7\]$}           ring_clk {rising_edge}
  {^(core_clk|ring_clk)$}     {}       {max_clock_tree_path min_clock_tree_path}
  {^(scan_en|VDD|VSS)$}       {}       {}
}

# {port {{type related value} ...}}, where value is the larger of the rise and fall figures at the smallest load
proc model_arcs {path} {
  set liberty [open $path]
  set text [read $liberty]
  close $liberty
  set arcs {}
  foreach pin [lrange [split [string map [list pin( \x01] $text] \x01] 1 end] {
    regexp {^"([^"]+)"} $pin -> port
    dict set arcs $port {}
    foreach timing [lrange [split [string map [list timing() \x02] $pin] \x02] 1 end] {
      set related ""
      regexp {related_pin : "([^"]+)"} $timing -> related
      regexp {timing_type : (\w+)} $timing -> type
      set value -inf
      set tables {(?:cell_rise|cell_fall|rise_constraint|fall_constraint)\(\w+\) \{\s*(?:index_1\("[^"]*"\);\s*)?values\("([-0-9.]+)}
      foreach {match first} [regexp -all -inline $tables $timing] {
        set value [expr {max($value, $first)}]
      }
      dict lappend arcs $port [list $type $related $value]
    }
  }
  return $arcs
}

set model {}
foreach corner $corners {
  set path $views/npe_slice_$corner.lib
  if {[catch {read_liberty $path} message] || [get_lib_cells -quiet npe_slice_$corner/npe_slice] eq ""} {
    fail "$path does not load as library npe_slice_$corner with cell npe_slice: $message"
    continue
  }
  set arcs [model_arcs $path]
  dict set model $corner $arcs
  if {[lsort [dict keys $arcs]] ne $all_ports} {
    fail "npe_slice_$corner.lib: [dict size $arcs] pins against [llength $all_ports] ports in the database"
  }
  set wrong {}
  dict for {port list} $arcs {
    set row {}
    foreach {pattern clock types} $expected {
      if {[regexp $pattern $port]} {
        set row [list $clock $types]
        break
      }
    }
    set found {}
    foreach arc $list {
      lappend found [lindex $arc 0]
      if {[lindex $arc 1] ne [lindex $row 0]} { lappend found "[lindex $arc 0] from [lindex $arc 1]" }
    }
    if {$row eq "" || [lsort -unique $found] ne [lindex $row 1]} { lappend wrong $port }
  }
  if {[llength $wrong]} {
    fail "npe_slice_$corner.lib: [llength $wrong] ports without exactly their arcs, first [lrange $wrong 0 4]"
  }
}

# corners apart
# FF must be faster than SS on every clock-to-output and clock tree arc, which a model written with both corners
# loaded would not be.
if {[dict exists $model slow] && [dict exists $model fast]} {
  set slower 0
  dict for {port list} [dict get $model fast] {
    if {![dict exists $model slow $port]} continue
    foreach arc $list slow_arc [dict get $model slow $port] {
      if {[lindex $arc 0] in {rising_edge max_clock_tree_path min_clock_tree_path} &&
          [lindex $arc 2] >= [lindex $slow_arc 2]} {
        incr slower
      }
    }
  }
  if {$slower} { fail "npe_slice_fast.lib: $slower clock arcs not faster than at SS" }
}

# figures
proc worst {arcs pattern type} {
  set value -inf
  dict for {port list} $arcs {
    if {![regexp $pattern $port]} continue
    foreach arc $list {
      if {[lindex $arc 0] eq $type} { set value [expr {max($value, [lindex $arc 2])}] }
    }
  }
  return $value
}
dict for {corner arcs} $model {
  puts "model $corner (ps, larger of rise and fall, smallest load):"
  foreach {label pattern type} {
    "in_tdata setup"                 {^in_tdata\[}     setup_rising
    "in_tdata hold"                  {^in_tdata\[}     hold_rising
    "ring_in_data setup"             {^ring_in_data\[} setup_rising
    "ring_in_data hold"              {^ring_in_data\[} hold_rising
    "core_clk to out_tvalid"         {^out_tvalid$}    rising_edge
    "core_clk to out_tdata"          {^out_tdata\[}    rising_edge
    "ring_clk to ring_out_valid"     {^ring_out_valid$} rising_edge
    "core_clk tree, shortest branch" {^core_clk$}      min_clock_tree_path
    "core_clk tree, longest branch"  {^core_clk$}      max_clock_tree_path
  } {
    puts [format "  %-32s %7.1f" $label [worst $arcs $pattern $type]]
  }
}

puts "handoff check: $failures failures"
exit [expr {$failures > 0}]
