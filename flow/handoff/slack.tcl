# Worst slack by port group and path group, for the flow's session and the read-back

set port_groups {
  "input stream"  {^in_t(data|keep|user)\[|^in_tvalid$}
  "in_tready"     {^in_tready$}
  "output stream" {^out_t(data|user)\[|^out_tvalid$}
  "out_tready"    {^out_tready$}
  "ring in"       {^ring_in_}
  "ring out"      {^ring_out_}
  "scan in"       {^scan_(in\[|en$)}
  "scan out"      {^scan_out\[}
  "resets"        {_rst_n$}
}

# A slack without a path is infinite, and a port held by case analysis has none at all.
proc worst_slack {paths} {
  set worst none
  foreach path $paths {
    set value [get_property $path slack]
    if {![string is double -strict $value] || abs($value) >= 1e30} continue
    if {$worst eq "none" || $value < $worst} { set worst $value }
  }
  return $worst
}

# {groups {name slack ...} ports {name slack ...}} at one corner, setup (max) or hold (min)
# A port's figure is the worst path from an input or to an output, and the port paths have groups of their own
# (from_ports and to_ports), so the clock groups and the path delay group keep only paths between registers.
proc slack_figures {corner side} {
  global port_groups
  set groups {}
  set ports {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
      dict set ports $name constant
    } else {
      set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
      dict set ports $name [worst_slack [find_timing_paths $direction $port -corner $corner -path_delay $side \
        -group_path_count 1 -endpoint_path_count 1]]
    }
    set group ""
    foreach {label pattern} $port_groups {
      if {[regexp $pattern $name]} {
        set group $label
        break
      }
    }
    if {$group eq ""} { error "port $name is in no port group" }
    if {![dict exists $groups $group]} { dict set groups $group none }
    set value [dict get $ports $name]
    if {[string is double -strict $value] && ([dict get $groups $group] eq "none" || $value < [dict get $groups $group])} {
      dict set groups $group $value
    }
  }

  foreach group [lsort [sta::path_group_names]] {
    if {$group in {from_ports to_ports}} continue
    dict set groups "registers, $group" [worst_slack [find_timing_paths -path_group [list $group] -corner $corner \
      -path_delay $side -group_path_count 1 -endpoint_path_count 1]]
  }
  return [dict create groups $groups ports $ports]
}

# check_setup also lists endpoints whose only path starts at an unclocked input with a set_max_delay (the reset
# synchronizers), so each one listed counts only if no bounded path ends there.
proc unconstrained_endpoints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set report [sta::redirect_string_end]
  set listed {}
  set lines [split [string trim $report] \n]
  if {[llength $lines]} {
    if {![regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} [lindex $lines 0] -> count] ||
        $count != [llength $lines] - 1} {
      error "check_setup: unparsed report\n$report"
    }
    set listed [lmap line [lrange $lines 1 end] { string trim $line }]
  }
  set unconstrained {}
  foreach name $listed {
    set endpoint [get_ports -quiet $name]
    if {$endpoint eq ""} { set endpoint [get_pins $name] }
    set ends [find_timing_paths -to $endpoint -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] != 1 || ![[lindex $ends 0] is_path_delay] || [worst_slack $ends] eq "none"} {
      lappend unconstrained $name
    }
  }
  puts "check_setup: [llength $listed] endpoints without a clocked path,\
    [expr {[llength $listed] - [llength $unconstrained]}] of them bounded by set_max_delay"
  return $unconstrained
}

# The files that the session read head the figures with their sha256, so that a later reader can tell which
# database they describe.
proc write_figures {path figures unconstrained reads} {
  set file [open $path w]
  foreach read $reads { puts $file [list read [file tail $read] [lindex [exec sha256sum $read] 0]] }
  dict for {name value} [dict get $figures groups] { puts $file [list group $name $value] }
  dict for {name value} [dict get $figures ports] { puts $file [list port $name $value] }
  foreach name $unconstrained { puts $file [list endpoint $name] }
  close $file
}
