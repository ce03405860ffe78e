# Gated-flop and SLVT shares of an npe_slice database

set self_test [expr {[info exists ::env(SHARES_SELF_TEST)] && $::env(SHARES_SELF_TEST) ne "0"}]
if {[ord::get_db_block] eq "NULL"} {
  if {![info exists ::env(SHARES_DB)]} {
    puts "FAIL no database: give openroad -db FILE or set SHARES_DB"
    exit 1
  }
  puts "input database $::env(SHARES_DB) sha256 [lindex [exec sha256sum $::env(SHARES_DB)] 0]"
  read_db $::env(SHARES_DB)
} else {
  puts "input database opened with -db, sha256 not known"
}
set block [ord::get_db_block]

# open misses
# Rows of signoff/pending whose key has no colon belong to the project's own checks.
set pending [dict create]
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(\S+)\s+(.*\S)\s*$} $line -> key reason] && [string first : $key] < 0} {
      dict set pending $key $reason
    }
  }
  close $file
}

proc is_flop {master} { regexp {^(SDF|DFF)} [$master getName] }
proc is_standard_cell {master} {
  expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}
    && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

# The clock pin is followed back through buffers and inverters, and the flop counts as gated when that walk
# ends on a clock gate's GCLK.
proc clock_source {net} {
  global source_of
  if {[info exists source_of($net)]} { return $source_of($net) }
  set source_of($net) [trace_clock $net]
}
proc trace_clock {net} {
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && [[$driver getMTerm] getName] eq "GCLK"} { return $inst }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# damage for the self-test
# Every gated flop is clocked from its gate's own input clock, and every cell with an SLVT twin takes it, but for the
# dont-touch spare cells, which are counted apart.
if {$self_test} {
  foreach inst [$block getInsts] {
    if {![is_flop [$inst getMaster]]} continue
    set gate [clock_source [[$inst findITerm CLK] getNet]]
    if {$gate eq ""} continue
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [[$gate findITerm CLK] getNet]
  }
  if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] eq "NULL"} {
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  }
  set db [ord::get_db]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_standard_cell $master] || [$inst isDoNotTouch]
        || ![regsub {_(L|R)$} [$master getName] _SL twin_name]} continue
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL"} { $inst swapMaster $twin }
  }
  array unset source_of
}

# counts
# The spare cells (spare_*) and their ties are left out of both shares, and the SLVT share with them is given
# beside it: the spare flops are clocked by no gate, since their clock pins are tied low.
set flops 0
set gated_flops 0
set cells 0
set slvt_cells 0
set spare_cells 0
set spare_slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_standard_cell $master]} continue
  if {[string match spare_* [$inst getName]]} {
    incr spare_cells
    if {[string match *_SL [$master getName]]} { incr spare_slvt }
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt_cells }
  if {[is_flop $master]} {
    incr flops
    if {[clock_source [[$inst findITerm CLK] getNet]] ne ""} { incr gated_flops }
  }
}

if {$flops == 0} {
  puts "FAIL no flops found in [$block getName]"
  exit 1
}

set results {}
set gated_share [expr {100.0 * $gated_flops / $flops}]
set status [expr {$gated_share >= 92.0 ? "PASS" : "FAIL"}]
lappend results [list gated_flops $status [format "%d of %d flops behind clock gates (%.2f%%, at least 92%%)" \
  $gated_flops $flops $gated_share]]
set slvt_share [expr {100.0 * $slvt_cells / $cells}]
set status [expr {$slvt_share <= 25.0 ? "PASS" : "FAIL"}]
lappend results [list slvt_share $status [format \
  "%d of %d standard cells are SLVT (%.2f%%, at most 25%%; %.2f%% with the %d spare cells and ties)" \
  $slvt_cells $cells $slvt_share [expr {100.0 * ($slvt_cells + $spare_slvt) / ($cells + $spare_cells)}] $spare_cells]]

# verdict
# The self-test passes only when the damaged copy fails both checks.
set passed 0
set failed 0
foreach result $results {
  lassign $result key status text
  if {$self_test} {
    set status [expr {$status eq "FAIL" ? "PASS" : "FAIL"}]
    set text "self-test, damaged copy: $text"
  } elseif {$status eq "FAIL" && [dict exists $pending $key]} {
    set status OPEN
    append text " (listed in signoff/pending)"
  } elseif {$status eq "PASS" && [dict exists $pending $key]} {
    set status FAIL
    append text ", but signoff/pending still lists it"
  }
  puts "$status $key: $text"
  switch $status {
    PASS { incr passed }
    FAIL { incr failed }
  }
}
puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
