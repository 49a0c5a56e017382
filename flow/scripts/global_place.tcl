source flow/scripts/load.tcl
read_db $out/scan.odb
read_sdc flow/sdc/ultx_func.sdc
source $rc_script
set_dont_use $place_dont_use
set block [ord::get_db_block]

# the CI run checks constraints, macros and supplies, which the timing-driven passes do not
# change, and those passes take most of the stage's time at this size
if {[info exists ::env(FLOW_CI)] && $::env(FLOW_CI)} {
  global_placement -density $place_density
} else {
  global_placement -timing_driven -routability_driven -density $place_density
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
write_report chains.txt [join $chain_lines \n]
set handle [open $out/scan_chains.txt w]
puts $handle [join $chain_file \n]
close $handle
write_db $out/global_place.odb
