# Clock edge at the clock pins of npe_slice at one corner, from the hand-off views

set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_DIR)
set sdc [expr {[info exists ::env(HANDOFF_SDC)] ? $::env(HANDOFF_SDC) : "$views/npe_slice_func.sdc"}]
set output $::env(HANDOFF_CLOCK_EDGES)
set side [dict get {slow max fast min} $corner]
set clocks {core_clk ring_clk}

proc fail {text} {
  puts "FAIL clock edges: $text"
  exit 1
}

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

set netlist $views/npe_slice.v
set spef $views/npe_slice_$corner.spef
read_verilog $netlist
link_design npe_slice
read_spef $spef
read_sdc $sdc

# the driver
# The chip's edge at a clock pin must be no slower than the SDC's driving cell gives into the pin's net, so that
# is what we report. Without a driving cell on the pin the edge is ideal, which we refuse.
set file [open $sdc]
set text [string map [list " \\\n    " " "] [read $file]]
close $file
foreach clock $clocks {
  set driven 0
  foreach line [split $text \n] {
    if {![regexp {^set_driving_cell .*-lib_cell (\S+) .*\[get_ports (\{(.*)\}|(\S+))\]\s*$} $line -> cell -> braced bare]} {
      continue
    }
    set ports [expr {$braced ne "" ? $braced : $bare}]
    foreach port $ports {
      if {[string match $port $clock]} { set driven 1; set driver $cell }
    }
  }
  if {!$driven} { fail "$sdc names no driving cell on $clock" }
}

# every driver annotated, the clock pins' too, but output pins with no net (the spare cells')
source scripts/annotation.tcl
if {[catch {driver_annotation} annotation]} { fail $annotation }
set missing [dict get $annotation missing]
if {[llength $missing] + [dict get $annotation partial] > 0} {
  fail "[llength $missing] drivers without parasitics ([join [lrange $missing 0 4] {, }]) and\
    [dict get $annotation partial] with part of them in $spef"
}

# transitions
# Each line gives the transition at the pin as the Liberty tables define it, with the sha256 of each file read.
set lines {}
lappend lines "# clock edges of npe_slice at $corner ($process), $side transitions in ps with $driver at each clock pin"
foreach path [list $netlist $spef $sdc] {
  lappend lines "# read [file tail $path] sha256 [lindex [exec sha256sum $path] 0]"
}
foreach clock $clocks {
  set port [get_ports $clock]
  foreach edge {rise fall} {
    set slew [get_property $port slew_${side}_$edge]
    if {![string is double -strict $slew] || $slew <= 0} {
      fail "no $edge transition at $clock ($slew)"
    }
    lappend lines [format "%-8s %-4s %6.1f" $clock $edge $slew]
  }
}
set file [open $output.new w]
puts $file [join $lines \n]
close $file
file rename -force $output.new $output
puts [join $lines \n]
puts "PASS clock edges: $output"
