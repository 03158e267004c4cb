#!/usr/bin/env bash
# Builds the path queue unit test with Verilator and runs it for a few seeds
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/rtl_queue/unit}
jobs=${JOBS:-2}
mkdir -p "$build"

verilator --binary --timing -j "$jobs" -Wall -Wno-fatal \
  --top-module bc_path_queue_tb --Mdir "$build" -o queue_tb \
  "$root/rtl/bc_pkg.sv" \
  "$root/tb/models/icg_asap7.v" \
  "$root/rtl/common/bc_clock_gate.sv" \
  "$root/rtl/engine/bc_path_queue.sv" \
  "$root/tb/unit/queue/bc_path_queue_tb.sv" \
  > "$build.log" 2>&1 || { cat "$build.log"; exit 1; }

status=0
for seed in 1 2 3 4; do
  log="$build/seed$seed.log"
  "$build/queue_tb" +verilator+seed+$seed +verilator+rand+reset+2 +seed=$seed +cycles=100000 > "$log" 2>&1 || true
  if grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    echo "seed $seed: pass"
  else
    echo "seed $seed: FAIL ($log)"
    tail -n 20 "$log"
    status=1
  fi
done
exit $status
