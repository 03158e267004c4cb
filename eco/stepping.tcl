# Second stepping on a copy of a level's routed base: transitions to 90 ps and hold at 10 ps of uncertainty,
# by buffers and delay cells alone

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB)/route_repair.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Stepping restriction
# route_repair_freeze sets dont_touch on every logic instance, and the resizer
# then cannot put a buffer in front of any of their pins (RSZ-3006 on the first
# net it buffers). The ECO bars every master but buffers and delay cells
# instead, so that no logic cell is resized or swapped, and holds dont_touch
# only on the clock nets and on the buffers that drive them.
set buffer_masters {^(BUFx[0-9]+f?|HB[1-4]xp67)_ASAP7_75t_}
proc route_repair_freeze {} {
  foreach cell [get_lib_cells */*] {
    if {![regexp $::buffer_masters [get_name $cell]]} {
      set_dont_use $cell
    }
  }
  set frozen {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend frozen $net
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && ![$inst isDoNotTouch]
          && [regexp $::buffer_masters [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        lappend frozen $inst
      }
    }
  }
  return $frozen
}

# Rounds
# The first cluster ECO (on c18f) ran two rounds at the base's 10% slew guard,
# and its reroutes took new buffers' inputs to 140.1 ps and setup from +5.5
# to -32.7 ps at SS, on port wires at the west edge: repair buffers a net on
# the estimate of a straight tree, and a net that keeps a detour after it is
# routed again is buffered on the same estimate in the next round. From the
# second round on, transition repair works only on the data nets that the last
# extraction found over the limit, and repairs them a further 10% under it
# each round (81, 72 and 63 ps), so that a net which kept a detour gets
# shorter segments; every other net is held as it is while repair_design runs.
# A global 63 ps target would buffer every net that the base left between 63
# and 81 ps.
set ::eco_slew_guards {10 20 30}

# Setup is repaired to 10 ps on estimates instead of the base's 3 ps, because
# the first attempt's reroutes took 38 ps from the worst path.
set ::route_repair_setup_guard 10
set ::eco_round 0
set ::eco_over_nets {}
set ::eco_rounds_report [file join $::env(REPORTS_DIR) 6_0_eco_rounds.rpt]
close [open $::eco_rounds_report w]

proc eco_note {lines} {
  set handle [open $::eco_rounds_report a]
  puts $handle [join $lines "\n"]
  close $handle
}

rename route_repair_fix route_repair_fix_stock
proc route_repair_fix {slew_limit hold_margin eco} {
  incr ::eco_round
  set index [expr {min($::eco_round, [llength $::eco_slew_guards]) - 1}]
  set ::route_repair_slew_guard [lindex $::eco_slew_guards $index]
  eco_note [list "" [format "Round %d: transitions repaired to %.1f ps" $::eco_round \
    [expr {$slew_limit * (1 - $::route_repair_slew_guard / 100.0)}]]]
  eco_repeat_stubborn
  route_repair_fix_stock $slew_limit $hold_margin $eco
}

# Repeaters on stubborn nets
# Run w4 (an empty folder at 20caf49) ended its cluster ECO with two data pins
# over 90 ps at SS: wire13946/A at 115.0 ps on net13945, 54 um from a BUFx12f
# at (70.7, 133.7) um to a BUFx3 at (115.0, 123.7) um down the channel between
# engines 4 and 5, and wire13739/A at 108.8 ps on net10272, 44.7 um from
# another BUFx12f. Both were over the limit on the base's wires, and no round
# changed them: repair_design finds them under the limit on placement
# estimates, and the stubborn rule of route_repair.tcl has nothing above
# BUFx12f. A data pin that two extractions in a row find over the limit, on a
# net whose driver cannot grow (a BUFx12f, or a logic cell, which the stepping
# keeps as it is), now gets a repeater at the start of the round: a BUFx12f of
# the driver's threshold voltage, half way from the driver to the centre of
# the net's pins over the limit, in the nearest row, driving those pins and
# every other load nearer that point than the driver
# (route_repair_insert_repeater in route_repair.tcl). A net whose half way
# point has no row near it, such as one that crosses an engine, gets none.
# Where the level upsizes stubborn drivers (ROUTE_REPAIR_UPSIZE_STUBBORN), a
# smaller buffer is left to that rule. A port over the limit, or a net that a
# port drives, is only reported.
set ::route_repair_repeater_prefix eco_repeater
set ::eco_over_pins {}
set ::eco_over_pins_previous {}

proc eco_repeat_stubborn {} {
  set upsizing [expr {[info exists ::env(ROUTE_REPAIR_UPSIZE_STUBBORN)] && $::env(ROUTE_REPAIR_UPSIZE_STUBBORN)}]
  set by_net {}
  set lines {}
  dict for {name net_name} $::eco_over_pins {
    if {![dict exists $::eco_over_pins_previous $name]} continue
    set pin [get_pins -quiet $name]
    set iterm NULL
    if {[llength $pin] == 1} {
      set iterm [sta::sta_to_db_pin $pin]
    }
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
      lappend lines "  $name: over the limit twice, but no instance input; left as it is"
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] eq "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      lappend lines "  $name: over the limit twice on [$net getName], which a port drives; left as it is"
      continue
    }
    set master [[[$driver getInst] getMaster] getName]
    if {$upsizing && [regexp {^BUFx([0-9]+)f?_ASAP7_75t_} $master -> strength] && $strength < 12} continue
    dict lappend by_net [$net getName] $iterm
  }
  dict for {net_name iterms} $by_net {
    lappend lines [dict get [route_repair_insert_repeater $net_name $iterms] line]
  }
  if {[llength $lines]} {
    eco_note [concat [list "repeaters on nets over the limit two extractions running:"] $lines]
  }
}

# How far legalization moved the cells that repair added, from where the
# resizer put them: a buffer pushed away from its net lengthens the wire
# that it was added to shorten.
rename route_repair_legalize route_repair_legalize_stock
proc route_repair_legalize {snapshot} {
  lassign $snapshot insts
  set block [ord::get_db_block]
  set placed {}
  foreach inst [$block getInsts] {
    if {![dict exists $insts [$inst getName]]} {
      dict set placed [$inst getName] [$inst getLocation]
    }
  }
  route_repair_legalize_stock $snapshot
  set moves {}
  dict for {name location} $placed {
    lassign $location x0 y0
    lassign [[$block findInst $name] getLocation] x1 y1
    lappend moves [list [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]] $name]
  }
  set moves [lsort -real -decreasing -index 0 $moves]
  set total 0.0
  foreach move $moves {
    set total [expr {$total + [lindex $move 0]}]
  }
  set lines [list [format "legalization: %d added cells, mean move %.2f um, largest:" [llength $moves] \
    [expr {[llength $moves] ? $total / [llength $moves] : 0.0}]]]
  foreach move [lrange $moves 0 9] {
    lappend lines [format "  %8.2f um  %s" {*}$move]
  }
  eco_note $lines
}

# After each extraction: the worst transitions with the extracted wire
# capacitance and the half-perimeter of their nets, and the worst setup paths at SS, so that the
# record can tell a detour from a missing buffer.
rename route_repair_figures route_repair_figures_stock
proc route_repair_figures {} {
  set figures [route_repair_figures_stock]
  set block [ord::get_db_block]
  set ::eco_over_nets {}
  set ::eco_over_pins_previous $::eco_over_pins
  set ::eco_over_pins {}
  set rows {}
  foreach scene [lreverse [sta::scenes]] {
    foreach {name slew} [route_repair_violators $scene max_slew] {
      set pin [sta::find_pin $name]
      if {[sta::is_clock $pin]} continue
      set net [get_nets -quiet -of_objects $pin]
      set net_name [expr {$net eq "" || $net eq "NULL" ? $name : [get_full_name $net]}]
      dict set ::eco_over_nets $net_name 1
      dict set ::eco_over_pins $name $net_name
      if {$scene eq [lindex [sta::scenes] 0]
          && (![dict exists $rows $net_name] || [lindex [dict get $rows $net_name] 0] < $slew)} {
        dict set rows $net_name [list $slew $name $net_name]
      }
    }
  }
  set scene [lindex [sta::scenes] 0]
  set table {}
  foreach row [dict values $rows] {
    lassign $row slew name net_name
    set wire_cap n/a
    set span n/a
    set text ""
    if {![catch {tee -quiet -variable text [list report_net -digits 1 $net_name]}]} {
      regexp {Wire capacitance:\s*(\S+)} $text -> wire_cap
    }
    set db_net [$block findNet $net_name]
    if {$db_net ne "NULL"} {
      set boxes {}
      foreach iterm [$db_net getITerms] {
        lappend boxes [$iterm getBBox]
      }
      foreach bterm [$db_net getBTerms] {
        lappend boxes [$bterm getBBox]
      }
      if {[llength $boxes]} {
        set x0 [lmap box $boxes {$box xMin}]
        set y0 [lmap box $boxes {$box yMin}]
        set span [format %.1f [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$x0] - [tcl::mathfunc::min {*}$x0]
          + [tcl::mathfunc::max {*}$y0] - [tcl::mathfunc::min {*}$y0]}]]]
      }
    }
    lappend table [list $slew $name $net_name $wire_cap $span]
  }
  set lines [list [format "after extraction: setup %.1f ps at %s, %d data nets over the limit there, %d in any corner" \
    [dict get $figures $scene setup] $scene [dict size $rows] [dict size $::eco_over_nets]]]
  foreach row [lrange [lsort -real -decreasing -index 0 $table] 0 14] {
    lappend lines [format "  %6.1f ps  %s  net %s, wire %s fF, pins span %s um" {*}$row]
  }
  set text ""
  tee -quiet -variable text [list report_checks -path_delay max -scenes $scene -group_path_count 3 \
    -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 -no_line_splits]
  lappend lines $text
  eco_note $lines
  return $figures
}

read_db $::env(RESULTS_DIR)/eco_base.odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# Extracted wires ahead of the constraints
# The port budgets take their reference register from the clock arrivals at
# the time the SDC is read (at_mean_arrival), and the sign-off command reads
# its SPEF first. Read before the wires, the SDC chose another register on
# c19, and hold from scan_in[16] read -10.4 ps where sign-off reads -1.9 ps.
route_repair_extract $::env(RESULTS_DIR)/6_0_eco.spef

# Stepping constraints
# The scan enable is freed as in the base flow, so that hold repair also sees
# the shift paths under the stepping's uncertainty.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_LIB)/free_scan_enable.tcl
set_propagated_clock [all_clocks]

# Fillers and decaps leave the rows, so that new and resized buffers have room
remove_fillers

# Router arguments
# A base routed before the repair stage existed keeps no arguments of its
# detailed routing, so they are built here the way ORFS's routing step builds them.
set repair_options [list -eco 1 -rounds $::env(ECO_ROUNDS) \
  -spef $::env(RESULTS_DIR)/6_0_eco.spef -report $::env(REPORTS_DIR)/6_0_eco.rpt]
if {[odb::dbStringProperty_find $block route_repair_router_args] eq "NULL"} {
  set router_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log]
  append_env_var router_args dbProcessNode -db_process_node 1
  append_env_var router_args OR_SEED -or_seed 1
  append_env_var router_args OR_K -or_k 1
  append_env_var router_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var router_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var router_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var router_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var router_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  lappend router_args -verbose 1
  lappend repair_options -router_args $router_args
}

# Repair, legalization and routing of the touched nets
route_repair_run $::env(ECO_SLEW) $::env(ECO_HOLD_MARGIN) {*}$repair_options

# Fill
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
