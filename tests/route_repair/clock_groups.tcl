# Unit test of the post-route clock split's grouping (route_repair_clock_groups
# in flow/lib/route_repair.tcl), in plain tclsh on made-up load positions.
# Positions are in database units (1000 a micron); the gap is 10 um and the
# cap 4 loads, as the flow sets them.
# With CASES_PROC naming another grouping proc in a file given by CASES_FILE,
# the same cases judge that one (the bad-input run).

set root [file normalize [file join [file dirname [info script]] ../..]]
source [file join $root flow/lib/route_repair.tcl]
source [file join $root tests/lib/cases.tcl]
set grouping [cases_proc route_repair_clock_groups]

proc loads {points} {
  set result {}
  set index 0
  foreach {x y} $points {
    lappend result [list p$index i$index [expr {round($x * 1000)}] [expr {round($y * 1000)}]]
    incr index
  }
  return $result
}

proc names {groups} {
  lmap group $groups {lsort [lmap load $group {lindex $load 0}]}
}

proc spread {group} {
  set xs [lmap load $group {lindex $load 2}]
  set ys [lmap load $group {lindex $load 3}]
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) +
        ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}
}

set gap 10000
set cap 4

# Three registers within 3 um of each other share one buffer (c20's case)
set groups [$grouping [loads {100 50 101.5 50 102 51.08}] $gap $cap]
expect "three close registers share one buffer" {[llength $groups] == 1 && [llength [lindex $groups 0]] == 3}

# A pin 40 um away gets a buffer of its own
set groups [$grouping [loads {100 50 101 50 140 50}] $gap $cap]
expect "a far pin is alone" {[llength $groups] == 2 && [lsearch -exact [names $groups] p2] >= 0}

# 19 leaf-buffer inputs strung 5 um apart along the spine (c25's case): no
# group over the cap, none wider than the gap, every load in one group
set points {}
for {set i 0} {$i < 19} {incr i} {
  lappend points [expr {250 + 5 * $i}] 117.99
}
set spine [loads $points]
set groups [$grouping $spine $gap $cap]
set sizes [lmap group $groups {llength $group}]
set widest [tcl::mathfunc::max {*}[lmap group $groups {spread $group}]]
set all [lsort [concat {*}[names $groups]]]
expect "string of 19: at most $cap loads a group (sizes $sizes)" {[tcl::mathfunc::max {*}$sizes] <= $cap}
expect "string of 19: no group wider than the gap (widest $widest)" {$widest <= $gap}
expect "string of 19: every load placed once" {$all eq [lsort [lmap load $spine {lindex $load 0}]]}

# The same loads in another order give the same groups
set shuffled [lreverse $spine]
expect "order of the loads does not matter" {[names [$grouping $shuffled $gap $cap]] eq [names $groups]}

# No loads, no groups
expect "no loads" {[llength [$grouping {} $gap $cap]] == 0}

cases_end "clock grouping"
