source flow/settings.tcl
set out $::env(FLOW_OUT)

# A route that keeps every wire that it does not touch can leave a marker against a wire that
# stays: on the fourteenth pass a short between _060808_ and the clock net
# clknet_leaf_4_remap_clk stood after _060808_ alone was routed again, and on the eighteenth pass
# one corner spacing on M2 stood after one round. Each round routes again every net on the
# markers of the route before it, until a route leaves none or the rounds run out.
set db $out/eco2.odb
set markers $out/reports/eco2_drc.rpt
set lines {}
for {set round 1} {$round <= $eco3_rounds} {incr round} {
  exec env ECO3_DB=$db ECO3_MARKERS=$markers openroad -no_init -no_splash -exit flow/scripts/eco3_round.tcl \
    >& $out/logs/eco3_round$round.log
  set handle [open $out/reports/eco3.txt]
  lappend lines "round $round" [string trim [read $handle]]
  close $handle

  set violations 0
  set handle [open $out/reports/eco3_drc.rpt]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $handle
  if {$violations == 0} break

  file copy -force $out/eco3.odb $out/eco3_round$round.odb
  file copy -force $out/reports/eco3_drc.rpt $out/reports/eco3_round${round}_drc.rpt
  set db $out/eco3_round$round.odb
  set markers $out/reports/eco3_round${round}_drc.rpt
}

set handle [open $out/reports/eco3.txt w]
puts $handle [join $lines \n]
close $handle
