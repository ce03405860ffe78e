# Earliest and latest clock-to-output of npe_slice at FF, from the hand-off views

set views $::env(HANDOFF_DIR)
set sdc $views/npe_slice_func.sdc
set work $::env(HANDOFF_WORK)
set output $::env(HANDOFF_CLOCK_TO_OUTPUT)

proc fail {text} {
  puts "FAIL clock to output: $text"
  exit 1
}

# one corner
define_corners fast
suppress_msg 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib

set netlist $views/npe_slice.v
set spef $views/npe_slice_fast.spef
read_verilog $netlist
link_design npe_slice
read_spef $spef

# constraints without input drivers
# The Liberty model was written from an ideal edge at the clock pins, so we leave out the driving cell here too,
# and the latest path is the model's arc.
set file [open $sdc]
set commands [split [string map [list " \\\n    " " "] [read $file]] \n]
close $file
set kept [lsearch -all -inline -not -regexp $commands {^set_driving_cell\s}]
if {[llength $kept] != [llength $commands] - 1} {
  fail "$sdc holds [expr {[llength $commands] - [llength $kept]}] set_driving_cell commands, one expected"
}
file mkdir $work
set model_sdc $work/func_ideal_clock_edge.sdc
set file [open $model_sdc w]
puts $file [join $kept \n]
close $file
read_sdc $model_sdc
unset_timing_derate

# arrivals
# The model's arcs hold no OCV derate, so neither do these.
set lines {}
lappend lines "# clock-to-output of npe_slice at FF in ps from an ideal edge at the clock pin: port, earliest, latest"
foreach path [list $netlist $spef $sdc] {
  lappend lines "# read [file tail $path] sha256 [lindex [exec sha256sum $path] 0]"
}
set ports [lsort -dictionary [lmap port [all_outputs] { get_full_name $port }]]
if {[llength $ports] == 0} { fail "no output ports" }
foreach name $ports {
  set arrivals {}
  foreach side {min max} {
    set ends [find_timing_paths -to [get_ports $name] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] != 1 || [[lindex $ends 0] is_unconstrained]} { fail "no $side path to $name" }
    lappend arrivals [sta::format_time [[lindex $ends 0] data_arrival_time] 1]
  }
  lassign $arrivals earliest latest
  if {$earliest <= 0 || $latest < $earliest} { fail "$name: earliest $earliest ps, latest $latest ps" }
  lappend lines [format "%-18s %7.1f %7.1f" $name $earliest $latest]
}
set file [open $output.new w]
puts $file [join $lines \n]
close $file
file rename -force $output.new $output
puts "[llength $ports] output ports"
puts "PASS clock to output: $output"
