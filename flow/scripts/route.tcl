source flow/scripts/load_corners.tcl
read_db $out/grt.odb
set ::clock_tree_built 1
read_sdc flow/sdc/ultx_func.sdc
set block [ord::get_db_block]

# decap and filler go in before routing, since decap added later can break spacing to wires
filler_placement $fill_cells
global_connect

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $out/reports/route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
write_db $out/route.odb

set violations 0
if {[file exists $out/reports/route_drc.rpt]} {
  set handle [open $out/reports/route_drc.rpt]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $handle
}
check_antennas -report_file $out/reports/route_antenna.txt
write_report route.txt "detailed route: $violations violations left after $route_end_iteration iterations"
