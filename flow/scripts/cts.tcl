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

# a gate whose registers spread wider than gate_max_span is cloned, one copy for each part of
# its registers, cut at the median across the longer side until each part fits; every copy
# shares the gate's clock, enable and test enable. One engine gate over registers beside every
# macro group gave a die-wide branch that the other branches were then delayed to match.
# the span leaves out the outermost tenth of the registers at each end, so that a few strays
# do not split a compact group
proc sink_span {sinks} {
  set low [expr {[llength $sinks] / 10}]
  set high [expr {[llength $sinks] - 1 - $low}]
  set span {}
  foreach axis {0 1} {
    set values [lsort -integer [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] $axis}]]
    lappend span [expr {[lindex $values $high] - [lindex $values $low]}]
  }
  return $span
}
proc split_sinks {sinks max_span} {
  lassign [sink_span $sinks] dx dy
  if {max($dx, $dy) <= $max_span || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set keyed [lmap iterm $sinks {list [lindex [[$iterm getInst] getLocation] $axis] $iterm}]
  set ordered [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set half [expr {[llength $ordered] / 2}]
  return [concat [split_sinks [lrange $ordered 0 $half-1] $max_span] [split_sinks [lrange $ordered $half end] $max_span]]
}
set clone_lines {}
set max_span [ord::microns_to_dbu $gate_max_span]
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set net [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $sinks] < $gate_clone_min_registers} continue
  set parts [split_sinks $sinks $max_span]
  if {[llength $parts] < 2} continue
  set sizes [list [llength [lindex $parts 0]]]
  set index 0
  foreach part [lrange $parts 1 end] {
    incr index
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_region$index"]
    foreach term {CLK ENA SE} {
      [$clone findITerm $term] connect [[$gate findITerm $term] getNet]
    }
    set clone_net [odb::dbNet_create $block "[$net getName]_region$index"]
    [$clone findITerm GCLK] connect $clone_net
    foreach iterm $part {
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setLocation {*}[$gate getLocation]
    $clone setPlacementStatus PLACED
    lappend sizes [llength $part]
  }
  lappend clone_lines "[$gate getName]: [llength $sinks] registers in [llength $parts] regions of [join $sizes {, }]"
}
global_connect
write_report cts_clones.txt [join $clone_lines \n]

# each clock gate stands at the median of its registers, where its branch begins, since the
# placer weighs the gated net's thousands of pins too little to pull the gate there
set gate_lines {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} continue
  set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
  lassign [$inst getLocation] old_x old_y
  $inst setLocation $x $y
  lappend gate_lines [format "%s: %d registers, moved %.1f um" [$inst getName] [llength $xs] \
    [ord::dbu_to_microns [expr {abs($x - $old_x) + abs($y - $old_y)}]]]
}
write_report cts_gates.txt [join $gate_lines \n]
detailed_placement

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -apply_ndr none -repair_clock_nets

# each SRAM clock pin gets a buffer of its own beside the pin, driven from the net that feeds
# the leaf buffer of the nearest flop of its old net, so that it arrives with that leaf and
# adds no load to it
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
  set leaf_buffer ""
  foreach peer [$leaf getITerms] {
    if {[$peer isOutputSignal]} {
      set leaf_buffer [$peer getInst]
    }
  }
  if {$leaf_buffer eq "" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
    error "cts: the leaf net [$leaf getName] of [$nearest getName] has no clock buffer"
  }
  set feed [[$leaf_buffer findITerm A] getNet]
  $iterm connect $feed
  set name [[$iterm getInst] getName]
  set label [string map {. _} $name]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins $name/clk] \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] -buffer_name sram_clock_$label -net_name sram_clock_net_$label
  lappend sram_lines "$name from [$feed getName], beside [$leaf_buffer getName], [format %.1f [ord::dbu_to_microns $distance]] um from [$nearest getName]"
}
write_report cts_sram_clocks.txt [join $sram_lines \n]
detailed_placement

# port budgets now follow the tree's mean arrival
set ::clock_tree_built 1
read_sdc flow/sdc/ultx_func.sdc
estimate_parasitics -placement

# the builder balances the gated branches coarsely, and the input unit's branch came out about
# 40 ps behind the rest, which moves its port registers away from the mean arrival that the port
# budgets count from, so every branch without port registers that runs early gets buffers in
# front of its gate, or of its first cell where it has no gate
proc branch_head {inst} {
  set head ""
  set gate ""
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set gate [$driver findITerm CLK]
      set net [$gate getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set head [$driver findITerm A]
      set net [$head getNet]
    } else {
      break
    }
  }
  return [expr {$gate ne "" ? $gate : $head}]
}

proc branch_latency {pins} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set arrival [::clock_arrival::at_vertex $vertex [::clock_arrival::active_edge $vertex]]
    if {[dict exists $arrival core_clk ss]} {
      set total [expr {$total + [dict get $arrival core_clk ss]}]
      incr count
    }
  }
  if {!$count} {
    error "cts: no rising core_clk arrival at [get_full_name [lindex $pins 0]]"
  }
  return [expr {$total / $count}]
}

set port_registers {}
foreach port [get_ports $balance_ports] {
  if {[get_property $port direction] eq "input"} {
    foreach path [find_timing_paths -from $port -group_path_count 100000 -endpoint_path_count 1 -path_delay max] {
      dict set port_registers [get_full_name [[get_property $path endpoint] instance]] 1
    }
  } else {
    foreach path [find_timing_paths -to $port -group_path_count 100000 -endpoint_path_count 100000 -path_delay max] {
      dict set port_registers [get_full_name [[get_property $path startpoint] instance]] 1
    }
  }
}

lassign [::clock_arrival::measure core_clk] clock_name register_pins clock_means
set branches {}
set port_branches {}
dict for {pin corners} $register_pins {
  set head [branch_head [sta::sta_to_db_inst [$pin instance]]]
  if {$head eq ""} continue
  set key "[[$head getInst] getName]/[[$head getMTerm] getName]"
  dict lappend branches $key [list $pin [dict get $corners ss]]
  if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
    dict set port_branches $key 1
  }
}
set port_total 0.0
set port_count 0
foreach key [dict keys $port_branches] {
  foreach member [dict get $branches $key] {
    set port_total [expr {$port_total + [lindex $member 1]}]
    incr port_count
  }
}
set target [expr {$port_total / $port_count}]
set balance_lines [list "[dict size $port_registers] port registers in [dict size $port_branches] branches, mean arrival [format %.1f [expr {$target * 1e12}]] ps at SS"]
dict for {key members} $branches {
  if {[dict exists $port_branches $key] || [llength $members] < $branch_min_registers} continue
  set own 0.0
  foreach member $members {
    set own [expr {$own + [lindex $member 1]}]
  }
  set own [expr {$own / [llength $members]}]
  if {$own > $target - $branch_tolerance_ps * 1e-12} continue

  lassign [[[ord::get_db_block] findInst [file dirname $key]] getLocation] x y
  set samples [lmap member [lrange $members 0 [expr {$branch_samples - 1}]] {lindex $member 0}]
  set latency [branch_latency $samples]
  set added 0
  set label [string map {\\ {} . _ / _ \[ _ \] _} $key]
  while {$latency < $target - $branch_target_ps * 1e-12 && $added < $branch_max_buffers} {
    incr added
    insert_buffer -buffer_cell $branch_buffer -load_pins [get_pins $key] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_balance_${added}_$label -net_name clock_balance_net_${added}_$label
    estimate_parasitics -placement
    set latency [branch_latency $samples]
  }
  lappend balance_lines "$key: [llength $members] registers at [format %.1f [expr {$own * 1e12}]] ps, $added buffers, now [format %.1f [expr {$latency * 1e12}]] ps (SS)"
}
write_report cts_balance.txt [join $balance_lines \n]
detailed_placement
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
# hold cells by the kind of pin that they delay, followed forward through the new cells
set hold_classes [dict create sram 0 scan 0 data 0 port 0 other 0]
foreach inst [$block getInsts] {
  if {[dict exists $before_hold [$inst getName]]} continue
  set sinks {}
  set frontier [list $inst]
  while {[llength $frontier]} {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach peer [[$iterm getNet] getITerms] {
          if {![$peer isInputSignal]} continue
          if {[dict exists $before_hold [[$peer getInst] getName]]} {
            lappend sinks $peer
          } else {
            lappend next [$peer getInst]
          }
        }
        if {[llength [[$iterm getNet] getBTerms]]} {
          lappend sinks port
        }
      }
    }
    set frontier $next
  }
  set class other
  foreach sink $sinks {
    if {$sink eq "port"} {
      set class port
    } elseif {[[[$sink getInst] getMaster] isBlock]} {
      set class sram
    } elseif {[[$sink getMTerm] getName] eq "SI"} {
      set class scan
    } elseif {$class eq "other"} {
      set class data
    }
  }
  dict incr hold_classes $class
}

set lines [list \
  "worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, total [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps (SS and FF, propagated clocks, placement parasitics)" \
  "hold cells by the pin that they delay: [join [lmap {class count} $hold_classes {format "%s %d" $class $count}] {, }]" \
  "worst hold slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps, total [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] ps" \
  "cells $cells_before before repair, [expr {$cells_setup - $cells_before}] added by setup repair, [expr {$cells_hold - $cells_setup}] by hold repair, $sram_buffers hold buffers in front of $sram_pins SRAM input pins"]
write_report cts.txt [join $lines \n]
