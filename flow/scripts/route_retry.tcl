# The detailed route of an engineering-change round, in a session of its own on the technology
# without V9 and Pad, as in the route stage.
#
# On a routed database the router can stop with DRT-1231, a pin without an access point, on a
# net that the round did not touch (on the thirteenth pass the scan enable of a register beside
# a resized cell). The nets of that pin's cell then lose their wires too and the route runs
# again, at most `retries` times. Clock nets lose theirs only where `clocks` is 1. A stop of
# another kind, or one that leaves no wire to take up, ends the stage.
#
# Returns the names of the nets taken up for the retries.
proc route_with_retries {stage retries clocks} {
  set out $::out
  set block [ord::get_db_block]
  set ::env(DRT_STAGE) $stage
  set count 0
  set taken {}
  while 1 {
    write_def $out/${stage}_in.def
    write_guides $out/${stage}_in.guide
    if {![catch {exec openroad -no_init -no_splash -exit flow/scripts/route_drt.tcl >& $out/logs/${stage}_drt.log}]} break
    set handle [open $out/logs/${stage}_drt.log]
    set log [read $handle]
    close $handle
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {![llength $pins] || $count >= $retries} {
      error "$stage: detailed route failed after $count retries, see logs/${stage}_drt.log"
    }
    incr count
    set before [llength $taken]
    foreach {match pin} $pins {
      # the log names the cell as the database does, brackets escaped
      set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "$stage: DRT-1231 names $pin, whose cell is not in the database"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {!$clocks && ([$net getSigType] eq "CLOCK" || [$iterm isClocked])} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
          lappend taken [$net getName]
        }
      }
    }
    if {[llength $taken] == $before} {
      error "$stage: DRT-1231 on [llength $pins] pins, whose nets have no wire to take up; see logs/${stage}_drt.log"
    }
  }
  exec openroad -no_init -no_splash -exit flow/scripts/route_back.tcl >& $out/logs/${stage}_back.log
  return $taken
}
