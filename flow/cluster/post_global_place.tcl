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

# Chains through the engines
# Each engine chain of a column's north engine continues into the same chain
# of the south engine below it, across the spine.
set engine_chains 4
for {set column 0} {$column < [llength $north]} {incr column} {
  set upper [lindex $north $column]
  set lower [lindex $south $column]
  for {set chain 0} {$chain < $engine_chains} {incr chain} {
    set index [expr {$column * $engine_chains + $chain}]
    connect_chain_input [$upper findITerm "scan_in\[$chain\]"] [port_net "scan_in\[$index\]"]
    connect_chain_input [$lower findITerm "scan_in\[$chain\]"] [net_of [$upper findITerm "scan_out\[$chain\]"]]
    drive_scan_out "scan_out\[$index\]" [net_of [$lower findITerm "scan_out\[$chain\]"]]
  }
}

# Spine chains, one for each clock domain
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

set domains {clk 16 axil_clk 17}
set spine [dict create clk {} axil_clk {}]
foreach inst [scan_flops] {
  set port [clock_port_of $inst]
  if {![dict exists $domains $port]} {
    utl::error FLW 924 "Scan flop [$inst getName] has no clock from clk or axil_clk."
  }
  dict lappend spine $port $inst
}
dict for {port index} $domains {
  set flops [dict get $spine $port]
  set last [thread_chain [port_net "scan_in\[$index\]"] [u_order $flops]]
  drive_scan_out "scan_out\[$index\]" $last
  utl::info FLW 925 "Scan chain $index: [llength $flops] flops in $port."
}

source $::env(FLOW_LIB)/drop_partial_blockages.tcl

# Supplies for the cells that port buffering, early repair and scan added
global_connect
estimate_parasitics -placement
