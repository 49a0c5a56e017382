#!/bin/sh
# unit test of the output stage (Verilator)
set -eu
cd "$(dirname "$0")/../.."
out="${UNIT_OUT:-build/unit}/out"
mkdir -p "$out"

# Function splitting loses the join of a fork in this Verilator release.
# Flops without a reset power up at random values, from a fixed seed.
if ! verilator --binary --timing -j 4 --output-split-cfuncs 0 --x-initial unique -Wno-fatal -Wno-lint -Wno-style --top-module ultx_out_tb \
    -Mdir "$out/obj" -o ultx_out_tb \
    rtl/ultx_pkg.sv rtl/ultx_out.sv tests/unit/ultx_out_tb.sv > "$out/build.log" 2>&1; then
  cat "$out/build.log"
  exit 1
fi

"$out/obj/ultx_out_tb" +verilator+rand+reset+2 +verilator+seed+24 > "$out/run.log" 2>&1 || true
grep -E '^(FAIL|UNIT)' "$out/run.log" | head -40
grep '^UNIT' "$out/run.log" | tail -n 1 | grep -q '^UNIT PASS'
! grep -q '^FAIL' "$out/run.log"
