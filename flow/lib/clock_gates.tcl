# Clock gates and leaf buffers among their registers
#
# The tree builder clusters the sinks of a clock net only from 200 sinks up.
# Below that it splits them into halves of equal count wherever they stand, so
# where a gate's registers lie in groups far apart, one leaf takes registers
# from two groups. The dispatcher's buffer registers at the cluster lie in two
# groups 90 um apart, and 24 of them ended on leaf nets that long. Each group
# of registers, joined by gaps of at most CTS_CLUSTER_DIAMETER, therefore gets
# its own copy of the gate before the tree is built and of the leaf buffer
# after it.

# Groups of pins, joined where two pins are within the distance
proc clock_groups {pins distance} {
  set groups {}
  set left $pins
  while {[llength $left]} {
    set group [list [lindex $left 0]]
    set left [lrange $left 1 end]
    for {set index 0} {$index < [llength $group]} {incr index} {
      lassign [lindex $group $index] - x y
      set rest {}
      foreach pin $left {
        lassign $pin - pin_x pin_y
        if {abs($pin_x - $x) + abs($pin_y - $y) <= $distance} {
          lappend group $pin
        } else {
          lappend rest $pin
        }
      }
      set left $rest
    }
    lappend groups $group
  }
  return [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $groups]
}

# The driver goes onto the register nearest its group's centroid, which
# stands in a row, and detailed placement then moves it aside.
proc clock_group_center {group} {
  set sum_x 0
  set sum_y 0
  foreach pin $group {
    lassign $pin - x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

proc clock_place_among {inst group} {
  lassign [clock_group_center $group] center_x center_y
  set best ""
  foreach pin $group {
    lassign $pin iterm x y
    set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $iterm
      set best_distance $distance
    }
  }
  lassign [[$best getInst] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# A register is a flip-flop of the library, not a gate, an SRAM or an engine
proc clock_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

# One copy of the driver for each group of its registers but the largest,
# which keeps the driver. Other loads (gates, macros and the tree's dummy
# loads) stay with it. The driver moves to its group when there are others,
# or when asked. Returns the copies.
proc clock_driver_split {driver output_name {move 0}} {
  set block [ord::get_db_block]
  set distance [expr {round($::env(CTS_CLUSTER_DIAMETER) * [$block getDbUnitsPerMicron])}]
  set output [$driver findITerm $output_name]
  set net [$output getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $output || ![clock_register [$iterm getInst]]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend pins [list $iterm $x $y]
  }
  if {![llength $pins]} {
    return {}
  }
  set groups [clock_groups $pins $distance]
  if {$move || [llength $groups] > 1} {
    clock_place_among $driver [lindex $groups 0]
  }
  set copies {}
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_$index"]
    set copy_net [odb::dbNet_create $block "[$net getName]_$index"]
    $copy_net setSigType CLOCK
    foreach iterm [$driver getITerms] {
      set pin_net [$iterm getNet]
      if {$iterm eq $output} {
        [$copy findITerm $output_name] connect $copy_net
      } elseif {$pin_net ne "NULL" && [$iterm isInputSignal]} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect $pin_net
      }
    }
    foreach pin $group {
      set iterm [lindex $pin 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    clock_place_among $copy $group
    lappend copies $copy
  }
  if {[llength $groups] > 1} {
    utl::info FLW 960 [format "Clock driver %s: %d registers in %d groups." \
      [$driver getName] [llength $pins] [llength $groups]]
  }
  return $copies
}

# Before the tree: the gates
proc clock_gates_split {} {
  set ::flow_clock_gates {}
  set copies 0
  foreach gate [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set new [clock_driver_split $gate GCLK 1]
    lappend ::flow_clock_gates [$gate getName]
    foreach copy $new {
      lappend ::flow_clock_gates [$copy getName]
    }
    incr copies [llength $new]
  }
  global_connect
  utl::info FLW 961 "[llength $::flow_clock_gates] clock gates placed among their registers, $copies of them copies."
}

# After the tree: the tree's buffers that drive registers
proc clock_leaves_split {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(CTS_BUF_LIST)} {
      lappend leaves $inst
    }
  }
  set copies 0
  foreach leaf $leaves {
    incr copies [llength [clock_driver_split $leaf Y]]
  }
  global_connect
  utl::info FLW 965 "$copies leaf buffers added for registers apart from their leaf."
}

# After the tree: clock nets whose far loads see a slow transition
#
# The tree builder places each buffer at its branch point, which beside the
# engines can lie far from the loads below it: in run c8 one level-4 buffer
# drove 16 leaf buffers of the channel between columns 2 and 3 up to 112 um
# away (291.5 ps at their inputs at SS); in run c9 one buffer of the engines'
# tree drove four engine clock pins 250 um apart (up to 224 ps), and AXI4-Lite
# leaf buffers stood 85 um from their registers. A clock net driven by a
# buffer, inverter or gate whose loads see more than CTS_BRANCH_SLEW at the
# slow corner has its loads grouped, with gaps of at most
# CTS_CLUSTER_DIAMETER, and each engine or SRAM clock pin alone. Where all
# loads form one group away from the driver, a gate or a buffer weaker than
# the tree's gets a tree buffer beside it to drive them, and a tree buffer
# moves to them if they are two or more. Else each group whose centre lies
# more than half that distance from the driver gets a buffer of its own among
# its loads, fed from the net, unless it is a single buffer or register,
# which a buffer would not relieve. Levels are split until no such net is
# left, at most three times. Returns the buffers added.
proc clock_branch_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [$inst getLocation] x y
    }
    lappend loads [list $iterm $x $y $slew [[$inst getMaster] isBlock]]
  }
  return $loads
}

# Drive strength from the cell's name (BUFx12f: 12, ICGx1: 1)
proc clock_drive_strength {master} {
  if {![regexp {x([0-9]+)} [$master getName] -> strength]} {
    utl::error FLW 996 "No drive strength in the name of [$master getName]."
  }
  return $strength
}

# At the load pin nearest the group's centre; detailed placement then moves
# the cell into a free site of a row
proc clock_branch_place {inst group} {
  lassign [clock_group_center $group] center_x center_y
  set best ""
  foreach pin $group {
    lassign $pin - x y
    set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $x $y]
      set best_distance $distance
    }
  }
  $inst setLocation {*}$best
  $inst setPlacementStatus PLACED
}

proc clock_branches_split {slew_limit} {
  set block [ord::get_db_block]
  set distance [expr {round($::env(CTS_CLUSTER_DIAMETER) * [$block getDbUnitsPerMicron])}]
  set master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
  set added 0
  set moved 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    estimate_parasitics -placement
    set changed 0
    set worst 0
    set worst_pin none
    set drivers {}
    foreach inst [$block getInsts] {
      if {[regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
        lappend drivers $inst
      }
    }
    foreach driver $drivers {
      set output ""
      foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal]} {
          set output $iterm
        }
      }
      if {$output eq "" || [$output getNet] eq "NULL"} continue
      set output_pin [get_pins "[$driver getName]/[[$output getMTerm] getName]"]
      if {![sta::is_clock $output_pin]} continue
      set net [$output getNet]
      set loads [clock_branch_loads $net]
      if {![llength $loads]} continue
      set net_worst 0
      foreach load $loads {
        lassign $load iterm - - slew
        if {$slew > $net_worst} {
          set net_worst $slew
          set net_worst_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
      if {$net_worst > $worst} {
        set worst $net_worst
        set worst_pin $net_worst_pin
      }
      if {$net_worst <= $slew_limit} continue
      set driver_box [$driver getBBox]
      set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
      set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
      set groups {}
      set pins {}
      foreach load $loads {
        lassign $load iterm x y slew is_block
        if {$is_block} {
          lappend groups [list [list $iterm $x $y]]
        } else {
          lappend pins [list $iterm $x $y]
        }
      }
      if {[llength $pins]} {
        set groups [concat $groups [clock_groups $pins $distance]]
      }
      set far {}
      foreach group $groups {
        lassign [clock_group_center $group] center_x center_y
        if {abs($center_x - $driver_x) + abs($center_y - $driver_y) > $distance / 2} {
          lappend far $group
        }
      }
      # A gate or a weaker buffer whose loads all lie away from it gets a tree
      # buffer beside it, which drives them (the dispatcher's capture gate drove
      # its subtree's root 117.6 ps slow in run c10's tree).
      if {[llength $groups] == 1 && [llength $far] && [clock_drive_strength [$driver getMaster]] < [clock_drive_strength $master]} {
        set buffer [odb::dbInst_create $block $master "[$driver getName]_drive_$added"]
        set drive_net [odb::dbNet_create $block "[$net getName]_drive_$added"]
        $drive_net setSigType CLOCK
        foreach load $loads {
          set iterm [lindex $load 0]
          $iterm disconnect
          $iterm connect $drive_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $drive_net
        $buffer setLocation $driver_x $driver_y
        $buffer setPlacementStatus PLACED
        utl::info FLW 991 [format "Clock net %s: %.1f ps at %s; a tree buffer beside its driver %s drives its loads." \
          [$net getName] $net_worst $net_worst_pin [[$driver getMaster] getName]]
        incr added
        incr changed
        continue
      }
      if {![llength $far]} continue
      if {[llength $groups] == 1} {
        set is_block [[[[lindex $groups 0 0 0] getInst] getMaster] isBlock]
        if {!$is_block && [llength [lindex $groups 0]] > 1} {
          clock_branch_place $driver [lindex $groups 0]
          utl::info FLW 991 [format "Clock net %s: %.1f ps at %s; its driver moves to its %d loads." \
            [$net getName] $net_worst $net_worst_pin [llength [lindex $groups 0]]]
          incr moved
          incr changed
          continue
        }
      }
      set split 0
      foreach group $far {
        set iterm [lindex $group 0 0]
        if {[llength $group] == 1 && ![[[$iterm getInst] getMaster] isBlock]} continue
        set buffer [odb::dbInst_create $block $master "[$driver getName]_branch_$added"]
        set branch_net [odb::dbNet_create $block "[$net getName]_branch_$added"]
        $branch_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch_net
        foreach pin $group {
          set iterm [lindex $pin 0]
          $iterm disconnect
          $iterm connect $branch_net
        }
        clock_branch_place $buffer $group
        incr added
        incr split
      }
      if {$split} {
        utl::info FLW 991 [format "Clock net %s: %.1f ps at %s; %d of its %d load groups on buffers of their own." \
          [$net getName] $net_worst $net_worst_pin $split [llength $groups]]
        incr changed
      }
    }
    utl::info FLW 992 [format "Clock tree, pass %d: worst load transition %.1f ps at %s, %d nets changed." \
      $pass $worst $worst_pin $changed]
    if {!$changed} break
    global_connect
  }
  estimate_parasitics -placement
  utl::info FLW 994 "Clock tree: $added buffers added and $moved drivers moved for far loads."
  return $added
}

# Late branches of the main clock on a feed of their own, after the tree
#
# The engines leave the tree builder only the cluster's channels and spine for
# its buffers. It stacks every level of its H-tree in the middle channel, and
# the leaves at the spine's ends hang on repeated wires of up to 230 um from a
# level-4 buffer there: in run c9n the registers at the west end, beside the
# ports, came up to 104 ps after the clock's mean arrival, against the port
# registers' limit of 5% of the period (58.8 ps). Each leaf buffer of the free
# tree whose registers' mean arrival at the slow corner lies more than LIMIT
# after the clock's mean is fed again. Such leaves are grouped, with gaps of
# at most CTS_CLUSTER_DIAMETER, and split into subgroups no wider than that.
# Each group gets one trunk of tree buffers, at most CTS_LATE_HOP apart along
# the feed's channel and then the spine, from the ancestor net on its path
# whose arrival leaves time for it, and each subgroup a buffer of its own fed
# from the trunk buffer nearest it. Buffers left without loads are removed.
# Subgroups that then come early get delay buffers at their head, one a round,
# and leaves more than LIMIT early a buffer at their input.
proc clock_late_leaves {clock limit} {
  # A negative limit lists the leaves that come earlier than it instead
  set block [ord::get_db_block]
  set name [get_name [get_clocks $clock]]
  lassign [::clock_arrival::measure $clock] - pins means
  set mean [expr {[dict get $means slow] * 1e12}]
  set leaves {}
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL" || ![clock_register $inst]} continue
    set full [get_full_name $pin]
    set net [[$inst findITerm [string range $full [expr {[string last / $full] + 1}] end]] getNet]
    set driver [clock_free_leaf_driver $net]
    if {$driver eq ""} continue
    dict lappend leaves [$driver getName] [expr {[dict get $corners slow] * 1e12}]
  }
  set late {}
  dict for {driver values} $leaves {
    set offset [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $mean}]
    if {$limit > 0 ? $offset > $limit : $offset < $limit} {
      set inst [$block findInst $driver]
      set pin [$inst findITerm A]
      lassign [$pin getAvgXY] found x y
      lappend late [list $pin $x $y $offset]
    }
  }
  return [list $mean $late]
}

# Ancestors of a clock net up to the port: lists of net, driver and the
# driver's output arrival at the slow corner
proc clock_ancestors {net} {
  set chain {}
  for {set level 0} {$level < 64} {incr level} {
    if {[llength [$net getBTerms]]} break
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
    set inst [$driver getInst]
    set pin [get_pins "[$inst getName]/[[$driver getMTerm] getName]"]
    lappend chain [list $net $inst [get_property $pin arrival_max_rise]]
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

# Leaves in groups no wider than the distance, from west to east
proc clock_late_subgroups {leaves distance} {
  set groups {}
  set group {}
  foreach leaf [lsort -real -index 1 $leaves] {
    lassign $leaf - x y
    set box [list $x $y $x $y]
    if {[llength $group]} {
      lassign $group_box x0 y0 x1 y1
      set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
      lassign $box x0 y0 x1 y1
      if {($x1 - $x0) + ($y1 - $y0) > $distance} {
        lappend groups $group
        set group {}
        set box [list $x $y $x $y]
      }
    }
    lappend group $leaf
    set group_box $box
  }
  if {[llength $group]} {
    lappend groups $group
  }
  return $groups
}

# A chain of tree buffers from a net to a point, at most one hop apart, along
# the driver's channel to the spine's height and then along the spine.
# Returns the chain's head, its last net and each buffer's net and place.
proc clock_late_chain {net from_x from_y to_x to_y hops master} {
  set block [ord::get_db_block]
  set spine_y [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
  set corner_y [expr {abs($to_y - $spine_y) < abs($from_y - $spine_y) ? $to_y : $from_y}]
  set length [expr {abs($corner_y - $from_y) + abs($to_x - $from_x)}]
  set head ""
  set taps {}
  for {set index 1} {$index <= $hops} {incr index} {
    set along [expr {$length * $index / double($hops)}]
    if {$along <= abs($corner_y - $from_y)} {
      set site_x $from_x
      set site_y [expr {round($from_y + ($corner_y > $from_y ? $along : -$along))}]
    } else {
      set rest [expr {$along - abs($corner_y - $from_y)}]
      set site_x [expr {round($from_x + ($to_x > $from_x ? $rest : -$rest))}]
      set site_y $corner_y
    }
    if {$index == $hops} {
      set site_x $to_x
      set site_y $to_y
    }
    set count [clock_late_index]
    set buffer [odb::dbInst_create $block $master "clock_late_$count"]
    set out [odb::dbNet_create $block "clock_late_net_$count"]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $buffer setLocation $site_x $site_y
    $buffer setPlacementStatus PLACED
    if {$head eq ""} {
      set head $buffer
    }
    lappend taps [list $out $site_x $site_y]
    set net $out
    incr ::clock_late_added
  }
  return [list $head $net $taps]
}

# A tree buffer ahead of one input pin, beside the pin's instance; the new
# net takes the given name
proc clock_buffer_before {iterm master name net_name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$iterm getNet]
  [$buffer findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
  lassign [[$iterm getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The buffer that drives a register's clock net, where it hangs on the free
# (ungated) tree; else an empty string
proc clock_free_leaf_driver {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    return ""
  }
  set input [[$driver findITerm A] getNet]
  if {$input eq "NULL" || ![flow_free_clock_net $input]} {
    return ""
  }
  return $driver
}

# The next free index for the late-leaf buffers and nets
proc clock_late_index {} {
  set block [ord::get_db_block]
  while {[$block findInst "clock_late_$::clock_late_added"] ne "NULL"
         || [$block findNet "clock_late_net_$::clock_late_added"] ne "NULL"} {
    incr ::clock_late_added
  }
  return $::clock_late_added
}

# Leaves whose registers come more than the limit before the mean get a tree
# buffer at their input, one a round (run c15's tree, once its late leaves
# were fed again, had 15 leaves 41 to 51 ps early at SS).
proc clock_early_leaves {clock limit master} {
  set block [ord::get_db_block]
  set padded 0
  for {set round 0} {$round < 10} {incr round} {
    lassign [clock_late_leaves $clock [expr {-$limit}]] mean early
    if {![llength $early]} break
    foreach leaf $early {
      set count [clock_late_index]
      clock_buffer_before [lindex $leaf 0] $master "clock_late_$count" "clock_late_net_$count"
      incr ::clock_late_added
      incr padded
    }
    global_connect
    estimate_parasitics -placement
  }
  utl::info FLW 984 "Clock tree: $padded buffers at the inputs of leaves more than $limit ps early."
}

proc clock_late_branches {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set distance [expr {round($::env(CTS_CLUSTER_DIAMETER) * $dbu)}]
  set hop [expr {round($::env(CTS_LATE_HOP) * $dbu)}]
  # Delay of a 40 um hop along the spine at the slow corner, from a trial on
  # run c9n's tree
  set hop_delay 32.0
  set master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
  set clock [lindex [all_clocks] 0]
  if {![info exists ::clock_late_added]} {
    set ::clock_late_added 0
  }
  set added_before $::clock_late_added
  estimate_parasitics -placement
  lassign [clock_late_leaves $clock $limit] mean late
  if {![llength $late]} {
    utl::info FLW 981 "Clock tree: no leaf more than $limit ps after the mean arrival."
    clock_early_leaves $clock $limit $master
    return 0
  }
  set chains {}
  foreach group [clock_groups $late $distance] {
    # The leaves' inputs must gain their lateness: the earliest such arrival
    set target ""
    set offset 0
    foreach leaf $group {
      lassign $leaf iterm - - leaf_offset
      set arrival [get_property [get_pins "[[$iterm getInst] getName]/A"] arrival_max_rise]
      set need [expr {$arrival - $leaf_offset}]
      set target [expr {$target eq "" ? $need : min($target, $need)}]
      set offset [expr {max($offset, $leaf_offset)}]
    }
    set subgroups [clock_late_subgroups $group $distance]
    # One trunk runs to the farthest subgroup, and each subgroup hangs on the
    # trunk buffer nearest it by a buffer of its own, so that the spine carries
    # one clock wire for the group (parallel branches to each subgroup, run
    # c15, took the spine's last horizontal tracks, and global routing ended
    # with overflow). The latest ancestor that leaves time for the trunk and a
    # branch is the feed; else the earliest one.
    set feed ""
    foreach ancestor [clock_ancestors [[lindex $group 0 0] getNet]] {
      lassign $ancestor net inst arrival
      lassign [$inst getLocation] x y
      set farthest ""
      foreach subgroup $subgroups {
        lassign [clock_group_center $subgroup] center_x center_y
        set length [expr {abs($x - $center_x) + abs($y - $center_y)}]
        if {$farthest eq "" || $length > [lindex $farthest 0]} {
          set farthest [list $length $center_x $center_y]
        }
      }
      lassign $farthest length end_x end_y
      set trunk_hops [expr {max(1, int(ceil(double($length) / $hop)))}]
      set feed [list $net $x $y $end_x $end_y $trunk_hops $arrival]
      if {$arrival + $hop_delay * ($trunk_hops + 1) <= $target} break
    }
    if {$feed eq ""} continue
    lassign $feed feed_net x y end_x end_y trunk_hops feed_arrival
    lassign [clock_late_chain $feed_net $x $y $end_x $end_y $trunk_hops $master] - - taps
    foreach subgroup $subgroups {
      lassign [clock_group_center $subgroup] center_x center_y
      set tap ""
      foreach candidate $taps {
        lassign $candidate tap_net tap_x tap_y
        set length [expr {abs($tap_x - $center_x) + abs($tap_y - $center_y)}]
        if {$tap eq "" || $length < [lindex $tap 0]} {
          set tap [list $length $tap_net $tap_x $tap_y]
        }
      }
      lassign $tap length tap_net tap_x tap_y
      set hops [expr {max(1, int(ceil(double($length) / $hop)))}]
      lassign [clock_late_chain $tap_net $tap_x $tap_y $center_x $center_y $hops $master] head net
      set leaves {}
      foreach leaf $subgroup {
        set iterm [lindex $leaf 0]
        $iterm disconnect
        $iterm connect $net
        lappend leaves $iterm
      }
      lappend chains [list $head $leaves]
    }
    utl::info FLW 982 [format "Clock tree: %d leaves up to %.1f ps late, in %d groups to (%.1f, %.1f) um, fed from %s (%.1f ps)." \
      [llength $group] $offset [llength $subgroups] [expr {$end_x / double($dbu)}] [expr {$end_y / double($dbu)}] \
      [$feed_net getName] $feed_arrival]
  }
  # Buffers whose loads have all moved
  set removed 0
  for {set changed 1} {$changed} {} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
      set out [$inst findITerm Y]
      set net [$out getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set changed 1
    }
  }
  global_connect
  estimate_parasitics -placement
  # Groups that came early get delay at the head of their chain
  for {set round 0} {$round < 20} {incr round} {
    lassign [::clock_arrival::measure $clock] - pins means
    set mean [expr {[dict get $means slow] * 1e12}]
    set padded 0
    foreach chain $chains {
      lassign $chain head leaves
      set values {}
      foreach iterm $leaves {
        foreach load [[[[$iterm getInst] findITerm Y] getNet] getITerms] {
          set pin [get_pins -quiet "[[$load getInst] getName]/[[$load getMTerm] getName]"]
          if {![$load isInputSignal] || ![clock_register [$load getInst]]} continue
          lappend values [get_property $pin arrival_max_rise]
        }
      }
      if {![llength $values]} continue
      set offset [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $mean}]
      if {$offset >= -8} continue
      set count [clock_late_index]
      clock_buffer_before [$head findITerm A] $master "clock_late_$count" "clock_late_net_$count"
      incr ::clock_late_added
      incr padded
    }
    if {!$padded} break
    global_connect
    estimate_parasitics -placement
  }
  clock_early_leaves $clock $limit $master
  lassign [clock_late_leaves $clock $limit] mean late
  utl::info FLW 983 [format "Clock tree: %d buffers added and %d removed for late leaves; %d leaves still more than %s ps late." \
    [expr {$::clock_late_added - $added_before}] $removed [llength $late] $limit]
  return [llength $late]
}

# The tree builder moves every gate that is not fixed to the middle of its
# sinks' bounding box, which can lie inside an engine. Fixed gates keep the
# places found here, and are freed again after the tree (post_cts.tcl).
proc clock_gates_hold {status} {
  set block [ord::get_db_block]
  foreach name $::flow_clock_gates {
    [$block findInst $name] setPlacementStatus $status
  }
}

# Gated registers on the free registers' arrival, after the tree
#
# The tree builder hangs the gates on the tree that it builds for the engines
# and balances each gate's subtree against the free registers only coarsely
# (the dispatcher's buffer registers came 84 ps early at SS). A gate whose
# registers' mean arrival at the slow corner is more than 8 ps early gets tree
# buffers at its clock pin, one a round, until it is not.
proc clock_gate_registers {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[clock_register $inst]} {
        lappend pins [get_full_name [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $pins
}

proc clock_gates_balance {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
  set added {}
  for {set round 0} {1} {incr round} {
    set latency {}
    set means {}
    foreach clock [all_clocks] {
      lassign [::clock_arrival::measure $clock] name pins clock_means
      dict set means $name [dict get $clock_means slow]
      dict for {pin corners} $pins {
        dict set latency [get_full_name $pin] [dict get $corners slow]
      }
    }
    set early {}
    foreach name $::flow_clock_gates {
      set gate [$block findInst $name]
      set clock [get_name [lindex [get_property [get_pins "$name/CLK"] clocks] 0]]
      set values {}
      foreach pin [clock_gate_registers $gate] {
        if {[dict exists $latency $pin]} {
          lappend values [dict get $latency $pin]
        }
      }
      if {![llength $values]} continue
      set offset [expr {([tcl::mathop::+ {*}$values] / [llength $values] - [dict get $means $clock]) * 1e12}]
      if {$round == 0} {
        utl::info FLW 963 [format "Clock gate %s: registers %+.1f ps from %s's mean at slow." $name $offset $clock]
      }
      dict set offsets $name $offset
      if {$offset < -8} {
        lappend early $gate
      }
    }
    if {![llength $early] || $round == 20} break

    foreach gate $early {
      set index [expr {[tcl::mathop::+ 0 {*}[dict values $added]]}]
      clock_buffer_before [$gate findITerm CLK] $master "clock_gate_delay_$index" "clock_gate_delay_net_$index"
      dict incr added [$gate getName]
    }
    global_connect
    estimate_parasitics -placement
  }
  dict for {name count} $added {
    utl::info FLW 964 [format "Clock gate %s: buffers at its clock pin %d, registers then %+.1f ps from the mean." \
      $name $count [dict get $offsets $name]]
  }
}
