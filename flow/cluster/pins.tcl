# Cluster pins on M6, over the middle of the west and east edges, CLUSTER_PIN_SPAN um either side
#
# Wells, AXI4-Lite, clocks, resets and scan enter on the west edge and run over
# engines 0 and 4 to the spine. Calls leave on the east edge.

set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M6]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set middle [expr {[ord::dbu_to_microns [$die yMax]] / 2.0}]
set span_low [expr {$middle - $::env(CLUSTER_PIN_SPAN)}]
set span_high [expr {$middle + $::env(CLUSTER_PIN_SPAN)}]

# Supply shapes on M6 near either edge, and the M8 straps, widened by the
# spacing rule. Under every M8 strap the via stacks down to the M5 straps block
# M6 every 5.4 um, so a pin there could not run east on M6.
set clearance [expr {[ord::dbu_to_microns [$layer getSpacing]] + [ord::dbu_to_microns [$layer getWidth]] / 2.0}]
set grid_layer [[ord::get_db_tech] findLayer M8]
set taken {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $grid_layer} {
        if {[$box getDX] < [$box getDY]} continue
      } elseif {[$box getTechLayer] eq $layer} {
        if {[ord::dbu_to_microns [$box xMin]] > 1 && [ord::dbu_to_microns [$box xMax]] < $die_width - 1} continue
      } else {
        continue
      }
      lappend taken [list [expr {[ord::dbu_to_microns [$box yMin]] - $clearance}] \
        [expr {[ord::dbu_to_microns [$box yMax]] + $clearance}]]
    }
  }
}

set tracks {}
foreach y [[$block findTrackGrid $layer] getGridY] {
  set y [ord::dbu_to_microns $y]
  if {$y < $span_low || $y > $span_high} continue
  set free 1
  foreach range $taken {
    if {$y > [lindex $range 0] && $y < [lindex $range 1]} {
      set free 0
      break
    }
  }
  if {$free} {
    lappend tracks $y
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc spread {pins tracks x} {
  if {[llength $tracks] < [llength $pins]} {
    utl::error FLW 923 "Only [llength $tracks] free M6 tracks for [llength $pins] pins."
  }
  set step [expr {double([llength $tracks]) / [llength $pins]}]
  set index 0
  foreach pin $pins {
    set y [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
    place_pin -pin_name $pin -layer M6 -location [list $x $y] -pin_size {0.192 0.032} -force_to_die_boundary
    incr index
  }
}

# West edge, south to north: AXI4-Lite beside engine 4, clocks, resets and
# scan at the spine, wells beside engine 0
set west [concat s_axil_awvalid s_axil_awready [bus s_axil_awaddr 8] s_axil_wvalid s_axil_wready \
  [bus s_axil_wdata 32] [bus s_axil_wstrb 4] s_axil_bvalid s_axil_bready [bus s_axil_bresp 2] \
  s_axil_arvalid s_axil_arready [bus s_axil_araddr 8] s_axil_rvalid s_axil_rready \
  [bus s_axil_rdata 32] [bus s_axil_rresp 2] \
  axil_rst_n axil_clk scan_en [bus scan_in 18] clk [bus scan_out 18] rst_n \
  s_axis_well_tready s_axis_well_tvalid s_axis_well_tlast [bus s_axis_well_tdata 64]]

# East edge
set east [concat m_axis_call_tready m_axis_call_tvalid m_axis_call_tlast [bus m_axis_call_tdata 64]]

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni [concat $west $east]} {
    utl::error FLW 922 "Port [$bterm getName] has no place in the pin plan."
  }
}

spread $west $tracks 0.096
spread $east $tracks [expr {$die_width - 0.096}]
