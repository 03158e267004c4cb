# Port buffers at the edge and planned repeaters on the long scan wires
#
# Run c17 left five pins over the 120 ps limit after its post-route repair,
# four of them output ports: the port buffers stood where global placement put
# them, up to 116 um from their pins (m_axis_call_tdata[10]: a BUFx5 69 um west
# and 32 um south of its pin, 143.5 ps). Every port buffer now stands in the
# row nearest its pin, and each output port gets a strong buffer there.
#
# The same run missed func setup by 40.4 ps (flat) on a chain wire of about
# 400 um into engine 3: repair had buffered it with 21 BUFx2 about 15 um apart.
# The long scan wires, from the scan_in ports to the north engines and from
# each engine chain's tail to its end flop beside the scan_out pins, now get a
# chain of strong repeaters at most CLUSTER_REPEATER_HOP apart along the spine,
# in place of the buffers that placement's repair had put there.
#
# None of these cells is dont_touch: the resizer stops with RSZ-3006 when it
# would buffer a net whose load is a dont_touch instance (run c18, at the
# output port buffers). Repair only sizes up and removes no buffer off a
# failing path, so it keeps them.
#
# Sourced at the end of post_global_place.tcl, after the chains are stitched.

set block [ord::get_db_block]
set ::repeater_master [[ord::get_db] findMaster $::env(CLUSTER_REPEATER)]
if {$::repeater_master eq "NULL"} {
  utl::error FLW 960 "No cell $::env(CLUSTER_REPEATER) for the planned repeaters."
}
set ::repeater_hop [ord::microns_to_dbu $::env(CLUSTER_REPEATER_HOP)]

# route_repair_row_point: the nearest point in a standard-cell row, as a legal
# lower-left corner for a cell of the given width, with the row's orientation
source $::env(FLOW_LIB)/route_repair.tcl

proc planned_place {inst x y} {
  set point [route_repair_row_point $x $y [[$inst getMaster] getWidth]]
  if {$point eq ""} {
    utl::error FLW 961 "No row takes [$inst getName]."
  }
  lassign $point px py orient
  $inst setOrient $orient
  $inst setLocation $px $py
  $inst setPlacementStatus PLACED
}

proc planned_pin_point {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Port buffers
# buffer_ports names its buffers input* and output*; the scan outputs have the
# buffers of drive_scan_out. A clock port keeps its tree.
set moved 0
set strong 0
set strong_master [[ord::get_db] findMaster $::env(CLUSTER_PORT_BUFFER)]
if {$strong_master eq "NULL"} {
  utl::error FLW 960 "No cell $::env(CLUSTER_PORT_BUFFER) for the output port buffers."
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set iterm [lindex $iterms 0]
  set inst [$iterm getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  lassign [planned_pin_point $bterm] x y
  if {[$bterm getIoType] eq "OUTPUT"} {
    $inst swapMaster $strong_master
    incr strong
  }
  planned_place $inst $x $y
  incr moved
}
utl::info FLW 962 "Port buffers: $moved placed in the row nearest their pin, $strong outputs on [$strong_master getName]."

# Repeaters
# The path runs from the driver to the spine's middle row, along it, and up or
# down to the load; the repeaters split it into equal hops, the first beside
# the driver.
set ::spine_y [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set ::planned_count 0
proc planned_repeaters {net load from_x from_y} {
  set block [ord::get_db_block]
  set box [$load getBBox]
  set to_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set to_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set rise [expr {abs($from_y - $::spine_y)}]
  set run [expr {abs($to_x - $from_x)}]
  set length [expr {$rise + $run + abs($to_y - $::spine_y)}]
  set hops [expr {max(1, int(ceil(double($length) / $::repeater_hop)))}]
  $load disconnect
  for {set index 0} {$index < $hops} {incr index} {
    set along [expr {$length * $index / double($hops)}]
    if {$along <= $rise} {
      set x $from_x
      set y [expr {round($from_y + ($::spine_y > $from_y ? $along : -$along))}]
    } elseif {$along <= $rise + $run} {
      set x [expr {round($from_x + ($to_x > $from_x ? 1 : -1) * ($along - $rise))}]
      set y $::spine_y
    } else {
      set x $to_x
      set y [expr {round($::spine_y + ($to_y > $::spine_y ? 1 : -1) * ($along - $rise - $run))}]
    }
    set name "scan_repeater_$::planned_count"
    set buffer [odb::dbInst_create $block $::repeater_master $name]
    set out [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    planned_place $buffer $x $y
    set net $out
    incr ::planned_count
  }
  $load connect $net
  return $hops
}

# scan_in ports to the north engines
set engine_wires 0
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  # The port buffer stays; any buffer that placement's repair put further
  # along the wire goes, since the repeaters take its place.
  set net [$bterm getNet]
  lassign [planned_pin_point $bterm] from_x from_y
  set dropped {}
  while 1 {
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set out [[$inst findITerm Y] getNet]
    if {[string match input* [$inst getName]]} {
      lassign [$inst getLocation] from_x from_y
      set net $out
      continue
    }
    lappend dropped [$inst getName]
    set moving [lsearch -all -inline -not [lmap iterm [$out getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
    odb::dbInst_destroy $inst
    foreach iterm $moving {
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbNet_destroy $out
  }
  set engine_loads {}
  set other 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] eq "bc_engine"} {
      lappend engine_loads $iterm
    } else {
      incr other
    }
  }
  if {[llength $engine_loads] != 1 || $other} {
    utl::error FLW 963 "scan_in\[$chain\] reaches [llength $engine_loads] engine pins and $other other pins, not one engine pin."
  }
  if {[llength $dropped]} {
    utl::info FLW 966 "scan_in\[$chain\]: buffers [join $dropped {, }] removed."
  }
  set load [lindex $engine_loads 0]
  set hops [planned_repeaters $net $load $from_x $from_y]
  utl::info FLW 964 "scan_in\[$chain\] to [[$load getInst] getName]/[[$load getMTerm] getName]: $hops repeaters."
  incr engine_wires
}

# Engine chain tails to their end flops
set tail_wires 0
foreach end $ends {
  set load [$end findITerm SI]
  set net [$load getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 963 "The end flop [$end getName] has no scan input driver."
  }
  lassign [centre [$driver getInst]] from_x from_y
  lassign [centre $end] to_x to_y
  if {abs($to_x - $from_x) + abs($to_y - $from_y) <= $::repeater_hop} continue
  set hops [planned_repeaters $net $load $from_x $from_y]
  utl::info FLW 964 "[[$driver getInst] getName] to the end flop [$end getName]: $hops repeaters."
  incr tail_wires
}
utl::info FLW 965 "Planned repeaters: $::planned_count on $engine_wires engine inputs and $tail_wires chain tails, [$::repeater_master getName] at most $::env(CLUSTER_REPEATER_HOP) um apart."

global_connect
