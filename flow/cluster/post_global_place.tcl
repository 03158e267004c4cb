# Cluster scan chains, supplies and the cells that placement added
source $::env(FLOW_LIB)/scan.tcl
set block [ord::get_db_block]

# Engines by row, west to east
set north {}
set south {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bc_engine"} continue
  set entry [list $inst [lindex [centre $inst] 0]]
  if {[$inst getOrient] eq "MX"} {
    lappend south $entry
  } else {
    lappend north $entry
  }
}
set north [lmap entry [lsort -integer -index 1 $north] {lindex $entry 0}]
set south [lmap entry [lsort -integer -index 1 $south] {lindex $entry 0}]

# Engine chain lengths
# The RTL joins the chains of each column, north engine first, so the flow
# only adds spine flops at their tails. Their lengths come from the engine's
# own placed database, which stands beside its views.
proc engine_chain_flops {path chain} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set engine [[$db getChip] getBlock]
  set net [[$engine findBTerm "scan_in\[$chain\]"] getNet]
  set limit [llength [$engine getInsts]]
  set flops 0
  while {$flops <= $limit} {
    set next {}
    set nets [list $net]
    set end 0
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          set end 1
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend next $inst
        } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$end && ![llength $next]} break
    if {$end || [llength $next] != 1} {
      utl::error FLW 926 "Engine chain $chain in $path forks or breaks after $flops flops."
    }
    incr flops
    set net [[[lindex $next 0] findITerm QN] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 926 "Engine chain $chain in $path breaks after $flops flops."
    }
  }
  if {$flops > $limit} {
    utl::error FLW 926 "Engine chain $chain in $path runs in a loop."
  }
  odb::dbDatabase_destroy $db
  return $flops
}

set engine_views [file dirname [lsearch -inline -glob $::env(ADDITIONAL_LEFS) */bc_engine.lef]]
set engine_odb [file join $engine_views 3_3_place_gp.odb]
if {![file exists $engine_odb]} {
  utl::error FLW 927 "No engine database $engine_odb for the engine chain lengths."
}
set engine_chains 4
set engine_lengths {}
for {set chain 0} {$chain < $engine_chains} {incr chain} {
  lappend engine_lengths [engine_chain_flops $engine_odb $chain]
}
utl::info FLW 927 "Engine chains of $engine_odb: [join $engine_lengths {, }] flops."

# Spine flops by clock domain
proc clock_port_of {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

set spine [dict create clk {} axil_clk {}]
foreach inst [scan_flops] {
  set port [clock_port_of $inst]
  if {![dict exists $spine $port]} {
    utl::error FLW 924 "Scan flop [$inst getName] has no clock from clk or axil_clk."
  }
  dict lappend spine $port $inst
}

# Tails of the engine chains
# Chains 0 to 15 and the spine's own chain 16 share the clk domain's scan
# flops, so each engine chain takes a tail of spine flops and all 17 come out
# within one flop of each other. A column's tails are the spine flops nearest
# to it, ordered west so that they end near the scan_out pins. Since the child
# rule's change (e15d85e) two engine chains can exceed the share by a flop or
# two; such a chain takes only its end flop, and the spine's chain the rest.
set core_flops [dict get $spine clk]
set core_chains [expr {4 * $engine_chains + 1}]
set total [llength $core_flops]
foreach length $engine_lengths {
  incr total [expr {2 * [llength $north] * $length}]
}
set tails {}
for {set chain 0} {$chain < 4 * $engine_chains} {incr chain} {
  set target [expr {$total / $core_chains + ($chain < $total % $core_chains)}]
  set tail [expr {$target - 2 * [lindex $engine_lengths [expr {$chain % $engine_chains}]]}]
  if {$tail < -8} {
    utl::error FLW 928 "Chain $chain through the engines is longer than the clk domain's share of $target flops."
  }
  lappend tails [expr {max($tail, 1)}]
}

set free {}
foreach inst $core_flops {
  lappend free [list $inst [lindex [centre $inst] 0]]
}

# Ends of the engine chains
# Each chain through the engines ends on the free spine flop nearest its
# scan_out pin, so that in func mode the path from its last flop to the pin is
# short; the long way from the column back to the pins lies on the shift path.
# In run c8 the chains of the eastern columns ended beside their column, and
# the func path to scan_out[13] on the west edge missed its 200 ps budget by
# 17.9 ps through about 30 repeaters.
set ends {}
for {set chain 0} {$chain < 4 * $engine_chains} {incr chain} {
  set pin [lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0]
  if {$pin eq ""} {
    utl::error FLW 995 "scan_out\[$chain\] has no pin."
  }
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best -1
  for {set index 0} {$index < [llength $free]} {incr index} {
    lassign [centre [lindex $free $index 0]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  lappend ends [lindex $free $best 0]
  set free [lreplace $free $best $best]
  lset tails $chain [expr {[lindex $tails $chain] - 1}]
  if {[lindex $tails $chain] < 0} {
    utl::error FLW 928 "Chain $chain through the engines has no room for a spine flop at its end."
  }
}
for {set column 0} {$column < [llength $north]} {incr column} {
  set upper [lindex $north $column]
  set lower [lindex $south $column]
  set column_x [lindex [centre $lower] 0]
  set first [expr {$column * $engine_chains}]
  set wanted [tcl::mathop::+ {*}[lrange $tails $first [expr {$first + $engine_chains - 1}]]]
  if {$wanted > [llength $free]} {
    utl::error FLW 928 "Column $column needs $wanted spine flops and [llength $free] are left."
  }

  set by_distance [lsort -integer -index 2 [lmap entry $free {
    list {*}$entry [expr {abs([lindex $entry 1] - $column_x)}]
  }]]
  set taken [lsort -integer -index 1 [lrange $by_distance 0 [expr {$wanted - 1}]]]
  set free [lmap entry [lrange $by_distance $wanted end] {lrange $entry 0 1}]

  set start 0
  for {set chain 0} {$chain < $engine_chains} {incr chain} {
    set index [expr {$first + $chain}]
    set count [lindex $tails $index]
    set band [lrange $taken $start [expr {$start + $count - 1}]]
    incr start $count
    set flops [lmap entry [lsort -integer -decreasing -index 1 $band] {lindex $entry 0}]
    lappend flops [lindex $ends $index]
    set last [thread_chain [net_of [$lower findITerm "scan_out\[$chain\]"]] $flops]
    drive_scan_out "scan_out\[$index\]" $last
    set through [expr {2 * [lindex $engine_lengths $chain]}]
    utl::info FLW 929 "Scan chain $index: [$upper getName] and [$lower getName], $through engine flops and [expr {$count + 1}] spine flops."
  }
}

# Spine chains
# Chain 16 takes the clk domain's remaining spine flops and chain 17 every
# axil_clk flop, each threaded as a U from its scan_in pin.
set rest [lmap entry $free {lindex $entry 0}]
set last [thread_chain [port_net "scan_in\[16\]"] [u_order $rest]]
drive_scan_out "scan_out\[16\]" $last
utl::info FLW 925 "Scan chain 16: [llength $rest] flops in clk."

set axil_flops [dict get $spine axil_clk]
set last [thread_chain [port_net "scan_in\[17\]"] [u_order $axil_flops]]
drive_scan_out "scan_out\[17\]" $last
utl::info FLW 925 "Scan chain 17: [llength $axil_flops] flops in axil_clk."

source [file join [file dirname [info script]] planned_wires.tcl]

source $::env(FLOW_LIB)/drop_partial_blockages.tcl

# Supplies for the cells that port buffering, early repair and scan added
global_connect
estimate_parasitics -placement
