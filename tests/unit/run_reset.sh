#!/bin/sh
# reset synchronizer on core_clk and reg_clk (Icarus, four-state)
set -eu
cd "$(dirname "$0")/../.."
out="${UNIT_OUT:-build/unit}/reset"
mkdir -p "$out"

status=0
for half in 0.452112 2.5; do
  if ! iverilog -g2012 -o "$out/reset_$half.vvp" -s ultx_reset_tb -P ultx_reset_tb.HALF_PERIOD=$half \
      tests/unit/ultx_reset_tb.sv rtl/ultx_sync.sv rtl/ultx_reset_sync.sv > "$out/compile_$half.log" 2>&1; then
    cat "$out/compile_$half.log"
    exit 1
  fi
  vvp -n "$out/reset_$half.vvp" > "$out/run_$half.log" 2>&1 || true
  grep -E '^(FAIL|UNIT)' "$out/run_$half.log" | head -20
  grep '^UNIT' "$out/run_$half.log" | tail -n 1 | grep -q '^UNIT PASS' || status=1
  ! grep -q '^FAIL' "$out/run_$half.log" || status=1
done
exit $status
