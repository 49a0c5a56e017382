source flow/settings.tcl
source build/tech/platform.tcl
set out $::env(FLOW_OUT)
set stage $::env(DRT_STAGE)
set_thread_count $flow_threads

# the router reads the technology without V9 and Pad
read_lef $out/route_tech.lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $out/${stage}_in.def
read_guides $out/${stage}_in.guide

set_routing_layers -signal $signal_layers -clock $clock_layers
# a marker report every fifth iteration shows where a slow route is stuck
set end_iteration $route_end_iteration
if {$stage eq "eco"} {
  set end_iteration $eco_route_end_iteration
}
detailed_route -output_drc $out/reports/${stage}_drc.rpt -drc_report_iter_step 5 -droute_end_iter $end_iteration -verbose 1
write_def $out/${stage}_out.def
