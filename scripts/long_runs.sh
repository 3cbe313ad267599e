#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
WORK=build/long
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
  [ -f "$model" ] || { echo "LONG RUNS FAIL: missing model $model"; exit 1; }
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
verilator --binary --timing --timescale 1ns/1ps -j 8 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -Wno-SPECIFYIGN -Wno-MULTIDRIVEN -Wno-ASSIGNIN \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --top-module aalborg_fmt_tb -Itb -Irtl -I. \
  --Mdir "$WORK/obj" -o bench \
  "${MODELS[@]}" "${SOURCES[@]}" > "$WORK/build.log" 2>&1 \
  || { tail -20 "$WORK/build.log"; echo "LONG RUNS FAIL: build"; exit 1; }

# RUNS
# R2: ten sets written with one forced slot-3 failure each, read back with two lost tracks.
# Every set must be corrected, with no overrun or underrun.
# R2 with two failures a set: sets beyond the guaranteed case must be reported bad.
# R10: twenty back-to-back sets read at a 60 MHz lane rate.
declare -A RUNS=(
  [r2_read]="+test=read +sets=10 +failures=1"
  [r2_read_two_failures]="+test=read +sets=10 +failures=2"
  [r10_read_stream]="+test=read_stream +sets=20 +rl_period_ns=16.666"
)

failed=0
for name in r2_read r2_read_two_failures r10_read_stream; do
  log="$WORK/$name.log"
  # shellcheck disable=SC2086
  "$WORK/obj/bench" +verilator+seed+1 ${RUNS[$name]} +period_ns=8.695 > "$log" 2>&1 || true
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1 || true)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    echo "PASS $name: ${RUNS[$name]}"
  else
    echo "FAIL $name: ${RUNS[$name]} (see $log)"
    grep -m 5 '^ERROR' "$log" || true
    failed=1
  fi
  grep -e '^FIGURE' -e 'TIMELINE no overrun' -e 'first overrun' "$log" | sed "s/^/  /" || true
done

if [ "$failed" -ne 0 ]; then
  echo "LONG RUNS FAIL"
  exit 1
fi
echo "LONG RUNS PASS"
