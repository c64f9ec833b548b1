#!/usr/bin/env bash
# usage: run.sh [+seed=N] [+inject_error]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/regs/regs
cells=${KIT_DIR:?run through make, whose tool layer sets KIT_DIR}/verilog/stdcell
mkdir -p "$build"
# the clock gates are LVT cells, and the kit has sequential models of RVT cells only
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$build/seq_lvt.v"

verilator --binary --timing --assert -j 2 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module txd_regs_tb --Mdir "$build" -o txd_regs_tb \
  "$root/rtl/txd_clock_gate.sv" \
  "$root/rtl/txd_tie.sv" \
  "$root/rtl/txd_rate_table.sv" \
  "$root/rtl/txd_regs.sv" \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$build/seq_lvt.v" \
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
  "$here/txd_regs_tb.sv" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  exit 1
}

"$build/txd_regs_tb" "$@"
