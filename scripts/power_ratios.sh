#!/usr/bin/env bash
# Standard-cell power ratios of npe_slice at TT: scripts/power_ratios.sh [-self_test] [DESIGN.odb | NETLIST.v]
set -u -o pipefail

cd "$(dirname "$0")/.."
self_test=0
if [ "${1:-}" = -self_test ]; then
  self_test=1
  shift
fi
design=${1:-build/flow/3_place.odb}
build=${POWER_BUILD:-build/power}
threads=${THREADS:-3}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
runs=(workload idle load25)
if [ $self_test = 1 ]; then
  runs=(workload idle)
fi
mkdir -p "$build/logs"

# Rows of signoff/pending whose key has no colon belong to the project's own checks.
pending_keys=$(awk '$1 !~ /:/ {print $1}' signoff/pending 2>/dev/null)
passed=0
failed=0
verdict() {
  local key=$1 status=$2 text=$3
  if [ $self_test = 0 ] && grep -qx "$key" <<< "$pending_keys"; then
    if [ "$status" = FAIL ]; then
      status=OPEN
      text="$text (listed in signoff/pending)"
    else
      status=FAIL
      text="$text, but signoff/pending still lists it"
    fi
  fi
  echo "$status $key: $text"
  case $status in
    PASS) passed=$((passed + 1)) ;;
    FAIL) failed=$((failed + 1)) ;;
  esac
}
give_up() {
  echo "FAIL $1"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
}
seconds() { echo $((SECONDS - $1)); }

# input hashes
# A report from these figures names its database by this hash, which is taken again at the end in case the
# database was rewritten during the runs.
[ -s "$design" ] || give_up "input: $design is missing or empty"
design_sha=$(sha256sum "$design" | cut -d' ' -f1)
echo "input design $design sha256 $design_sha"
if [ -n "${POWER_SPEF:-}" ]; then
  [ -s "$POWER_SPEF" ] || give_up "input: $POWER_SPEF is missing or empty"
  echo "input spef $POWER_SPEF sha256 $(sha256sum "$POWER_SPEF" | cut -d' ' -f1)"
fi

# netlist
# Taps, fill and decap cells have no function and stay out of the simulation.
start=$SECONDS
if [[ $design == *.odb ]]; then
  netlist=$build/netlist.v
  cat > "$build/write_netlist.tcl" <<EOF
read_db $design
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    if {[\$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(TAPCELL|FILLER|DECAP)} [\$master getName]]} {
      lappend physical [\$master getName]
    }
  }
}
write_verilog -remove_cells \$physical $netlist
EOF
  openroad -no_init -exit -threads "$threads" "$build/write_netlist.tcl" > "$build/logs/netlist.log" 2>&1 \
    || give_up "netlist: write_verilog failed on $design, see $build/logs/netlist.log"
else
  netlist=$design
fi
[ -s "$netlist" ] || give_up "netlist: $netlist is missing or empty"

# cell models
# Yosys turns the TT Liberty functions into plain Verilog. Clock gates have a state table, which it skips, so
# they take the project's own model.
liberty=()
for vt in LVT RVT SLVT; do
  liberty+=("$lib_dir"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_TT_nldm_2*.lib.gz "$lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib")
done
TMPDIR=/tmp yosys -q -p "$(printf 'read_liberty -ignore_miss_func -ignore_buses %s; ' "${liberty[@]}") write_verilog -noattr $build/cells.v" \
  > "$build/logs/cells.log" 2>&1 || give_up "cell models: yosys failed, see $build/logs/cells.log"

# simulator
# The cell pins are traced, since read_vcd takes each pin's activity from the port of its cell instance and
# ignores nets.
sources=("$build/cells.v" tb/cells/ICGx1_ASAP7_75t_R.sv tb/cells/ICGx5_ASAP7_75t_R.sv "$netlist" tb/macros/*.sv rtl/npe_pkg.sv
  tb/npe_tb_pkg.sv tb/npe_slice_tb.sv scripts/power_dump_top.sv)
cat "${sources[@]}" | sha256sum > "$build/sim.hash.new"
if ! cmp -s "$build/sim.hash.new" "$build/sim.hash" || [ ! -x "$build/obj/simulation" ]; then
  rm -rf "$build/obj" "$build/sim.hash"
  verilator --binary --timing --trace --trace-underscore -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    -j "$threads" --top-module power_dump_top --Mdir "$build/obj" -o simulation "${sources[@]}" \
    > "$build/logs/verilator.log" 2>&1 || give_up "simulator: Verilator failed, see $build/logs/verilator.log"
  mv "$build/sim.hash.new" "$build/sim.hash"
fi
echo "netlist, models and simulator: $(seconds $start) s"

# runs
# Each run goes twice: once to find its window, then again with the dump starting there. The dump is cut at the
# window's end, where a last time stamp closes it.
start=$SECONDS
for run in "${runs[@]}"; do
  log=$build/logs/$run.log
  "$build/obj/simulation" +test=$run +period_ns=1.176 > "$log" 2>&1
  grep -qx 'BENCH PASS' "$log" || give_up "$run: the gate-level run did not pass, see $log"
  window_start=$(awk -v key="${run}_start_ns" '$1 == "FIGURE" && $2 == key {print $3}' "$log")
  window_end=$(awk -v key="${run}_end_ns" '$1 == "FIGURE" && $2 == key {print $3}' "$log")
  [ -n "$window_start" ] && [ -n "$window_end" ] || give_up "$run: no window in $log"

  "$build/obj/simulation" +test=$run +period_ns=1.176 +dump_start_ns=$window_start +dump_file=$build/$run.full.vcd \
    > "$build/logs/${run}_dump.log" 2>&1
  grep -qx 'BENCH PASS' "$build/logs/${run}_dump.log" || give_up "$run: the dump run did not pass"
  awk -v end="$window_end" 'BEGIN { end_ps = sprintf("%.0f", end * 1000) }
    /^#[0-9]+$/ && substr($0, 2) + 0 > end_ps + 0 { exit } { print } END { print "#" end_ps }' \
    "$build/$run.full.vcd" > "$build/$run.vcd"
  rm -f "$build/$run.full.vcd"
  echo "$run: window $window_start to $window_end ns, $(du -h "$build/$run.vcd" | cut -f1) of activity"
done
echo "gate-level runs: $(seconds $start) s"

# power
# The self-test feeds the full load's activity in place of the idle run's, which the idle ratio must reject.
start=$SECONDS
tag=$([ $self_test = 1 ] && echo _self_test)
for run in "${runs[@]}"; do
  vcd=$build/$run.vcd
  if [ $self_test = 1 ] && [ $run = idle ]; then
    vcd=$build/workload.vcd
  fi
  POWER_DESIGN=$design POWER_RUN=$run POWER_VCD=$vcd POWER_SPEF=${POWER_SPEF:-} \
    openroad -no_init -exit -threads 1 scripts/power.tcl > "$build/logs/power_$run$tag.log" 2>&1 &
done
wait
echo "power analysis: $(seconds $start) s"

declare -A cell_mw spare_mw
for run in "${runs[@]}"; do
  log=$build/logs/power_$run$tag.log
  grep '^FAIL' "$log"
  cell_mw[$run]=$(awk -v key="${run}_cell_mw" '$1 == "FIGURE" && $2 == key {print $3}' "$log")
  [ -n "${cell_mw[$run]}" ] || give_up "$run: no power figure, see $log"
  spare_mw[$run]=$(awk -v key="${run}_spare_mw" '$1 == "FIGURE" && $2 == key {print $3}' "$log")
  [ -n "${spare_mw[$run]}" ] || give_up "$run: no spare-cell power figure, see $log"
  awk -v run=$run '$1 == "FIGURE" && index($2, run "_") == 1 {sub(/^FIGURE /, ""); print "  " $0}' "$log"
done

# ratios
for pair in idle:15 load25:40; do
  run=${pair%:*}
  [ -n "${cell_mw[$run]:-}" ] || continue
  limit=${pair#*:}
  read -r status ratio < <(awk -v part="${cell_mw[$run]}" -v full="${cell_mw[workload]}" -v limit="$limit" \
    'BEGIN { if (full > 0) printf "%s %.2f\n", (100 * part / full <= limit) ? "PASS" : "FAIL", 100 * part / full }')
  [ -n "${ratio:-}" ] || give_up "${run}_power_ratio: the full-load standard-cell power is zero"
  text="standard cells ${cell_mw[$run]} mW against ${cell_mw[workload]} mW at full load, $ratio% (at most $limit%)"
  # The spare cells count, as every cell does; the ratio without them is given beside it.
  without=$(awk -v part="${cell_mw[$run]}" -v full="${cell_mw[workload]}" -v sp="${spare_mw[$run]}" -v sf="${spare_mw[workload]}" \
    'BEGIN { if (full - sf > 0) printf "%.2f", 100 * (part - sp) / (full - sf) }')
  text="$text; $without% without the spare cells"
  if [ $self_test = 1 ] && [ $run = idle ]; then
    if [ $status = FAIL ]; then status=PASS; else status=FAIL; fi
    text="self-test, full-load activity as idle: $text"
  fi
  verdict "${run}_power_ratio" $status "$text"
done
[ "$(sha256sum "$design" | cut -d' ' -f1)" = "$design_sha" ] || give_up "input: $design changed during the runs"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
