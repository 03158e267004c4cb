# Scan enable on a planned buffer tree, built after detailed placement

# Stage sizes
#
# Every stage is sized for under 60 ps at SS on routed wire. The routed
# scan-enable nets of engine run r3 came to 39 ohm and 0.16 fF per um, and an
# SE pin loads 1.05 fF at SS. BUFx12_ASAP7_75t_L gives the most drive for its
# 1.16 fF input: at SS its output slew is 33 ps at 23 fF and 56 ps at 46 fF.
# n loads placed within a box of d by d um took 0.9 x sqrt(n) x d of wire in
# the estimates, and the far load, d um from the buffer, adds ln 9 x R x C / 2
# to the driver's slew in quadrature. A longer, narrower box of the same
# half-perimeter holds less wire, so it is allowed too.
#
#   stage     loads  box    wire    load    driver  wire adds  slew
#   leaf      24     10 um  44 um   32 fF   42 ps   14 ps      44 ps
#   branch    16     24 um  86 um   32 fF   42 ps   33 ps      54 ps
#   trunk     8      40 um  102 um  26 fF   35 ps   44 ps      56 ps
#   repeater  1      60 um  60 um   11 fF   21 ps   31 ps      37 ps
#
# Leaves have the most margin, because their short, crowded nets came out of
# the router up to 40% slower than their placement estimates, and branches up
# to 18%.
#
# Leaves take the sinks, branches the leaves, and the trunk halves the
# branches until each half fits its box. A connection longer than 60 um gets
# repeaters on the way.
set ::scan_enable_stage {
  leaf     {cell BUFx12_ASAP7_75t_L count 24 span 10}
  branch   {cell BUFx12_ASAP7_75t_L count 16 span 24}
  trunk    {cell BUFx12_ASAP7_75t_L count 8 span 40}
  repeater {cell BUFx12_ASAP7_75t_L span 60}
}

proc scan_enable_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc scan_enable_box {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc scan_enable_fits {points stage} {
  lassign [scan_enable_box $points] x_min y_min x_max y_max
  set span [scan_enable_dbu [dict get $::scan_enable_stage $stage span]]
  return [expr {[llength $points] <= [dict get $::scan_enable_stage $stage count]
    && $x_max - $x_min + $y_max - $y_min <= 2 * $span}]
}

# Points sorted across the longer side of their box
proc scan_enable_sort {points} {
  lassign [scan_enable_box $points] x_min y_min x_max y_max
  set axis [expr {$x_max - $x_min >= $y_max - $y_min ? 0 : 1}]
  return [lsort -integer -index $axis $points]
}

# Groups by recursive bisection. Each cut leaves whole groups on one side, so
# the groups come out nearly full.
proc scan_enable_groups {points stage} {
  if {[scan_enable_fits $points $stage]} {
    return [list $points]
  }
  set points [scan_enable_sort $points]
  set size [llength $points]
  set count [dict get $::scan_enable_stage $stage count]
  set parts [expr {max(2, ($size + $count - 1) / $count)}]
  set cut [expr {$size * ($parts / 2) / $parts}]
  return [concat [scan_enable_groups [lrange $points 0 [expr {$cut - 1}]] $stage] \
    [scan_enable_groups [lrange $points $cut end] $stage]]
}

proc scan_enable_attach {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# An instance centred on a location in the core. A location on a macro moves
# to the macro's nearest edge.
proc scan_enable_place {inst location} {
  lassign $location x y
  foreach box $::scan_enable_macros {
    lassign $box x_min y_min x_max y_max
    if {$x <= $x_min || $x >= $x_max || $y <= $y_min || $y >= $y_max} continue
    set edges [list [list [expr {$x - $x_min}] $x_min $y] [list [expr {$x_max - $x}] $x_max $y] \
      [list [expr {$y - $y_min}] $x $y_min] [list [expr {$y_max - $y}] $x $y_max]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
  }
  set master [$inst getMaster]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# A new buffer with its output net
proc scan_enable_buffer {stage location} {
  set block [ord::get_db_block]
  set cell [dict get $::scan_enable_stage $stage cell]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 983 "Scan enable tree: no cell $cell."
  }
  set name "scan_enable_${stage}_[incr ::scan_enable_count($stage)]"
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_out"]
  [$buffer findITerm Y] connect $net
  dict lappend ::scan_enable_nets $stage $net
  scan_enable_place $buffer $location
  return $buffer
}

# The driver's net takes the loads. Each point is {x y iterm}. Repeaters are
# placed one reach at a time from the load toward the driver, each from where
# the last one really stands, since one placed on a macro moves to its edge.
proc scan_enable_connect {net location loads} {
  lassign $location from_x from_y
  set reach [scan_enable_dbu [dict get $::scan_enable_stage repeater span]]
  foreach load $loads {
    lassign $load x y target
    set hops 0
    while {[set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]] > $reach} {
      if {[incr hops] > 20} {
        utl::error FLW 988 "Scan enable tree: no repeater path to [[$target getInst] getName]."
      }
      set step [expr {double($reach) / $distance}]
      set at [list [expr {round($x + ($from_x - $x) * $step)}] [expr {round($y + ($from_y - $y) * $step)}]]
      set repeater [scan_enable_buffer repeater $at]
      scan_enable_attach $target [[$repeater findITerm Y] getNet]
      set target [$repeater findITerm A]
      set box [$repeater getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    scan_enable_attach $target $net
  }
}

# A buffer at the centre of its loads' box, returned as a load of the stage
# above. A single load needs no buffer of its own.
proc scan_enable_drive {stage loads} {
  if {[llength $loads] == 1} {
    return [lindex $loads 0]
  }
  lassign [scan_enable_box $loads] x_min y_min x_max y_max
  set centre [list [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]]
  set buffer [scan_enable_buffer $stage $centre]
  set box [$buffer getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  scan_enable_connect [[$buffer findITerm Y] getNet] $location $loads
  lassign [[$buffer findITerm A] getAvgXY] found x y
  if {!$found} {
    lassign $centre x y
  }
  return [list $x $y [$buffer findITerm A]]
}

proc scan_enable_trunk {loads} {
  if {![scan_enable_fits $loads trunk]} {
    set loads [scan_enable_sort $loads]
    set half [expr {[llength $loads] / 2}]
    set loads [list [scan_enable_trunk [lrange $loads 0 [expr {$half - 1}]]] \
      [scan_enable_trunk [lrange $loads $half end]]]
  }
  return [scan_enable_drive trunk $loads]
}

# Before the clock tree is built, each clock gate moves to the middle of the
# registers it clocks (pre_cts.tcl), up to 70 um away in the engine, and a leaf
# grouped around its old place would be stretched that far. The gate goes
# there now, so that its enable is grouped and estimated where it will stay.
# Returns 1 for a clock gate.
proc scan_enable_place_gate {inst} {
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    set clocked {}
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getSigType] eq "CLOCK"} {
        lassign [$load getAvgXY] found x y
        if {$found} {
          lappend clocked [list $x $y]
        }
      }
    }
    if {![llength $clocked]} continue
    set sum_x 0
    set sum_y 0
    foreach point $clocked {
      lassign $point x y
      incr sum_x $x
      incr sum_y $y
    }
    scan_enable_place $inst [list [expr {$sum_x / [llength $clocked]}] [expr {$sum_y / [llength $clocked]}]]
    return 1
  }
  return 0
}

proc scan_enable_is_buffer {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [regexp {^BUF} [$master getName]]}]
}

# Scan-enable net
set block [ord::get_db_block]
set port_name $::env(SCAN_ENABLE_PORT)
set port [$block findBTerm $port_name]
if {$port eq "NULL"} {
  utl::error FLW 980 "Scan enable tree: no port $port_name."
}
set port_net [$port getNet]
if {$port_net eq "NULL"} {
  utl::error FLW 981 "Scan enable tree: port $port_name has no net."
}

# The port buffer stays and drives the new tree
set port_loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend port_loads [$iterm getInst]
  }
}
set root_net $port_net
set root_box [[lindex [$port getBPins] 0] getBBox]
if {[llength $port_loads] == 1 && [scan_enable_is_buffer [lindex $port_loads 0]]} {
  set port_buffer [lindex $port_loads 0]
  set root_net [[$port_buffer findITerm Y] getNet]
  set root_box [$port_buffer getBBox]
}
set root_location [list [expr {([$root_box xMin] + [$root_box xMax]) / 2}] \
  [expr {([$root_box yMin] + [$root_box yMax]) / 2}]]

# Macro outlines, which no new or moved cell may cover
set ::scan_enable_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::scan_enable_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Sinks, and the buffers that repair put between them and the port buffer
set old_buffers {}
set sinks {}
set gates 0
set pending [list $root_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[scan_enable_is_buffer $inst]} {
      lappend old_buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
      continue
    }
    incr gates [scan_enable_place_gate $inst]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [$inst getLocation] x y
    }
    lappend sinks [list $x $y $iterm]
  }
  foreach bterm [$net getBTerms] {
    if {$bterm ne $port} {
      utl::error FLW 982 "Scan enable tree: $port_name reaches port [$bterm getName], which the tree cannot move."
    }
  }
}
if {![llength $sinks]} {
  utl::error FLW 987 "Scan enable tree: $port_name reaches no sink."
}

# Old tree out, including a tree that this script built before
set old_nets [lmap inst $old_buffers {[$inst findITerm Y] getNet}]
foreach net [concat [list $root_net] $old_nets] {
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
  }
}
foreach inst $old_buffers {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
  }
}

# New tree
array unset ::scan_enable_count
set ::scan_enable_nets [dict create leaf {} branch {} trunk [list $root_net] repeater {}]
set leaves [lmap group [scan_enable_groups $sinks leaf] {scan_enable_drive leaf $group}]
set branches [lmap group [scan_enable_groups $leaves branch] {scan_enable_drive branch $group}]
set root [scan_enable_trunk $branches]
scan_enable_connect $root_net $root_location [list $root]

# The tree's buffers get their supplies now: global_connect skips an instance
# that is dont_touch (ODB-0383), and in run e6 the 318 tree buffers reached
# sign-off with their supply pins on no net.
global_connect

# Repair may not remove or resize the tree's buffers. Their nets stay free, so
# that a copy of a clock gate made for the clock tree can join them, and
# repair may still buffer a net that breaks a limit.
dict for {stage nets} $::scan_enable_nets {
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$net ne $root_net && $driver ne "NULL"} {
      [$driver getInst] setDoNotTouch 1
    }
  }
}

set counts {}
foreach stage {leaf branch trunk repeater} {
  lappend counts "[expr {[info exists ::scan_enable_count($stage)] ? $::scan_enable_count($stage) : 0}] $stage"
}
utl::info FLW 984 "Scan enable tree for [llength $sinks] sinks ($gates clock gates moved), [llength $old_buffers] old buffers removed: [join $counts {, }] buffers."

# Legalize
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement -verbose

# Worst slew on each stage's nets, from placement estimates at the slower corner
estimate_parasitics -placement
set worst_slew 0
dict for {stage nets} $::scan_enable_nets {
  if {![llength $nets]} continue
  set slew 0
  set pin none
  foreach net $nets {
    foreach load [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
      set load_slew [expr {max([get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
      if {$load_slew > $slew} {
        set slew $load_slew
        set pin [get_full_name $load]
      }
    }
  }
  utl::info FLW 985 [format "Scan enable tree: worst slew %.1f ps on the %s nets, at %s." $slew $stage $pin]
  set worst_slew [expr {max($worst_slew, $slew)}]
}

# The tree's nets are kept from repair, so a tree over the 90 ps that repair
# aims for stops the flow here.
set slew_limit 90
if {$worst_slew > $slew_limit} {
  utl::error FLW 986 [format "Scan enable tree: %.1f ps estimated, over %d ps." $worst_slew $slew_limit]
}
