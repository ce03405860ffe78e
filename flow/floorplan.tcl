# Floorplan of npe_slice

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set platform $::env(FLOW_HOME)/platforms/asap7

# design
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
source flow/kit.tcl
read_verilog $build/1_synth.v
link_design npe_slice
read_sdc constraints/func.sdc

set db [ord::get_db]
set block [ord::get_db_block]

proc um {dbu} { ord::dbu_to_microns $dbu }
proc dbu {um} { ord::microns_to_dbu $um }

# scan flops
# Each flop becomes the scan flop of the same edge, size and flavour (DFFHQNx2_ASAP7_75t_L to SDFHx2_ASAP7_75t_L),
# with SE on scan_en. SI stays open until the chains are stitched by location after placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge size flavour]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
set unscanned {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} { lappend unscanned [$inst getName] }
}
puts "scan flops: $swapped swapped"
if {[llength $unscanned]} {
  error "[llength $unscanned] sequential cells have no scan twin, first [lindex $unscanned 0]"
}

# tie cells
# Each constant input gets its own tie cell, placed beside it later.
repair_tie_fanout [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

# outline
# The core holds the cells and macros at 52% and the die is five times as wide as tall, with the core 2.16 um
# inside it. The core height is a whole number of 8-row groups (2.16 um), which puts the pins of a macro flush
# with the top edge on M4 tracks, and it is at least one upright table bank tall.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization 0.52
set margin 2.16
set row_group 2.16
set bank_height [um [[$db findMaster fakeram_256x128] getHeight]]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set area_height [expr {(-8.0 * $margin + sqrt(64.0 * $margin * $margin + 20.0 * $core_area)) / 10.0}]
set core_height [expr {$row_group * ceil(max($area_height, $bank_height) / $row_group - 1e-6)}]
set die_height [format %.3f [expr {$core_height + 2 * $margin}]]
set die_width [format %.3f [expr {5 * $die_height}]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_size [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
puts [format "outline: cells %.0f um2, macros %.0f um2, height for 52%% %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $area_height [expr {100.0 * ($cell_area + $macro_area) / $core_size}]]

# table banks
# Turned banks leave their M4 pins without access (runs/r5_pin_access.rst), so the banks stand upright on the south
# edge. They are mirrored (MY) to face their pins east, where the read data goes to the scaler.
set bank_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} { lappend bank_names [$inst getName] }
}
if {[llength $bank_names] != 3} { error "expected three table banks, found [llength $bank_names]" }
set banks {}
set bank_offsets {150.012 200.016 250.02}
foreach name [lsort $bank_names] offset $bank_offsets {
  set bank [$block findInst $name]
  $bank setOrient MY
  $bank setLocation [dbu [expr {$core_x0 + $offset}]] [dbu $core_y0]
  $bank setPlacementStatus FIRM
  lappend banks $bank
}

# exception queue
# The queue stands in the north-east corner with its pin edge facing west.
set queues {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} { lappend queues $inst }
}
if {[llength $queues] != 1} { error "expected one exception queue macro, found [llength $queues]" }
set queue [lindex $queues 0]
$queue setOrient R0
$queue setLocation [expr {[dbu $core_x1] - [[$queue getMaster] getWidth]}] \
  [expr {[dbu $core_y1] - [[$queue getMaster] getHeight]}]
$queue setPlacementStatus FIRM

foreach inst [concat $banks $queue] {
  set box [$inst getBBox]
  puts [format "macro %s %s %s at %.3f %.3f to %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# keep-outs
# Rows stop 3.24 um beside each macro, which leaves room for the M4 escapes of the pins on its side edge, and
# 1.08 um above and below it.
set halo_x 3.24
set halo_y 1.08
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# pins
# Each interface is spread evenly and in bit order along its stretch of edge: the input stream byte by byte (data,
# then its keep bit) over the front end, the output stream beside the round stage, and clocks, resets, ring and
# scan on the east edge below the queue, the clocks on M6.
proc spread_pins {names layer edge from to} {
  set die [[ord::get_db_block] getDieArea]
  set width [um [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set step [expr {double($to - $from) / [llength $names]}]
  set i 0
  foreach name $names {
    set along [expr {$from + ($i + 0.5) * $step}]
    switch $edge {
      north { set location [list $along [um [$die yMax]]] ; set size [list $width 0.2] }
      south { set location [list $along 0] ; set size [list $width 0.2] }
      east { set location [list [um [$die xMax]] $along] ; set size [list 0.2 $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr i
  }
}
# Every pin is snapped to its layer's nearest track, which PPL-0070 reports for each.
suppress_message PPL 70

set north {}
for {set byte 0} {$byte < 32} {incr byte} {
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend north "in_tdata\[[expr {8 * $byte + $bit}]\]"
  }
  lappend north "in_tkeep\[$byte\]"
}
for {set bit 0} {$bit < 18} {incr bit} {
  lappend north "in_tuser\[$bit\]"
}
lappend north in_tvalid in_tready
spread_pins $north M5 north 10 190

set south {}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend south "out_tdata\[$bit\]"
}
for {set bit 0} {$bit < 18} {incr bit} {
  lappend south "out_tuser\[$bit\]"
}
lappend south out_tvalid out_tready
spread_pins $south M5 south 305 360

set east {}
foreach bus {scan_in scan_out} {
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend east "$bus\[$bit\]"
  }
}
lappend east scan_en ring_out_valid
for {set bit 0} {$bit < 8} {incr bit} {
  lappend east "ring_out_data\[$bit\]"
}
lappend east ring_in_valid
for {set bit 0} {$bit < 8} {incr bit} {
  lappend east "ring_in_data\[$bit\]"
}
lappend east ring_rst_n core_rst_n
set queue_bottom [um [[$queue getBBox] yMin]]
spread_pins $east M4 east [expr {$core_y0 + 2}] [expr {$queue_bottom - 6}]
spread_pins {ring_clk core_clk} M6 east [expr {$queue_bottom - 6}] [expr {$queue_bottom - 2}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "pins without a place: $unplaced" }

# power grid
# M1 and M2 rails, M5 and M6 straps for the cells, M7 to M9 straps for the supply, and the supply pins on M9.
# The macros' M4 bars meet M5 straps of their own grid. The M6 to M7 and M8 to M9 via arrays take wider cut
# pitches than pdngen's default, which breaks the kit's V6 and V8 spacing.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram7_64x256} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
pdngen

# taps
# A tap every 25 um along each row keeps every cell within the kit's 30 um of a tap.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x -halo_width_y $halo_y
global_connect

write_db $build/2_floorplan.odb
