# Unit test of the repeater plan (route_repair_repeater_plan in
# flow/lib/route_repair.tcl), which the post-route repair's final rounds and the
# stepping ECO use, in plain tclsh on made-up positions in database units
# (1000 a micron).
# With CASES_FILE naming a file and CASES_PROC a plan proc in it, the
# same cases judge that one (the bad-input runs of tests/route_repair/run.sh).

set root [file normalize [file join [file dirname [info script]] ../..]]
source [file join $root flow/lib/route_repair.tcl]
source [file join $root tests/lib/cases.tcl]
set plan_proc [cases_proc route_repair_repeater_plan]

# Run w4's net13945: a BUFx12f at (70.7, 133.7) um driving one BUFx3 at
# (115.0, 123.7) um. The repeater goes half way and drives the load.
set plan [$plan_proc [list [um 70.7] [um 133.7]] [list [list far [um 115.0] [um 123.7]]] {far}]
lassign $plan x y moved
expect "one far load: the repeater stands half way" {[llength $plan] == 3 && abs($x - [um 92.85]) <= 1 && abs($y - [um 128.7]) <= 1}
expect "one far load: it moves behind the repeater" {$moved eq {far}}

# A load beside the driver stays on the driver's net, and a load beside the far
# pin over the limit goes with it, though it is under the limit itself.
set loads [list [list near [um 12] [um 10]] [list over [um 60] [um 10]] [list beside [um 58] [um 12]]]
set plan [$plan_proc [list [um 10] [um 10]] $loads {over}]
lassign $plan x y moved
expect "near load stays" {"near" ni $moved}
expect "load beside the far pin moves" {"beside" in $moved && "over" in $moved}
expect "the point is half way to the pin over the limit" {abs($x - [um 35]) <= 1 && abs($y - [um 10]) <= 1}

# A pin over the limit near the driver (its net detours) still moves, the
# repeater stands between them, and a load beyond it goes with it.
set loads [list [list close [um 14] [um 10]] [list far [um 50] [um 10]]]
lassign [$plan_proc [list [um 10] [um 10]] $loads {close}] x y moved
expect "a pin over the limit always moves" {"close" in $moved}
expect "a load beyond the repeater, nearer it than the driver, moves too" {"far" in $moved}

# Two pins over the limit on opposite sides: the point is half way to their centre
set loads [list [list east [um 50] [um 10]] [list west [um -30] [um 10]]]
lassign [$plan_proc [list [um 10] [um 20]] $loads {east west}] x y moved
expect "opposite pins: half way to their centre" {abs($x - [um 10]) <= 1 && abs($y - [um 15]) <= 1}
expect "opposite pins: both move" {[lsort $moved] eq {east west}}

# No load over the limit on the net: no plan
expect "nothing over the limit: no plan" {[llength [$plan_proc [list 0 0] [list [list a 10 10]] {b}]] == 0}

cases_end "repeater plan"
