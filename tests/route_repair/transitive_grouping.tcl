# deliberate test bug: the grouping of trial c25, which joined every pin within
# the gap of any pin already in its group, for the bad-input run of run.sh
proc transitive_groups {loads gap cap} {
  set groups {}
  set left $loads
  while {[llength $left]} {
    set group [list [lindex $left 0]]
    set left [lrange $left 1 end]
    for {set index 0} {$index < [llength $group]} {incr index} {
      lassign [lindex $group $index] - - x y
      set rest {}
      foreach load $left {
        lassign $load - - load_x load_y
        if {abs($load_x - $x) + abs($load_y - $y) <= $gap} {
          lappend group $load
        } else {
          lappend rest $load
        }
      }
      set left $rest
    }
    lappend groups $group
  }
  return $groups
}
