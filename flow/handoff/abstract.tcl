# Abstract and netlists of npe_slice for the chip

set views $::env(HANDOFF_DIR)

read_db $::env(HANDOFF_DB)

# abstract
write_abstract_lef -bloat_occupied_layers $views/npe_slice.lef

# netlists
# Taps, fill and decap cells have no function and stay out of both netlists.
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical_cells [$master getName] }
  }
}
write_verilog -remove_cells $physical_cells $views/npe_slice.v
write_verilog -include_pwr_gnd -remove_cells $physical_cells $views/npe_slice_pg.v
