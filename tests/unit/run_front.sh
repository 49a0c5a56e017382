#!/bin/sh
# input stage, RE mapper and sequence generator against the reference model's images
# usage: tests/unit/run_front.sh [--four-state] [--all-sizes] [--seed N]
set -eu
cd "$(dirname "$0")/../.."
cells="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
out=build/unit/front
simulator=verilator
options=""
while [ $# -gt 0 ]; do
  case "$1" in
    --four-state) simulator=icarus ;;
    --all-sizes) options="$options --all-sizes" ;;
    --seed) options="$options --seed $2"; shift ;;
    *) echo "unknown option $1"; exit 2 ;;
  esac
  shift
done
mkdir -p "$out"
sources="rtl/ultx_pkg.sv rtl/ultx_index_map.sv rtl/ultx_qam_in.sv rtl/ultx_remap.sv rtl/ultx_zc.sv rtl/ultx_clock_gate.sv"

python3 tests/unit/front_cases.py "$out/case" $options > "$out/cases.log"

# the kit model's specify blocks draw warnings from both simulators, kept in the log
if [ "$simulator" = icarus ]; then
  if ! iverilog -g2012 -o "$out/front.vvp" -s ultx_front_tb $sources "$cells" tests/unit/ultx_front_tb.sv \
      2> "$out/compile.log"; then
    cat "$out/compile.log"
    exit 1
  fi
  vvp -n "$out/front.vvp" +folder="$out/case" > "$out/front.log"
else
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module ultx_front_tb \
      --Mdir "$out/obj" -o front $sources "$cells" tests/unit/ultx_front_tb.sv > "$out/compile.log" 2>&1; then
    tail -20 "$out/compile.log"
    exit 1
  fi
  "$out/obj/front" +folder="$out/case" > "$out/front.log"
fi
grep -v -e '\$finish' -e '^- ' -e 'Not enough words' "$out/front.log"
grep -qx PASS "$out/front.log"
! grep -q '^FAIL' "$out/front.log"
