#!/usr/bin/env bash
# counter wrap: the top-level bench with a counter preload that reaches inside the block
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cells=${KIT_DIR:?run through make, whose tool layer sets KIT_DIR}/verilog/stdcell
sources=$(python3 -c "import json; print(' '.join('$root/' + f for f in json.load(open('$root/design.json'))['files']))")
build=$root/build/ctrl/wrap
mkdir -p "$build"
# the clock gates are LVT cells, and the kit has sequential models of RVT cells only
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$build/seq_lvt.v"

verilator --binary --timing --assert -j 2 --timescale 1ns/1ps -DCOUNTER_DEPOSIT \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -Wno-INITIALDLY -Wno-UNOPTFLAT -Wno-ZERODLY \
  --top-module txd_tb --Mdir "$build" -o txd_tb \
  $sources "$root/tests/netlist/sram_models.sv" \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$build/seq_lvt.v" \
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
  "$root/tb/txd_tb.sv" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  exit 1
}

cd "$root"
"$build/txd_tb" +test=wrap "$@" | tee "$build/run.log"
grep -q "BENCH PASS" "$build/run.log"
