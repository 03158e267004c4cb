# Scan chains in clock-tree order
#
# Chains are stitched by location before the tree exists, so neighbours on a
# chain often hang on different leaf buffers, and each such shift path then
# needs hold buffers for the skew between the leaves. Once the tree is built,
# each chain keeps its flops but takes them leaf by leaf, so that most shift
# paths start and end under one leaf buffer.
source $::env(FLOW_LIB)/scan.tcl

# Scan inputs and ports that a net reaches, through the buffers that repair put
# on it; also the buffers passed
proc scan_reach {net} {
  set inputs {}
  set ports {}
  set buffers {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ports [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend inputs $iterm
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL"} continue
      lappend buffers $inst
      lassign [scan_reach $out] more_inputs more_ports more_buffers
      lappend inputs {*}$more_inputs
      lappend ports {*}$more_ports
      lappend buffers {*}$more_buffers
    }
  }
  return [list $inputs $ports $buffers]
}

# The flops of a chain from its scan input, in order, and whether it reaches
# its scan output through flops and buffers alone
proc scan_chain_flops {chain} {
  set net [port_net "$::env(SCAN_IN_PORT)\[$chain\]"]
  set flops {}
  while {1} {
    lassign [scan_reach $net] inputs ports
    if {[llength $inputs] == 1 && ![llength $ports]} {
      set inst [[lindex $inputs 0] getInst]
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
      continue
    }
    set clean [expr {![llength $inputs] && $ports eq [list "$::env(SCAN_OUT_PORT)\[$chain\]"]}]
    return [list $flops $clean]
  }
}

# A buffer that drives nothing goes, and so in turn may the one before it.
proc scan_drop_idle_buffers {buffers} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    set kept {}
    foreach inst $buffers {
      set out [[$inst findITerm Y] getNet]
      set loads 0
      if {$out ne "NULL"} {
        foreach iterm [$out getITerms] {
          if {[$iterm isInputSignal]} { incr loads }
        }
        incr loads [llength [$out getBTerms]]
      }
      if {$loads} {
        lappend kept $inst
        continue
      }
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
      odb::dbInst_destroy $inst
      incr removed
      set again 1
    }
    set buffers $kept
  }
  return $removed
}

proc scan_reorder_by_leaf {} {
  set total 0
  set removed 0
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    lassign [scan_chain_flops $chain] flops clean
    if {![llength $flops]} continue
    if {!$clean} {
      utl::warn FLW 952 "Scan chain $chain passes something other than scan flops and buffers after [llength $flops] flops; left as stitched."
      continue
    }

    # Buffers on the chain's own nets, which the new order leaves idle
    set buffers [lindex [scan_reach [port_net "$::env(SCAN_IN_PORT)\[$chain\]"]] 2]
    foreach inst $flops {
      lappend buffers {*}[lindex [scan_reach [[$inst findITerm QN] getNet]] 2]
    }

    # Leaves in the order the chain first meets them
    set leaves {}
    foreach inst $flops {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set ordered {}
    dict for {leaf members} $leaves {
      lappend ordered {*}$members
    }

    set changes {}
    foreach order [list $flops $ordered] {
      set count 0
      for {set i 1} {$i < [llength $order]} {incr i} {
        set a [[[lindex $order [expr {$i - 1}]] findITerm CLK] getNet]
        set b [[[lindex $order $i] findITerm CLK] getNet]
        if {$a ne $b} { incr count }
      }
      lappend changes $count
    }

    set last [thread_chain [port_net "$::env(SCAN_IN_PORT)\[$chain\]"] $ordered]
    drive_scan_out "$::env(SCAN_OUT_PORT)\[$chain\]" $last
    incr removed [scan_drop_idle_buffers [lsort -unique $buffers]]
    utl::info FLW 950 "Scan chain $chain: [llength $ordered] flops under [dict size $leaves] leaves, leaf changes [lindex $changes 0] before and [lindex $changes 1] after."
    incr total [llength $ordered]
  }
  utl::info FLW 951 "Reordered $total scan flops by leaf, removed $removed idle buffers."
}
