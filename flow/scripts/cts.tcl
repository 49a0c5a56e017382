source flow/scripts/load_corners.tcl
read_db $out/place.odb
read_sdc flow/sdc/ultx_func.sdc
source $rc_script
set block [ord::get_db_block]

# clock wires are estimated on M5, where the tree is routed, because the kit's clock RC is
# several times that layer's
set_wire_rc -clock -layer $clock_rc_layer

# the SRAM clock pins leave the net before the tree is built and join the register tree
# after, because the builder puts them on a macro tree that it clocks well ahead of the flops
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  set flops {}
  foreach peer [$net getITerms] {
    set peer_inst [$peer getInst]
    if {[[$peer getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF|ASYNC_DFF)} [[$peer_inst getMaster] getName]]} {
      lappend flops $peer_inst
    }
  }
  if {![llength $flops]} {
    error "cts: [$inst getName] shares its clock net [$net getName] with no flop"
  }
  lappend sram_clocks [list $iterm $flops]
  $iterm disconnect
}

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -apply_ndr none -repair_clock_nets

# each SRAM clock pin joins the leaf net of the nearest flop of its old net
set sram_lines {}
foreach entry $sram_clocks {
  lassign $entry iterm flops
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set distance 0
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set reach [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $reach < $distance} {
      set nearest $flop
      set distance $reach
    }
  }
  set leaf [[$nearest findITerm CLK] getNet]
  $iterm connect $leaf
  lappend sram_lines "[[$iterm getInst] getName] on [$leaf getName], [format %.1f [ord::dbu_to_microns $distance]] um from [$nearest getName]"
}
write_report cts_sram_clocks.txt [join $sram_lines \n]
detailed_placement

# port budgets now follow the tree's mean arrival
set ::clock_tree_built 1
read_sdc flow/sdc/ultx_func.sdc
estimate_parasitics -placement

# scan_en and test_mode are released during repair, so the shift paths get hold repair too
unset_case_analysis [get_ports {scan_en test_mode}]
set_repair_dont_use
set cells_before [count_cells $block]
repair_timing -setup -setup_margin $setup_slack_margin_ps
set cells_setup [count_cells $block]
set before_hold {}
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_slack_margin_ps
set cells_hold [count_cells $block]
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $out/cts.odb

# reports in functional mode at both corners
read_sdc flow/sdc/ultx_func.sdc
estimate_parasitics -placement
report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew capacitance input_pin fanout} -digits 1 > $out/reports/cts_setup_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -fields {slew capacitance input_pin fanout} -digits 1 > $out/reports/cts_hold_paths.txt
report_clock_skew -setup -digits 1 > $out/reports/cts_skew.txt
report_clock_skew -hold -digits 1 >> $out/reports/cts_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/cts_electrical.txt

# hold buffers in front of the SRAM inputs, counted back from each pin through the new cells
set sram_buffers 0
set sram_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} continue
    set net [$iterm getNet]
    set chain 0
    while {1} {
      set driver ""
      foreach peer [$net getITerms] {
        if {[$peer isOutputSignal]} {
          set driver [$peer getInst]
        }
      }
      if {$driver eq "" || [dict exists $before_hold [$driver getName]]} break
      incr chain
      set net NULL
      foreach peer [$driver getITerms] {
        if {[$peer isInputSignal]} {
          set net [$peer getNet]
        }
      }
      if {$net eq "NULL"} break
    }
    incr sram_buffers $chain
    if {$chain} {
      incr sram_pins
    }
  }
}
set lines [list \
  "worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, total [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps (SS and FF, propagated clocks, placement parasitics)" \
  "worst hold slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps, total [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] ps" \
  "cells $cells_before before repair, [expr {$cells_setup - $cells_before}] added by setup repair, [expr {$cells_hold - $cells_setup}] by hold repair, $sram_buffers hold buffers in front of $sram_pins SRAM input pins"]
write_report cts.txt [join $lines \n]
