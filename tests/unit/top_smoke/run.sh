#!/usr/bin/env bash
# usage: run.sh [top|input|output] [+case=NAME] [+seed=N]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cells=${KIT_DIR:?run through make, whose tool layer sets KIT_DIR}/verilog/stdcell

bench=top
case "${1:-}" in
  top|input|output) bench=$1; shift ;;
esac

case $bench in
  top)
    top=top_smoke_tb
    sources=$(python3 -c "import json; print(' '.join('$root/' + f for f in json.load(open('$root/design.json'))['files']))")
    sources="$sources $root/tests/netlist/sram_models.sv"
    ;;
  input)
    top=input_tb
    sources="$root/rtl/txd_pkg.sv $root/rtl/txd_input.sv $root/rtl/txd_clock_gate.sv"
    ;;
  output)
    top=output_tb
    sources="$root/rtl/txd_pkg.sv $root/rtl/txd_output.sv $root/rtl/txd_clock_gate.sv"
    ;;
esac

build=$root/build/ctrl/$top
mkdir -p "$build"
# the clock gates are LVT cells, and the kit has sequential models of RVT cells only
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$build/seq_lvt.v"

verilator --binary --timing --assert -j 2 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -Wno-INITIALDLY \
  --top-module $top --Mdir "$build" -o $top -y "$root/rtl" \
  $sources \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$build/seq_lvt.v" \
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
  "$here/$top.sv" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  exit 1
}

cd "$root"
"$build/$top" "$@"
