source flow/scripts/load_corners.tcl
read_db $out/eco.odb
set ::clock_tree_built 1
read_sdc flow/sdc/ultx_func.sdc
source $rc_script
set_wire_rc -clock -layer $clock_rc_layer
set block [ord::get_db_block]

# A last round on the ECO's database, which keeps every wire that it does not touch. It swaps
# flavours for setup, which keeps each cell's footprint and wires, repairs slew, capacitance and
# hold, and routes again the nets of new or changed cells and the nets on the ECO route's
# markers. The ECO's own slew repair is judged on the route stage's wires, which its whole
# reroute then replaces: the fifteenth pass ended with 545 slew misses at SS. A round that also
# repaired slew routed 982 nets again and left 30 router violations (routing run record, section
# Fourteenth pass); the marker round (eco3) now routes again every net on this round's markers.
write_db $out/eco2_start.odb
set ::env(EXTRACT_DB) $out/eco2_start.odb
file mkdir $out/eco2
exec env FLOW_OUT=$out/eco2 openroad -no_init -no_splash -exit flow/scripts/extract.tcl >& $out/logs/eco2_extract.log
set spef $out/eco2/eco_before.spef
read_spef -corner ss $spef
read_spef -corner ff $spef
unset_case_analysis [get_ports {scan_en test_mode}]
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]

proc footprint {master} {
  return [regsub {_ASAP7_75t_(L|SL|R)$} [$master getName] {}]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [footprint [$inst getMaster]] [$inst getOrient]]
}

# flavour swaps for setup on the extracted parasitics, then hold with the HB delay cells, new nets
# on their placement estimate and the extraction over the rest
set_dont_use $::place_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $eco_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin_ps -sequence vt_swap -skip_last_gasp \
  -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -skip_size_down
set setup_swapped [sta::worst_slack_cmd max]
set slew_before [sta::max_slew_violation_count]
estimate_parasitics -placement
read_spef -corner ss $spef
read_spef -corner ff $spef
repair_design
set slew_after [sta::max_slew_violation_count]
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
repair_timing -hold -hold_margin $eco_hold_margin_ps

# only new and resized cells move in legalisation
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [footprint [$inst getMaster]]} continue
  $inst setPlacementStatus LOCKED
}
detailed_placement
filler_placement $fill_cells
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP}} {
    $inst setPlacementStatus PLACED
  }
}

# only the nets on a new, moved or resized cell lose their wires and are routed again
set touched {}
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] in {CORE_SPACER}} continue
  if {[dict exists $before $name]} {
    if {[dict get $before $name] eq [list [$inst getLocation] [footprint [$inst getMaster]] [$inst getOrient]]} continue
    incr changed
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
# nets on the ECO route's markers; a short between a signal net and a clock net takes up the
# signal net only
set marker_nets {}
set markers {}
if {[file exists $out/reports/eco_drc.rpt]} {
  set handle [open $out/reports/eco_drc.rpt]
  set markers [split [read $handle] \n]
  close $handle
}
foreach line $markers {
  if {![regexp {srcs:(.*)} $line -> sources]} continue
  set signal {}
  set clock {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "eco2: the ECO route's marker names net $name, which is not in the database"
    }
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getSigType] eq "CLOCK"} {
      lappend clock $net
    } else {
      lappend signal $net
    }
  }
  if {![llength $signal]} {
    set signal $clock
  }
  foreach net $signal {
    dict set touched [$net getName] $net
    dict set marker_nets [$net getName] 1
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
global_connect

# The ECO's database comes back from the router through DEF, which holds no guides, and the
# incremental route above gives guides only to the nets of changed cells. On the thirteenth
# pass 1,040 nets whose wires this round had taken up were left without a guide, so the detailed
# route skipped them and sign-off found them open. A global route of the whole design, with the
# ECO's layer adjustments, now gives every net a guide; the detailed route keeps the wires
# that stand.
file delete $out/reports/eco2_congestion.rpt
# Layers are not weighed by resistance here: with most nets keeping their wires, the ECO's
# global route stopped so (see eco.tcl).
global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
  -congestion_report_file $out/reports/eco2_congestion.rpt
set unguided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL" && [llength [$net getGuides]] == 0} {
    incr unguided
  }
}
if {$unguided} {
  error "eco2: $unguided signal nets have neither a wire nor a guide"
}

exec python3 tools/route_tech.py $tech_lef $out/route_tech.lef
source flow/scripts/route_retry.tcl
set retry_nets [route_with_retries eco2 $eco2_route_retries 0]

set handle [open $out/reports/eco2.txt]
set routed [string trim [read $handle]]
close $handle
set lines [list \
  $routed \
  "before: worst setup [format %.1f [sta::time_sta_ui $setup_before]] ps, worst hold [format %.1f [sta::time_sta_ui $hold_before]] ps (extracted, SS and FF)" \
  "after flavour swaps: worst setup [format %.1f [sta::time_sta_ui $setup_swapped]] ps on the extraction" \
  "slew misses $slew_before on the extraction, $slew_after after repair_design, new nets on their placement estimate" \
  "cells added $added, resized or moved $changed; nets routed again [dict size $touched], [dict size $marker_nets] of them on the ECO route's markers: [join [dict keys $marker_nets]]" \
  "detailed route retries after DRT-1231: nets taken up [llength $retry_nets] [join $retry_nets]"]
write_report eco2.txt [join $lines \n]
