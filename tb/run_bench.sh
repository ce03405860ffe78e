#!/usr/bin/env bash
# Builds the slice testbench with Verilator and runs every run, as sign-off does
set -u

cd "$(dirname "$0")/.."
build=build/tb
period_ns=1.176
runs=(workload idle load25 backpressure fractions burst escalations resets rewrite corner ring ports)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

mkdir -p "$build/logs"
design=(rtl/npe_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/npe_pkg.sv$'))
models=(tb/macros/*.sv tb/cells/ICGx1_ASAP7_75t_R.sv)
bench=(tb/npe_tb_pkg.sv tb/npe_slice_tb.sv)

echo "building in $build"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 3 \
    --top-module npe_slice_tb --Mdir "$build/obj" -o npe_slice_tb \
    "${design[@]}" "${models[@]}" "${bench[@]}" > "$build/logs/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/logs/build.log"
  echo "build failed, see $build/logs/build.log"
  exit 1
fi

failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  log="$build/logs/$run.log"
  start=$(date +%s.%N)
  "$build/obj/npe_slice_tb" "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  # the verdict is the last line before the simulator's own closing lines
  verdict=$(sed -n '/^- .*: Verilog \$finish/q;/^- S i m u l a t i o n/q;p' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] \
      && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    result=pass
  else
    result=FAIL
    failed=1
  fi
  printf '%-14s %-5s %6.2f s  %s\n' "$run" "$result" "$seconds" \
    "$(grep -h '^FIGURE latency_cycles' "$log" | cut -d' ' -f3 | sed 's/^/latency /')"
  if [ "$result" = FAIL ]; then
    grep -m 5 -e '^ERROR' -e 'BENCH FAIL' -e '%Error' "$log" | sed 's/^/    /'
  fi
done
printf 'total %.2f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit $failed
