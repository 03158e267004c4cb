# Checks on a placed block, for CI: constraints, macros and supplies
#
# CHECK_ODB names the database in the results folder and CHECK_SDC the
# constraints of one mode. Every failure is listed, and any ends the run with
# an error.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
set block [ord::get_db_block]
set failures {}

proc fail {message} {
  upvar #0 failures failures
  lappend failures $message
  puts "FAIL: $message"
}

# Constraints
# An SDC name that matches nothing is only a warning in OpenSTA, so the
# warnings of the read are caught and each one fails.
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set read_log [utl::teeStringEnd]
foreach line [split $read_log "\n"] {
  if {[regexp {\[WARNING STA-0(349|351|354|361|363|366|471)\]} $line]} {
    fail "unmatched in [file tail $::env(CHECK_SDC)]: $line"
  }
}

# Clock gates held open
# OpenSTA passes no clock edge through an ICG whose test enable is held at 1
# (shift mode), which leaves every register behind it unclocked, while
# sign-off times them. In that case the endpoints are counted with scan enable
# free, as the flow itself times it, so that only real gaps are reported.
set held 0
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  if {[sta::pin_sim_logic_value [get_pins [get_full_name $gate]/SE]] eq "1"} {
    incr held
  }
}
if {$held} {
  set scan_enable [get_ports $::env(SCAN_ENABLE_PORT)]
  unset_case_analysis $scan_enable
  set_input_delay -clock [lindex [all_clocks] 0] 0 $scan_enable
  puts "Note: $held clock gates held open, endpoints counted with scan enable free"
}

utl::teeStringBegin
check_setup -verbose
set setup_log [utl::teeStringEnd]
foreach line [split $setup_log "\n"] {
  if {[string match "Warning:*" $line]} {
    fail "check_setup with [file tail $::env(CHECK_SDC)]: [string range $line 9 end]"
  }
}

# Macros
# Each is fixed, inside the core, on the manufacturing grid, in an orientation
# that its LEF allows, and clear of every other macro.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  set orient [$inst getOrient]
  set master [$inst getMaster]
  if {($orient in {MY R180} && ![$master getSymmetryY]) ||
      ($orient in {MX R180} && ![$master getSymmetryX]) ||
      ($orient in {R90 R270 MXR90 MYR90} && ![$master getSymmetryR90])} {
    fail "macro $name is $orient, which its LEF does not allow"
  }
  foreach other $macros {
    if {[string compare [$other getName] $name] <= 0} continue
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] &&
        [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}
puts "Macros checked: [llength $macros]"

# Supplies
# Every supply pin of every instance is on a supply net, and each supply net
# reaches its pins without a break.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$unconnected > 10} {
  fail "[expr {$unconnected - 10}] more unconnected supply pins"
}
# Before detailed placement the cells are off their rows, so only the grid and
# the fixed instances (macros, taps) can be traced.
set legal [expr {![regexp {^(1_|2_|3_[1-4])} $::env(CHECK_ODB)]}]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set trace [expr {$legal ? {} : {-floorplanning}}]
  if {[catch {check_power_grid -net [$net getName] {*}$trace} message]} {
    fail "supply net [$net getName]: $message"
  }
}

if {[llength $failures]} {
  puts "[llength $failures] failures on $::env(CHECK_ODB) with [file tail $::env(CHECK_SDC)]"
  exit 1
}
puts "All checks passed on $::env(CHECK_ODB) with [file tail $::env(CHECK_SDC)]"
