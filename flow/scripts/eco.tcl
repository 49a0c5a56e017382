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

# the nets' pins and the route stage's markers, before any repair
source flow/scripts/eco_nets.tcl
set pins_before [net_pins $block]
set marker_names [dict keys [marker_nets $block $out/reports/route_drc.rpt eco 1]]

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
set before [cell_state $block]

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
foreach {layer adjustment} $eco_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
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
set off_grid [legalize_changed $block $before $fill_cells]
set changes [changed_cell_nets $block $before]
set touched [dict merge [dict get $changes nets] [changed_pin_nets $block $pins_before]]

# Only the nets on a new, moved or resized cell, the nets whose pins changed and the nets on the
# route stage's markers lose their wires; every other net keeps the route stage's. On the
# sixteenth and seventeenth passes the repair nearly met setup on the route stage's wires (+5.0
# and -11.4 ps), and a global and detailed route of the whole design read -317.0 and -335.4 ps on
# its extraction: the ECO's global route laid the long read-data nets of the spreading banks on
# M2 and M3 where the route stage's had laid them on M6 and M7 (routing run record, sections
# Sixteenth and Seventeenth pass). Each net that loses its wire takes the route stage's guides
# again wherever they still reach its pins, and a plain global route guides the rest. On the
# eighteenth pass, whose ECO gave the route stage's guides back to changed nets only, the 720
# nets on the route stage's markers (169 of them spreading-bank read data) came back from a
# plain global route with 73% more wire resistance in all, and setup read -296.7 ps.
set markers {}
foreach name $marker_names {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set markers $name $net
  }
}
set taken [take_up_wires [dict merge $touched $markers]]
global_route -end_incremental
global_connect
lassign [guide_unrouted $block eco $eco_layer_adjustments $out/reports/eco_congestion.rpt] congested overflow
set kept_names {}
foreach name [dict keys [dict merge $touched $markers]] {
  if {[dict exists $pins_before $name]} {
    lappend kept_names $name
  }
}
set restored [restore_guides $block $out/route_in.guide $kept_names]

# the router runs on the technology without V9 and Pad, as in the route stage
exec python3 tools/route_tech.py $tech_lef $out/route_tech.lef
source flow/scripts/route_retry.tcl
set retry_nets [route_with_retries eco $eco_route_retries 1]

set handle [open $out/reports/eco.txt]
set routed [string trim [read $handle]]
close $handle
set lines [list \
  $routed \
  "before: worst setup [format %.1f [sta::time_sta_ui $setup_before]] ps, worst hold [format %.1f [sta::time_sta_ui $hold_before]] ps (extracted, SS and FF)" \
  "cells added [dict get $changes added], resized or moved [dict get $changes changed]; nets on them or with changed pins [dict size $touched], nets renamed for the parasitics reader $renamed" \
  "cells off the site grid before the ECO: [llength $off_grid] [join $off_grid]" \
  "hold buffers taken off paths that miss setup: [llength $trimmed], then worst setup [format %.1f [sta::time_sta_ui $setup_trimmed]] ps, worst hold [format %.1f [sta::time_sta_ui $hold_trimmed]] ps: [join $trimmed]" \
  "nets on the route stage's markers [dict size $markers]; wires taken up $taken; nets given the route stage's guides again [llength $restored] of [llength $kept_names]" \
  "detailed route retries after DRT-1231: nets taken up [llength $retry_nets] [join $retry_nets]" \
  "global route of the nets without a wire: $congested congested cells, total overflow $overflow tracks"]
write_report eco.txt [join $lines \n]
