# Writes the supply's M5 and M6 shapes and the macros' outlines of a database, one per line:
#   M6 x0 y0 x1 y1 wire|via     (database units; a via's M5 or M6 enclosure)
#   macro NAME x0 y0 x1 y1
# for runs/probes/m6_free_tracks.py.
# Run from the repository: PROBE_DB=IN.odb PROBE_OUT=OUT.txt openroad -no_init -exit runs/probes/supply_shapes.tcl
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set out [open $::env(PROBE_OUT) w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getBlockVia]
        if {$via eq "NULL"} {
          set via [$shape getTechVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getName] in {M5 M6}} {
            puts $out "[$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}] via"
          }
        }
      } elseif {[[$shape getTechLayer] getName] in {M5 M6}} {
        puts $out "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] wire"
      }
    }
  }
}
close $out
