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

# Hold buffers of the clock-tree stage that stand on paths that now miss setup leave where the
# extracted hold slack does not need them (flow/scripts/hold_trim.tcl). This runs before the
# incremental global route, since a buffer removed inside one stops the router (GRT-0703, no
# segment connects to the pin). The extraction is read again, which renews the worst slack that
# the removal leaves stale (-924.8 ps read against -130.5 ps on the thirteenth pass); each joined
# net keeps the parasitics of its part that had the name, until the placement estimate below
# covers it. The hold repair after that puts a buffer back where one is needed.
source flow/scripts/hold_trim.tcl
set trimmed [trim_hold_buffers $eco_hold_trim_margin_ps]
read_spef -corner ss $out/eco_before.spef
read_spef -corner ff $out/eco_before.spef
set setup_trimmed [sta::worst_slack_cmd max]
set hold_trimmed [sta::worst_slack_cmd min]

# placement and masters before the repair
# A flavour swap (L, SL or R of one cell) keeps the footprint and the pins, so it counts as no
# change in the legalisation and the report.
proc footprint {master} {
  return [regsub {_ASAP7_75t_(L|SL|R)$} [$master getName] {}]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [footprint [$inst getMaster]] [$inst getOrient]]
}

# repair
# Setup is repaired first, by sizing and flavour swaps only, on the extracted parasitics alone:
# a resized cell keeps its nets and their extracted parasitics, so the estimate held after the
# tenth pass's route (-278.8 ps estimated, -341.9 ps extracted). A buffer or clone would make a
# new net that the repair times on its placement estimate, which on the read data of the
# spreading banks falls far short of the routed wire (placement -40.8 ps against -453.1 ps
# extracted on the tenth pass). The HB delay cells serve the hold repair only.
# The repair runs inside an incremental global route, since a resized cell outside one stops
# the router's database callback (grt::GRouteDbCbk::instItermsDirty, signal 11).
set_dont_use $::place_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin_ps -skip_buffering -skip_gate_cloning \
  -skip_pin_swap -skip_buffer_removal
# Slew, capacitance and hold are then repaired with a placement estimate for every net that the
# repair makes or changes, and the extraction read over it for the rest. Without that estimate
# the tenth pass timed such nets without wire (EST-0027), so repair_design chose the kit's
# weakest delay cell, HB1xp67, for 149 of its repeaters, and after the route those drove up to
# 46.7 fF with 897.7 ps of slew, on the worst setup path and behind all 137 capacitance misses
# of the finish stage. The estimate is not used for the setup repair above, since under it every
# resized cell's nets fall back to their placement estimate: a trial closed setup on paper with
# 609 resized cells. The fillers go before the estimate, since removing them after it stops the
# repair (EST-0104).
estimate_parasitics -placement
read_spef -corner ss $out/eco_before.spef
read_spef -corner ff $out/eco_before.spef
repair_design
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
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

# nets on a new, moved or resized cell, counted for the report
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
global_route -end_incremental
global_connect

# The whole design is routed again, from a global route of its own with the ECO's layer
# adjustments. The tenth pass kept the route stage's guides for unchanged nets and gave the
# changed nets the guides of an incremental route in this session, which ran without those
# adjustments: the changed nets' guides held 2.7 times their earlier M6 length over the IFFT row
# (19,748 um against 7,447 um), the band's M6 guides grew by a quarter, and the detailed
# route ended with 1,982 violations, 1,430 of them on M6 over that row (routing run record,
# section Tenth pass). The route stage, from a global route with no overflow, ends with 22.
# Clock nets keep their wires unless a cell on them changed: on the thirteenth pass the ECO's hold
# repair ended at +1.2 ps on the route stage's wires and sign-off read -45.8 ps after the
# reroute, with the capture clock 30.2 ps later at the worst endpoint. The second round, which
# kept every untouched wire through a global route of the whole design, left 1,130 of 1,159
# clock nets' wires as they were (routing run record, section Fourteenth pass). With the layers
# weighed by resistance, the global route stopped in its third extra iteration with a range check
# (vector::_M_range_check, size 0) while the clock nets kept their wires; it ran through on the
# route stage's database, where no net has one. The clock nets are then routed again too, and
# the last round repairs hold on its own extraction (routing run record, section Sixteenth pass).
set wires_taken_up 0
set clock_wires_kept 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {$eco_keep_clock_wires && [$net getSigType] eq "CLOCK" && ![dict exists $touched [$net getName]]} {
    incr clock_wires_kept
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires_taken_up
  }
}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $eco_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete $out/reports/eco_congestion.rpt
# The nets that miss setup by most are laid on the layers of least resistance. On the fifteenth
# pass the worst, read data bit 1 of spreading bank 2, ran 348 of its 385 um on M2 and M3, at
# three to four times the resistance of M6 and M7 a micron.
set resistance_aware [expr {$eco_resistance_aware ? "-resistance_aware" : ""}]
global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
  -critical_nets_percentage $eco_critical_nets_percentage {*}$resistance_aware \
  -congestion_report_file $out/reports/eco_congestion.rpt -verbose
# the router writes the report only where overflow is left
set congested 0
set overflow 0
if {[file exists $out/reports/eco_congestion.rpt]} {
  set handle [open $out/reports/eco_congestion.rpt]
  foreach line [split [read $handle] \n] {
    if {[regexp {overflow:(\d+)} $line -> excess]} {
      incr congested
      incr overflow $excess
    }
  }
  close $handle
}
# the global route skips a net that has a wire, so the clock nets that keep theirs get no guide
set unguided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL" && [llength [$net getGuides]] == 0} {
    incr unguided
  }
}
if {$unguided} {
  error "eco: $unguided signal nets have neither a wire nor a guide after the global route"
}

# the router runs on the technology without V9 and Pad, as in the route stage
exec python3 tools/route_tech.py $tech_lef $out/route_tech.lef
source flow/scripts/route_retry.tcl
set retry_nets [route_with_retries eco $eco_route_retries 1]

set lines [list \
  "before: worst setup [format %.1f [sta::time_sta_ui $setup_before]] ps, worst hold [format %.1f [sta::time_sta_ui $hold_before]] ps (extracted, SS and FF)" \
  "nets on new, moved or resized cells: [dict size $touched], nets renamed for the parasitics reader $renamed" \
  "cells off the site grid before the ECO: [llength $off_grid] [join $off_grid]" \
  "hold buffers taken off paths that miss setup: [llength $trimmed], then worst setup [format %.1f [sta::time_sta_ui $setup_trimmed]] ps, worst hold [format %.1f [sta::time_sta_ui $hold_trimmed]] ps: [join $trimmed]" \
  "signal wires taken up for the whole route: $wires_taken_up, clock nets' wires kept $clock_wires_kept" \
  "detailed route retries after DRT-1231: nets taken up [llength $retry_nets] [join $retry_nets]" \
  "global route of the whole design: $congested congested cells, total overflow $overflow tracks, critical nets $eco_critical_nets_percentage%, resistance-aware $eco_resistance_aware"]
write_report eco.txt [join $lines \n]
