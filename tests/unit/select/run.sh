#!/usr/bin/env bash
# usage: run.sh [+seed=N] [+inject_error], with OUT naming the build folder
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${OUT:-$root/build/unit/select}
cells=${KIT_DIR:?run through make, whose tool layer sets KIT_DIR}/verilog/stdcell
mkdir -p "$build"
# the clock gates are LVT cells, and the kit has sequential models of RVT cells only
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$build/seq_lvt.v"

verilator --binary --timing --assert -j 2 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module txd_select_tb --Mdir "$build" -o txd_select_tb \
  "$root/rtl/txd_pkg.sv" \
  "$root/rtl/txd_clock_gate.sv" \
  "$root/rtl/txd_select.sv" \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$build/seq_lvt.v" \
  "$here/txd_select_tb.sv" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  exit 1
}

# result times across the lanes' whole range, then from a model of the write
# buffers that the output's reads hold up
"$build/txd_select_tb" +lanes=envelope "$@"
"$build/txd_select_tb" +lanes=buffered "$@"
