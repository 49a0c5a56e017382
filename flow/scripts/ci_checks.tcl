source flow/scripts/load.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set problems {}

# every object that a constraint names must exist
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::unchecked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::unchecked_COMMAND {*}$args]
    if {![llength $found]} {
      lappend ::problems "[info script]: COMMAND $args matches nothing"
    }
    return $found
  }]
}
set mode $::env(CHECK_MODE)
read_sdc flow/sdc/ultx_$mode.sdc
source $rc_script
estimate_parasitics -placement

# every endpoint is constrained, every register has a clock
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $out/reports/check_setup_$mode.txt
set handle [open $out/reports/check_setup_$mode.txt]
set text [string trim [read $handle]]
close $handle
if {$text ne ""} {
  lappend problems "check_setup in $mode mode:\n$text"
}

# macros stand inside the core, on the grid, unrotated and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "macro [$inst getName] leaves the core"
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    lappend problems "macro [$inst getName] stands in [$inst getOrient]"
  }
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 14} {
  lappend problems "[llength $macros] macros, 14 expected"
}

# every supply pin is on its net, and each net's grid reaches every pin
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr unconnected] <= 10} {
        lappend problems "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 10} {
  lappend problems "[expr {$unconnected - 10}] more supply pins unconnected"
}
# the cells are not legalized yet, so the grid is checked without them
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $out/reports/ci_power_grid_$net.txt} message]} {
    lappend problems "check_power_grid on $net: $message"
  }
}

if {[llength $problems]} {
  write_report ci_checks_$mode.txt "FAIL in $mode mode\n[join $problems \n]"
  exit 1
}
write_report ci_checks_$mode.txt "PASS in $mode mode: every name in the constraints matches, no endpoint is unconstrained, the 14 macros are legal, every supply pin is connected"
