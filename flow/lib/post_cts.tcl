# After the tree: gates and leaves among their registers, SRAM clock pins on
# the register tree, the committed constraints again, and timing repair
# against the built tree

# A clock net is free when buffers and inverters alone lie between it and a port
proc flow_free_clock_net {net} {
  if {[info exists ::flow_free_nets([$net getName])]} {
    return $::flow_free_nets([$net getName])
  }
  set free 1
  if {![llength [$net getBTerms]]} {
    set free 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master_name]} {
        set free [flow_free_clock_net [[[$iterm getInst] findITerm A] getNet]]
      }
    }
  }
  set ::flow_free_nets([$net getName]) $free
  return $free
}

# Each SRAM gets a buffer of the leaf level, fed from the net that feeds the leaf
# buffer of the register nearest its clock pin. The SRAM's clock then arrives
# with the registers' and not on a macro tree of its own.
proc flow_hang_sram_clocks {} {
  set block [ord::get_db_block]
  # Leaf buffers of the free tree: clock buffers that drive registers and are
  # fed from a clock net, each with one register's location
  set leaves {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    set leaf [$clock_pin getNet]
    if {$leaf eq "NULL"} continue
    set driver [clock_free_leaf_driver $leaf]
    if {$driver eq ""} continue
    set input [[$driver findITerm A] getNet]
    lassign [$inst getLocation] x y
    lappend leaves [list $x $y $driver $input]
  }
  set index 0
  foreach entry $::flow_sram_clock_pins {
    lassign $entry inst_name root_name
    set sram [$block findInst $inst_name]
    set pin [$sram findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    if {!$found} {
      set box [$sram getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    # Nearest register whose leaf buffer hangs on the free (ungated) tree
    set best ""
    set best_distance 0
    foreach candidate $leaves {
      lassign $candidate x y driver input
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 943 "No leaf buffer of the free clock tree found for SRAM $inst_name."
    }
    lassign $best x y driver input
    set buffer [odb::dbInst_create $block [$driver getMaster] "sram_clkbuf_$index"]
    set net [odb::dbNet_create $block "sram_clk_$index"]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $input
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    $pin connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    utl::info FLW 946 "SRAM $inst_name clocked from [$input getName] by [$buffer getName] ([[$driver getMaster] getName], beside leaf buffer [$driver getName])."
    incr index
  }
  global_connect
}

# Gates free again, registers far from their leaf on a leaf of their own,
# ahead of the scan chains' order by leaf
clock_gates_hold PLACED
clock_leaves_split

source $::env(FLOW_LIB)/scan_reorder.tcl
scan_reorder_by_leaf
# Clocks from other ports on the main clock's latency
#
# The main clock's tree is balanced against the engines' insertion delay and
# comes out later than a small tree of another clock from its own port. Paths
# between them would then need hold buffers for the whole difference, so that
# clock's root gets buffers at its port until its registers' mean arrival at
# the fast corner reaches the main clock's.
proc flow_balance_clocks {} {
  set clocks [all_clocks]
  if {[llength $clocks] < 2} return
  set block [ord::get_db_block]
  set main [get_property [lindex $clocks 0] name]
  set master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
  foreach clock [lrange $clocks 1 end] {
    set name [get_property $clock name]
    set target [mean_clock_arrival $main fast]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    set added 0
    while {1} {
      set arrival [mean_clock_arrival $name fast]
      utl::info FLW 948 [format "Clock %s: mean arrival %.1f ps against %s's %.1f ps at fast, %d root buffers." \
        $name $arrival $main $target $added]
      if {$target - $arrival < 8 || $added >= 40} break
      set port_net [$bterm getNet]
      set tree_net [odb::dbNet_create $block "${name}_root_$added"]
      $tree_net setSigType CLOCK
      foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $tree_net
      }
      set buffer [odb::dbInst_create $block $master "${name}_root_buffer_$added"]
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect $tree_net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr added
      global_connect
      estimate_parasitics -placement
    }
  }
}

flow_hang_sram_clocks

# The tree is built: the committed constraints again, so that port budgets count
# from the registers' mean arrival (signoff's sdc.tcl reads this flag).
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(FLOW_LIB)/free_scan_enable.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hold margin at the partitions' outputs
# Flat timing of both netlists put an engine's earliest output change about
# 20 ps before its timing view does, so the flow takes 15% off the early arcs
# of the hardened blocks' views. Sign-off reads the views as they are.
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock] && ![string match fakeram* [$master getName]]} {
      set_timing_derate -early -data -cell_delay 0.85 [get_lib_cells */[$master getName]]
    }
  }
}

# Far loads of the tree on buffers of their own (clock_gates.tcl), where a
# level sets CTS_BRANCH_SLEW
if {[info exists ::env(CTS_BRANCH_SLEW)] && $::env(CTS_BRANCH_SLEW) ne ""} {
  clock_branches_split $::env(CTS_BRANCH_SLEW)
}

# Late leaves of the main clock on a feed of their own (clock_gates.tcl),
# where a level sets CTS_LATE_LIMIT, in up to three passes, since the mean
# moves with each
if {[info exists ::env(CTS_LATE_LIMIT)] && $::env(CTS_LATE_LIMIT) ne ""} {
  for {set pass 1} {$pass <= 3} {incr pass} {
    if {![clock_late_branches $::env(CTS_LATE_LIMIT)]} break
  }
}

# Gated registers, then other clocks, on the main clock's arrival
clock_gates_balance
flow_balance_clocks

repair_timing_helper
set result [catch { detailed_placement } message]
if {$result != 0} {
  write_db $::env(RESULTS_DIR)/4_1_error.odb
  utl::error FLW 947 "Detailed placement after the tree's repair failed: $message"
}
check_placement -verbose
global_connect
estimate_parasitics -placement
report_clock_skew
