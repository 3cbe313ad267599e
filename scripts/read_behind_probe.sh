#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
WORK=build/probe
SEEDS="${SEEDS:-1 2 3 4 5 6 7 8}"
JOBS="${JOBS:-4}"
mkdir -p "$WORK"

# MODELS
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
  [ -f "$model" ] || { echo "READ BEHIND FAIL: missing model $model"; exit 1; }
done

# BUILD
# The sign-off file list, with the set-control trace bound in on top.
mapfile -t SOURCES < <(python3 -c '
import json
design = json.load(open("design.json"))
print("\n".join(design["files"] + design["bench"]["files"]))
')

verilator --binary --timing --timescale 1ns/1ps -j 4 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -Wno-SPECIFYIGN -Wno-MULTIDRIVEN -Wno-ASSIGNIN \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --top-module aalborg_fmt_tb -Itb -Irtl -I. \
  --Mdir "$WORK/obj" -o bench \
  "${MODELS[@]}" "${SOURCES[@]}" tb/read_behind_trace.sv > "$WORK/build.log" 2>&1 \
  || { tail -20 "$WORK/build.log"; echo "READ BEHIND FAIL: build"; exit 1; }

# RUNS
# One run per configuration and seed, JOBS at a time, each cut at 20
# minutes. late_slot is the full-skew read's write, with one slot-3 row of
# every set rewritten in the next set. early_row fails row 5 of the first set
# instead, so the first two sets share a slot while a read buffer is free.
CONFIGS="late_slot:0 early_row:1"

run_one() {
  local behind=$1 name=$2 early=$3 seed=$4
  local log="$WORK/behind${behind}_${name}_seed${seed}.log"
  timeout 1200 "$WORK/obj/bench" +verilator+seed+"$seed" +seed="$seed" +test=read_behind +behind="$behind" \
    +early_rewrite="$early" +period_ns=8.695 > "$log" 2>&1 || echo "exit $?" >> "$log"
}

for behind in 9 10 11; do
  for config in $CONFIGS; do
    for seed in $SEEDS; do
      while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do sleep 2; done
      run_one "$behind" "${config%%:*}" "${config##*:}" "$seed" &
    done
  done
done
wait

# DEADLINE LAG
# From the trace: for each set, the longest stretch without a verdict of its
# own between the next set's first verdict and its completion.
lag_lines() {
  python3 - "$1" <<'PYTHON'
import re
import sys

first = {}
own = {}
complete = {}
verdict = re.compile(r"cycle (\d+): verdict set (\d+) row (\d+) track (\d+) (\w+): (.*)")
done = re.compile(r"cycle (\d+): buffer \d set (\d+) complete")
for line in open(sys.argv[1]):
    if not line.startswith("TRACE"):
        continue
    match = verdict.search(line)
    if match:
        cycle, set_number = int(match.group(1)), int(match.group(2))
        first.setdefault(set_number, cycle)
        own.setdefault(set_number, []).append((cycle, match.group(3), match.group(6)))
        continue
    match = done.search(line)
    if match:
        complete[int(match.group(2))] = int(match.group(1))

for set_number in sorted(complete):
    if set_number + 1 not in first:
        continue
    start = first[set_number + 1]
    times = [start] + [c for c, _, _ in own[set_number] if start < c <= complete[set_number]]
    gaps = [b - a for a, b in zip(times, times[1:])]
    after = [f"{row} {outcome}" for c, row, outcome in own[set_number] if c > complete[set_number]]
    print(f"  set {set_number}: {len(times) - 1} own verdicts after set {set_number + 1} first verdict,"
          f" first at +{gaps[0] if gaps else '-'}, longest stretch {max(gaps) if gaps else '-'},"
          f" complete at +{complete[set_number] - start}; after completion: {', '.join(after) or 'none'}")
PYTHON
}

# RESULTS
failed=0
for behind in 9 10 11; do
  for config in $CONFIGS; do
    name=${config%%:*}
    for seed in $SEEDS; do
      log="$WORK/behind${behind}_${name}_seed${seed}.log"
      last=$(grep -v -e '^- ' -e '^TRACE' -e '^\s*$' "$log" | tail -1 || true)
      summary=$(grep '^READ BEHIND summary' "$log" | sed 's/^READ BEHIND summary: //' || true)
      if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
        echo "PASS behind $behind $name seed $seed: $summary"
      else
        echo "FAIL behind $behind $name seed $seed: ${summary:-no summary} (see $log)"
        grep -m 5 '^ERROR' "$log" || true
        failed=1
      fi
      grep '^READ BEHIND set' "$log" | sed 's/^READ BEHIND /  /' || true
      lag_lines "$log" || echo "  no deadline lag: trace not parsed"
    done
  done
done

if [ "$failed" -ne 0 ]; then
  echo "READ BEHIND FAIL"
  exit 1
fi
echo "READ BEHIND PASS"
