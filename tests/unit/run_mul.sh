#!/bin/sh
# Unit tests of the multiplier and the round and pack stage (Verilator)
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/unit_mul/sim"
mkdir -p "$build"

verilator --binary --timing -j 3 --build-jobs 3 -Wno-fatal -Wno-UNUSEDPARAM \
  --top-module npe_multiplier_tb -Mdir "$build/multiplier" -o npe_multiplier_tb \
  "$root/tb/cells/ICGx1_ASAP7_75t_R.sv" \
  "$root/rtl/npe_clock_gate.sv" \
  "$root/rtl/npe_booth_encoder.sv" \
  "$root/rtl/npe_compressor_3to2.sv" \
  "$root/rtl/npe_compressor_4to2.sv" \
  "$root/rtl/npe_product_adder.sv" \
  "$root/rtl/npe_multiplier.sv" \
  "$root/tests/unit/npe_multiplier_tb.sv" > "$build/multiplier_build.log" 2>&1 || {
  cat "$build/multiplier_build.log"
  exit 1
}

verilator --binary --timing -j 3 --build-jobs 3 -Wno-fatal -Wno-UNUSEDPARAM \
  --top-module npe_round_pack_tb -Mdir "$build/round_pack" -o npe_round_pack_tb \
  "$root/rtl/npe_pkg.sv" \
  "$root/tb/cells/ICGx1_ASAP7_75t_R.sv" \
  "$root/rtl/npe_clock_gate.sv" \
  "$root/rtl/npe_prefix_incrementer.sv" \
  "$root/rtl/npe_round_pack.sv" \
  "$root/tests/unit/npe_round_pack_tb.sv" > "$build/round_pack_build.log" 2>&1 || {
  cat "$build/round_pack_build.log"
  exit 1
}

"$build/multiplier/npe_multiplier_tb"
"$build/round_pack/npe_round_pack_tb"
