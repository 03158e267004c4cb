# Repeater plan for a stubborn data net of the stepping's ECO
# Sourced by eco/stepping.tcl. Plain Tcl, so that tests/eco/run.sh can try it
# in tclsh on made-up positions.
#
# driver: {x y} of the net's driving instance. loads: {name x y} for each load
# that may move to the repeater. over: the names of the loads over the
# transition limit. Positions are in database units.
# Returns {x y names}: the repeater's point, half way from the driver to the
# centre of the loads over the limit, and the loads that the repeater drives,
# which are those over the limit and every other load nearer that point than
# the driver (Manhattan distance). A load beside a far pin over the limit thus
# leaves the long wire with it, and a load beside the driver stays. Returns an
# empty list when no load over the limit is among the loads.
proc eco_repeater_plan {driver loads over} {
  lassign $driver driver_x driver_y
  set sum_x 0
  set sum_y 0
  set count 0
  foreach load $loads {
    lassign $load name x y
    if {$name in $over} {
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {!$count} {
    return {}
  }
  set point_x [expr {($driver_x + $sum_x / $count) / 2}]
  set point_y [expr {($driver_y + $sum_y / $count) / 2}]
  set moved {}
  foreach load $loads {
    lassign $load name x y
    set to_point [expr {abs($x - $point_x) + abs($y - $point_y)}]
    set to_driver [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$name in $over || $to_point < $to_driver} {
      lappend moved $name
    }
  }
  return [list $point_x $point_y $moved]
}
