#!/usr/bin/env bash
# Builds and runs the IDTX lane unit test from the repository root.
set -euo pipefail

unit=idtx_lane
out=build/unit/$unit
seed=${SEED:-1}
blocks=${BLOCKS:-600}
threads=${THREADS:-2}

mkdir -p "$out"
python3 tests/unit/$unit/gen_vectors.py --blocks "$blocks" --seed "$seed" --out "$out"

verilator --binary --timing --assert -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_$unit --Mdir "$out/obj" -o tb_$unit \
  rtl/txd_pkg.sv rtl/txd_idtx_lane.sv tests/unit/$unit/tb_$unit.sv > "$out/build.log" 2>&1 \
  || { tail -n 30 "$out/build.log"; exit 1; }

"$out/obj/tb_$unit" +vectors="$out/vectors.txt" +table="$out/table.txt" +verilator+seed+"$seed" \
  | tee "$out/run.log"
grep -q "^$unit: [0-9]* passed, 0 failed$" "$out/run.log"
