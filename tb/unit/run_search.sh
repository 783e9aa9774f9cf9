#!/bin/sh
# ============================================================================
# run_search.sh  Build and run the motion search unit testbench
# ============================================================================

set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
engines=${1:-2}
shift || true
build="$root/build/search/e$engines"
mkdir -p "$build"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 8 \
  --top-module search_tb -GSAD_ENGINES="$engines" -o search_tb -Mdir "$build" \
  "$root/tb/unit/search_tb.sv" \
  "$root/rtl/hdr_motion_search.sv" \
  "$root/rtl/hdr_sad_engine.sv" \
  "$root/rtl/hdr_sram_256x64.sv" \
  "$root/rtl/hdr_clock_gate.sv" \
  "$root/tb/models/fakeram_256x64.sv" \
  "$root/tb/models/icg_cell.sv" > "$build/verilator.log" 2>&1 || { cat "$build/verilator.log"; exit 1; }

"$build/search_tb" "$@"
