# Scan chains of CI's placed npe_slice, stitched by the flow's own script

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/ci"}]

read_db $build/3_spares.odb

# The clock gates are not cloned first, as in flow/cts.tcl, so the flops fall into fewer clock groups and the
# chain order differs from the flow's. The floorplan check judges only what the order does not change.
source flow/scan.tcl

write_db $build/3_scan.odb
