# Engine SRAM placement
#
# Two columns flush with the west and east edges of the core, pins facing the logic between
# them. The west column holds the flow-vector buffer at the south end, near the
# well pins, with the state pair above it. The east column holds the predicted
# signal buffer at the south end, near the call pins, with the call buffer above.

set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  if {![llength $found]} {
    utl::error FLW 901 "No instance of $master_name in the netlist."
  }
  return [lsort $found]
}

# Fakeram pins sit on the macro's left edge, so the west column is mirrored
# (MY) to turn them east, and the east column stays as drawn. A macro's lowest
# pin lies 48 nm above its edge, too close to the obstruction of an abutting
# macro below for the router, so stacked macros stand a few rows apart.
proc stack_column {names side core_left core_right core_bottom} {
  set y $core_bottom
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    set master [$inst getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    if {$side eq "west"} {
      place_macro -macro_name $name -location [list $core_left $y] -orientation MY
    } else {
      place_macro -macro_name $name -location [list [expr {$core_right - $width}] $y] -orientation R0
    }
    $inst setPlacementStatus FIRM
    set y [expr {$y + [ord::dbu_to_microns [$master getHeight]] + $::env(SRAM_STACK_GAP)}]
  }
}

# West column
set west [concat [instances_of fakeram_256x64] [instances_of fakeram7_128x64]]
stack_column $west west $core_left $core_right $core_bottom

# East column
set east [concat [instances_of fakeram_256x128] [instances_of fakeram7_256x32]]
stack_column $east east $core_left $core_right $core_bottom

# Room for hold buffers
# A strip along each pin edge, beyond the rows' keep-out, is held at half
# density because the stepping ECO adds about five buffers on each SRAM input.
set keepout $::env(MACRO_ROWS_HALO_X)
set room $::env(SRAM_PIN_ROOM)
foreach name [concat $west $east] {
  set inst [[ord::get_db_block] findInst $name]
  set box [$inst getBBox]
  set y_low [ord::dbu_to_microns [$box yMin]]
  set y_high [ord::dbu_to_microns [$box yMax]]
  if {[$inst getOrient] eq "MY"} {
    set x_low [expr {[ord::dbu_to_microns [$box xMax]] + $keepout}]
  } else {
    set x_low [expr {[ord::dbu_to_microns [$box xMin]] - $keepout - $room}]
  }
  set strip [list $x_low $y_low [expr {$x_low + $room}] $y_high]
  create_blockage -region $strip -max_density $::env(SRAM_PIN_ROOM_DENSITY)
}
