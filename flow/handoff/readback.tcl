# Read-back of a hand-off SDC in plain OpenSTA, against the flow's own slack

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_DIR)
set flow_figures $::env(HANDOFF_FIGURES)
set sdc $::env(HANDOFF_SDC)
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]

# one corner
define_corners $corner
suppress_msg 1212
set process [dict get {slow SS fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib

read_verilog $views/npe_slice.v
link_design npe_slice

# damage for the self-test
if {[info exists ::env(HANDOFF_DAMAGE)]} {
  set file [open $sdc]
  set text [read $file]
  close $file
  set damage $::env(HANDOFF_DAMAGE)
  set commands [split [string map [list " \\\n    " " "] $text] \n]
  if {$damage eq "budget"} {
    set pattern {^(set_output_delay .* -max )500( \[get_ports \{out_tdata\[\*\] .*)$}
    set replacement {\1505\2}
    set expected 1
  } elseif {$damage eq "port"} {
    set pattern {^(set_input_delay .*\[get_ports \{in_tdata\[\*\] .*) in_tvalid(\}\])$}
    set replacement {\1\2}
    set expected 2
  } elseif {$damage eq "bound"} {
    set pattern {^set_max_delay .*-from \[get_ports core_rst_n\] .*$}
    set replacement {}
    set expected 1
  } elseif {$damage eq "gate"} {
    # shift mode: scan_en held high at the port again, in place of the case on the scan flops' SE pins, which runs
    # over many lines
    set commands [list [join $commands \n]]
    set pattern {set_case_analysis 1 \[get_pins \{[^\}]*\}\]}
    set replacement {set_case_analysis 1 [get_ports scan_en]}
    set expected 1
  } else {
    error "unknown damage $damage"
  }
  set changed 0
  set commands [lmap command $commands {
    incr changed [regsub -all $pattern $command $replacement command]
    set command
  }]
  if {$changed != $expected} { error "damage $damage: $changed commands changed in $sdc, $expected expected" }
  set sdc $::env(HANDOFF_WORK)/npe_slice_${mode}_$damage.sdc
  set file [open $sdc w]
  puts $file [join $commands \n]
  close $file
  puts "damage $damage: $changed commands changed in $sdc"
}

# constraints and parasitics
# A name that matches nothing in the netlist only warns, so every warning while reading fails the read-back.
sta::redirect_string_begin
set code [catch {read_sdc $sdc} message]
set report [sta::redirect_string_end]
puts -nonewline $report
if {$code} { error "read_sdc $sdc: $message" }
set failures [lmap warning [lsearch -all -inline -regexp [split $report \n] {^(Warning|Error)}] {
  string cat "read_sdc: " $warning
}]
read_spef $views/npe_slice_$corner.spef

# figures
source flow/handoff/slack.tcl
group_path -name from_ports -from [all_inputs -no_clocks]
group_path -name to_ports -to [all_outputs]
set unconstrained [unconstrained_endpoints]
set figures [slack_figures $corner $side]
set groups [dict get $figures groups]
set ports [dict get $figures ports]

# the flow's figures
set file [open $flow_figures]
set flow_groups {}
set flow_ports {}
set flow_unconstrained {}
foreach line [split [string trim [read $file]] \n] {
  lassign $line kind name value
  switch $kind {
    group { dict set flow_groups $name $value }
    port { dict set flow_ports $name $value }
    endpoint { dict set flow_unconstrained $name 1 }
    read {}
    default { error "$flow_figures: unparsed line '$line'" }
  }
}
close $file
if {![dict size $flow_groups] || ![dict size $flow_ports]} { error "$flow_figures holds no figures" }

# unconstrained endpoints
# An endpoint that the flow's own session leaves unconstrained as well fails all the same, but is marked so.
foreach name $unconstrained {
  if {[dict exists $flow_unconstrained $name]} {
    lappend failures "endpoint $name is unconstrained, in the flow's own session too"
  } else {
    lappend failures "endpoint $name is unconstrained"
  }
}
puts "unconstrained endpoints: [llength $unconstrained], against [dict size $flow_unconstrained] in the flow's own session"

# against the flow
proc differ {flow value} {
  if {![string is double -strict $flow] || ![string is double -strict $value]} { return [expr {$flow ne $value}] }
  return [expr {abs($value - $flow) > 1.0}]
}

puts [format "%s at %s, worst %s slack (ps)" $mode $corner $check]
puts [format "  %-28s %10s %10s %10s" group flow hand-off difference]
foreach name [lsort -unique [concat [dict keys $flow_groups] [dict keys $groups]]] {
  set flow [expr {[dict exists $flow_groups $name] ? [dict get $flow_groups $name] : "missing"}]
  set value [expr {[dict exists $groups $name] ? [dict get $groups $name] : "missing"}]
  set difference ""
  if {[string is double -strict $flow] && [string is double -strict $value]} {
    set difference [format %.2f [expr {round(($value - $flow) * 100) / 100.0}]]
  }
  set shown [lmap figure [list $flow $value] {
    if {[string is double -strict $figure]} { format %.2f $figure } { set figure }
  }]
  puts [format "  %-28s %10s %10s %10s" $name {*}$shown $difference]
  if {[differ $flow $value]} { lappend failures "group $name: flow $flow, hand-off $value" }
}

# Each port must keep its constraint. Its own figure is only reported, because the flow's session maps the FF
# arcs of a few cells onto their SS twins (STA-1111 at load, XOR2 and XNOR2 among them), which moves a port
# that ends in one of them by a picosecond or two at FF. The worst of each group above is held to 1 ps.
set unmatched 0
set moved {}
foreach name [lsort -dictionary -unique [concat [dict keys $flow_ports] [dict keys $ports]]] {
  set flow [expr {[dict exists $flow_ports $name] ? [dict get $flow_ports $name] : "missing"}]
  set value [expr {[dict exists $ports $name] ? [dict get $ports $name] : "missing"}]
  if {[string is double -strict $flow] != [string is double -strict $value] ||
      (![string is double -strict $flow] && $flow ne $value)} {
    lappend failures "port $name: flow $flow, hand-off $value"
    incr unmatched
  } elseif {[differ $flow $value]} {
    lappend moved [format "%s %+.2f" $name [expr {$value - $flow}]]
  }
}
puts "  [dict size $ports] ports compared one by one, $unmatched differ in having a path,\
  [llength $moved] by more than 1 ps: [lrange $moved 0 9]"

# self-test
# A damaged SDC must fail on what the damage touched: a group, a port or an endpoint.
if {[info exists damage]} {
  set pattern [dict get {budget {^group output stream:} port {^port in_tvalid:} bound {^endpoint \S+ is unconstrained$}
    gate {^endpoint \S+ is unconstrained$}} $damage]
  set seen [lsearch -inline -regexp $failures $pattern]
  if {$seen eq ""} {
    puts "FAIL self-test $damage: the read-back of $sdc does not fail on $pattern ([llength $failures] failures)"
    exit 1
  }
  puts "self-test $damage: the read-back fails as it must, on $seen ([llength $failures] failures)"
  exit 0
}

foreach failure [lrange $failures 0 39] { puts "FAIL $failure" }
if {[llength $failures] > 40} { puts "FAIL and [expr {[llength $failures] - 40}] more" }
puts "sdc readback $mode $corner: [llength $failures] failures"
exit [expr {[llength $failures] > 0}]
