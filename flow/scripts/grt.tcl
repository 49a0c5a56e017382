source flow/scripts/load_corners.tcl
read_db $out/cts.odb
set ::clock_tree_built 1
read_sdc flow/sdc/ultx_func.sdc
source $rc_script
set_wire_rc -clock -layer $clock_rc_layer
set block [ord::get_db_block]

# every switching port gets a buffer of its own beside it; scan_en and test_mode are released
# first, since an input under case analysis is skipped
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs -buffer_cell $port_buffer
detailed_placement

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# the nets that miss setup by most are laid on the layers of least resistance: on the fifteenth
# pass the worst, read data bit 1 of spreading bank 2, ran 348 of its 385 um on M2 and M3, at
# three to four times the resistance of M6 and M7 a micron
set resistance_aware [expr {$route_resistance_aware ? "-resistance_aware" : ""}]
global_route -congestion_iterations $route_congestion_iterations -critical_nets_percentage $route_critical_nets_percentage \
  {*}$resistance_aware -congestion_report_file $out/reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
set before_repair [list [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max] [sta::max_slew_violation_count]]

# long nets get buffers inside an incremental route, which then routes only what changed; a
# full route after a repair detours the nets again, and repair_timing inside the incremental
# route stops with a router fault (GRT-0229), so timing is repaired on the routed database.
# The repair judges the nets on placement parasitics, because on global-route parasitics every
# change reroutes its nets, and on the fifth pass the repair ran 20 minutes without finishing
# its first pass.
set_repair_dont_use
global_route -start_incremental
estimate_parasitics -placement
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/grt_congestion_repaired.rpt
global_connect

# the technology LEF of the kit has no antenna rules, so this reports nothing to repair
check_antennas -report_file $out/reports/grt_antenna.txt
write_db $out/grt.odb

read_sdc flow/sdc/ultx_func.sdc
estimate_parasitics -global_routing
report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew capacitance input_pin fanout} -digits 1 > $out/reports/grt_setup_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -fields {slew capacitance input_pin fanout} -digits 1 > $out/reports/grt_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/grt_electrical.txt
set lines [list \
  "before repair_design: worst setup slack [format %.1f [sta::time_sta_ui [lindex $before_repair 0]]] ps, total [format %.1f [sta::time_sta_ui [lindex $before_repair 1]]] ps, [lindex $before_repair 2] slew violations" \
  "worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, total [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps (SS and FF, global-route parasitics)" \
  "worst hold slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps, total [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] ps" \
  "cells [count_cells $block]"]
write_report grt.txt [join $lines \n]
