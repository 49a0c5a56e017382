# The technology LEF gives the cut layers no resistance, so an extraction would count every via
# as a short. The kit's RC script gives each via's resistance in kohm (set_layer_rc -via), and
# the extraction reads it from the cut layer in ohm. A via of the script that the seven-metal
# technology lacks is skipped; a script without any via line stops the stage.
proc set_via_resistance {rc_script} {
  set handle [open $rc_script]
  set text [read $handle]
  close $handle
  set count 0
  foreach line [split $text \n] {
    if {![regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohm]} continue
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} continue
    $layer setResistance [expr {$kohm * 1000.0}]
    incr count
  }
  if {$count == 0} {
    error "set_via_resistance: $rc_script gives no via resistance"
  }
  return $count
}
