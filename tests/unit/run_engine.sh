#!/bin/sh
# processing element and transform engine against the reference model, at each multiplier count
set -eu
cd "$(dirname "$0")/../.."
out="${UNIT_OUT:-build/unit}/engine"
mkdir -p "$out"

python3 tests/unit/ultx_engine_cases.py "$out" "${SEED:-1}"

status=0
for mults in 2 3 4; do
  obj="$out/mults$mults"
  if ! verilator --cc --exe --build -j 4 -O2 -Wno-fatal --top-module ultx_engine_tb -GTWIDDLE_MULTS=$mults \
      -Mdir "$obj" -o ultx_engine_tb \
      rtl/ultx_pkg.sv rtl/ultx_agu.sv rtl/ultx_transform.sv rtl/ultx_twiddle_multiplier.sv rtl/ultx_pe.sv \
      tests/unit/ultx_engine_tb.sv tests/unit/ultx_engine_tb.cpp > "$obj.build.log" 2>&1; then
    tail -20 "$obj.build.log"
    exit 1
  fi

  echo "TWIDDLE_MULTS $mults"
  "$obj/ultx_engine_tb" "$out" | tee "$out/engine_mults$mults.log"
  tail -1 "$out/engine_mults$mults.log" | grep -qx PASS || status=1
done
exit $status
