# Floorplan and scan targets on a placed block
#
# Run through the flow's make (flow/Makefile, targets engine-check and
# cluster-check), which exports the block's settings. CHECK_ODB names the
# database in the results folder. Any miss ends the run with an error.

read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures {}

proc fail {message} {
  upvar #0 failures failures
  lappend failures $message
  puts "FAIL: $message"
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![$master isFiller]} {
    lappend cells $inst
  }
}

# Utilization
# Standard-cell area, taps included, over the core area less the macros.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set target [setting CHECK_UTILIZATION]
set band [setting CHECK_UTILIZATION_BAND 5]
puts [format "Core %.0f um2, macros %.0f um2, cells %.0f um2 (%d instances)" \
  $core_area $macro_area $cell_area [llength $cells]]
if {$target eq ""} {
  puts [format "Utilization %.1f%% (no target at this level)" $utilization]
} else {
  puts [format "Utilization %.1f%% (target %g%% +- %g)" $utilization $target $band]
  if {abs($utilization - $target) > $band} {
    fail [format "utilization %.1f%% is outside %g%% +- %g" $utilization $target $band]
  }
}

# Macro keep-outs
# No row, and no cell, comes closer to a macro than its keep-out.
set keepout_x [setting MACRO_ROWS_HALO_X 0]
set keepout_y [setting MACRO_ROWS_HALO_Y 0]
set grown {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend grown [list [$inst getName] \
    [expr {[$box xMin] - [ord::microns_to_dbu $keepout_x]}] \
    [expr {[$box yMin] - [ord::microns_to_dbu $keepout_y]}] \
    [expr {[$box xMax] + [ord::microns_to_dbu $keepout_x]}] \
    [expr {[$box yMax] + [ord::microns_to_dbu $keepout_y]}]]
}
proc intrudes {box zone} {
  lassign $zone name x_low y_low x_high y_high
  return [expr {[$box xMin] < $x_high && [$box xMax] > $x_low && [$box yMin] < $y_high && [$box yMax] > $y_low}]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach zone $grown {
    if {[intrudes $box $zone]} {
      fail "row [$row getName] enters the keep-out of [lindex $zone 0]"
    }
  }
}
# Before detailed placement the cells are not yet on rows, so only the rows
# are held to the keep-outs.
set legal [expr {![regexp {^(1_|2_|3_[1-4])} $::env(CHECK_ODB)]}]
set intruders 0
foreach inst [expr {$legal ? $cells : {}}] {
  set box [$inst getBBox]
  foreach zone $grown {
    if {[intrudes $box $zone]} {
      incr intruders
      if {$intruders <= 5} {
        fail "cell [$inst getName] enters the keep-out of [lindex $zone 0]"
      }
    }
  }
}
if {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells in macro keep-outs"
}
puts "Keep-outs: ${keepout_x} um by ${keepout_y} um around [llength $macros] macros"

# Macro orientation
# CHECK_ORIENT pairs a side of the block with the orientation that the macros
# whose centre lies on that side must have (west, east, north or south).
set orient_plan [setting CHECK_ORIENT]
foreach inst $macros {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set side_x [expr {$x < ([$die xMin] + [$die xMax]) / 2.0 ? "west" : "east"}]
  set side_y [expr {$y < ([$die yMin] + [$die yMax]) / 2.0 ? "south" : "north"}]
  foreach {side orient} $orient_plan {
    if {$side ni [list $side_x $side_y]} continue
    if {[$inst getOrient] ne $orient} {
      fail "macro [$inst getName] on the $side side is [$inst getOrient], not $orient"
    }
  }
  puts "Macro [$inst getName] ([[$inst getMaster] getName]) at ([um [$box xMin]], [um [$box yMin]]) [$inst getOrient]"
}

# Channels between macros
set widest 0.0
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    if {$other eq $inst} continue
    set next [$other getBBox]
    if {[$next xMin] >= [$box xMax] && [$next yMin] < [$box yMax] && [$next yMax] > [$box yMin]} {
      set gap [um [expr {[$next xMin] - [$box xMax]}]]
    } elseif {[$next yMin] >= [$box yMax] && [$next xMin] < [$box xMax] && [$next xMax] > [$box xMin]} {
      set gap [um [expr {[$next yMin] - [$box yMax]}]]
    } else {
      continue
    }
    set nearest 1
    foreach third $macros {
      if {$third eq $inst || $third eq $other} continue
      set middle [$third getBBox]
      if {[$middle xMin] >= [$box xMax] && [$middle xMax] <= [$next xMin] &&
          [$middle yMin] < [$box yMax] && [$middle yMax] > [$box yMin]} {
        set nearest 0
      }
      if {[$middle yMin] >= [$box yMax] && [$middle yMax] <= [$next yMin] &&
          [$middle xMin] < [$box xMax] && [$middle xMax] > [$box xMin]} {
        set nearest 0
      }
    }
    if {!$nearest || $gap == 0} continue
    set widest [expr {max($widest, $gap)}]
    set limit [setting CHECK_CHANNEL_MAX]
    if {$limit ne "" && $gap > $limit + 1e-6} {
      fail "channel of $gap um between [$inst getName] and [$other getName] (at most $limit)"
    }
  }
}
puts "Widest channel between macros: $widest um"

# Pin sides
# CHECK_PIN_SIDES lists a port pattern, its edge and, optionally, the span of
# that edge in um; the first pattern that matches a port binds it.
proc edge_of {box die} {
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box yMax] >= [$die yMax]} { return top }
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  return inside
}
set sides [setting CHECK_PIN_SIDES "* bottom"]
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set rule {}
  foreach entry [split $sides ","] {
    if {[string match [lindex $entry 0] $name]} {
      set rule $entry
      break
    }
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    fail "port $name has no pin"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set edge [edge_of $box $die]
      if {$rule eq ""} {
        fail "port $name matches no pin side"
        continue
      }
      lassign $rule pattern wanted low high
      if {$edge ne $wanted} {
        fail "port $name is on the $edge edge, not $wanted"
      }
      if {$low ne ""} {
        set along [expr {$edge in {left right} ? [um [$box yMin]] : [um [$box xMin]]}]
        if {$along < $low || $along > $high} {
          fail "port $name at $along um lies outside $low to $high um of the $wanted edge"
        }
      }
      set top_layer [string map {M ""} [setting MAX_ROUTING_LAYER M9]]
      if {[string map {M ""} [[$box getTechLayer] getName]] > $top_layer} {
        fail "port $name is on [[$box getTechLayer] getName], above [setting MAX_ROUTING_LAYER]"
      }
    }
  }
  incr pin_count
}
puts "Pins checked: $pin_count ([join [split $sides ,] {; }])"

# Routing layers
set planned [setting CHECK_MAX_LAYER]
if {[setting MAX_ROUTING_LAYER] ne $planned} {
  fail "the flow routes up to [setting MAX_ROUTING_LAYER], the plan up to $planned"
}
set top_number [string map {M ""} $planned]
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != 12} {
    if {$op == 0 || $op == 1 || $op == 2} {
      if {[string map {M "" V ""} [[$decoder getLayer] getName]] > $top_number} {
        incr high_wires
        break
      }
    }
  }
}
if {$high_wires} {
  fail "$high_wires signal nets are routed above $planned"
}
set supply_layers [setting CHECK_SUPPLY_LAYERS]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $layers} {
        lappend layers $layer
      }
    }
  }
  if {![llength $layers]} {
    fail "supply [$bterm getName] has no pins"
  }
  foreach layer $layers {
    if {$layer ni $supply_layers} {
      fail "supply pin [$bterm getName] on $layer, not on [join $supply_layers {, }]"
    }
  }
  puts "Supply pins [$bterm getName]: [join $layers {, }]"
}
set grid_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni $grid_layers} {
        lappend grid_layers $layer
      }
    }
  }
}
set planned_grid [setting CHECK_GRID_LAYERS]
foreach layer $planned_grid {
  if {$layer ni $grid_layers} {
    fail "the grid has no straps on $layer"
  }
}
set grid_top [lindex [lsort -dictionary $grid_layers] end]
if {$grid_top ne [lindex $planned_grid end]} {
  fail "the grid tops out on $grid_top, not on [lindex $planned_grid end]"
}
puts "Routing up to $planned, grid on [join [lsort -dictionary $grid_layers] {, }]"

# Scan chains
# Each chain is traced from its scan input through buffers, scan flops and
# hardened blocks (in at scan_in[n], out at scan_out[n]) to a scan output.
proc is_scan_flop {inst} {
  return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc scan_port_bit {name} {
  if {[regexp "^$::env(SCAN_OUT_PORT)\\\[(\\d+)\\\]$" $name -> bit]} {
    return $bit
  }
  return ""
}

# The next stop of a chain from a net: an SI pin, a block's scan input or a
# scan output port, found through repeaters only.
proc next_stop {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[scan_port_bit [$bterm getName]] ne ""} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $inst] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [regexp "^$::env(SCAN_IN_PORT)\\\[(\\d+)\\\]$" $pin -> bit]} {
        lappend found [list block $inst $bit]
      } elseif {[is_repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

set expected [setting SCAN_CHAINS 0]
set stitched {}
set chains 0
for {set chain 0} {$chain < $expected} {incr chain} {
  set port "$::env(SCAN_IN_PORT)\[$chain\]"
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan input $port is missing or unconnected"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set blocks 0
  set last ""
  set end ""
  while {1} {
    set stops [next_stop $net]
    if {[llength $stops] != 1} {
      fail "chain $chain forks or breaks after [expr {$last eq {} ? $port : $last}] ([llength $stops] next stops)"
      break
    }
    lassign [lindex $stops 0] kind object bit
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {$kind eq "block"} {
      set out [$object findITerm "$::env(SCAN_OUT_PORT)\[$bit\]"]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} {
        fail "chain $chain ends inside [$object getName]"
        break
      }
      incr blocks
      set last "[$object getName]/$::env(SCAN_OUT_PORT)\[$bit\]"
      set net [$out getNet]
      continue
    }
    if {[dict exists $stitched [$object getName]]} {
      fail "chain $chain runs through [$object getName] twice"
      break
    }
    dict set stitched [$object getName] $chain
    incr length
    set last [$object getName]
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain stops at [$object getName], whose QN drives nothing"
      break
    }
  }
  if {$end eq ""} continue
  if {$end ne "$::env(SCAN_OUT_PORT)\[$chain\]"} {
    fail "chain $chain from $port ends at $end"
  }
  foreach pattern [setting SCAN_EXCLUDE] {
    if {[string match $pattern $last]} {
      fail "chain $chain ends on $last, a synchronizer"
    }
  }
  incr chains
  puts "Scan chain $chain: $port to $end, $length flops, $blocks blocks"
}
set unstitched 0
foreach inst $cells {
  if {[is_scan_flop $inst] && ![dict exists $stitched [$inst getName]]} {
    incr unstitched
    if {$unstitched <= 5} {
      fail "scan flop [$inst getName] is in no chain"
    }
  }
}
if {$unstitched > 5} {
  fail "[expr {$unstitched - 5}] more scan flops in no chain"
}
if {$chains != $expected} {
  fail "$chains complete scan chains, $expected planned"
}
puts "Scan chains: $chains of $expected, [dict size $stitched] flops"

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures on $::env(CHECK_ODB)"
  exit 1
}
puts "check_floorplan: all targets met on $::env(CHECK_ODB)"
