#!/usr/bin/env bash
# Flat timing of the cluster in every mode and corner, one sta session each
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cluster_results=${CLUSTER_RESULTS:-$root/build/flow/results/asap7/cluster/base}
engine_results=${ENGINE_RESULTS:-$root/build/flow/results/asap7/engine/base}
out=${FLAT_OUT:-$root/build/sta/flat}
modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-slow fast}
threads=${FLAT_THREADS:-2}
sta_tool=${STA:-sta}

export CLUSTER_NETLIST=${CLUSTER_NETLIST:-$cluster_results/6_final.v}
export CLUSTER_SPEF=${CLUSTER_SPEF:-$cluster_results/6_final.spef}
export ENGINE_NETLIST=${ENGINE_NETLIST:-$engine_results/6_final.v}
export ENGINE_SPEF=${ENGINE_SPEF:-$engine_results/6_final.spef}

fail() {
  echo "FAIL: $*"
  exit 1
}

for file in "$CLUSTER_NETLIST" "$CLUSTER_SPEF" "$ENGINE_NETLIST" "$ENGINE_SPEF"; do
  [ -r "$file" ] || fail "flat timing: $file is missing"
done
[ -n "${FLOW_HOME:-}" ] || fail "flat timing: FLOW_HOME is not set"
command -v "$sta_tool" >/dev/null || fail "flat timing: $sta_tool is not on PATH"

# Liberty lists as the platform builds them for the cluster's settings
platform_list() {
  make -s --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/cluster/config.mk" \
    "print-$1" | sed -n "s/^$1: //p"
}
slow_libs=$(platform_list WC_NLDM_LIB_FILES)
fast_libs=$(platform_list BC_NLDM_LIB_FILES)
case "$slow_libs" in *_SS_*) ;; *) fail "flat timing: no SS Liberty in WC_NLDM_LIB_FILES" ;; esac
case "$fast_libs" in *_FF_*) ;; *) fail "flat timing: no FF Liberty in BC_NLDM_LIB_FILES" ;; esac
sram_libs=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/fakeram*.lib 2>/dev/null | tr '\n' ' ')
[ -n "$sram_libs" ] || fail "flat timing: no SRAM Liberty in the platform"

mkdir -p "$out"
summary=()
status=0
for mode in $modes; do
  for corner in $corners; do
    case $corner in
      slow) libs=$slow_libs ;;
      fast) libs=$fast_libs ;;
      *) fail "flat timing: unknown corner $corner" ;;
    esac
    log=$out/${mode}_$corner.log
    echo "== $mode $corner ($log)"
    start=$(date +%s)
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SDC=$root/constraints/cluster_$mode.sdc \
      FLAT_LIBS="$libs $sram_libs" \
      "$sta_tool" -no_init -no_splash -threads "$threads" -exit "$root/scripts/flat_timing.tcl" >"$log" 2>&1
    rc=$?
    seconds=$(( $(date +%s) - start ))
    result=$(grep '^RESULT ' "$log")
    if [ $rc -ne 0 ] || [ -z "$result" ] || ! grep -q "^PASS: $mode $corner\$" "$log"; then
      status=1
      summary+=("FAIL $mode $corner (exit $rc, ${seconds} s): ${result:-$(grep -m 1 -E 'Error|FAIL' "$log")}")
    else
      summary+=("PASS ${result#RESULT }")
    fi
    echo "${summary[-1]}"
  done
done

echo
printf '%s\n' "${summary[@]}"
if [ $status -ne 0 ]; then
  echo "FAIL: flat timing"
  exit 1
fi
echo "PASS: flat timing"
