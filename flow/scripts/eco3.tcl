source flow/scripts/load_corners.tcl
read_db $out/eco2.odb
set block [ord::get_db_block]

# The last round's route keeps every wire that it does not touch, so a marker against a wire
# that stays can outlive it: on the fourteenth pass a short between _060808_ and the clock net
# clknet_leaf_4_remap_clk stood after _060808_ alone was routed again. Every net on a marker of
# that route, clock nets included, now loses its wire and is routed again.
set marker_nets {}
set markers {}
if {[file exists $out/reports/eco2_drc.rpt]} {
  set handle [open $out/reports/eco2_drc.rpt]
  set markers [split [read $handle] \n]
  close $handle
}
foreach line $markers {
  if {![regexp {srcs:(.*)} $line -> sources]} continue
  foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "eco3: the last round's marker names net $name, which is not in the database"
    }
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set marker_nets [$net getName] $net
  }
}
foreach net [dict values $marker_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# guides for the nets without a wire
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route_congestion_iterations -allow_congestion
set unguided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL" && [llength [$net getGuides]] == 0} {
    incr unguided
  }
}
if {$unguided} {
  error "eco3: $unguided signal nets have neither a wire nor a guide"
}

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
