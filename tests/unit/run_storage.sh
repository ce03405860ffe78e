#!/bin/sh
# Unit test of the storage units and the input control (Verilator)
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/unit_top/storage"
mkdir -p "$build"

verilator --binary --timing --timescale 1ns/1ps -j 2 --build-jobs 2 -Wno-fatal -Wno-UNUSEDPARAM \
  -CFLAGS -O1 --top-module npe_storage_tb -Mdir "$build" -o npe_storage_tb \
  "$root/rtl/npe_pkg.sv" \
  "$root/tb/cells/ICGx1_ASAP7_75t_R.sv" \
  "$root"/tb/macros/*.sv \
  "$root/rtl/npe_clock_gate.sv" \
  "$root/rtl/npe_sram_256x128.sv" \
  "$root/rtl/npe_sram_64x256.sv" \
  "$root/rtl/npe_table.sv" \
  "$root/rtl/npe_exception_queue.sv" \
  "$root/rtl/npe_output_queue.sv" \
  "$root/rtl/npe_input_control.sv" \
  "$root/tests/unit/npe_storage_tb.sv"

"$build/npe_storage_tb" "$@"
