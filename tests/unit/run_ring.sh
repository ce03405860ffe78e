#!/usr/bin/env bash
# Unit test of the ring node, ring agent and counters at several clock ratios and phases
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_ring
mkdir -p "$build"

sources=(
  "$root/tb/cells/ICGx1_ASAP7_75t_R.sv"
  "$root/rtl/npe_clock_gate.sv"
  "$root/rtl/npe_synchronizer.sv"
  "$root/rtl/npe_reset_synchronizer.sv"
  "$root/rtl/npe_ring_node.sv"
  "$root/rtl/npe_ring_agent.sv"
  "$root/rtl/npe_counters.sv"
  "$root/tests/unit/npe_ring_tb.sv"
)

# The design files are linted on their own with every warning on.
cells=("$root/tb/cells/ICGx1_ASAP7_75t_R.sv" "$root/rtl/npe_clock_gate.sv" "$root/rtl/npe_synchronizer.sv")
for unit in npe_ring_node npe_ring_agent npe_counters; do
  verilator --lint-only --quiet -Wall --top-module "$unit" "${cells[@]}" "$root/rtl/$unit.sv"
done

# The bench drives its stubs with blocking assignments and forces one counter.
verilator --binary --timing -j 2 -Wall --timescale 1ps/1ps -Wno-DECLFILENAME -Wno-BLKSEQ -Wno-PROCASSINIT \
  -Wno-ZERODLY -Wno-SYNCASYNCNET -Wno-UNUSEDSIGNAL \
  --top-module npe_ring_tb -Mdir "$build/obj" -o npe_ring_tb "${sources[@]}" > "$build/build.log" 2>&1 || {
  cat "$build/build.log"
  exit 1
}

# ring period, core period, core phase (ps), seed
runs=(
  "10000 1176 377 1"
  "10000 1176 5531 2"
  "10000 1176 9001 3"
  "10000 2941 1234 4"
  "10000 4700 77 5"
  "9700 1000 3333 6"
)

status=0
for run in "${runs[@]}"; do
  read -r ring core phase seed <<< "$run"
  log=$build/run_${ring}_${core}_${phase}.log
  if "$build/obj/npe_ring_tb" +ring_period="$ring" +core_period="$core" +core_phase="$phase" \
      +verilator+seed+"$seed" > "$log" 2>&1; then
    result=pass
  else
    result=FAIL
    status=1
  fi
  echo "ring ${ring} ps, core ${core} ps, phase ${phase} ps: $(grep -E '^[0-9]+ passed' "$log" | tail -1) ($result)"
  if [ "$result" = FAIL ]; then
    grep -E 'FAIL|Error|error' "$log" | head -20
  fi
done
exit $status
