# For every signal net with cells in two given regions of the IFFT row and none above the row,
# the registers, macro pins and ports that start and end its paths, traced through
# combinational cells (at most 3,000 pins each way). One line per net:
#   NET|START START ...|END END ...
# Run from the repository:
#   PROBE_DB=IN.odb PROBE_OUT=OUT.txt PROBE_TOP=86160 PROBE_A=123250:139250 PROBE_B=172690:188690 \
#     openroad -no_init -exit runs/probes/crossing_cones.tcl
# (database units: the row's top edge and the two regions' x ranges)
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set top $::env(PROBE_TOP)
lassign [split $::env(PROBE_A) :] a0 a1
lassign [split $::env(PROBE_B) :] b0 b1
proc region {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[[$inst getMaster] isBlock]} { return macro }
  if {$y > $::top} { return above }
  if {$x >= $::a0 && $x < $::a1} { return c1 }
  if {$x >= $::b0 && $x < $::b1} { return c2 }
  return other
}
proc seq {inst} {
  set m [[$inst getMaster] getName]
  return [expr {[[$inst getMaster] isBlock] || [string match SDF* $m] || [string match DFF* $m] || [string match ICG* $m]}]
}
proc short {inst} { set nm [$inst getName]; regsub {\[.*} $nm {} nm; regsub {\$.*} $nm {} nm; return $nm }
set out [open $::env(PROBE_OUT) w]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set regs {}
  foreach it [$net getITerms] { dict set regs [region [$it getInst]] 1 }
  if {![dict exists $regs c1] || ![dict exists $regs c2] || [dict exists $regs above]} continue
  # backward
  set front [list $net]; set seen [dict create]; set starts [dict create]; set steps 0
  while {[llength $front] && $steps < 3000} {
    set n [lindex $front 0]; set front [lrange $front 1 end]
    if {[dict exists $seen [$n getName]]} continue
    dict set seen [$n getName] 1
    foreach bt [$n getBTerms] { dict set starts "port:[$bt getName]" 1 }
    foreach it [$n getITerms] {
      if {![$it isOutputSignal]} continue
      set inst [$it getInst]; incr steps
      if {[seq $inst]} {
        set s [short $inst]
        if {[[$inst getMaster] isBlock]} { set s "[short $inst]/[[$it getMTerm] getName]"; regsub {\[.*} $s {} s }
        dict set starts $s 1; continue
      }
      foreach i [$inst getITerms] { if {[$i isInputSignal] && [$i getNet] ne "NULL"} { lappend front [$i getNet] } }
    }
  }
  # forward
  set front [list $net]; set seen [dict create]; set ends [dict create]; set steps 0
  while {[llength $front] && $steps < 3000} {
    set n [lindex $front 0]; set front [lrange $front 1 end]
    if {[dict exists $seen [$n getName]]} continue
    dict set seen [$n getName] 1
    foreach it [$n getITerms] {
      if {![$it isInputSignal]} continue
      set inst [$it getInst]; incr steps
      if {[seq $inst]} {
        set s [short $inst]
        if {[[$inst getMaster] isBlock]} { set s "[short $inst]/[[$it getMTerm] getName]"; regsub {\[.*} $s {} s }
        dict set ends $s 1; continue
      }
      foreach o [$inst getITerms] { if {[$o isOutputSignal] && [$o getNet] ne "NULL"} { lappend front [$o getNet] } }
    }
  }
  puts $out "[$net getName]|[join [dict keys $starts] { }]|[join [dict keys $ends] { }]"
}
close $out
