source flow/scripts/load_corners.tcl
set stage $::env(DRT_STAGE)
read_def $out/${stage}_out.def

# the DEF carries no global connection rules, and without them a later global_connect leaves the
# supply pins of new cells and fillers on no net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
write_db $out/$stage.odb

set violations 0
if {[file exists $out/reports/${stage}_drc.rpt]} {
  set handle [open $out/reports/${stage}_drc.rpt]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $handle
}
check_antennas -report_file $out/reports/${stage}_antenna.txt
set end_iteration $route_end_iteration
if {$stage eq "eco"} {
  set end_iteration $eco_route_end_iteration
}
write_report $stage.txt "detailed route: $violations violations left after at most $end_iteration iterations"
