# Writes a copy of a database with less supply metal over the macros, for an IR probe:
#   PROBE_VARIANT=no_bridges   without the M6 bridges and their V6 cut rows
#   PROBE_VARIANT=half_stacks  with the M4-to-M7 stacks on every other supply bar row of each
#                              macro, the rows under a bridge kept
# Run from the repository: PROBE_DB=IN.odb PROBE_OUT=OUT.odb PROBE_VARIANT=... \
#   openroad -no_init -exit runs/probes/supply_variant.tcl
source flow/settings.tcl
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set bridge_height [ord::microns_to_dbu $macro_bridge_width]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc macro_at {x y} {
  set index 0
  foreach box $::boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $index
    }
    incr index
  }
  return -1
}
proc shape_via {shape} {
  set via [$shape getBlockVia]
  if {$via eq "NULL"} {
    set via [$shape getTechVia]
  }
  return $via
}

set removed 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$::env(PROBE_VARIANT) eq "no_bridges"} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          if {[[shape_via $shape] getName] eq "bridge_via6_7"} {
            odb::dbSBox_destroy $shape
            incr removed
          }
        } elseif {[[$shape getTechLayer] getName] eq "M6" && [$shape yMax] - [$shape yMin] == $bridge_height} {
          odb::dbSBox_destroy $shape
          incr removed
        }
      }
    }
  } elseif {$::env(PROBE_VARIANT) eq "half_stacks"} {
    # the rows of M4-to-M5 cuts over each macro, every other one dropped
    set rows {}
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] || [[[shape_via $shape] getBottomLayer] getName] ne "M4"} continue
        lassign [$shape getViaXY] x y
        set macro [macro_at $x $y]
        if {$macro >= 0} {
          dict set rows $macro $y 1
        }
      }
    }
    set drop {}
    dict for {macro ys} $rows {
      set ys [lsort -integer [dict keys $ys]]
      for {set index 1} {$index < [llength $ys]} {incr index 2} {
        dict set drop $macro [lindex $ys $index] 1
      }
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set macro [macro_at $x $y]
        if {$macro < 0 || ![dict exists $drop $macro $y]} continue
        if {[$shape isVia]} {
          set via [shape_via $shape]
          if {[$via getName] eq "bridge_via6_7" || [[$via getBottomLayer] getName] ni {M4 M5 M6}} continue
        } elseif {[[$shape getTechLayer] getName] ni {M5 M6} || [$shape getDX] > 1000 || [$shape getDY] > 1000} {
          continue
        }
        odb::dbSBox_destroy $shape
        incr removed
      }
    }
  } else {
    error "supply_variant: PROBE_VARIANT is no_bridges or half_stacks"
  }
}
puts "supply_variant: $::env(PROBE_VARIANT), $removed shapes removed"
write_db $::env(PROBE_OUT)
