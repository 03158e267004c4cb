# Clock insertion delay, skew and clock-pin slew of a routed level at one corner

set check_name "clock report"
source [file join [file dirname [info script]] check_setup.tcl]

proc input_file {path} {
  if {![file readable $path]} {
    fail "$path is missing"
  }
  return $path
}

set root [file normalize [file dirname [info script]]/..]
set level [setting CLOCK_LEVEL]
set corner [setting CLOCK_CORNER]
set mode [setting CLOCK_MODE func]
set results [file normalize [setting CLOCK_RESULTS $root/build/flow/results/asap7/$level/base]]
set odb [input_file [file join $results [setting CLOCK_ODB 6_final.odb]]]
set spef [input_file [file join $results [setting CLOCK_SPEF 6_final.spef]]]
set sdc [input_file $root/constraints/${level}_$mode.sdc]
set port_share [setting CLOCK_PORT_SKEW_PCT 5]
set port_floor [setting CLOCK_PORT_SKEW_PS 30]
set slew_limit [setting CLOCK_SLEW_PS 60]
set started [clock seconds]

# Libraries at the corner, as the flow lists them for the level
# The cluster reads the engine's view of the same variant beside its own results.
set views [setting ENGINE_VIEWS [file dirname $results]/../engine/[file tail $results]]
if {$corner ni {slow fast typical}} {
  fail "unknown corner $corner"
}
set list_name [string toupper $corner]_LIB_FILES
set listing [exec make -s --no-print-directory -C [setting FLOW_HOME] \
  DESIGN_CONFIG=$root/flow/$level/config.mk ENGINE_VIEWS=[file normalize $views] print-$list_name]
if {![regexp "$list_name: (.*)" $listing -> libraries] || [llength $libraries] == 0} {
  fail "the flow gives no $list_name"
}
foreach library $libraries {
  read_liberty [input_file $library]
}

# Design, parasitics, constraints
# The SDC measures the mean clock arrival while it is read, so the parasitics go first.
read_db $odb
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Clock pins by kind
set kind_of {}
foreach pin [all_registers -clock_pins] {
  set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
  if {![$master isBlock]} {
    dict set kind_of [get_full_name $pin] registers
  } elseif {[string match fakeram* [$master getName]]} {
    dict set kind_of [get_full_name $pin] SRAMs
  } else {
    dict set kind_of [get_full_name $pin] blocks
  }
}

# Registers at the ports
# A register counts when a timed path joins it to a port that is not a clock.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}
set at_ports {}
foreach end [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set cell [get_cells -of_objects [get_property $end endpoint]]
  foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
    dict set at_ports [get_full_name $pin] 1
  }
}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set start [get_property $end startpoint]
  if {[get_property $start is_register_clock]} {
    dict set at_ports [get_full_name $start] 1
  }
}

# Latency of each clock pin, midway between its early and late arrival
set failures {}
puts [format "\n%s, %s mode, %s corner (%s)" $level $mode $corner $odb]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set latency {}
  set worst_slew 0
  set worst_slew_pin ""
  foreach pin [all_registers -clock_pins -clock $clock] {
    set full [get_full_name $pin]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e20} {
      fail "$full has no arrival of $name"
    }
    dict set latency [dict get $kind_of $full] $full [expr {($early + $late) / 2.0}]
    set slew [get_property $pin slew_max]
    if {[dict get $kind_of $full] eq "registers" && $slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin $full
    }
  }
  if {![dict exists $latency registers]} {
    lappend failures "$name reaches no register"
    continue
  }

  puts [format "\nClock %s, period %.0f ps" $name $period]
  puts [format "  %-10s %6s %8s %8s %8s %8s" "clock pins" count min mean max spread]
  foreach kind {registers SRAMs blocks} {
    if {![dict exists $latency $kind]} continue
    set values [dict values [dict get $latency $kind]]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set average [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "  %-10s %6d %8.1f %8.1f %8.1f %8.1f" $kind [llength $values] $low $average $high [expr {$high - $low}]]
    if {$kind eq "registers"} {
      set mean $average
      set skew [expr {$high - $low}]
    }
  }
  puts [format "  skew at the registers %.1f ps" $skew]
  foreach kind {SRAMs blocks} {
    if {![dict exists $latency $kind]} continue
    if {$kind eq "blocks"} {
      puts "  A block's latency ends at its clock pin. Its own tree lies inside its timing view."
    }
    dict for {pin value} [dict get $latency $kind] {
      puts [format "  %-40s %8.1f ps, %+.1f ps from the registers' mean" $pin $value [expr {$value - $mean}]]
    }
  }

  # Port registers against the mean
  # The limit is the larger of a share of the period and a fixed floor.
  set limit [expr {max($port_share * $period / 100.0, $port_floor)}]
  set worst_offset -1
  set worst_pin ""
  set over 0
  set count 0
  dict for {pin value} [dict get $latency registers] {
    if {![dict exists $at_ports $pin]} continue
    incr count
    set offset [expr {abs($value - $mean)}]
    if {$offset > $limit} {
      incr over
    }
    if {$offset > $worst_offset} {
      set worst_offset $offset
      set worst_pin $pin
    }
  }
  if {$count == 0} {
    puts "  no port register in $name"
  } else {
    puts [format "  port registers %d, worst %.1f ps from the mean at %s, limit %.1f ps, %d over" \
      $count $worst_offset $worst_pin $limit $over]
    if {$over} {
      lappend failures [format "%s: %d port registers more than %.1f ps from the mean" $name $over $limit]
    }
  }

  # Clock-pin slew, held to its limit at the typical corner
  puts [format "  clock-pin slew at most %.1f ps (%s)" $worst_slew $worst_slew_pin]
  if {$corner eq "typical" && $worst_slew > $slew_limit} {
    lappend failures [format "%s: clock-pin slew %.1f ps over %.0f ps" $name $worst_slew $slew_limit]
  }
}

puts "\nRuntime [expr {[clock seconds] - $started}] s"
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}
puts "PASS: clocks of $level at $corner"
