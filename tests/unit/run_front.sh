#!/bin/bash
# Front-end unit test: Verilator build of the testbench, run against the model's vectors in tests/cases
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
work=${WORK_DIR:-$root/build/unit_front/sim}
mkdir -p "$work"

verilator --binary --timing --timescale 1ps/1ps -j 2 --top-module npe_front_end_tb -Mdir "$work/obj" -Wno-fatal -Wno-lint \
  "$rtl/npe_pkg.sv" \
  "$root/tb/cells/ICGx1_ASAP7_75t_R.sv" \
  "$rtl/npe_clock_gate.sv" \
  "$rtl/npe_prefix_or.sv" \
  "$rtl/npe_prefix_adder.sv" \
  "$rtl/npe_input_stage.sv" \
  "$rtl/npe_field_aligner.sv" \
  "$rtl/npe_locator.sv" \
  "$rtl/npe_digit_extractor.sv" \
  "$rtl/npe_digit_reducer.sv" \
  "$rtl/npe_front_end.sv" \
  "$root/tests/unit/npe_front_end_tb.sv" > "$work/build.log" 2>&1 || { tail -40 "$work/build.log"; exit 1; }

"$work/obj/Vnpe_front_end_tb" +cases="$root/tests/cases" +verilator+seed+"${SEED:-1}" "$@" | tee "$work/run.log"
status=${PIPESTATUS[0]}

# the summary line must be there and clean
grep -Eq '^[0-9]+ passed, 0 failed$' "$work/run.log" || exit 1
exit "$status"
