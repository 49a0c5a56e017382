source flow/scripts/load_corners.tcl
read_db $out/eco.odb
set ::clock_tree_built 1
read_sdc flow/sdc/ultx_func.sdc
source $rc_script
set_wire_rc -clock -layer $clock_rc_layer
set block [ord::get_db_block]

# A second round on the database that the ECO routed again as a whole. The ECO repairs hold on
# the wires of the route stage and then routes every signal net again, clock nets included, which
# moves the clock arrivals: on the thirteenth pass its hold repair ended at +1.2 ps and the
# finish stage read -45.8 ps on the new wires (routing run record, section Thirteenth pass). This
# round keeps every wire that it does not touch, so the clock nets stay as they are.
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

# setup by sizing and flavour swaps on the extracted parasitics, then slew, capacitance and hold
# (with the HB delay cells), new nets on their placement estimate and the extraction over the
# rest, as in the ECO
set_dont_use $::place_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin_ps -skip_buffering -skip_gate_cloning \
  -skip_pin_swap -skip_buffer_removal
estimate_parasitics -placement
read_spef -corner ss $spef
read_spef -corner ff $spef
repair_design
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
# route stage's adjustments, now gives every net a guide; the detailed route keeps the wires
# that stand.
file delete $out/reports/eco2_congestion.rpt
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
  "cells added $added, resized or moved $changed; nets routed again [dict size $touched]" \
  "detailed route retries after DRT-1231: nets taken up [llength $retry_nets] [join $retry_nets]"]
write_report eco2.txt [join $lines \n]
