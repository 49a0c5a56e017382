# The route stage's first global route and its timing before any repair, on a clock-tree
# database, optionally without the supply's M6 bridges over the macros. Writes the guides to
# $FLOW_OUT/probe.guide and the worst paths to $FLOW_OUT/reports/probe_setup_paths.txt.
# Run from the repository, with build/tech made:
#   FLOW_OUT=DIR PROBE_DB=cts.odb PROBE_THREADS=1 PROBE_BRIDGES=keep|remove \
#     openroad -no_init -no_splash -exit runs/probes/grt_probe.tcl
source flow/scripts/load_corners.tcl
set_thread_count $::env(PROBE_THREADS)
read_db $::env(PROBE_DB)
set ::clock_tree_built 1
read_sdc flow/sdc/ultx_func.sdc
source $rc_script
set_wire_rc -clock -layer $clock_rc_layer
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {$::env(PROBE_BRIDGES) eq "remove"} {
  set removed 0
  set removed_vias 0
  set height [ord::microns_to_dbu $macro_bridge_width]
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          set via [$shape getBlockVia]
          if {$via ne "NULL" && [$via getName] eq "bridge_via6_7"} {
            odb::dbSBox_destroy $shape
            incr removed_vias
          }
        } elseif {[[$shape getTechLayer] getName] eq "M6" && [$shape yMax] - [$shape yMin] == $height} {
          odb::dbSBox_destroy $shape
          incr removed
        }
      }
    }
  }
  puts "probe: removed $removed M6 bridges and $removed_vias bridge vias"
}
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs -buffer_cell $port_buffer
detailed_placement
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route_congestion_iterations -congestion_report_file $out/reports/grt_congestion.rpt -verbose
write_guides $out/probe.guide
estimate_parasitics -global_routing
puts "probe: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, total [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps, slew violations [sta::max_slew_violation_count]"
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew capacitance input_pin fanout} -digits 1 > $out/reports/probe_setup_paths.txt
