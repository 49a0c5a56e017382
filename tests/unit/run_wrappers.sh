#!/bin/sh
# four-state simulation of the reset synchronizer, synchronizer and clock gate
set -eu
cd "$(dirname "$0")/../.."
cells="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
out=build/unit/wrappers
mkdir -p "$out"

# the kit model's specify blocks draw warnings from Icarus, kept in the log
if ! iverilog -g2012 -o "$out/wrappers.vvp" -s ultx_wrappers_tb \
    tests/unit/ultx_wrappers_tb.sv rtl/ultx_sync.sv rtl/ultx_reset_sync.sv rtl/ultx_clock_gate.sv \
    "$cells" 2> "$out/compile.log"; then
  cat "$out/compile.log"
  exit 1
fi

vvp -n "$out/wrappers.vvp" > "$out/wrappers.log"
grep -v '\$finish called' "$out/wrappers.log"
grep -qx PASS "$out/wrappers.log"
! grep -q '^FAIL' "$out/wrappers.log"
