source flow/settings.tcl
source build/tech/platform.tcl
set out $::env(FLOW_OUT)
file mkdir $out/reports
set_thread_count $flow_threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# the kit's Liberty has timing groups on output ports, which OpenSTA ignores with a warning each
suppress_message STA 1212

# placement and its repair are judged at the slow corner, so only its views are read
foreach lib [concat $libs(ss,L) $libs(ss,SL) $libs(ss,R) $macro_libs] {
  read_liberty $lib
}

proc write_report {name text} {
  set handle [open $::out/reports/$name w]
  puts $handle $text
  close $handle
  puts $text
}
