#!/bin/bash
# Builds and runs the bc_extend unit test at four and at two lanes; exits non-zero on any failure.
# With --icarus the same test also runs in Icarus, whose registers start unknown.
set -euo pipefail

icarus=0
if [ "${1:-}" = "--icarus" ]; then
  icarus=1
fi

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${EXTEND_BUILD:-$root/build/rtl_extend/unit}
seed=${SEED:-1}
sweeps=${SWEEPS:-600}
threads=${THREADS:-2}

sources=(
  rtl/engine/bc_frac_recode.sv
  rtl/engine/bc_frac_mul.sv
  rtl/engine/bc_frac_mul_add.sv
  rtl/engine/bc_phasing_wide.sv
  rtl/engine/bc_phasing_narrow.sv
  rtl/engine/bc_metric.sv
  rtl/engine/bc_child_order.sv
  rtl/engine/bc_lag_signal.sv
  rtl/engine/bc_extend.sv
  tb/unit/extend/extend_tb.sv
)

cd "$root"
status=0
for lanes in 4 2; do
  dir=$work/lanes$lanes
  mkdir -p "$dir"

  # The two-lane build reads a copy of the package with only WINDOW_LANES changed
  sed -E "s/(localparam int WINDOW_LANES = )[0-9]+;/\1$lanes;/" rtl/bc_pkg.sv > "$dir/bc_pkg.sv"
  if ! grep -q "WINDOW_LANES = $lanes;" "$dir/bc_pkg.sv"; then
    echo "FAIL: WINDOW_LANES not found in rtl/bc_pkg.sv"
    exit 1
  fi

  python3 tb/unit/extend/gen_sweeps.py --lanes "$lanes" --sweeps "$sweeps" --seed "$seed" --out "$dir/cases"

  verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
    --top-module extend_tb -Mdir "$dir/obj" -o extend_tb \
    "$dir/bc_pkg.sv" "${sources[@]}" > "$dir/build.log" 2>&1 || {
      echo "FAIL: Verilator build at $lanes lanes, see $dir/build.log"
      exit 1
    }

  if "$dir/obj/extend_tb" +cases="$dir/cases" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$dir/run.log" 2>&1 && grep -qx PASS "$dir/run.log" \
      && ! grep -q '^FAIL' "$dir/run.log"; then
    echo "$(grep '^lanes' "$dir/run.log"): PASS"
  else
    echo "lanes $lanes: FAIL, see $dir/run.log"
    head -n 25 "$dir/run.log"
    status=1
  fi

  if [ $icarus = 1 ]; then
    iverilog -g2012 -s extend_tb -o "$dir/extend_tb.vvp" "$dir/bc_pkg.sv" "${sources[@]}" > "$dir/icarus_build.log" 2>&1 || {
      echo "FAIL: Icarus build at $lanes lanes, see $dir/icarus_build.log"
      exit 1
    }
    if vvp -n "$dir/extend_tb.vvp" +cases="$dir/cases" > "$dir/icarus_run.log" 2>&1 && grep -qx PASS "$dir/icarus_run.log" \
        && ! grep -q '^FAIL' "$dir/icarus_run.log"; then
      echo "$(grep '^lanes' "$dir/icarus_run.log"), four-state: PASS"
    else
      echo "lanes $lanes, four-state: FAIL, see $dir/icarus_run.log"
      head -n 25 "$dir/icarus_run.log"
      status=1
    fi
  fi
done
exit $status
