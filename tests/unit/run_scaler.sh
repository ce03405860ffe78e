#!/usr/bin/env bash
# Builds and runs the scaler unit testbench with Verilator; exits non-zero on any failure.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
work=${BUILD_DIR:-$root/build/unit_scaler/sim}
seed=${SEED:-1}

mkdir -p "$work"
verilator --binary --timing -j 2 -Wno-fatal --top-module npe_scaler_tb \
  -Mdir "$work/obj" -o npe_scaler_tb \
  "$rtl/npe_pkg.sv" \
  "$root/tb/cells/ICGx1_ASAP7_75t_R.sv" \
  "$rtl/npe_clock_gate.sv" \
  "$rtl/npe_normalizer.sv" \
  "$rtl/npe_exact_predictor.sv" \
  "$rtl/npe_issue_queue.sv" \
  "$rtl/npe_prefix_adder.sv" \
  "$rtl/npe_prefix_incrementer.sv" \
  "$rtl/npe_round_decision.sv" \
  "$rtl/npe_booth_encoder.sv" \
  "$rtl/npe_compressor_3to2.sv" \
  "$rtl/npe_compressor_4to2.sv" \
  "$rtl/npe_product_adder.sv" \
  "$rtl/npe_multiplier.sv" \
  "$rtl/npe_scaler.sv" \
  "$root/tests/unit/npe_scaler_tb.sv" > "$work/build.log" 2>&1 || { cat "$work/build.log" >&2; exit 1; }

"$work/obj/npe_scaler_tb" +seed="$seed" | tee "$work/run.log"
grep -q ' passed, 0 failed$' "$work/run.log"
