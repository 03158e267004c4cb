# Netlist and scan chains of one block's database
#
# Writes the netlist and a table of every chain, traced from its scan_in port
# through SI pins to its scan_out port. A hardened block on a chain is one
# stage, named with its chain, so that the caller can add the block's own
# length. SCAN_ODB, SCAN_NETLIST, SCAN_TRACE and SCAN_SYNC_PATTERNS come from
# the run script.

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
write_verilog $::env(SCAN_NETLIST)

set trace [open $::env(SCAN_TRACE) w]
puts $trace "design\t[$block getName]"

# Masters in use
set used [dict create]
foreach inst [$block getInsts] {
  dict incr used [[$inst getMaster] getName]
}
foreach name [lsort [dict keys $used]] {
  set master [[ord::get_db] findMaster $name]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  puts $trace "master\t$name\t[dict get $used $name]\t$signals\t[$master getType]"
}

# Ports
foreach bterm [$block getBTerms] {
  puts $trace "port\t[$bterm getName]\t[$bterm getIoType]"
}

# Hardened blocks and flops
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    puts $trace "macro\t[$inst getName]\t[$master getName]\t[$inst getOrient]\t[$box xMin]\t[$box yMin]"
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    incr scan_flops
  } elseif {[regexp {^DFF} [[$inst getMaster] getName]]} {
    puts $trace "unscanned\t[$inst getName]\t[[$inst getMaster] getName]"
  }
}
puts $trace "scan_flops\t$scan_flops"

# Reset synchronizers
foreach inst [$block getInsts] {
  foreach pattern $::env(SCAN_SYNC_PATTERNS) {
    if {[string match $pattern [$inst getName]]} {
      puts $trace "sync\t[$inst getName]\t[[$inst getMaster] getName]"
    }
  }
}

# Chain links
#
# The loads of a chain net are searched through buffers and inverters, because
# hold repair puts delay cells into the links. Exactly one of them must be the
# next stage: an SI pin, the D pin of a flop without scan, the scan input of a
# hardened block or a scan_out port.
proc next_stages {net} {
  set found {}
  set inverters {}
  set pending [list [list $net {}]]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net path
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $path]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
          lappend found [list block $inst $path $chain]
        }
      } elseif {[regexp {^SDF[HL]x} $master_name]} {
        if {$pin eq "SI"} {
          lappend found [list flop $inst $path]
        }
      } elseif {[regexp {^DFF[HL]Q} $master_name]} {
        if {$pin eq "D"} {
          lappend found [list plain $inst $path]
        }
      } elseif {[regexp {^(BUF|HB)} $master_name]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend pending [list $out $path]
        }
      } elseif {[regexp {^(INV|CKINV)} $master_name]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend pending [list $out [concat $path [list $inst]]]
        }
      }
    }
  }
  return $found
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
set clock_roots [dict create]
proc clock_root {iterm} {
  global clock_roots
  set net [$iterm getNet]
  set nets {}
  set root "none"
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[dict exists $clock_roots [$net getName]]} {
      set root [dict get $clock_roots [$net getName]]
      break
    }
    lappend nets [$net getName]
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set root [[lindex $bterms 0] getName]
      break
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} break
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master_name]} {
      set net [[$driver findITerm A] getNet]
    } else {
      set root "logic:$master_name"
      break
    }
  }
  foreach name $nets {
    dict set clock_roots $name $root
  }
  return $root
}

proc output_net {inst} {
  foreach pin {QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return [list [$iterm getNet] [expr {$pin eq "QN"}]]
    }
  }
  return [list NULL 0]
}

set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    lappend chains $chain
  }
}

foreach chain [lsort -integer $chains] {
  puts $trace "chain\t$chain"
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set visited [dict create]
  set last "scan_in\[$chain\]"
  while {1} {
    if {$net eq "NULL"} {
      puts $trace "error\t$chain\tno net after $last"
      break
    }
    set stages [next_stages $net]
    if {[llength $stages] != 1} {
      set names [lmap stage $stages {
        expr {[lindex $stage 0] eq "port" ? [lindex $stage 1] : [[lindex $stage 1] getName]}
      }]
      puts $trace "error\t$chain\t[llength $stages] next stages after $last: [join $names {, }]"
      break
    }
    lassign [lindex $stages 0] kind target path block_chain
    foreach inverter $path {
      puts $trace "stage\t$chain\tinverter\t[$inverter getName]\t[[$inverter getMaster] getName]"
    }
    if {$kind eq "port"} {
      puts $trace "end\t$chain\t$target"
      break
    }
    set name [$target getName]
    if {[dict exists $visited $name]} {
      puts $trace "error\t$chain\tloop at $name"
      break
    }
    dict set visited $name 1
    set last $name
    if {$kind eq "block"} {
      puts $trace "stage\t$chain\tblock\t$name\t$block_chain\t[clock_root [$target findITerm clk]]"
      set net [[$target findITerm "scan_out\[$block_chain\]"] getNet]
    } else {
      lassign [output_net $target] net inverting
      puts $trace "stage\t$chain\t$kind\t$name\t[[$target getMaster] getName]\t$inverting\t[clock_root [$target findITerm CLK]]"
    }
  }
}
close $trace
