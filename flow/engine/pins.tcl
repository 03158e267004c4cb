# Engine pins, all on the south edge facing the spine
#
# Well pins take the west half of the free span between the SRAM columns, call
# pins the east half, and clock, reset and scan the middle. Pins are spread
# evenly over the M5 tracks that the supply straps leave free.

set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M5]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set keepout $::env(MACRO_ROWS_HALO_X)

# Span between the SRAM columns
set span_low 0.0
set span_high $die_width
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x_low [ord::dbu_to_microns [$box xMin]]
  set x_high [ord::dbu_to_microns [$box xMax]]
  if {$x_low + $x_high < $die_width} {
    set span_low [expr {max($span_low, $x_high + $keepout)}]
  } else {
    set span_high [expr {min($span_high, $x_low - $keepout)}]
  }
}

# Strap edges on M5, widened by the spacing rule and one track
# The wide straps need more than the minimum spacing, and a pin one track
# closer left the router a spacing fault where the wire lands on the pin.
set pitch [ord::dbu_to_microns [$layer getPitch]]
set clearance [expr {[ord::dbu_to_microns [$layer getSpacing]] + [ord::dbu_to_microns [$layer getWidth]] / 2.0 + $pitch}]
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $layer} continue
      lappend straps [list [expr {[ord::dbu_to_microns [$box xMin]] - $clearance}] \
        [expr {[ord::dbu_to_microns [$box xMax]] + $clearance}]]
    }
  }
}

# Free tracks
set tracks {}
foreach x [[$block findTrackGrid $layer] getGridX] {
  set x [ord::dbu_to_microns $x]
  if {$x < $span_low || $x > $span_high} continue
  set free 1
  foreach strap $straps {
    if {$x > [lindex $strap 0] && $x < [lindex $strap 1]} {
      set free 0
      break
    }
  }
  if {$free} {
    lappend tracks $x
  }
}

# West to east
set pins {}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend pins "well_data\[$bit\]"
}
lappend pins well_last well_valid well_ready rst_n scan_en
for {set bit 0} {$bit < 4} {incr bit} {
  lappend pins "scan_in\[$bit\]"
}
lappend pins clk
for {set bit 0} {$bit < 4} {incr bit} {
  lappend pins "scan_out\[$bit\]"
}
lappend pins call_ready call_valid call_last
for {set bit 0} {$bit < 64} {incr bit} {
  lappend pins "call_data\[$bit\]"
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $pins} {
    utl::error FLW 902 "Port [$bterm getName] has no place in the pin plan."
  }
}
if {[llength $tracks] < [llength $pins]} {
  utl::error FLW 903 "Only [llength $tracks] free M5 tracks for [llength $pins] pins."
}

set step [expr {double([llength $tracks]) / [llength $pins]}]
set index 0
foreach pin $pins {
  set x [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
  place_pin -pin_name $pin -layer M5 -location [list $x 0.096] -pin_size {0.024 0.192} -force_to_die_boundary
  incr index
}
