source flow/settings.tcl
source build/tech/platform.tcl
set out $::env(FLOW_OUT)
file mkdir $out/reports
set_thread_count $flow_threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
suppress_message STA 1212

# setup is repaired at SS and hold at FF, so both corners are loaded; the SRAM view is typical only
# a second read of one library is skipped, so the FF corner reads a renamed copy of each SRAM view
define_corners ss ff
file mkdir $out/lib
foreach corner {ss ff} {
  foreach lib [concat $libs($corner,L) $libs($corner,SL) $libs($corner,R)] {
    read_liberty -corner $corner $lib
  }
  foreach lib $macro_libs {
    set copy $out/lib/[file rootname [file tail $lib]]_$corner.lib
    set handle [open $lib]
    set text [read $handle]
    close $handle
    regsub {library\s*\(\s*([^) ]+)\s*\)} $text "library (\\1_$corner)" text
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    read_liberty -corner $corner $copy
  }
}

proc write_report {name text} {
  set handle [open $::out/reports/$name w]
  puts $handle $text
  close $handle
  puts $text
}

# cells of the placement plus the hold buffers, which are the kit's HB delay cells
proc set_repair_dont_use {} {
  set_dont_use $::place_dont_use
  unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
}

proc count_cells {block} {
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
    incr count
  }
  return $count
}
