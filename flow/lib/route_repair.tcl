# Repair after detailed routing, on extracted wires

# Resistance of one cut in ohms, by cut layer. The technology LEF gives none.
set ::route_repair_cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# Repair targets beyond the limits, taken up by rerouting the touched nets.
# Repair sees placement estimates of the nets that it changes, and their
# detailed routes come out a little longer, so hold and setup are repaired to
# 3 ps above their margins and transitions to 10% under their limit.
set ::route_repair_hold_guard 3
set ::route_repair_setup_guard 3
set ::route_repair_slew_guard 10

set ::route_repair_script [file normalize [info script]]

# Extraction
# The extractor reorders every wire that the detailed router wrote, and a later
# detailed_route session then reads each of them as a violation (over 500,000
# markers on the engine). Extraction therefore runs in an openroad session of
# its own on a copy of the database, and this session reads the result. The
# extraction rules hold one process corner, so every timing corner reads the
# same file under its own name.
proc route_repair_extract {spef} {
  set copy "[file rootname $spef]_extract.odb"
  set log [file join $::env(LOG_DIR) route_repair_extract.log]
  write_db $copy
  file delete $spef
  set ::env(ROUTE_REPAIR_EXTRACT) [list $copy $spef]
  set failed [catch {
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 1 $::route_repair_script >& $log
  } message]
  unset ::env(ROUTE_REPAIR_EXTRACT)
  file delete $copy
  if {$failed || ![file exists $spef]} {
    utl::error FLW 960 "Extraction failed, see $log: $message"
  }
  foreach scene [sta::scenes] {
    read_spef -corner $scene $spef
  }
}

# Constraints on the extracted wires
# The port budgets take their reference register from the clock arrivals at
# the time the SDC is read (at_mean_arrival). The routing stages carry the
# register chosen after the tree, on placement estimates, in their written
# SDC, while the sign-off command reads the committed SDC after its extraction:
# on run c19 the repair saw hold from scan_in[16] at +11.7 ps and sign-off read
# -1.86 ps at FF. The base repair therefore reads the committed SDC again after
# each extraction, as the tree stage does after the tree, and then the wires
# again, since a load set after them is timed wrongly until they are read anew.
# The stepping's ECO reads its own SDC the same way before it calls the repair.
proc route_repair_constraints {spef slew_limit} {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC_FILE)
  source $::env(FLOW_LIB)/free_scan_enable.tcl
  foreach scene [sta::scenes] {
    read_spef -corner $scene $spef
  }
  set_propagated_clock [all_clocks]
  set_max_transition $slew_limit [current_design]
}

proc route_repair_extract_session {odb spef} {
  read_db $odb
  set tech [ord::get_db_tech]
  dict for {name ohms} $::route_repair_cut_ohms {
    [$tech findLayer $name] setResistance $ohms
  }
  # The extractor takes a via's own resistance before its cut layer's, and
  # keeps the first value that it finds on the via.
  foreach via [$tech getVias] {
    set cuts {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
        lappend cuts [$layer getResistance]
      }
    }
    if {[llength $cuts]} {
      $via setResistance [expr {[lindex $cuts 0] / [llength $cuts]}]
    }
  }
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}

# Figures
# Pins over their transition or capacitance limit in one corner, as pairs of
# pin name and value, read from report_check_types
proc route_repair_violators {scene check} {
  set text ""
  tee -quiet -variable text [list report_check_types -$check -violators -scenes $scene -no_line_splits]
  set rows {}
  set table 0
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line in {"max slew" "max capacitance"} || [regexp {^-+$} $line]} continue
    if {[regexp {^Pin\s+Limit\s+(Slew|Cap)\s+Slack$} $line]} {
      set table 1
      continue
    }
    set number {-?[0-9]+(?:\.[0-9]+)?}
    if {$table && [regexp "^(\\S+)\\s+$number\\s+($number)\\s+$number \\(VIOLATED\\)\$" $line -> pin value]} {
      lappend rows $pin $value
      continue
    }
    utl::error FLW 961 "Unread line in the $check report of corner $scene: $line"
  }
  return $rows
}

proc route_repair_figures {} {
  set figures {}
  set all_pins {}
  set all_cap_pins {}
  foreach scene [sta::scenes] {
    set data_pins 0
    set clock_pins 0
    set nets {}
    set worst 0.0
    foreach {name slew} [route_repair_violators $scene max_slew] {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        utl::error FLW 962 "Pin $name of the transition report not found."
      }
      dict set all_pins $name 1
      if {[sta::is_clock $pin]} {
        incr clock_pins
        continue
      }
      incr data_pins
      set worst [expr {max($worst, $slew)}]
      # A port's pin has no net object of its own, so the port names its net.
      set net [get_nets -quiet -of_objects $pin]
      dict set nets [expr {$net eq "NULL" || $net eq "" ? $name : [get_full_name $net]}] 1
    }
    set scene_object [sta::find_scene $scene]
    dict set figures $scene data_pins $data_pins
    dict set figures $scene data_nets [dict size $nets]
    dict set figures $scene worst_slew $worst
    dict set figures $scene clock_pins $clock_pins
    set cap_pins [route_repair_violators $scene max_capacitance]
    foreach {name value} $cap_pins {
      dict set all_cap_pins $name 1
    }
    dict set figures $scene cap_pins [expr {[llength $cap_pins] / 2}]
    dict set figures $scene hold [sta::time_sta_ui [sta::worst_slack_scene $scene_object min]]
    dict set figures $scene setup [sta::time_sta_ui [sta::worst_slack_scene $scene_object max]]
    dict set figures $scene tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene_object max]]
  }
  # The parsed reports must account for every pin that the timer counts over
  # its limit, so that a change of report format cannot read as a clean design.
  set counted [sta::max_slew_violation_count]
  if {$counted != [dict size $all_pins]} {
    utl::error FLW 963 "The transition reports list [dict size $all_pins] pins, the timer counts $counted."
  }
  set counted [sta::max_capacitance_violation_count]
  if {$counted != [dict size $all_cap_pins]} {
    utl::error FLW 963 "The capacitance reports list [dict size $all_cap_pins] pins, the timer counts $counted."
  }
  return $figures
}

# Met when no data pin is over its transition limit, no pin over its
# capacitance limit, hold has its margin in every corner and setup is met
# Setup must end at least the setup guard above zero, or where it started if
# that was lower but not negative: the full reroute after the first round took
# setup from +10.1 to +0.4 ps on the engine (run e6), and another round then
# repairs it. A negative start is repaired to zero: run w8's engine started at
# -14.3 ps and ended its two rounds at -2.6 ps, which counted as met, so no
# final round could have followed.
proc route_repair_met {figures before hold_margin} {
  set setup_scene [lindex [sta::scenes] 0]
  set setup_floor [expr {min($::route_repair_setup_guard, max(0.0, [dict get $before $setup_scene setup]))}]
  foreach scene [sta::scenes] {
    if {[dict get $figures $scene data_pins] || [dict get $figures $scene cap_pins]} {
      return 0
    }
    if {[dict get $figures $scene hold] < $hold_margin} {
      return 0
    }
  }
  return [expr {[dict get $figures $setup_scene setup] >= $setup_floor}]
}

# Changed instances and nets
proc route_repair_footprint {master} {
  regsub {_ASAP7_75t_[A-Z]+$} $master {} footprint
  return $footprint
}

proc route_repair_terms {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend terms [$bterm getName]
  }
  return [lsort $terms]
}

proc route_repair_snapshot {} {
  set block [ord::get_db_block]
  set insts {}
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets [$net getName] [route_repair_terms $net]
  }
  return [list $insts $nets]
}

# Instances added, resized, swapped to another threshold flavour on the same
# footprint, moved and removed since the snapshot
proc route_repair_changes {snapshot} {
  lassign $snapshot insts
  set changes [dict create added {} resized {} swapped {} moved {} removed {}]
  set present {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $insts $name]} {
      dict lappend changes added $name
      continue
    }
    lassign [dict get $insts $name] master location orient
    set current [[$inst getMaster] getName]
    if {$current ne $master} {
      if {[route_repair_footprint $current] eq [route_repair_footprint $master]} {
        dict lappend changes swapped $name
      } else {
        dict lappend changes resized $name
      }
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      dict lappend changes moved $name
    }
  }
  foreach name [dict keys $insts] {
    if {![dict exists $present $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

# Nets on an added, resized or moved instance, on the instances beside one
# (the same row or the rows above and below, within ROUTE_REPAIR_NEIGHBOUR um),
# and nets whose pins changed. A threshold swap keeps the pin shapes, so its
# nets keep their wires.
# A new cell beside an old one changes the access of the old pins, whose nets
# keep their wires. The cluster's stepping ECO on run c17 (c17e) stopped with
# DRT-1231 on the untouched pin u_dispatcher.send_id[12]/SI in its first
# attempt's second iteration, about 50 minutes lost (whether a new cell stood
# beside it was not checked). The neighbours' signal nets are now routed again
# with the touched ones.
proc route_repair_touched_nets {snapshot changes} {
  lassign $snapshot insts nets
  set block [ord::get_db_block]
  set touched {}
  set changed {}
  foreach kind {added resized moved} {
    foreach name [dict get $changes $kind] {
      set inst [$block findInst $name]
      lappend changed $inst
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] 1
        }
      }
    }
  }
  set reach [ord::microns_to_dbu [expr {[info exists ::env(ROUTE_REPAIR_NEIGHBOUR)] ? $::env(ROUTE_REPAIR_NEIGHBOUR) : 0.5}]]
  set neighbours 0
  if {[llength $changed]} {
    set rows {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    foreach inst $changed {
      set box [$inst getBBox]
      set height [$box getDY]
      foreach y [list [expr {[$box yMin] - $height}] [$box yMin] [expr {[$box yMin] + $height}]] {
        if {![dict exists $rows $y]} continue
        foreach entry [dict get $rows $y] {
          lassign $entry x0 x1 other
          if {$x1 < [$box xMin] - $reach || $x0 > [$box xMax] + $reach || $other eq $inst} continue
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL RESET SCAN}} continue
            if {![dict exists $touched [$net getName]]} {
              dict set touched [$net getName] 1
              incr neighbours
            }
          }
        }
      }
    }
  }
  utl::info FLW 989 "[dict size $touched] nets touched, $neighbours of them on instances beside a changed one."
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $touched $name]} continue
    if {![dict exists $nets $name] || [dict get $nets $name] ne [route_repair_terms $net]} {
      dict set touched $name 1
    }
  }
  return [dict keys $touched]
}

# Stepping restriction
# Repair may add, resize or swap in Vt only buffers and delay cells, so every
# other library cell is set dont_use, and the clock nets and the buffers on
# them dont_touch. Logic cells cannot be dont_touch themselves, because repair
# then cannot move their input pins to a new buffer (RSZ-3006). Returns the
# objects set dont_touch.
proc route_repair_freeze {} {
  set ::route_repair_dont_use {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![regexp {^(BUF|HB)} [$master getName]]} {
        lappend ::route_repair_dont_use [$master getName]
      }
    }
  }
  set_dont_use $::route_repair_dont_use

  set frozen {}
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend frozen $net
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} continue
    set clock 0
    set data 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[$net getSigType] eq "CLOCK"} {
        incr clock
      } else {
        incr data
      }
    }
    if {$clock && !$data} {
      $inst setDoNotTouch 1
      lappend frozen $inst
    }
  }
  return $frozen
}

proc route_repair_thaw {frozen} {
  foreach object $frozen {
    $object setDoNotTouch 0
  }
  if {[info exists ::route_repair_dont_use] && [llength $::route_repair_dont_use]} {
    unset_dont_use $::route_repair_dont_use
    set_dont_use $::env(DONT_USE_CELLS)
    set ::route_repair_dont_use {}
  }
}

# Stubborn nets
# repair_design looks at a net on the extracted wires to find it over the
# limit, and then repairs it on placement estimates. A net whose route detours
# therefore looks mended and is left as it was: on run c22, net9864 runs 90 um
# (down the channel beside engine 0 and up over it on M7) between pins 36 um
# apart, and place6858/A read 127.5 ps after the first round and 122.2 ps after
# the second, against 120 ps. A data pin that is over the limit on the
# extracted wires at the start of two rounds in a row has its net's driver, if
# it is a buffer, made a BUFx12f of the same threshold voltage (on c22's wires
# that took place6858/A from 122.2 to 89.0 ps at SS). Where a level sets
# ROUTE_REPAIR_UPSIZE_STUBBORN.
set ::route_repair_over_before {}

proc route_repair_upsize_stubborn {} {
  set over {}
  foreach scene [sta::scenes] {
    foreach {name slew} [route_repair_violators $scene max_slew] {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq "" || [sta::is_clock $pin] || $name in $over} continue
      lappend over $name
    }
  }
  set upsized 0
  foreach name $over {
    if {$name ni $::route_repair_over_before} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || ![regexp {^BUFx([0-9]+)f?_ASAP7_75t_([A-Z]+)$} $master -> strength vt]} continue
    if {$strength >= 12} continue
    set target BUFx12f_ASAP7_75t_$vt
    replace_cell [$inst getName] $target
    incr upsized
    utl::info FLW 999 "Pin $name over the limit two rounds running: its driver [$inst getName] from $master to $target."
  }
  set ::route_repair_over_before $over
  if {$upsized} {
    utl::info FLW 999 "$upsized drivers of nets over the limit two rounds running made BUFx12f."
  }
}

# Repair
# Nets that repair changes get placement estimates, and the others keep their
# extracted parasitics. repair_timing would switch a routed design to estimates
# from the global router, whose routes loaded from the database do not always
# reach every pin (RSZ-0074), so design_is_routed answers no while it runs.
# For the same reason no buffer is removed: the router cannot merge the routes
# of the two nets (GRT-0703).
proc route_repair_fix {slew_limit hold_margin eco} {
  set_max_transition $slew_limit [current_design]
  est::set_parasitics_src placement
  set skip {-skip_buffer_removal}
  if {$eco} {
    lappend skip -skip_pin_swap -skip_gate_cloning
  }
  if {[info exists ::env(ROUTE_REPAIR_UPSIZE_STUBBORN)] && $::env(ROUTE_REPAIR_UPSIZE_STUBBORN)} {
    route_repair_upsize_stubborn
  }
  repair_design -slew_margin $::route_repair_slew_guard -verbose

  rename design_is_routed route_repair_design_is_routed
  proc design_is_routed {args} {
    return 0
  }
  set failed [catch {
    repair_timing -setup -setup_margin $::route_repair_setup_guard -repair_tns 100 {*}$skip -verbose
    repair_timing -hold -hold_margin [expr {$hold_margin + $::route_repair_hold_guard}] \
      -setup_margin 0 {*}$skip -verbose
  } message options]
  rename design_is_routed {}
  rename route_repair_design_is_routed design_is_routed
  if {$failed} {
    return -options $options $message
  }
}

# Legalization of the new and resized cells alone
# Every other cell is LOCKED while the placer runs and PLACED again after it.
proc route_repair_legalize {snapshot} {
  lassign $snapshot insts
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $insts $name]} continue
    set master [lindex [dict get $insts $name] 0]
    if {[route_repair_footprint [[$inst getMaster] getName]] ne [route_repair_footprint $master]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set placement_args {}
  if {[info exists ::env(ROUTE_REPAIR_PLACEMENT_ARGS)]} {
    set placement_args $::env(ROUTE_REPAIR_PLACEMENT_ARGS)
  }
  set failed [catch {detailed_placement {*}$placement_args} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    utl::error FLW 964 "Legalizing the repaired cells failed: $message"
  }
  check_placement -verbose
  global_connect
}

# Rerouting
# The routing stage's own detailed_route arguments, as recorded in the
# database, with their reports written to this run's folders
proc route_repair_router_args {} {
  set property [odb::dbStringProperty_find [ord::get_db_block] route_repair_router_args]
  if {$property eq "NULL"} {
    utl::error FLW 965 "The database holds no detailed_route arguments of its routing stage."
  }
  set arguments [$property getValue]
  foreach {key folder} [list -output_drc $::env(REPORTS_DIR) -output_maze $::env(RESULTS_DIR)] {
    set index [lsearch -exact $arguments $key]
    if {$index >= 0} {
      lset arguments [expr {$index + 1}] [file join $folder [file tail [lindex $arguments [expr {$index + 1}]]]]
    }
  }
  return $arguments
}

# Whether every pin of a net lies within a global routing cell of one of its
# guides. The router places a pin that spans two cells in either of them.
proc route_repair_guided {net} {
  set guides {}
  set cell {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set cell [expr {$cell eq "" ? [$box dx] : min($cell, [$box dx])}]
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getBBox]
  }
  foreach pin $pins {
    set reached 0
    foreach guide $guides {
      lassign $guide x0 y0 x1 y1
      if {[$pin xMin] <= $x1 + $cell && $x0 - $cell <= [$pin xMax]
          && [$pin yMin] <= $y1 + $cell && $y0 - $cell <= [$pin yMax]} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      return 0
    }
  }
  return 1
}

# An incremental detailed_route can stop with DRT-1231 (a pin without an access
# point) on a net that was not touched. That net must lose its wire too, but
# not in the same session: the router keeps what it held when it stopped. The
# third cluster stepping attempt (on c20) stopped so at 80% of its first pass
# with 6,592 markers, and every later detailed_route in that session started
# from those 6,592 and ended on them, its last iterations taking no time at all.
# The nets are therefore written to route_repair_no_access.txt beside the
# results, the stage stops with FLW-0998, and make runs it again in a new
# session (flow/Makefile, eco/Makefile), where these nets lose their wires from
# the start, as do those that an older database names in its property
# route_repair_no_access.
proc route_repair_no_access_file {} {
  return [file join $::env(RESULTS_DIR) route_repair_no_access.txt]
}

proc route_repair_no_access_nets {} {
  set names {}
  set property [odb::dbStringProperty_find [ord::get_db_block] route_repair_no_access]
  if {$property ne "NULL"} {
    set names [$property getValue]
  }
  set file [route_repair_no_access_file]
  if {[file exists $file]} {
    set handle [open $file]
    foreach name [split [read $handle] "\n"] {
      if {$name ne "" && $name ni $names} {
        lappend names $name
      }
    }
    close $handle
  }
  return $names
}

proc route_repair_route {nets router_args} {
  set block [ord::get_db_block]
  set no_access [route_repair_no_access_nets]
  if {[llength $no_access]} {
    utl::info FLW 997 "[llength $no_access] nets that stopped an earlier detailed route with DRT-1231 lose their wires too: [join $no_access {, }]"
  }
  foreach name [concat $nets $no_access] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN TIEOFF ANALOG}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![route_repair_guided $net]} {
      utl::error FLW 966 "The global route guides of net $name miss some of its pins."
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 967 "[llength $nets] nets are routed again."

  set log [file join $::env(LOG_DIR) route_repair_drt.log]
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeFileBegin $log
    set failed [catch {detailed_route {*}$router_args} message]
    utl::teeFileEnd
    if {!$failed} {
      if {[drt::detailed_route_num_drvs] == 0 || $attempt == 4} {
        return
      }
      # A few markers can outlast the router's iterations (one M6 spacing
      # marker on the cluster, run c8): the nets that they name lose their
      # wires and the route runs again.
      set marker_nets [route_repair_marker_nets $router_args]
      if {![llength $marker_nets]} {
        return
      }
      foreach net $marker_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
      utl::info FLW 977 "[drt::detailed_route_num_drvs] markers left: [llength $marker_nets] nets that they name are routed again."
      continue
    }
    set handle [open $log]
    set text [read $handle]
    close $handle
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {![llength $pins]} {
      error $message
    }
    set found {}
    foreach {match pin_name} $pins {
      set split [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        utl::error FLW 968 "Pin $pin_name of DRT-1231 not found."
      }
      set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
      lappend found [$net getName]
      utl::info FLW 969 "Pin $pin_name has no access point: net [$net getName] loses its wire in the next session."
    }
    set handle [open [route_repair_no_access_file] a]
    foreach name $found {
      if {$name ni $no_access} {
        puts $handle $name
      }
    }
    close $handle
    utl::error FLW 998 "Detailed routing stopped with DRT-1231; the stage must run again in a new session, with the nets of [route_repair_no_access_file] unrouted from the start."
  }
}

# Signal nets named by the markers of the router's last report (-output_drc)
proc route_repair_marker_nets {router_args} {
  set index [lsearch -exact $router_args -output_drc]
  if {$index < 0} {
    utl::error FLW 978 "The router's arguments name no -output_drc report, so its markers cannot be read."
  }
  set file [lindex $router_args [expr {$index + 1}]]
  if {![file exists $file]} {
    utl::error FLW 979 "The router's marker report $file is missing."
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set block [ord::get_db_block]
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL RESET SCAN}} continue
    if {$net ni $nets} {
      lappend nets $net
    }
  }
  return $nets
}

# Report
proc route_repair_write_report {file title before after markers changes instances} {
  set rows {}
  foreach scene [sta::scenes] {
    lappend rows [list "data pins over the limit, $scene" data_pins $scene %d]
    lappend rows [list "data nets over the limit, $scene" data_nets $scene %d]
    lappend rows [list "worst data transition, $scene (ps)" worst_slew $scene %.1f]
    lappend rows [list "clock pins over the limit, $scene" clock_pins $scene %d]
    lappend rows [list "pins over the capacitance limit, $scene" cap_pins $scene %d]
    lappend rows [list "worst hold slack, $scene (ps)" hold $scene %.1f]
  }
  set setup_scene [lindex [sta::scenes] 0]
  lappend rows [list "setup WNS, $setup_scene (ps)" setup $setup_scene %.1f]
  lappend rows [list "setup TNS, $setup_scene (ps)" tns $setup_scene %.1f]

  set lines [list $title "" [format "%-44s %10s %10s" figure before after]]
  foreach row $rows {
    lassign $row label key scene pattern
    lappend lines [format "%-44s %10s %10s" $label \
      [format $pattern [dict get $before $scene $key]] [format $pattern [dict get $after $scene $key]]]
  }
  lappend lines [format "%-44s %10s %10s" "router markers" {*}$markers]
  lappend lines ""
  foreach kind {added resized swapped moved removed} {
    set count [llength [dict get $changes $kind]]
    lappend lines [format "%-44s %10d" "instances $kind" $count]
  }
  set distinct {}
  foreach name [concat {*}[dict values $changes]] {
    dict set distinct $name 1
  }
  set disturbed [dict size $distinct]
  lappend lines [format "%-44s %10d (%.2f%% of %d)" "instances disturbed" $disturbed \
    [expr {100.0 * $disturbed / $instances}] $instances]
  set handle [open $file w]
  puts $handle [join $lines "\n"]
  close $handle
  puts [join $lines "\n"]
}

# Nets that a full reroute routes again. The clock nets keep their wires, so
# that the tree stays as it was built.
proc route_repair_data_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] in {SIGNAL RESET SCAN}} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# The whole repair
# Options: -eco (the stepping restriction), -rounds (repair, route and extract
# again while a target is missed), -final_rounds (further rounds that mend each
# data net over the limit at once and reroute only what they touched, see
# route_repair_mend_over), -reroute, -spef (the extracted parasitics),
# -report and -router_args (detailed_route arguments, the stage's by default).
# -reroute names the nets routed again after each round: touched (the nets
# that repair changed), all (every data net) or first (every data net after
# the first round and the touched ones after later rounds). Rerouting the
# touched nets alone once stopped at 247 markers on wires that the new cells
# crowd (run e5), and a full reroute moves setup by up to 10 ps on the engine,
# so a touched reroute that leaves markers is followed by a full one.
proc route_repair_run {slew_limit hold_margin args} {
  set reroute first
  if {[info exists ::env(ROUTE_REPAIR_REROUTE)]} {
    set reroute $::env(ROUTE_REPAIR_REROUTE)
  }
  set options [dict merge [dict create -eco 0 -rounds 2 -final_rounds 0 -reroute $reroute \
    -spef [file join $::env(RESULTS_DIR) 5_3_route_repair.spef] \
    -report [file join $::env(REPORTS_DIR) 5_route_repair.rpt]] $args]
  if {![dict exists $options -router_args]} {
    dict set options -router_args [route_repair_router_args]
  }
  if {[dict get $options -reroute] ni {touched all first}} {
    utl::error FLW 976 "Unknown -reroute [dict get $options -reroute]: touched, all or first."
  }
  set start [clock seconds]
  set block [ord::get_db_block]

  set_dont_use $::env(DONT_USE_CELLS)
  set_propagated_clock [all_clocks]
  set_max_transition $slew_limit [current_design]

  route_repair_extract [dict get $options -spef]
  if {![dict get $options -eco]} {
    route_repair_constraints [dict get $options -spef] $slew_limit
  }
  set before [route_repair_figures]
  set figures $before
  set markers_before n/a
  set property [odb::dbIntProperty_find $block route_repair_markers]
  if {$property ne "NULL"} {
    set markers_before [$property getValue]
  }
  set markers_after $markers_before
  set instances [llength [$block getInsts]]
  set start_state [route_repair_snapshot]
  set frozen {}
  if {[dict get $options -eco]} {
    set frozen [route_repair_freeze]
  }

  # The base flow also gives clock pins over ROUTE_REPAIR_CLOCK_SLEW a tree
  # buffer of their own; the stepping's tree is frozen.
  # Register clock pins have a lower target of their own where a level sets
  # ROUTE_REPAIR_CLOCK_SINK_SLEW.
  set clock_target ""
  set sink_target ""
  if {![dict get $options -eco] && [info exists ::env(ROUTE_REPAIR_CLOCK_SLEW)]} {
    set clock_target $::env(ROUTE_REPAIR_CLOCK_SLEW)
    if {[info exists ::env(ROUTE_REPAIR_CLOCK_SINK_SLEW)] && $::env(ROUTE_REPAIR_CLOCK_SINK_SLEW) ne ""} {
      set sink_target $::env(ROUTE_REPAIR_CLOCK_SINK_SLEW)
    }
  }
  set rounds [dict get $options -rounds]
  for {set round 1} {$round <= $rounds + [dict get $options -final_rounds]} {incr round} {
    set final [expr {$round > $rounds}]
    set clock_pins {}
    if {$clock_target ne ""} {
      set clock_pins [route_repair_clock_over $clock_target $slew_limit]
    }
    if {$sink_target ne ""} {
      foreach name [route_repair_clock_sinks_over $sink_target $slew_limit] {
        if {$name ni $clock_pins} {
          lappend clock_pins $name
        }
      }
    }
    if {[route_repair_met $figures $before $hold_margin] && ![llength $clock_pins]} break
    utl::info FLW 971 "Repair round $round, [expr {[clock seconds] - $start}] s into the stage."
    set state [route_repair_snapshot]
    # The global router follows every change from here on, and routes the
    # changed nets again at the end.
    global_route -start_incremental
    route_repair_clock_split $clock_pins
    if {$final} {
      route_repair_mend_over
    }
    route_repair_fix $slew_limit $hold_margin [dict get $options -eco]
    route_repair_legalize $state
    global_route -end_incremental
    set nets [route_repair_touched_nets $state [route_repair_changes $state]]
    set mode [expr {$final ? "touched" : [dict get $options -reroute]}]
    set whole [expr {$mode eq "all" || ($mode eq "first" && $round == 1)}]
    if {$whole} {
      # Tree nets that the clock split changed are routed again too.
      set block [ord::get_db_block]
      set clock_nets [lsearch -all -inline -not [lmap name $nets {
        expr {[[$block findNet $name] getSigType] eq "CLOCK" ? $name : ""}}] ""]
      set nets [concat [route_repair_data_nets] $clock_nets]
    }
    route_repair_route $nets [dict get $options -router_args]
    set markers_after [drt::detailed_route_num_drvs]
    if {$markers_after != 0 && !$whole} {
      utl::warn FLW 975 "Rerouting the touched nets left $markers_after markers, so every data net is routed again."
      route_repair_route [route_repair_data_nets] [dict get $options -router_args]
      set markers_after [drt::detailed_route_num_drvs]
    }
    if {$markers_after != 0 || ![design_is_routed]} {
      utl::error FLW 972 "Rerouting after repair round $round left $markers_after markers or unrouted nets."
    }
    route_repair_extract [dict get $options -spef]
    if {![dict get $options -eco]} {
      route_repair_constraints [dict get $options -spef] $slew_limit
    }
    set figures [route_repair_figures]
  }
  route_repair_thaw $frozen
  if {$property ne "NULL"} {
    $property setValue $markers_after
  }

  set title [format "Repair after detailed routing of %s: transitions under %s ps (repaired to %.1f), hold over %s ps (repaired to %s), %d s" \
    [$block getName] $slew_limit [expr {$slew_limit * (1 - $::route_repair_slew_guard / 100.0)}] \
    $hold_margin [expr {$hold_margin + $::route_repair_hold_guard}] [expr {[clock seconds] - $start}]]
  route_repair_write_report [dict get $options -report] $title $before $figures \
    [list $markers_before $markers_after] [route_repair_changes $start_state] $instances
  if {![route_repair_met $figures $before $hold_margin]} {
    utl::warn FLW 973 "A repair target is still missed after [expr {$round - 1}] rounds; see [dict get $options -report]."
  }
  return $figures
}

# Clock pins
# The tree's nets are frozen in repair, and a tree net that routing made longer
# than the tree stage estimated keeps its slew: run c18 ended with two leaf
# buffer inputs at 135.3 and 123.9 ps at SS on one net that runs 62 um each way
# along the spine from its driver. Clock pins over the target (on extracted
# wires, every corner) are listed here, and each gets a tree buffer of its own
# half way from its net's driver, in the nearest row.
proc route_repair_clock_over {target slew_limit} {
  set_max_transition $target [current_design]
  set pins {}
  foreach scene [sta::scenes] {
    foreach {name slew} [route_repair_violators $scene max_slew] {
      set pin [sta::find_pin $name]
      if {$pin ne "NULL" && $pin ne "" && [sta::is_clock $pin] && $name ni $pins} {
        lappend pins $name
      }
    }
  }
  set_max_transition $slew_limit [current_design]
  return $pins
}

# Register clock pins over their own target
# The sign-off limit on a register's clock pin is 60 ps at TT, tighter than the
# 120 ps on every other pin. On run c20, three registers 30 um from the other 17
# loads of their leaf net (clknet_leaf_173_clk_regs) read 76.3 ps at SS and
# 68.7 ps at TT, while no other register's clock pin read over 58 ps at SS.
# A target this low for every clock pin would split 56 tree-buffer inputs as
# well (65 ps at SS on c20), which the limit does not ask for.
proc route_repair_clock_sinks_over {target slew_limit} {
  set sinks {}
  foreach name [route_repair_clock_over $target $slew_limit] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend sinks $name
    }
  }
  utl::info FLW 993 "[llength $sinks] register clock pins over $target ps."
  return $sinks
}

proc route_repair_row_point {x y width} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box dx] < $width} continue
    set px [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    set distance [expr {abs($px - $x) + abs([$box yMin] + [$box dy] / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px [$box yMin] [$row getOrient]]
    }
  }
  return [lrange $best 1 3]
}

# Pins of one net within this many um of the group's first pin share one
# buffer, half way from the driver to their centre (the three registers of c20
# stand within 3 um of each other), at most route_repair_clock_group_loads of
# them; a pin apart gets one of its own. Trial c25 joined every pin within
# 10 um of any pin already in the group: 19 leaf-buffer inputs strung 5 um
# apart along the spine went under one new buffer, whose own net then read over
# the target, so the second round split it again and its hold repair, on
# estimates, left +3.2 ps at FF after the reroute against 13 ps asked.
set ::route_repair_clock_group 10
set ::route_repair_clock_group_loads 4

# Groups of loads, each given as {name iterm x y}. The first load left over,
# in x and then y, seeds a group, which takes the nearest loads within the gap
# of that seed up to the cap. Pure Tcl, so tests/route_repair/run.sh can try it.
proc route_repair_clock_groups {loads gap cap} {
  set left [lsort -integer -index 2 [lsort -integer -index 3 $loads]]
  set groups {}
  while {[llength $left]} {
    set seed [lindex $left 0]
    lassign $seed - - seed_x seed_y
    set near {}
    set rest {}
    foreach load [lrange $left 1 end] {
      lassign $load - - x y
      set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
      if {$distance <= $gap} {
        lappend near [list $distance $load]
      } else {
        lappend rest $load
      }
    }
    set near [lsort -integer -index 0 $near]
    set group [list $seed]
    foreach item $near {
      if {[llength $group] < $cap} {
        lappend group [lindex $item 1]
      } else {
        lappend rest [lindex $item 1]
      }
    }
    lappend groups $group
    set left [lsort -integer -index 2 [lsort -integer -index 3 $rest]]
  }
  return $groups
}

# A buffer of the given master, named PREFIX_N with its output net PREFIX_net_N
# (the first N free for both), fed from net, driving the given load pins, at
# x y in the given orientation. Its output net takes the net's signal type and
# non-default rule. Returns N.
proc route_repair_add_buffer {master prefix net iterms x y orient} {
  set block [ord::get_db_block]
  set count 0
  while {[$block findInst "${prefix}_$count"] ne "NULL" || [$block findNet "${prefix}_net_$count"] ne "NULL"} {
    incr count
  }
  set buffer [odb::dbInst_create $block $master "${prefix}_$count"]
  set out [odb::dbNet_create $block "${prefix}_net_$count"]
  $out setSigType [$net getSigType]
  if {[$net getNonDefaultRule] ne "NULL"} {
    $out setNonDefaultRule [$net getNonDefaultRule]
  }
  [$buffer findITerm A] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $out
  }
  [$buffer findITerm Y] connect $out
  $buffer setOrient $orient
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $count
}

proc route_repair_clock_split {pins} {
  # A level without ROUTE_REPAIR_CLOCK_SLEW passes no pins and may have no
  # CTS_BUF_LIST.
  if {![llength $pins]} return
  set block [ord::get_db_block]
  set gap [expr {round($::route_repair_clock_group * [$block getDbUnitsPerMicron])}]
  # Loads by net, each as {name iterm x y}
  set by_net {}
  foreach name $pins {
    # The names come from the timer, unescaped: the database finds a pin
    # behind a bus bit only through the timer's own pin (trial c21b left
    # u_link_1.u_well_south.skid_data[44]$_DFFE_PP_/CLK unsplit that way).
    set iterm "NULL"
    set sta_pin [get_pins -quiet $name]
    if {[llength $sta_pin] == 1} {
      set iterm [sta::sta_to_db_pin $sta_pin]
    }
    if {$iterm eq "NULL"} {
      utl::warn FLW 991 "Clock pin $name is no instance pin; left as it is."
      continue
    }
    # Only a load is split: trial c21b split a tree buffer's output pin, which
    # left the new buffer's input undriven and two drivers on its output net.
    if {![$iterm isInputSignal]} {
      utl::warn FLW 991 "Clock pin $name is no input; left as it is."
      continue
    }
    set net [$iterm getNet]
    if {[$net getFirstOutput] eq "NULL"} {
      utl::warn FLW 991 "Clock net [$net getName] at $name has no driving instance; left as it is."
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    dict lappend by_net [$net getName] [list $name $iterm $x $y]
  }
  dict for {net_name loads} $by_net {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    # The new buffer is of the net's own driver, a tree buffer. ORFS clears
    # CTS_BUF_LIST ahead of the filler stage, where this runs (run c20 stopped
    # on it there), so that list serves only a driver that is no buffer.
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      if {![info exists ::env(CTS_BUF_LIST)]} {
        utl::warn FLW 991 "Clock net $net_name is driven by [$master getName], not a tree buffer; [llength $loads] pins left as they are."
        continue
      }
      set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
      if {$master eq "NULL"} {
        utl::error FLW 990 "No tree buffer [lindex $::env(CTS_BUF_LIST) 0] for the clock pins over their target."
      }
    }
    set groups [route_repair_clock_groups $loads $gap $::route_repair_clock_group_loads]
    lassign [[$driver getInst] getLocation] from_x from_y
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load - - x y
        incr sum_x $x
        incr sum_y $y
      }
      set to_x [expr {$sum_x / [llength $group]}]
      set to_y [expr {$sum_y / [llength $group]}]
      lassign [route_repair_row_point [expr {($from_x + $to_x) / 2}] [expr {($from_y + $to_y) / 2}] [$master getWidth]] x y orient
      set count [route_repair_add_buffer $master clock_split $net [lmap load $group {lindex $load 1}] $x $y $orient]
      utl::info FLW 992 "Clock pins [join [lmap load $group {lindex $load 0}] {, }]: tree buffer clock_split_$count at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um, half way from [[$driver getInst] getName]."
    }
  }
}

# Repeaters
# A data net that stays over the transition limit on its extracted wires after
# repair on placement estimates, and whose driver cannot grow, gets a repeater:
# a BUFx12f of the driver's threshold voltage, half way from the driver to the
# centre of the pins over the limit, in the nearest row. The final rounds below
# and the stepping's ECO (eco/stepping.tcl) use it. The plan is plain Tcl, so
# that tests/route_repair/run.sh can try it in tclsh on made-up positions.
#
# driver: {x y} of the net's driving instance. loads: {name x y} for each load
# that may move to the repeater. over: the names of the loads over the
# transition limit. Positions are in database units.
# Returns {x y names}: the repeater's point, half way from the driver to the
# centre of the loads over the limit, and the loads that the repeater drives,
# which are those over the limit and every other load nearer that point than
# the driver (Manhattan distance). A load beside a far pin over the limit thus
# leaves the long wire with it, and a load beside the driver stays. Returns an
# empty list when no load over the limit is among the loads.
proc route_repair_repeater_plan {driver loads over} {
  lassign $driver driver_x driver_y
  set sum_x 0
  set sum_y 0
  set count 0
  foreach load $loads {
    lassign $load name x y
    if {$name in $over} {
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {!$count} {
    return {}
  }
  set point_x [expr {($driver_x + $sum_x / $count) / 2}]
  set point_y [expr {($driver_y + $sum_y / $count) / 2}]
  set moved {}
  foreach load $loads {
    lassign $load name x y
    set to_point [expr {abs($x - $point_x) + abs($y - $point_y)}]
    set to_driver [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$name in $over || $to_point < $to_driver} {
      lappend moved $name
    }
  }
  return [list $point_x $point_y $moved]
}

# A repeater splits the wire only where a row lies near its half way point. A
# net that crosses an engine has no row under its middle, and the nearest row
# may stand beside the driver or the pins: in trial ft, net17007 ran 116 um over
# engine 2 from wire17009 at (247.05, 62.91) um to a load at (362.99, 63.18) um,
# and its repeater went to (363.53, 62.91) um, beside the load. The row point
# counts as near when it lies within a quarter of the driver's distance to the
# pins' centre from the half way point. Positions {x y} in database units.
proc route_repair_repeater_near {driver point row_point} {
  lassign $driver driver_x driver_y
  lassign $point point_x point_y
  lassign $row_point row_x row_y
  set span [expr {2 * (abs($point_x - $driver_x) + abs($point_y - $driver_y))}]
  set off [expr {abs($row_x - $point_x) + abs($row_y - $point_y)}]
  return [expr {4 * $off <= $span}]
}

proc route_repair_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# One repeater on a net, for the given load pins (database objects). Returns
# a dict: inserted (1, or 0 where no row lies near the half way point or the
# pins are no loads of the net) and line, for a report.
proc route_repair_insert_repeater {net_name over_iterms} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  set driver_inst [$driver getInst]
  set driver_master [[$driver_inst getMaster] getName]
  set vt R
  regexp {_ASAP7_75t_([A-Z]+)$} $driver_master -> vt
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    utl::error FLW 904 "No BUFx12f_ASAP7_75t_$vt for a repeater on $net_name."
  }
  set over [lmap iterm $over_iterms {route_repair_pin_name $iterm}]
  set loads {}
  set by_name {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [route_repair_pin_name $iterm]
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $name $x $y]
    dict set by_name $name $iterm
  }
  set plan [route_repair_repeater_plan [$driver_inst getLocation] $loads $over]
  if {![llength $plan]} {
    return [dict create inserted 0 line "  $net_name: the pins over the limit are no loads of it; no repeater"]
  }
  lassign $plan point_x point_y moved
  lassign [route_repair_row_point $point_x $point_y [$master getWidth]] x y orient
  if {![route_repair_repeater_near [$driver_inst getLocation] [list $point_x $point_y] [list $x $y]]} {
    return [dict create inserted 0 line [format "  %s (driver %s, %s): no row near (%.2f, %.2f) um, half way to its pins; no repeater" \
      $net_name [$driver_inst getName] $driver_master [ord::dbu_to_microns $point_x] [ord::dbu_to_microns $point_y]]]
  }
  set prefix [expr {[info exists ::route_repair_repeater_prefix] ? $::route_repair_repeater_prefix : "repeater"}]
  set count [route_repair_add_buffer $master $prefix $net [lmap name $moved {dict get $by_name $name}] $x $y $orient]
  set line [format "  %s (driver %s, %s): repeater %s_%d, %s, at (%.2f, %.2f) um, drives %s" \
    $net_name [$driver_inst getName] $driver_master $prefix $count [$master getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [join $moved {, }]]
  utl::info FLW 905 [string trim $line]
  return [dict create inserted 1 line $line]
}

# Final rounds
# Run w6 (c30, an empty folder at 3df3836) ended the cluster's two full rounds
# with two data pins over the 120 ps limit at SS: wire9797/A at 366.7 ps, 63 um
# from its driver wire15998 (BUFx8; 44.5 fF and 6.3 kohm of wire), and
# wire16505/A at 258.6 ps, 35 um from place8428 (BUFx12f). Both run in the
# spine west of the channel between engines 4 and 5, and the second round's
# full reroute left them so; no round followed, and a round on placement
# estimates would not have seen them. Where a level sets
# ROUTE_REPAIR_FINAL_ROUNDS, up to that many rounds follow while a target is
# missed. Each reroutes only what it touched, and mends every data net over the
# limit on the extracted wires at once: a load over the limit gets a repeater,
# or, where no row lies near the repeater's point, its driver, if a buffer under
# BUFx12f, becomes a BUFx12f of its threshold voltage, as does the driver of an
# output pin over the limit. Ports, nets that a port drives and the clock tree
# are left as they are.
proc route_repair_mend_over {} {
  set by_net {}
  set ::route_repair_upsized {}
  foreach scene [sta::scenes] {
    foreach {name slew} [route_repair_violators $scene max_slew] {
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1 || [sta::is_clock $pin]} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] eq "CLOCK"} continue
      if {[$net getFirstOutput] eq "NULL"} continue
      if {[$iterm isOutputSignal]} {
        route_repair_upsize_driver $net "output $name over the limit"
        continue
      }
      set net_name [$net getName]
      if {![dict exists $by_net $net_name] || $iterm ni [dict get $by_net $net_name]} {
        dict lappend by_net $net_name $iterm
      }
    }
  }
  set repeaters 0
  dict for {net_name iterms} $by_net {
    set result [route_repair_insert_repeater $net_name $iterms]
    if {[dict get $result inserted]} {
      incr repeaters
      continue
    }
    utl::info FLW 908 [string trim [dict get $result line]]
    route_repair_upsize_driver [[ord::get_db_block] findNet $net_name] "no row half way on $net_name"
  }
  utl::info FLW 907 "Final round: $repeaters repeaters and [dict size $::route_repair_upsized] drivers made BUFx12f for data pins over the limit."
}

# The driver of a net, if a buffer under BUFx12f and not dont_touch, becomes a
# BUFx12f of its threshold voltage, once a final round
# (::route_repair_upsized holds those of the round).
proc route_repair_upsize_driver {net reason} {
  set inst [[$net getFirstOutput] getInst]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || [dict exists $::route_repair_upsized $name]
      || ![regexp {^BUFx([0-9]+)f?_ASAP7_75t_([A-Z]+)$} $master -> strength vt] || $strength >= 12} {
    return
  }
  replace_cell $name BUFx12f_ASAP7_75t_$vt
  dict set ::route_repair_upsized $name 1
  utl::info FLW 906 "$reason: $name from $master to BUFx12f_ASAP7_75t_$vt."
}

# Stage
# Detailed routing writes 5_2_route.odb unrepaired, with its detailed_route
# arguments and marker count recorded in it, and the repair runs in the filler
# step, the next session, which reads that database from disk. A second
# detailed_route in the routing session starts from the pin access of the
# first, and on the engine its first pass left about three times the markers
# of one in a new session. A change to the repair alone restarts from
# 5_2_route.odb. Any other script that sources this file gets the procs alone.
proc route_repair_record {} {
  set block [ord::get_db_block]
  foreach {type name value} [list Int route_repair_markers [drt::detailed_route_num_drvs] \
                              String route_repair_router_args $::all_args] {
    set property [odb::db${type}Property_find $block $name]
    if {$property eq "NULL"} {
      odb::db${type}Property_create $block $name $value
    } else {
      $property setValue $value
    }
  }
}

if {[info exists ::env(ROUTE_REPAIR_EXTRACT)]} {
  route_repair_extract_session {*}$::env(ROUTE_REPAIR_EXTRACT)
} elseif {[info level] > 0 && [info level 1] eq "source_step_tcl POST DETAIL_ROUTE"} {
  route_repair_record
} elseif {[info level] > 0 && [info level 1] eq "source_step_tcl PRE FILLCELL"} {
  route_repair_run $::env(ROUTE_REPAIR_SLEW) $::env(ROUTE_REPAIR_HOLD_MARGIN) -rounds $::env(ROUTE_REPAIR_ROUNDS) \
    -final_rounds [expr {[info exists ::env(ROUTE_REPAIR_FINAL_ROUNDS)] ? $::env(ROUTE_REPAIR_FINAL_ROUNDS) : 0}]
}
