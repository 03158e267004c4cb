#!/usr/bin/env bash
# Unit tests of the post-route clock split's grouping and of the repeater plan,
# then the same cases on c25's transitive grouping and on two wrong plans, which
# must fail them
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
bad=$(mktemp)
trap 'rm -f "$bad"' EXIT
tclsh "$here/clock_groups.tcl"
if CASES_FILE="$here/transitive_grouping.tcl" CASES_PROC=transitive_groups \
    tclsh "$here/clock_groups.tcl" > "$bad" 2>&1; then
  cat "$bad"
  echo "FAIL: the cases pass c25's transitive grouping too"
  exit 1
fi
grep '^FAIL' "$bad" | sed 's/^/bad input: /'
echo "PASS: the cases catch c25's transitive grouping"
tclsh "$here/repeater_plan.tcl"
for wrong in over_only_plan at_loads_plan; do
  if CASES_FILE="$here/bad_plans.tcl" CASES_PROC=$wrong tclsh "$here/repeater_plan.tcl" > "$bad" 2>&1; then
    cat "$bad"
    echo "FAIL: the cases pass the wrong plan $wrong too"
    exit 1
  fi
  grep '^FAIL' "$bad" | sed "s/^/bad input $wrong: /"
done
echo "PASS: the cases catch both wrong plans"
tclsh "$here/repeater_near.tcl"
if CASES_FILE="$here/bad_plans.tcl" CASES_PROC=always_near tclsh "$here/repeater_near.tcl" > "$bad" 2>&1; then
  cat "$bad"
  echo "FAIL: the reach cases pass a rule that takes every row as near"
  exit 1
fi
grep '^FAIL' "$bad" | sed 's/^/bad input always_near: /'
echo "PASS: the reach cases catch a rule that takes every row as near"
