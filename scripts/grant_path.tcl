# Worst setup path at SS from RND's grant into the input control's registers, on the final database and its
# extracted wires

set database [expr {[info exists ::env(GRANT_PATH_DB)] ? $::env(GRANT_PATH_DB) : "build/flow/6_final.odb"}]
set spef [expr {[info exists ::env(GRANT_PATH_SPEF)] ? $::env(GRANT_PATH_SPEF) : "build/flow/6_final.spef"}]
foreach path [list $database $spef] {
  if {![file exists $path]} {
    puts "FAIL grant path: $path is missing"
    exit 1
  }
}

source flow/kit.tcl
read_db $database
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef -corner slow $spef

# RND decides the grant from the product register and its sideband alone, so every path from them into the
# ready and owed registers passes through the grant.
set product [get_cells -quiet u_scaler.u_multiplier.product*]
set endpoints [get_pins -quiet {u_input_control.ready*/D u_input_control.owed*/D}]
if {[llength $product] == 0 || [llength $endpoints] == 0} {
  puts "FAIL grant path: no product registers, or no ready and owed registers in the input control"
  exit 1
}
set paths [find_timing_paths -from $product -to $endpoints -path_delay max -corner slow -group_path_count 1]
if {[llength $paths] == 0} {
  puts "FAIL grant path: no timed path from the product registers to the input control's registers"
  exit 1
}
set slack [get_property [lindex $paths 0] slack]
report_checks -from $product -to $endpoints -path_delay max -corner slow -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1
puts [format "FIGURE grant_path_slack_ps %.1f" $slack]
puts [format "FIGURE worst_setup_slack_ps %.1f" [sta::worst_slack -max -corner slow]]
