# Timing model and parasitics of npe_slice at one corner

set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)

read_db $::env(HANDOFF_DB)

# one corner
# Each corner gets a session of its own. With both loaded, a fast model takes the slow clock-to-output,
# which hides hold misses at the chip.
set process [dict get {slow SS fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
define_corners $corner
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/npe_slice_$corner.spef
read_spef $views/npe_slice_$corner.spef

# every driver annotated
# An output pin with no net (a spare cell's) has no wire to annotate; every other unannotated driver fails.
source scripts/annotation.tcl
set annotation [driver_annotation]
set missing [dict get $annotation missing]
if {[llength $missing] + [dict get $annotation partial] > 0} {
  error "[llength $missing] drivers without parasitics ([join [lrange $missing 0 4] {, }]) and\
    [dict get $annotation partial] with part of them"
}
puts "parasitics: every driver annotated, but [dict get $annotation open] output pins with no net"

# constraints without input drivers
# write_timing_model counts the driving cell into every arc from an input, the clock ports' too, and the
# chip then counts its own driver a second time. We write the model from a copy of the functional SDC
# without set_driving_cell, so the arcs start at an ideal input edge.
set sdc [open constraints/func.sdc]
set lines [split [read $sdc] \n]
close $sdc
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines] || [string match *set_driving_cell* [join $kept \n]]} {
  error "constraints/func.sdc: no set_driving_cell line to leave out, or one left over"
}
set model_sdc $work/func_model_$corner.sdc
set sdc [open $model_sdc w]
puts -nonewline $sdc [join $kept \n]
close $sdc
set ::clock_tree_built 1
read_sdc $model_sdc

# timing model
report_checks -path_delay max -digits 1 -format end
report_checks -path_delay min -digits 1 -format end
write_timing_model -library_name npe_slice_$corner -cell_name npe_slice $views/npe_slice_$corner.lib
