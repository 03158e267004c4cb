#!/usr/bin/env bash
# Four-state Icarus run of the engine and the cluster after reset
#
#   scripts/fourstate.sh [--rtl DIR] [engine] [cluster]
#
# --rtl reads the RTL from DIR instead of rtl/, with the testbench and cases of this checkout.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

rtl=rtl
levels=()
while [ $# -gt 0 ]; do
  case $1 in
    --rtl)
      rtl=${2:-}
      shift 2 || { echo "FAIL: --rtl needs a folder" >&2; exit 2; }
      ;;
    engine|cluster)
      levels+=("$1")
      shift
      ;;
    *)
      echo "usage: scripts/fourstate.sh [--rtl DIR] [engine] [cluster]" >&2
      exit 2
      ;;
  esac
done
if [ ${#levels[@]} -eq 0 ]; then
  levels=(engine cluster)
fi

for tool in iverilog vvp; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

build=${FOURSTATE_BUILD:-build/fourstate}

# Icarus widens the sensitivity of an always_comb that reads a constant part-select to the whole
# vector. That changes no result, so only this message is let through.
allowed_sorry='constant selects in always_\* processes are not fully supported'

status=0
for level in "${levels[@]}"; do
  case $level in
    engine)
      sources=("$rtl"/bc_pkg.sv "$rtl"/common/*.sv "$rtl"/engine/*.sv)
      ;;
    cluster)
      sources=("$rtl"/bc_pkg.sv "$rtl"/common/*.sv "$rtl"/engine/*.sv "$rtl"/cluster/*.sv)
      ;;
  esac
  sources+=("$rtl"/macros/*.v tb/models/icg_asap7.v "tb/fourstate/${level}_fourstate_tb.sv")
  dir=$build/$level
  mkdir -p "$dir"
  start=$(date +%s)

  # Sources
  missing=0
  for file in "${sources[@]}"; do
    if [ ! -f "$file" ]; then
      echo "missing $file"
      missing=1
    fi
  done
  if [ $missing = 1 ]; then
    echo "FAIL $level: missing sources"
    status=1
    continue
  fi

  # Build
  if ! iverilog -g2012 -s "${level}_fourstate_tb" -o "$dir/tb.vvp" "${sources[@]}" > "$dir/build.log" 2>&1; then
    grep -m 5 -i "error" "$dir/build.log"
    echo "FAIL $level: Icarus build, see $dir/build.log"
    status=1
    continue
  fi
  if grep "sorry:" "$dir/build.log" | grep -v -q "$allowed_sorry"; then
    grep "sorry:" "$dir/build.log" | grep -v "$allowed_sorry" | sort -u | head -n 5
    echo "FAIL $level: Icarus does not support a construct, see $dir/build.log"
    status=1
    continue
  fi

  # Run. The testbench ends itself well inside this limit, so a hang is a failure.
  timeout 900 vvp -n "$dir/tb.vvp" > "$dir/run.log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  grep -E "^(FAIL|ERROR|$level:)" "$dir/run.log" | head -n 15
  grep "^FOURSTATE FAIL" "$dir/run.log"
  if [ $code -eq 0 ] && grep -q -x "FOURSTATE PASS $level" "$dir/run.log" \
      && ! grep -q -E "^(FAIL|ERROR)|FOURSTATE FAIL" "$dir/run.log"; then
    echo "PASS $level: no unknown control output after reset ($seconds s)"
  else
    if ! grep -q "^FOURSTATE " "$dir/run.log"; then
      echo "run ended early with code $code"
      tail -n 5 "$dir/run.log"
    fi
    echo "FAIL $level: see $dir/run.log ($seconds s)"
    status=1
  fi
done
exit $status
