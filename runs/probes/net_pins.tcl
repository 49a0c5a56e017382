# Writes each signal net's pins as the centres of their cells, and the macros' outlines:
#   net NAME x,y,MASTER ...      (database units; a port is written as "port")
#   macro NAME x0 y0 x1 y1
# for runs/probes/channel_crossings.py.
# Run from the repository: PROBE_DB=IN.odb PROBE_OUT=OUT.txt openroad -no_init -exit runs/probes/net_pins.tcl
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set out [open $::env(PROBE_OUT) w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set pins {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend pins "[expr {([$box xMin] + [$box xMax]) / 2}],[expr {([$box yMin] + [$box yMax]) / 2}],[[[$iterm getInst] getMaster] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins port
  }
  puts $out "net [$net getName] [join $pins { }]"
}
close $out
