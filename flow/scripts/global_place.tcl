source flow/scripts/load.tcl
read_db $out/scan.odb
read_sdc flow/sdc/ultx_func.sdc
source $rc_script
set_dont_use $place_dont_use
set block [ord::get_db_block]

# The engine's capture registers for the read words of the IFFT and spreading banks, the extra
# word and the output samples stand in blocks above the IFFT row, held there through global
# placement: left free, the placer pulls them toward the read data pins low in the channels, and
# every word that then leaves for the engine crosses the row on M6 (Routing run record, section
# Twelfth pass). Bank b's words stand over the mouth of IFFT channel b, the extra word and the
# samples between pairs 1 and 2, where the engine's gather starts.
proc macro_box {bank} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {ifft_bank(?:\\?\[)?(\d+)} [$inst getName] -> index] && $index == $bank} {
      set box [$inst getBBox]
      return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  error "global_place: no macro is IFFT bank $bank"
}
set row_top 0.0
foreach bank {0 1 2 3 4 5 6 7} {
  set row_top [expr {max($row_top, [lindex [macro_box $bank] 3])}]
}
proc capture_block {pattern x_centre y_base} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]] && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend insts $inst
    }
  }
  if {![llength $insts]} {
    error "global_place: no capture register matches $pattern"
  }
  set x_start [expr {$x_centre - $::capture_columns * $::capture_pitch / 2}]
  set index 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts] {
    set x [expr {$x_start + ($index % $::capture_columns) * $::capture_pitch}]
    set y [expr {$y_base + ($index / $::capture_columns) * $::capture_row_step}]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    lappend ::captured $inst
    incr index
  }
  return [expr {$y_base + (($index + $::capture_columns - 1) / $::capture_columns) * $::capture_row_step}]
}
set captured {}
set capture_y [expr {$row_top + $capture_gap}]
set capture_lines {}
foreach bank {0 1 2 3} {
  set west [macro_box $bank]
  set east [macro_box [expr {$bank + 4}]]
  set centre [expr {([lindex $west 2] + [lindex $east 0]) / 2}]
  capture_block "^u_pe\\.bank_word\\\[$bank\\\]" $centre $capture_y
  lappend capture_lines "bank $bank read words centred at x = [format %.2f $centre] um"
}
set middle [lindex [macro_box 2] 0]
set sample_y [capture_block {^u_pe\.extra_word} $middle $capture_y]
capture_block {^u_out\.sample_[iq]} $middle [expr {$sample_y + $capture_gap}]
lappend capture_lines "[llength $captured] capture registers held from y = [format %.2f $capture_y] um, extra word and samples centred at x = [format %.2f $middle] um"

# the CI run checks constraints, macros and supplies, which the timing-driven passes do not
# change, and those passes take most of the stage's time at this size
if {[info exists ::env(FLOW_CI)] && $::env(FLOW_CI)} {
  global_placement -density $place_density
} else {
  global_placement -timing_driven -routability_driven -density $place_density
}
foreach inst $captured {
  $inst setPlacementStatus PLACED
}

# synthesis drives all constant loads from one tie cell of each kind, a net that the repair
# never buffers, so every constant load gets a tie cell of its own beside it
foreach pin [list TIELOx1_ASAP7_75t_$synth_flavour/L TIEHIx1_ASAP7_75t_$synth_flavour/H] {
  set library [get_name [get_property [lindex [get_lib_cells [file dirname $pin]] 0] library]]
  repair_tie_fanout -separation 0 $library/$pin
}

# scan chains by clock branch and location: each clock's scan flops are grouped by the net at
# their clock pin (the clock itself or one gate's output), each group is ordered along a
# serpentine of horizontal bands, and the groups in turn are cut into equal chains. A hop
# between two branches needs hold cells for the branches' skew, so only the group ends and the
# chain cuts cross. Every stage inverts because SDFH has only QN.
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int([ord::dbu_to_microns $y] / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

set chained {}
set first_chain 0
set chain_lines {}
set chain_file [list "# scan_in scan_out flops in shift order, each stage inverting"]
foreach clock {core_clk reg_clk} {
  set insts {}
  foreach register [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend insts $inst
      dict set chained [$inst getName] 1
    }
  }
  set branches {}
  foreach inst $insts {
    dict lappend branches [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set ordered {}
  foreach branch [lsort [dict keys $branches]] {
    lappend ordered {*}[serpentine [dict get $branches $branch] $scan_band]
  }
  set count $scan_chains($clock)
  for {set chain 0} {$chain < $count} {incr chain} {
    set index [expr {$first_chain + $chain}]
    set members [lrange $ordered [expr {$chain * [llength $ordered] / $count}] [expr {($chain + 1) * [llength $ordered] / $count - 1}]]
    set previous [port_net "scan_in\[$index\]"]
    set shift_order {}
    set crossings 0
    set last_branch ""
    foreach inst $members {
      set branch [[[$inst findITerm CLK] getNet] getName]
      if {$last_branch ne "" && $branch ne $last_branch} {
        incr crossings
      }
      set last_branch $branch
      lappend shift_order [string map {\\ {}} [$inst getName]]
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm QN] connect $previous
      }
    }
    # the chain's last QN takes over scan_out from the tie cell that held it low
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    $scan_out disconnect
    $scan_out connect $previous
    lappend chain_lines "chain $index on $clock: [llength $members] flops, $crossings hops between clock branches"
    lappend chain_file "scan_in\[$index\] scan_out\[$index\] [join $shift_order]"
  }
  incr first_chain $count
}

# tie cells and buffers left driving nothing go
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} continue
    set loads 0
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      lappend nets $net
      if {[$iterm isOutputSignal]} {
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
          odb::dbNet_destroy $net
        }
      }
      set removed 1
    }
  }
}

set unchained {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    lappend unchained [$inst getName]
  }
}
if {[llength $unchained]} {
  error "scan: [llength $unchained] scan flops on no chain, for example [lrange $unchained 0 4]"
}
# buffers from the timing-driven passes join the supplies
global_connect
write_report chains.txt [join [concat $capture_lines $chain_lines] \n]
set handle [open $out/scan_chains.txt w]
puts $handle [join $chain_file \n]
close $handle
write_db $out/global_place.odb
