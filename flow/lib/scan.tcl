# Scan insertion by database edits
#
# ASAP7's scan_replace crashes, so every flop is swapped for its SDFH or SDFL
# twin here, and chains are stitched by location after global placement. The
# scan flops have only QN, so each stage of a chain inverts.

proc scan_excluded {name} {
  foreach pattern [env_var_or_empty SCAN_EXCLUDE] {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc port_net {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    utl::error FLW 910 "No port $port_name."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Flops to scan flops
proc scan_swap_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net $::env(SCAN_ENABLE_PORT)]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge size vt]} continue
    set name [$inst getName]
    if {[scan_excluded $name]} {
      lappend kept $name
      continue
    }
    set master [$db findMaster "SDF${edge}x${size}_ASAP7_75t_${vt}"]
    set scan [odb::dbInst_create $block $master "${name}_scan"]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
  }
  foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]] && ![scan_excluded [$inst getName]]} {
      utl::error FLW 911 "[$inst getName] ([[$inst getMaster] getName]) has no scan twin."
    }
  }
  utl::info FLW 910 "Swapped $swapped flops for scan flops, kept [llength $kept] out of the chains."
  foreach name $kept {
    utl::info FLW 911 "Not scanned: $name"
  }
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A tie cell left without loads goes, with its net.
proc drop_dead_net {net} {
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

# The last flop of a chain drives its scan output through a buffer at the pin.
proc drive_scan_out {port_name from_net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set out_net [port_net $port_name]
  set drivers {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  foreach iterm $drivers {
    set driver [$iterm getInst]
    if {[string match BUF* [[$driver getMaster] getName]]} {
      set input [$driver findITerm A]
      set old [$input getNet]
      $input disconnect
      $input connect $from_net
      drop_dead_net $old
      return
    }
    $iterm disconnect
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  set master [[ord::get_db] findMaster $::env(SCAN_BUFFER)]
  set buffer [odb::dbInst_create $block $master "scan_out_buffer_[string map {[ _ ] {}} $port_name]"]
  [$buffer findITerm A] connect $from_net
  [$buffer findITerm Y] connect $out_net
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# A chain's input pin takes the chain's net. A tie cell that drove it before
# goes when it has no load left.
proc connect_chain_input {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    drop_dead_net $old
  }
  $iterm connect $net
}

# Scan flops in a U. A tall group runs north up its west half and back south
# down its east half, a wide one east along its south half and back west along
# its north half, so that a chain starts and ends near the edge with its ports.
proc u_order {flops} {
  set entries {}
  foreach inst $flops {
    lappend entries [list $inst {*}[centre $inst]]
  }
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set across [expr {$wide ? 2 : 1}]
  set along [expr {$wide ? 1 : 2}]
  set entries [lsort -integer -index $across $entries]
  set half [expr {[llength $entries] / 2}]
  set out [lsort -integer -index $along [lrange $entries 0 [expr {$half - 1}]]]
  set back [lsort -integer -decreasing -index $along [lrange $entries $half end]]
  return [lmap entry [concat $out $back] {lindex $entry 0}]
}

# Threads the flops onto a chain from a net and returns the last QN net.
proc thread_chain {net flops} {
  foreach inst $flops {
    connect_chain_input [$inst findITerm SI] $net
    set net [net_of [$inst findITerm QN]]
  }
  return $net
}

# Chains by location
#
# The flops are cut into as many bands, west to east, as there are chains, of
# equal count, and each band is threaded as a U.
proc scan_stitch_chains {} {
  set chains $::env(SCAN_CHAINS)
  set flops {}
  foreach inst [scan_flops] {
    lappend flops [list $inst [lindex [centre $inst] 0]]
  }
  set flops [lmap entry [lsort -integer -index 1 $flops] {lindex $entry 0}]
  set count [llength $flops]
  if {$count < $chains} {
    utl::error FLW 912 "$count scan flops for $chains chains."
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set last [thread_chain [port_net "$::env(SCAN_IN_PORT)\[$chain\]"] [u_order $band]]
    drive_scan_out "$::env(SCAN_OUT_PORT)\[$chain\]" $last
    utl::info FLW 913 "Scan chain $chain: [llength $band] flops."
  }
}
