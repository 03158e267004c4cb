#!/usr/bin/env bash
# Builds the engine or cluster testbench with Verilator and runs its list of runs
set -u
cd "$(dirname "$0")/.."

level=${1:-}
shift || true
case $level in
  engine)
    top=engine_tb
    rtl=(rtl/bc_pkg.sv rtl/common/*.sv rtl/engine/*.sv)
    runs=(
      "+test=smoke"
      "+test=workload"
      "+test=dr1"
      "+test=edge"
      "+test=digits"
      "+test=short +seed=7"
      "+test=backpressure +seed=3"
      "+test=reset +seed=1 +verilator+rand+reset+2 +verilator+seed+11"
      "+test=reset +seed=2 +verilator+rand+reset+2 +verilator+seed+12"
      "+test=noise_free"
      "+test=noise_free +lanes=2"
    )
    ;;
  cluster)
    top=cluster_tb
    rtl=(rtl/bc_pkg.sv rtl/common/*.sv rtl/engine/*.sv rtl/cluster/*.sv)
    runs=(
      "+test=smoke"
      "+test=workload"
      "+test=regs +seed=4"
      "+test=params"
      "+test=counters +seed=5"
      "+test=malformed"
      "+test=corners +seed=8"
      "+test=backpressure +seed=6"
      "+test=resets +seed=1 +verilator+rand+reset+2 +verilator+seed+21"
      "+test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+22"
      "+test=sustained"
      "+test=noise_free"
    )
    ;;
  *)
    echo "usage: tb/run.sh engine|cluster [plusargs...]" >&2
    exit 2
    ;;
esac
if [ $# -gt 0 ]; then
  runs=("$*")
fi

for file in "${rtl[@]}" tb/bc_tb_pkg.sv tb/$top.sv; do
  if [ ! -f "$file" ]; then
    echo "missing $file" >&2
    exit 1
  fi
done

# Build as the sign-off bench check does: warnings stop nothing, registers start unique.
# BENCH_BUILD moves the build folder and BENCH_THREADS sets the build jobs.
build=${BENCH_BUILD:-build/bench/$level}
threads=${BENCH_THREADS:-3}

build_bench() {
  local folder=$1
  shift
  mkdir -p "$folder"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --top-module "$top" -o bench --Mdir "$folder/obj" --build-jobs $threads \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    "$@" rtl/macros/*.v tb/models/*.v tb/bc_tb_pkg.sv "tb/$top.sv" > "$folder/build.log" 2>&1
  if [ $? -ne 0 ] || [ ! -x "$folder/obj/bench" ]; then
    grep -m 5 "%Error" "$folder/build.log" >&2
    echo "$level bench does not build; see $folder/build.log" >&2
    exit 1
  fi
}

build_bench "$build" "${rtl[@]}"

# Runs with +lanes=2 use a second build, whose copy of the package has only WINDOW_LANES changed
if printf '%s\n' "${runs[@]}" | grep -q -e '+lanes=2'; then
  mkdir -p "$build/lanes2"
  sed -E 's/(localparam int WINDOW_LANES = )[0-9]+;/\12;/' rtl/bc_pkg.sv > "$build/lanes2/bc_pkg.sv"
  if ! grep -q "WINDOW_LANES = 2;" "$build/lanes2/bc_pkg.sv"; then
    echo "WINDOW_LANES not found in rtl/bc_pkg.sv" >&2
    exit 1
  fi
  build_bench "$build/lanes2" "$build/lanes2/bc_pkg.sv" "${rtl[@]:1}"
fi

# Runs, with the clock period added last as the sign-off check adds it
failed=0
total=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/run.$(echo "$name" | tr ',=+' '___').log"
  start=$(date +%s.%N)
  bench=$build/obj/bench
  if [[ " $run " == *" +lanes=2 "* ]]; then
    bench=$build/lanes2/obj/bench
  fi
  # shellcheck disable=SC2086
  "$bench" +verilator+seed+1 $run +period_ns=1.176 > "$log" 2>&1
  code=$?
  seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')
  cpu=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log" | tail -1)
  last=$(grep -v -E '^- |^FIGURE |^$' "$log" | tail -1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|%Error|%Fatal" "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  total=$((total + 1))
  printf '%-4s %-60s %6s s cpu %6s s wall\n' "$verdict" "$name" "${cpu:-?}" "$seconds"
  grep '^FIGURE ' "$log"
  if [ $verdict = FAIL ]; then
    grep -m 3 -E "^FAIL|BENCH FAIL|%Error|%Fatal" "$log" | cut -c1-300
  fi
done
echo "$((total - failed)) passed, $failed failed"
[ $failed -eq 0 ]
