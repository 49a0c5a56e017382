#!/bin/sh
# register bridge across resets of either domain (Icarus)
set -eu
cd "$(dirname "$0")/../.."
out="${UNIT_OUT:-build/unit}/bridge"
mkdir -p "$out"

if ! iverilog -g2012 -o "$out/bridge.vvp" -s ultx_bridge_tb \
    tests/unit/ultx_bridge_tb.sv rtl/ultx_sync.sv rtl/ultx_reset_sync.sv rtl/ultx_csr_bridge.sv > "$out/compile.log" 2>&1; then
  cat "$out/compile.log"
  exit 1
fi

vvp -n "$out/bridge.vvp" > "$out/run.log" 2>&1 || true
grep -E '^(FAIL|UNIT)' "$out/run.log" | head -40
grep '^UNIT' "$out/run.log" | tail -n 1 | grep -q '^UNIT PASS'
! grep -q '^FAIL' "$out/run.log"
