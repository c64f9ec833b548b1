#!/usr/bin/env bash
# Builds and runs the DCT_DCT lane unit test from the repository root.
set -euo pipefail

unit=dct_lane
out=build/unit/$unit
seed=${SEED:-1}
blocks=${BLOCKS:-600}
threads=${THREADS:-2}

mkdir -p "$out"
python3 tests/unit/$unit/gen_vectors.py --blocks "$blocks" --seed "$seed" --out "$out"

verilator --binary --timing --assert -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_$unit --Mdir "$out/obj" -o tb_$unit \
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
  tests/unit/$unit/tb_$unit.sv > "$out/build.log" 2>&1 \
  || { tail -n 30 "$out/build.log"; exit 1; }

"$out/obj/tb_$unit" +vectors="$out" +verilator+seed+"$seed" "$@" | tee "$out/run.log"
grep -q "^$unit: [0-9]* passed, 0 failed$" "$out/run.log"

# blocks 8 cycles apart, each read back after its decision, for the settled write times
steady=$out/steady
python3 tests/unit/$unit/gen_vectors.py --blocks 200 --seed "$seed" --steady --out "$steady"
"$out/obj/tb_$unit" +vectors="$steady" +verilator+seed+"$seed" "$@" | tee "$steady/run.log"
grep -q "^$unit: [0-9]* passed, 0 failed$" "$steady/run.log"
