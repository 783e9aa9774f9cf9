#!/bin/sh
# ============================================================================
# run_pixel.sh  Build and run the pixel path unit testbench
# ============================================================================

set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/pixel"
mkdir -p "$build"

verilator --binary --timing -Wno-fatal -Wno-WIDTH \
  --top-module pixel_tb -o pixel_tb -Mdir "$build/obj" \
  "$root/tb/unit/pixel_tb.sv" \
  "$root/rtl/hdr_vector_filter.sv" \
  "$root/rtl/hdr_interpolator.sv" \
  "$root/rtl/hdr_merge.sv" \
  "$root/rtl/hdr_sram_256x64.sv" \
  "$root/rtl/hdr_sram_256x128.sv" \
  "$root/rtl/hdr_clock_gate.sv" \
  "$root/tb/models/fakeram_256x64.sv" \
  "$root/tb/models/fakeram_256x128.sv" \
  "$root/tb/models/icg_cell.sv" > "$build/verilator.log" 2>&1 || { cat "$build/verilator.log"; exit 1; }

"$build/obj/pixel_tb" "$@"
