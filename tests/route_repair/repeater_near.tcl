# Unit test of the repeater's reach (route_repair_repeater_near in
# flow/lib/route_repair.tcl): a repeater is put in only where the nearest row
# lies within a quarter of the driver's distance to its pins from the half way
# point. Positions in database units (1000 a micron). With CASES_FILE and
# CASES_PROC, the same cases judge another proc (the bad-input run).

set root [file normalize [file join [file dirname [info script]] ../..]]
source [file join $root flow/lib/route_repair.tcl]
source [file join $root tests/lib/cases.tcl]
set near [cases_proc route_repair_repeater_near]

proc at {x y} {
  return [list [um $x] [um $y]]
}

# Trial ft, net17007: 116 um over engine 2; the row point stood beside the load
expect "a net over an engine: the row beside the load is not near" \
  {![$near [at 247.05 62.91] [at 305.02 63.045] [at 363.53 62.91]]}
# Trial ft, net15996: the row 6 um from the half way point of a 63 um net
expect "a row 6 um off on a 63 um net is near" {[$near [at 115.02 150.66] [at 89.615 144.72] [at 89.61 138.78]]}
# The bound itself: a quarter of the driver's distance to the pins
expect "a quarter of the span is near" {[$near [at 0 0] [at 20 0] [at 30 0]]}
expect "just over a quarter is not" {![$near [at 0 0] [at 20 0] [at 30.01 0]]}
expect "the half way point itself is near" {[$near [at 5 5] [at 15 25] [at 15 25]]}

cases_end "repeater reach"
