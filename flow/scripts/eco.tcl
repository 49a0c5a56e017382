source flow/scripts/load_corners.tcl
read_db $out/route.odb
set ::clock_tree_built 1
read_sdc flow/sdc/ultx_func.sdc
source $rc_script
set_wire_rc -clock -layer $clock_rc_layer
set block [ord::get_db_block]

# The parasitics reader stops on a backslash before an underscore, which the clock-tree stage of
# the eighth pass left in the names of its balance nets, so such nets are renamed first.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[string first "\\_" $name] >= 0} {
    $net rename [string map [list "\\_" _] $name]
    incr renamed
  }
}
write_db $out/eco_start.odb

# extraction runs in a session of its own, because it drops the router's patches
set ::env(EXTRACT_DB) $out/eco_start.odb
exec openroad -no_init -no_splash -exit flow/scripts/extract.tcl >& $out/logs/eco_extract.log
read_spef -corner ss $out/eco_before.spef
read_spef -corner ff $out/eco_before.spef

# the shift paths are judged and repaired too, with scan_en and test_mode released
unset_case_analysis [get_ports {scan_en test_mode}]
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]

# nothing to mend leaves the routed database as it is
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$setup_before >= 0 && $hold_before >= 0 && $electrical == 0} {
  write_db $out/eco.odb
  write_report eco.txt "worst setup [format %.1f [sta::time_sta_ui $setup_before]] ps, worst hold [format %.1f [sta::time_sta_ui $hold_before]] ps (extracted, SS and FF), no change"
  exit
}

# placement and masters before the repair
# A flavour swap (L, SL or R of one cell) keeps the footprint and the pins, so it counts as no
# change, and the nets of such a cell keep their wires.
proc footprint {master} {
  return [regsub {_ASAP7_75t_(L|SL|R)$} [$master getName] {}]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [footprint [$inst getMaster]] [$inst getOrient]]
}

# repair
set_routing_layers -signal $signal_layers -clock $clock_layers
set_repair_dont_use
remove_fillers
global_route -start_incremental
repair_design
# Setup is repaired by sizing and flavour swaps only. A buffer or clone makes new nets, which
# the extracted parasitics do not cover, so the repair timed them without wire (EST-0027): on the
# ninth pass it read -83.7 ps and the routed result -671.7 ps. A resized cell keeps its nets and
# their extracted parasitics.
repair_timing -setup -setup_margin $eco_setup_margin_ps -skip_buffering -skip_gate_cloning \
  -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin_ps

# only new and resized cells move in legalisation
# Cells that an earlier repair left off the site grid are legalized too. The global-route
# repair of the sixth pass left five buffers so, and they shorted their neighbours on M1.
set rows {}
foreach row [$block getRows] {
  dict set rows [lindex [$row getOrigin] 1] [list [lindex [$row getOrigin] 0] [[$row getSite] getWidth]]
}
set off_grid {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [footprint [$inst getMaster]]} continue
  if {![[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    if {![dict exists $rows $y] || ($x - [lindex [dict get $rows $y] 0]) % [lindex [dict get $rows $y] 1] != 0} {
      lappend off_grid $name
      continue
    }
  }
  $inst setPlacementStatus LOCKED
}
detailed_placement
filler_placement $fill_cells
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP}} {
    $inst setPlacementStatus PLACED
  }
}

# wires of every net on a new, moved or resized cell are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [footprint [$inst getMaster]] [$inst getOrient]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
global_connect

# The whole design is then routed again from guides. A trial of the tenth pass that kept the
# untouched wires and routed only the nets around them ended with over a thousand violations,
# most of them M6 shorts over the IFFT row, where the rerouted read data found no free track
# between wires that the router could not move (routing run record, section Tenth pass).
set wires_taken_up 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires_taken_up
  }
}

# Guides for the whole route. The incremental route guides the nets that it reroutes, but not
# all of them: the nets of a cell resized in place get none (774 on the ninth pass, which the
# detailed route left open). Every other signal net takes the guide that the global route gave
# it before the detailed route (the route stage's guide file). A net on a new, moved or resized
# cell that has no guide of the incremental route takes that earlier guide together with its
# pins' bounding box on M1 to M4, widened by one global-route cell and snapped to that grid, so
# that pins that moved are covered; a net with no earlier guide gets the box alone, on every
# layer up to M7 where it spans more than eight cells, since the layers above the macros may be
# the only way across. A port's pin layer is covered too. A first trial with the box alone on
# M1 to M4 left the long read data without a guide on M5 and M6 over the macros. The nets are
# counted in the report.
proc unguided_nets {block} {
  set unguided {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] ne "NULL" || [llength [$net getGuides]]} continue
    dict set unguided [$net getName] $net
  }
  return $unguided
}
proc earlier_guides {file nets} {
  set guides {}
  set handle [open $file]
  set name {}
  set body {}
  set inside 0
  while {[gets $handle line] >= 0} {
    if {$inside} {
      if {$line eq ")"} {
        if {[dict exists $nets $name]} {
          dict set guides $name $body
        }
        set inside 0
      } else {
        lappend body $line
      }
    } elseif {$line eq "("} {
      set inside 1
      set body {}
    } else {
      set name $line
    }
  }
  close $handle
  if {$inside} {
    error "eco: $file ends inside the guide of $name"
  }
  return $guides
}
proc pin_guides {block nets earlier touched file} {
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  if {[llength $xs] < 2 || [llength $ys] < 2} {
    error "eco: the database has no global-route cell grid"
  }
  set x0 [lindex $xs 0]
  set y0 [lindex $ys 0]
  set gx [expr {[lindex $xs 1] - $x0}]
  set gy [expr {[lindex $ys 1] - $y0}]
  set die [$block getDieArea]
  set counts {earlier 0 moved 0 box 0 tall 0}
  set handle [open $file a]
  foreach {name net} $nets {
    set lines {}
    if {[dict exists $earlier $name]} {
      set lines [dict get $earlier $name]
      if {![dict exists $touched $name]} {
        # an unchanged net takes its earlier guide alone
        dict incr counts earlier
        puts $handle "$name\n(\n[join $lines \n]\n)"
        continue
      }
      dict incr counts moved
    }
    set boxes {}
    foreach iterm [$net getITerms] {
      lappend boxes [$iterm getBBox]
    }
    # a port's pin may lie above M4, and the guide then reaches up to its layer
    set top 4
    foreach bterm [$net getBTerms] {
      lappend boxes [$bterm getBBox]
      foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
          set top [expr {max($top, [[$pin_box getTechLayer] getRoutingLevel])}]
        }
      }
    }
    set xl {}
    set yl {}
    set xh {}
    set yh {}
    foreach box $boxes {
      lappend xl [$box xMin]
      lappend yl [$box yMin]
      lappend xh [$box xMax]
      lappend yh [$box yMax]
    }
    set lx [expr {max([$die xMin], $x0 + (([tcl::mathfunc::min {*}$xl] - $x0) / $gx - 1) * $gx)}]
    set ly [expr {max([$die yMin], $y0 + (([tcl::mathfunc::min {*}$yl] - $y0) / $gy - 1) * $gy)}]
    set hx [expr {min([$die xMax], $x0 + (([tcl::mathfunc::max {*}$xh] - $x0) / $gx + 2) * $gx)}]
    set hy [expr {min([$die yMax], $y0 + (([tcl::mathfunc::max {*}$yh] - $y0) / $gy + 2) * $gy)}]
    if {![dict exists $earlier $name]} {
      if {($hx - $lx) > 8 * $gx || ($hy - $ly) > 8 * $gy} {
        set top 7
        dict incr counts tall
      } else {
        dict incr counts box
      }
    }
    for {set level 1} {$level <= $top} {incr level} {
      lappend lines "$lx $ly $hx $hy M$level"
    }
    puts $handle "$name\n(\n[join $lines \n]\n)"
  }
  close $handle
  return $counts
}
set unguided [unguided_nets $block]
set earlier [earlier_guides $out/route_in.guide $unguided]
set untouched 0
foreach name [dict keys $unguided] {
  if {![dict exists $touched $name]} {
    incr untouched
  }
}

# the router runs on the technology without V9 and Pad, as in the route stage
exec python3 tools/route_tech.py $tech_lef $out/route_tech.lef
set ::env(DRT_STAGE) eco

# The router can stop on a pin of an untouched net that has lost its access point (DRT-1231).
# That net's wires are taken up too, and the route runs again.
set lost_access {}
for {set attempt 1} {1} {incr attempt} {
  write_def $out/eco_in.def
  write_guides $out/eco_in.guide
  set guide_counts [pin_guides $block $unguided $earlier $touched $out/eco_in.guide]
  if {![catch {exec openroad -no_init -no_splash -exit flow/scripts/route_drt.tcl >& $out/logs/eco_drt.log}]} break

  set handle [open $out/logs/eco_drt.log]
  set log [read $handle]
  close $handle
  file copy -force $out/logs/eco_drt.log $out/logs/eco_drt_$attempt.log
  if {$attempt >= $eco_route_attempts || ![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $log -> inst_name term_name]} {
    error "eco: detailed route failed on attempt $attempt, see logs/eco_drt_$attempt.log"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco: instance $inst_name of DRT-1231 is not in the database"
  }
  set net [[$inst findITerm $term_name] getNet]
  lappend lost_access [$net getName]
  global_route -start_incremental
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  dict set touched [$net getName] $net
  set unguided [unguided_nets $block]
  set earlier [earlier_guides $out/route_in.guide $unguided]
}
exec openroad -no_init -no_splash -exit flow/scripts/route_back.tcl >& $out/logs/eco_back.log

set lines [list \
  "before: worst setup [format %.1f [sta::time_sta_ui $setup_before]] ps, worst hold [format %.1f [sta::time_sta_ui $hold_before]] ps (extracted, SS and FF)" \
  "nets rerouted [dict size $touched], nets renamed for the parasitics reader $renamed" \
  "cells off the site grid before the ECO: [llength $off_grid] [join $off_grid]" \
  "nets rerouted for a pin without access point: [expr {[llength $lost_access] ? [join $lost_access] : {none}}]" \
  "signal wires taken up for the whole route: $wires_taken_up" \
  "signal nets without a guide of the incremental route: [dict size $unguided], $untouched of them on no new, moved or resized cell; [dict get $guide_counts earlier] given their earlier guide, [dict get $guide_counts moved] their earlier guide and their pins' box, [dict get $guide_counts box] their pins' box on M1 to M4, [dict get $guide_counts tall] their pins' box up to M7"]
write_report eco.txt [join $lines \n]
