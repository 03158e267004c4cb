# Skew that the cluster's clk and axil_clk pins allow each way, from the worst slack of the
# paths between the two clocks at one corner of the routed cluster
set check_name "crossing report"
source [file join [file dirname [info script]] check_setup.tcl]

set root [file normalize [file dirname [info script]]/..]
set corner [setting CROSSING_CORNER]
set results [file normalize [setting CROSSING_RESULTS $root/build/flow/results/asap7/cluster/base]]
set odb [file join $results [setting CROSSING_ODB 6_final.odb]]
set spef [file join $results [setting CROSSING_SPEF 6_final.spef]]
set sdc $root/constraints/cluster_func.sdc
foreach path [list $odb $spef $sdc] {
  if {![file readable $path]} {
    fail "$path is missing"
  }
}

# Libraries at the corner, as the flow lists them, with the engines' view of the same variant
set views [setting ENGINE_VIEWS [file dirname $results]/../engine/[file tail $results]]
if {$corner ni {slow fast}} {
  fail "unknown corner $corner"
}
set list_name [string toupper $corner]_LIB_FILES
set listing [exec make -s --no-print-directory -C [setting FLOW_HOME] \
  DESIGN_CONFIG=$root/flow/cluster/config.mk ENGINE_VIEWS=[file normalize $views] print-$list_name]
if {![regexp "$list_name: (.*)" $listing -> libraries] || [llength $libraries] == 0} {
  fail "the flow gives no $list_name"
}
foreach library $libraries {
  read_liberty $library
}

# The SDC measures the mean clock arrival while it is read, so the parasitics go first
read_db $odb
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# A trial skew (ps, positive for axil_clk late) shows that the allowance means what it says: past
# it, the crossing paths fail
set trial_skew [setting CROSSING_AXIL_LATE_PS 0.0]
if {$trial_skew != 0} {
  set_clock_latency -source $trial_skew [get_clocks axil_clk]
  puts [format "trial: axil_clk pin %.1f ps after clk" $trial_skew]
}

# Worst slack of each direction and check; a direction with no path fails the report
proc worst {from to delay} {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
    -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    fail "no $delay path from $from to $to"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  puts [format "%-5s %-8s to %-8s %8.1f ps  %s -> %s" $delay $from $to $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  return $slack
}

puts [format "cluster, func mode, %s corner (%s)" $corner $odb]
set setup_in [worst clk axil_clk max]
set setup_out [worst axil_clk clk max]
set hold_in [worst clk axil_clk min]
set hold_out [worst axil_clk clk min]

# axil_clk arriving late helps clk -> axil_clk setup and hurts its hold, and the other way round
set late [expr {min($setup_out, $hold_in)}]
set early [expr {min($setup_in, $hold_out)}]
puts [format "axil_clk may arrive up to %.1f ps after clk and up to %.1f ps before it at this corner" $late $early]
puts [format "allowed %s late %.1f early %.1f" $corner $late $early]
if {$late < 0 || $early < 0} {
  fail "the crossing paths have negative slack"
}
