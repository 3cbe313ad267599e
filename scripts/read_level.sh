#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
WORK=build/read_level
mkdir -p "$WORK"

# MODELS
# The kit's cell, pad and SRAM models, as the sign-off bench build takes them.
KIT="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref"
MODELS=(
  "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$KIT/sg13g2_io/verilog/sg13g2_io.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for model in "${MODELS[@]}"; do
  [ -f "$model" ] || { echo "READ LEVEL FAIL: missing model $model"; exit 1; }
done

# BUILD
# RTL and bench files come from design.json, so the list follows the sign-off configuration.
mapfile -t SOURCES < <(python3 -c '
import json
design = json.load(open("design.json"))
print("\n".join(design["files"] + design["bench"]["files"]))
')

# The kit's input pads declare pad as inout, which Verilator reports as an
# assignment to the top's input ports (ASSIGNIN).
verilator --binary --timing --timescale 1ns/1ps -j "${BUILD_JOBS:-8}" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -Wno-SPECIFYIGN -Wno-MULTIDRIVEN -Wno-ASSIGNIN \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --top-module aalborg_fmt_tb -Itb -Irtl -I. \
  --Mdir "$WORK/obj" -o bench \
  "${MODELS[@]}" "${SOURCES[@]}" > "$WORK/build.log" 2>&1 \
  || { tail -20 "$WORK/build.log"; echo "READ LEVEL FAIL: build"; exit 1; }

# RUNS
# The read with a set's last live row level with codewords of the next set,
# once for each lead of 400 to 407 bits, with the lanes at 60 and at 30 MHz.
# Level codewords are marked full one write turn apart, which is 1 or 2 core
# cycles at 60 MHz but 3 or 4 at 30 MHz, so only the slower read shows a
# narrowed level window. It is a bench run of its own, since the sign-off
# bench takes twelve runs at most.
declare -A PERIODS=([60]=16.666 [30]=33.333)

failed=0
for rate in 60 30; do
  log="$WORK/read_level_${rate}mhz.log"
  timeout 600 "$WORK/obj/bench" +verilator+seed+1 +test=read_level +period_ns=8.695 \
    +rl_period_ns="${PERIODS[$rate]}" > "$log" 2>&1 || true
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1 || true)
  grep -e '^READ LEVEL lead [0-9]*:' -e '^READ LEVEL summary' "$log" || true
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log" \
     && grep -q "^READ LEVEL summary: 8 leads read at $rate MHz, failing: none\$" "$log"; then
    echo "READ LEVEL $rate MHz: pass"
  else
    grep -m 5 '^ERROR' "$log" || true
    echo "READ LEVEL $rate MHz: FAIL (see $log)"
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "READ LEVEL FAIL"
  exit 1
fi
echo "READ LEVEL PASS"
