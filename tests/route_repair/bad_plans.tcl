# Plans and reach rules that the cases of repeater_plan.tcl and repeater_near.tcl
# must reject (the bad inputs)

# Moves only the pins over the limit: a load beside a far pin stays on the
# long wire.
proc over_only_plan {driver loads over} {
  set plan [route_repair_repeater_plan $driver $loads $over]
  if {![llength $plan]} {
    return {}
  }
  lassign $plan x y
  return [list $x $y [lmap load $loads {expr {[lindex $load 0] in $over ? [lindex $load 0] : [continue]}}]]
}

# Puts the repeater at the centre of the pins over the limit, which leaves the
# whole wire on the driver.
proc at_loads_plan {driver loads over} {
  set plan [route_repair_repeater_plan $driver $loads $over]
  if {![llength $plan]} {
    return {}
  }
  lassign $plan x y moved
  lassign $driver driver_x driver_y
  return [list [expr {2 * $x - $driver_x}] [expr {2 * $y - $driver_y}] $moved]
}

# Takes every row point as near, as the first repeater code did: trial ft's
# net17007 then got a repeater beside its load.
proc always_near {driver point row_point} {
  return 1
}
