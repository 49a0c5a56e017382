source flow/scripts/load_corners.tcl
read_db $out/eco2.odb
set block [ord::get_db_block]

# The last round's route keeps every wire that it does not touch, so a marker against a wire
# that stays can outlive it: on the fourteenth pass a short between _060808_ and the clock net
# clknet_leaf_4_remap_clk stood after _060808_ alone was routed again. Every net on a marker of
# that route, clock nets included, now loses its wire and is routed again.
source flow/scripts/eco_nets.tcl
set marker_nets [marker_nets $block $out/reports/eco2_drc.rpt eco3 0]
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
  "nets on the last round's markers routed again: [dict size $marker_nets] [join [dict keys $marker_nets]]" \
  "detailed route retries after DRT-1231: nets taken up [llength $retry_nets] [join $retry_nets]"]
write_report eco3.txt [join $lines \n]
