# deliberate test bug: the grouping of trial c25, which joined every pin within
# the gap of any pin already in its group, for the bad-input run of run.sh. The
# clock-gate grouping (clock_groups in flow/lib/clock_gates.tcl) groups so, on
# {name x y} lists.
source [file join [file dirname [info script]] ../../flow/lib/clock_gates.tcl]
proc transitive_groups {loads gap cap} {
  set by_name {}
  set pins {}
  foreach load $loads {
    lassign $load name - x y
    dict set by_name $name $load
    lappend pins [list $name $x $y]
  }
  lmap group [clock_groups $pins $gap] {
    lmap pin $group {dict get $by_name [lindex $pin 0]}
  }
}
