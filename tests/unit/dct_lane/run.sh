#!/bin/sh
# Builds and runs the DCT_DCT lane testbench; run from the repository root.
set -e

out=build/unit/dct_lane
blocks=${BLOCKS:-600}
seed=${SEED:-1}
mkdir -p "$out"

python3 tests/unit/dct_lane/gen_vectors.py --blocks "$blocks" --seed "$seed" --out "$out"

verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_dct_lane --Mdir "$out/obj" -o tb_dct_lane \
  rtl/txd_pkg.sv \
  rtl/txd_dct_scale.sv \
  rtl/txd_dct_rotate.sv \
  rtl/txd_dct_fwd.sv \
  rtl/txd_dct_quant.sv \
  rtl/txd_dct_dequant.sv \
  rtl/txd_dct_inv_row.sv \
  rtl/txd_dct_inv_col.sv \
  rtl/txd_dct_recon.sv \
  rtl/txd_dct_lane.sv \
  tests/unit/dct_lane/tb_dct_lane.sv > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

"$out/obj/tb_dct_lane" +vectors="$out" "$@" | tee "$out/run.log"
grep -q '^PASS' "$out/run.log"
