# CI's global placement made legal, so that the flow's spare-cell stage can run on it

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/ci"}]

read_db $build/3_global_place.odb
detailed_placement
check_placement -verbose
write_db $build/3_place.odb
