#!/bin/sh
# processing element and transform engine against the reference model
set -eu
cd "$(dirname "$0")/../.."
out=build/unit/engine
mkdir -p "$out"

python3 tests/unit/ultx_engine_cases.py "$out" "${SEED:-1}"

if ! verilator --cc --exe --build -j 4 -O2 -Wno-fatal --top-module ultx_engine_tb -Mdir "$out/obj" -o ultx_engine_tb \
    rtl/ultx_pkg.sv rtl/ultx_agu.sv rtl/ultx_transform.sv rtl/ultx_twiddle_multiplier.sv rtl/ultx_pe.sv \
    tests/unit/ultx_engine_tb.sv tests/unit/ultx_engine_tb.cpp > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  exit 1
fi

"$out/obj/ultx_engine_tb" "$out" | tee "$out/engine.log"
tail -1 "$out/engine.log" | grep -qx PASS
