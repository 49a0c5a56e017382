# The route stage's first global route with the layers weighed by resistance for the nets that
# miss setup by most, and its timing before any repair, on a clock-tree database. Prints a line
# starting RESULT and writes the worst paths to $FLOW_OUT/setup_paths.txt and the database to
# $FLOW_OUT/grt_ra.odb. Run from the repository, with build/tech made and cts.odb in FLOW_OUT:
#   FLOW_OUT=DIR CRIT=10 openroad -no_init -no_splash -exit runs/probes/grt_resistance_probe.tcl
source flow/scripts/load_corners.tcl
read_db $out/cts.odb
set ::clock_tree_built 1
read_sdc flow/sdc/ultx_func.sdc
source $rc_script
set_wire_rc -clock -layer $clock_rc_layer
set block [ord::get_db_block]
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs -buffer_cell $port_buffer
detailed_placement
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route_congestion_iterations -verbose -resistance_aware -critical_nets_percentage $::env(CRIT)
estimate_parasitics -global_routing
puts "RESULT worst setup [sta::time_sta_ui [sta::worst_slack_cmd max]] tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]] slew [sta::max_slew_violation_count] hold [sta::time_sta_ui [sta::worst_slack_cmd min]]"
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew capacitance input_pin fanout} -digits 1 > $out/setup_paths.txt
write_db $out/grt_ra.odb
