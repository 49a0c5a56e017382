source flow/scripts/load_corners.tcl
read_db $::env(ECO3_DB)
set block [ord::get_db_block]

# every net on a marker of the route before, clock nets included, loses its wire
source flow/scripts/eco_nets.tcl
set marker_nets [marker_nets $block $::env(ECO3_MARKERS) eco3 0]
take_up_wires $marker_nets

# guides for the nets without a wire
guide_unrouted $block eco3 $layer_adjustments $out/reports/eco3_congestion.rpt

exec python3 tools/route_tech.py $tech_lef $out/route_tech.lef
source flow/scripts/route_retry.tcl
set retry_nets [route_with_retries eco3 $eco2_route_retries 1]

set handle [open $out/reports/eco3.txt]
set routed [string trim [read $handle]]
close $handle
set lines [list \
  $routed \
  "nets on the markers of the route before, routed again: [dict size $marker_nets] [join [dict keys $marker_nets]]" \
  "detailed route retries after DRT-1231: nets taken up [llength $retry_nets] [join $retry_nets]"]
write_report eco3.txt [join $lines \n]
