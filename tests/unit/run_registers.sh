#!/bin/sh
# unit test of the register block and the bridge (Verilator)
set -eu
cd "$(dirname "$0")/../.."
out="${UNIT_OUT:-build/unit}/registers"
mkdir -p "$out"

if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module ultx_registers_tb \
    -Mdir "$out/obj" -o ultx_registers_tb \
    rtl/ultx_sync.sv rtl/ultx_reset_sync.sv rtl/ultx_csr_bridge.sv rtl/ultx_csr.sv \
    tests/unit/ultx_registers_tb.sv > "$out/build.log" 2>&1; then
  cat "$out/build.log"
  exit 1
fi

"$out/obj/ultx_registers_tb" > "$out/run.log" 2>&1 || true
grep -E '^(FAIL|UNIT)' "$out/run.log" | head -40
grep '^UNIT' "$out/run.log" | tail -n 1 | grep -q '^UNIT PASS'
! grep -q '^FAIL' "$out/run.log"
