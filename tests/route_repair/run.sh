#!/usr/bin/env bash
# Unit tests of the post-route clock split's grouping and of the repeater plan
# and reach, then the same cases on c25's transitive grouping and on wrong
# plans, which must fail them
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
bad=$(mktemp)
trap 'rm -f "$bad"' EXIT

# must_fail CASES BAD_FILE BAD_PROC WHAT: the cases of CASES must fail on
# BAD_PROC of BAD_FILE
must_fail() {
  if CASES_FILE="$here/$2" CASES_PROC=$3 tclsh "$here/$1" > "$bad" 2>&1; then
    cat "$bad"
    echo "FAIL: the cases of $1 pass $4 too"
    exit 1
  fi
  grep '^FAIL' "$bad" | sed "s/^/bad input $3: /"
  echo "PASS: the cases of $1 catch $4"
}

tclsh "$here/clock_groups.tcl"
must_fail clock_groups.tcl transitive_grouping.tcl transitive_groups "c25's transitive grouping"
tclsh "$here/repeater_plan.tcl"
must_fail repeater_plan.tcl bad_plans.tcl over_only_plan "a plan that moves only the pins over the limit"
must_fail repeater_plan.tcl bad_plans.tcl at_loads_plan "a plan that puts the repeater at the loads"
tclsh "$here/repeater_near.tcl"
must_fail repeater_near.tcl bad_plans.tcl always_near "a rule that takes every row as near"
