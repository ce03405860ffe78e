# Hand-off SDC of one mode, and the flow's own slack at each corner

set mode $::env(HANDOFF_MODE)
set views $::env(HANDOFF_DIR)
set source constraints/$mode.sdc
set target $views/npe_slice_$mode.sdc

# flow session
# Both corners are loaded with their SPEF before the SDC, so at_mean_arrival measures the extracted tree and takes
# one reference pin for both. The hand-off SDC names the same pins, and the read-back has no offset to allow for.
read_db $::env(HANDOFF_DB)
source flow/kit.tcl
read_spef -corner slow $views/npe_slice_slow.spef
read_spef -corner fast $views/npe_slice_fast.spef
set ::clock_tree_built 1

# recorder
# Each SDC command is recorded as it runs, with its arguments after Tcl substitution, so variables, the
# clock_tree_built test and at_mean_arrival reach the hand-off file as the values they took here.
set sdc_commands {
  create_clock create_generated_clock group_path set_case_analysis set_clock_gating_check set_clock_groups
  set_clock_latency set_clock_sense set_sense set_clock_transition set_clock_uncertainty set_data_check
  set_disable_timing set_drive set_driving_cell set_false_path set_fanout_load set_ideal_latency
  set_ideal_network set_ideal_transition set_input_delay set_input_transition set_load set_logic_dc
  set_logic_one set_logic_zero set_max_area set_max_capacitance set_max_delay set_max_fanout
  set_max_time_borrow set_max_transition set_min_capacitance set_min_delay set_min_pulse_width
  set_multicycle_path set_operating_conditions set_output_delay set_port_fanout_number set_propagated_clock
  set_resistance set_timing_derate set_units set_wire_load_min_block_size set_wire_load_mode
  set_wire_load_model set_wire_load_selection_group unset_case_analysis unset_clock_latency
  unset_clock_transition unset_clock_uncertainty unset_disable_timing unset_input_delay unset_output_delay
  unset_path_exceptions unset_propagated_clock unset_timing_derate
}
set recorded {}
set depth 0

proc enter_command {command operation} {
  global depth recorded
  if {$depth == 0} { lappend recorded $command }
  incr depth
}

proc leave_command {command code result operation} {
  global depth
  incr depth -1
}

foreach command $sdc_commands {
  if {[info commands ::$command] eq ""} continue
  trace add execution ::$command enter enter_command
  trace add execution ::$command leave leave_command
}

# object lists as queries
# A bus whose bits are all in the list is written as name[*].
set buses {}
foreach port [get_ports *] {
  if {[regexp {^(.*)\[\d+\]$} [get_full_name $port] -> bus]} { dict incr buses $bus }
}

proc port_names {ports} {
  global buses
  set names [lsort -dictionary -unique [lmap port $ports { get_full_name $port }]]
  set bits {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]} { dict incr bits $bus }
  }
  set written {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> bus] && [dict get $bits $bus] == [dict get $buses $bus]} {
      lappend written "$bus\[*\]"
    } else {
      lappend written $name
    }
  }
  return [lsort -unique $written]
}

# Braces only where a name needs them, and none inside the list. A list longer than a few lines (the scan flops'
# SE pins in shift mode) is broken between names inside its braces.
proc name_list {names} {
  set text [join $names]
  if {[regexp {[{}\\\s"]} [join $names {}]]} { return [list $names] }
  if {[regexp {^[\w/.]+$} $text]} { return $text }
  if {[string length $text] <= 400} { return "{$text}" }
  set lines {}
  set line ""
  foreach name $names {
    if {$line ne "" && [string length "$line $name"] > 100} {
      lappend lines $line
      set line $name
    } else {
      set line [string trimleft "$line $name"]
    }
  }
  lappend lines $line
  return "{[join $lines "\n        "]}"
}

proc object_name {object type} {
  switch $type {
    Clock { return [get_name $object] }
    LibertyCell { return "[[$object liberty_library] name]/[$object name]" }
    default { return [get_full_name $object] }
  }
}

proc literal {word} {
  if {[catch {llength $word} count] || $count == 0} { return [list $word] }
  set typed {}
  foreach item $word {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type]} { return [list $word] }
    dict lappend typed $type $item
  }
  set queries {}
  dict for {type objects} $typed {
    set query [dict get {Port get_ports Pin get_pins Clock get_clocks LibertyCell get_lib_cells
      Instance get_cells Net get_nets LibertyPort get_lib_pins} $type]
    if {$type eq "Port"} {
      set names [port_names $objects]
    } else {
      set names [lsort -dictionary -unique [lmap object $objects { object_name $object $type }]]
    }
    lappend queries "\[$query [name_list $names]\]"
  }
  if {[llength $queries] == 1} { return [lindex $queries 0] }
  return "\[list [join $queries]\]"
}

# Long commands are broken between an option and the next, never inside one or an object list.
proc command_text {command} {
  set units {}
  foreach word [lrange $command 1 end] {
    set text [literal $word]
    if {[llength $units] && [regexp {^-[a-z]} [lindex $units end]] && ![string match *\ * [lindex $units end]] &&
        ![regexp {^-[a-z]} $word]} {
      lset units end "[lindex $units end] $text"
    } else {
      lappend units $text
    }
  }
  set lines [list [lindex $command 0]]
  foreach unit $units {
    if {[string length "[lindex $lines end] $unit"] > 110 && [string length [lindex $lines end]] > 4} {
      lset lines end "[lindex $lines end] \\"
      lappend lines "    $unit"
    } else {
      lset lines end "[lindex $lines end] $unit"
    }
  }
  return [join $lines \n]
}

# source, statement by statement
set file [open $source]
set lines [split [read $file] \n]
close $file
if {[lindex $lines end] eq ""} { set lines [lrange $lines 0 end-1] }

set output {}
set statement ""
set noted {}
foreach line $lines {
  if {$statement eq "" && [regexp {^\s*(#.*)?$} $line]} {
    lappend output $line
    if {[llength $output] == 1} {
      lappend output "# Generated by flow/handoff/sdc.tcl from $source on $::env(HANDOFF_DB)."
      lappend output "set_units -time [sta::unit_scale_abbreviation time]s -capacitance [sta::unit_scale_abbreviation capacitance]F"
    }
    continue
  }
  append statement $line \n
  if {![info complete $statement] || [string index $line end] eq "\\"} continue

  # A command that the recorder does not trace would be lost, so the generator stops at it.
  foreach word [regexp -all -inline {\m(?:create|set|unset|group|remove|reset)_\w+} $statement] {
    if {$word ni $sdc_commands} { error "$source: $word is not recorded for the hand-off SDC" }
  }
  set recorded {}
  uplevel #0 $statement
  set statement ""
  foreach command $recorded { lappend output [command_text $command] }

  if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
      if {$key in $noted} continue
      if {![llength $noted]} {
        lappend output "# Each budget below counts from the clock arrival at one register clock pin, at the timer's own corner."
        lappend output "# The pins are those nearest the mean arrival at SS and FF together, on this database with its SPEF:"
      }
      lappend noted $key
      regexp {^([^,]+),(.*)$} $key -> clock pin
      lappend output "#   $clock at $pin"
    }
  }
}
if {$statement ne ""} { error "$source ends inside a command" }

if {![llength $noted]} { error "$source resolved no reference pin" }

set file [open $target.new w]
puts $file [join $output \n]
close $file
puts "sdc: $target.new, [llength [lsearch -all -regexp $output {^[a-z]}]] commands"

# the flow's own figures
foreach command $sdc_commands {
  if {[info commands ::$command] eq ""} continue
  trace remove execution ::$command enter enter_command
  trace remove execution ::$command leave leave_command
}
source flow/handoff/slack.tcl
group_path -name from_ports -from [all_inputs -no_clocks]
group_path -name to_ports -to [all_outputs]
set unconstrained [unconstrained_endpoints]
foreach {corner side} {slow max fast min} {
  set figures $::env(HANDOFF_WORK)/sdc/flow_${mode}_$corner.txt
  file mkdir [file dirname $figures]
  write_figures $figures.new [slack_figures $corner $side] $unconstrained \
    [list $::env(HANDOFF_DB) $views/npe_slice_slow.spef $views/npe_slice_fast.spef]
  file rename -force $figures.new $figures
  puts "sdc slack: $mode $corner, [llength $unconstrained] unconstrained endpoints, figures in $figures"
}
file rename -force $target.new $target
