source flow/scripts/load.tcl
read_db $out/global_place.odb
read_sdc flow/sdc/ultx_func.sdc
source $rc_script
set_dont_use $place_dont_use
set block [ord::get_db_block]

# electrical repair in LVT, with SLVT kept for the setup repair of critical paths
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells
estimate_parasitics -placement
# scan_en and test_mode are constants in either mode, and repair_design leaves a constant
# net unbuffered, so they are released while it runs, because scan_en reaches every scan flop
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_sdc flow/sdc/ultx_func.sdc
unset_dont_use $slvt_cells
set_dont_use [get_lib_cells $place_dont_use]
repair_timing -setup -setup_margin $setup_slack_margin_ps

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
global_connect
write_db $out/place.odb

# timing at SS with ideal clocks
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance input_pin fanout} -digits 1 > $out/reports/place_setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/place_electrical.txt
report_checks -unconstrained -path_delay max -group_path_count 1 > $out/reports/place_unconstrained.txt
set worst_slack [sta::worst_slack_cmd max]
set total_slack [sta::total_negative_slack_cmd max]

# utilization and flavours
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set lines [list \
  "worst setup slack [format %.1f [sta::time_sta_ui $worst_slack]] ps, total negative slack [format %.1f [sta::time_sta_ui $total_slack]] ps (SS, ideal clocks, 5% OCV, 27 ps uncertainty)" \
  "placed cells $cells, SLVT [format %.1f [expr {100.0 * $slvt / $cells}]]% (limit [expr {100 * $slvt_share_limit}]%)" \
  "cell area [format %.1f $cell_area] um2 with taps, macro area [format %.1f $macro_area] um2" \
  "utilization [format %.2f [expr {100 * ($cell_area + $macro_area) / $core_area}]]% of [format %.1f $core_area] um2"]

# congestion estimate from a global route that is not kept, with its rip-up passes capped,
# because at this size an uncapped run took over 40 minutes
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
file delete $out/reports/place_congestion.rpt
global_route -allow_congestion -congestion_iterations $congestion_iterations -congestion_report_file $out/reports/place_congestion.rpt
set congested 0
set overflow 0
set worst 0
if {[file exists $out/reports/place_congestion.rpt]} {
  set handle [open $out/reports/place_congestion.rpt]
  foreach line [split [read $handle] \n] {
    if {[regexp {overflow:(\d+)} $line -> excess]} {
      incr congested
      incr overflow $excess
      set worst [expr {max($worst, $excess)}]
    }
  }
  close $handle
}
lappend lines "global route after $congestion_iterations rip-up passes: $congested congested gcells, total overflow $overflow tracks, worst $worst"
write_report place.txt [join $lines \n]

exec -ignorestderr openroad -python -no_init -no_splash tools/layout_image.py $out/place.odb $out/reports/place.png
