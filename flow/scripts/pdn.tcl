add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer $rail_layer -width 0.018 -followpins

# M7 straps, VDD and VSS half a pitch apart and centred on M7 tracks, where pdngen
# measures a strap's offset to its centre
set m7_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M7]] getGridX]
set m7_target [expr {$core_lx + $strap_pitch(M7) / 4}]
set m7_centre ""
foreach track $m7_tracks {
  set centre [microns $track]
  if {$m7_centre eq "" || abs($centre - $m7_target) < abs($m7_centre - $m7_target)} {
    set m7_centre $centre
  }
}
add_pdn_stripe -grid core -layer M7 -width $strap_width(M7) -pitch $strap_pitch(M7) -starts_with POWER \
  -spacing [expr {$strap_pitch(M7) / 2 - $strap_width(M7)}] -offset [expr {$m7_centre - $core_lx}]

# M6 straps are pairs of minimum-width wires on neighbouring M6 tracks, kept clear of the
# rails, because pdngen stacks to no rail under or right beside an M6 strap, and a wider strap
# between two rails breaks the spacing to their stacks. The pattern of rails and tracks
# repeats every period. Each pair holds one VDD and one VSS wire: their V6 cuts then sit under
# different M7 straps, since two rows of cuts 64 nm apart break the V6 spacing.
set m6_layer [[ord::get_db_tech] findLayer M6]
set m6_tracks [[$block findTrackGrid $m6_layer] getGridY]
set m6_track_pitch [microns [expr {[lindex $m6_tracks 1] - [lindex $m6_tracks 0]}]]
set divisor [expr {round($row_height * 1000)}]
set remainder [expr {round($m6_track_pitch * 1000)}]
while {$remainder} {
  lassign [list $remainder [expr {$divisor % $remainder}]] divisor remainder
}
set m6_period [expr {$row_height * $m6_track_pitch * 1000 / $divisor}]
set eligible {}
foreach track $m6_tracks {
  set centre [microns $track]
  if {$centre < $core_ly || $centre >= $core_ly + $m6_period} continue
  set from_rail [expr {fmod($centre - $core_ly, $row_height)}]
  if {$from_rail >= $m6_rail_clearance && $row_height - $from_rail >= $m6_rail_clearance} {
    lappend eligible $centre
  }
}
set pairs {}
for {set index 0} {$index < [llength $eligible] - 1} {incr index} {
  if {abs([lindex $eligible $index+1] - [lindex $eligible $index] - $m6_track_pitch) < 1e-6} {
    lappend pairs [lrange $eligible $index $index+1]
    incr index
  }
}
for {set index 0} {$index < $m6_strap_pairs_per_period} {incr index} {
  set nets [expr {$index % 2 ? {VSS VDD} : {VDD VSS}}]
  set centre [lindex $pairs [expr {$index * [llength $pairs] / $m6_strap_pairs_per_period}] 0]
  add_pdn_stripe -grid core -layer M6 -width $strap_width(M6) -pitch $m6_period -offset [expr {$centre - $core_ly}] \
    -spacing [expr {$m6_track_pitch - $strap_width(M6)}] -nets $nets
}

# stacks from M7 to the rails, with V6 cuts spread to the deck's spacing; two cuts a level
# keep the stacks' pads on M2 to M5 narrow, since a full-width stack blocks 15 M3 tracks
add_pdn_connect -grid core -layers [list $rail_layer M7] -cut_pitch [list $v6_cut_pitch $v6_cut_pitch] \
  -max_columns $rail_stack_columns
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $v6_cut_pitch $v6_cut_pitch]

# macro supply bars on M4 reach the M7 straps through V4 to V6. An abutted side has no halo,
# and a free side's halo clears room for the M6 bridges below.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  set halo [list $macro_bridge_reach $macro_keepout $macro_bridge_reach $macro_keepout]
  dict set abutted $macro {}
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other_box yMin] != [$box yMin] || [$other_box yMax] != [$box yMax]} continue
    if {[$other_box xMax] == [$box xMin]} {
      lset halo 0 0
      dict lappend abutted $macro left
    }
    if {[$other_box xMin] == [$box xMax]} {
      lset halo 2 0
      dict lappend abutted $macro right
    }
  }
  define_pdn_grid -name [$macro getName] -macro -instances [$macro getName] -voltage_domains CORE -halo $halo
  add_pdn_connect -grid [$macro getName] -layers {M4 M7} -cut_pitch [list $v6_cut_pitch $v6_cut_pitch]
}

pdngen

# The M7 straps over a macro are fed only from their ends, over up to 170 um, unless a feed
# point lies on one of them. M6 bridges over the macro's bars join its straps to the straps
# of the abutted macro, and to the nearest strap within the halo of a free side, so that the
# macro's bars carry the current sideways from the nearest fed strap.
proc stack_rows {net strap low high} {
  set rows {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] || [$shape getBlockVia] eq "NULL" || [[[$shape getBlockVia] getBottomLayer] getName] ne "M6"} continue
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1] && $y > $low && $y < $high} {
        lappend rows $y
      }
    }
  }
  return [lsort -integer -unique $rows]
}

set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
set bridge_width [ord::microns_to_dbu $macro_bridge_width]
set reach [ord::microns_to_dbu $macro_bridge_reach]
set clearance [ord::microns_to_dbu $macro_bridge_clearance]

# one row of seven V6 cuts under an M7 strap, for an M6 shape of the given half height
proc cut_row_via {name half_height} {
  set tech [ord::get_db_tech]
  set via [odb::dbVia_create [ord::get_db_block] $name]
  odb::dbBox_create $via [$tech findLayer M6] -267 [expr {-$half_height}] 267 $half_height
  odb::dbBox_create $via [$tech findLayer M7] -272 -27 272 27
  for {set cut -256} {$cut <= 224} {incr cut 80} {
    odb::dbBox_create $via [$tech findLayer V6] $cut -16 [expr {$cut + 32}] 16
  }
  return $via
}

proc m7_straps {net} {
  set straps {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M7"} {
        lappend straps [list [$shape xMin] [$shape xMax]]
      }
    }
  }
  return [lsort -integer -index 0 $straps]
}

# where a bridge meets a strap without a stack
set bridge_via [cut_row_via bridge_via6_7 48]

set bridges 0
foreach macro $macros {
  set box [$macro getBBox]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps [m7_straps $net]
    set stacked {}
    foreach strap $straps {
      if {[lindex $strap 0] >= [$box xMin] && [lindex $strap 1] <= [$box xMax]
          && [llength [stack_rows $net $strap [$box yMin] [$box yMax]]] > 0} {
        lappend stacked $strap
      }
    }
    if {[llength $stacked] == 0} {
      error "pdn: [$macro getName] has no stacked $net_name strap"
    }

    foreach side {left right} {
      set target ""
      set step $macro_bridge_step(free)
      if {$side eq "left"} {
        set inner [lindex $stacked 0]
        if {"left" in [dict get $abutted $macro]} continue
        foreach strap $straps {
          if {[lindex $strap 0] >= [$box xMin] - $reach + $clearance && [lindex $strap 0] < [lindex $inner 0]} {
            set target $strap
            break
          }
        }
        set span [list [lindex $target 0] [lindex $inner 1]]
      } else {
        set inner [lindex $stacked end]
        if {"right" in [dict get $abutted $macro]} {
          # across the abutment, to the first stacked strap of the neighbour
          set step $macro_bridge_step(abutted)
          foreach other $macros {
            if {[[$other getBBox] xMin] == [$box xMax] && [[$other getBBox] yMin] == [$box yMin]} {
              set neighbour [$other getBBox]
            }
          }
          foreach strap $straps {
            if {[lindex $strap 0] >= [$neighbour xMin] && [lindex $strap 1] <= [$neighbour xMax]
                && [llength [stack_rows $net $strap [$neighbour yMin] [$neighbour yMax]]] > 0} {
              set target $strap
              break
            }
          }
        } else {
          foreach strap [lreverse $straps] {
            if {[lindex $strap 1] <= [$box xMax] + $reach - $clearance && [lindex $strap 1] > [lindex $inner 1]} {
              set target $strap
              break
            }
          }
        }
        set span [list [lindex $inner 0] [lindex $target 1]]
      }
      if {$target eq ""} continue

      set rows [stack_rows $net $inner [$box yMin] [$box yMax]]
      set joined [stack_rows $net $target [$box yMin] [$box yMax]]
      set wire [odb::dbSWire_create $net ROUTED]
      for {set index 0} {$index < [llength $rows]} {incr index $step} {
        set y [lindex $rows $index]
        odb::dbSBox_create $wire $m6 [lindex $span 0] [expr {$y - $bridge_width / 2}] [lindex $span 1] [expr {$y + $bridge_width / 2}] STRIPE
        if {$y ni $joined} {
          odb::dbSBox_create $wire $bridge_via [expr {([lindex $target 0] + [lindex $target 1]) / 2}] $y STRIPE
        }
        incr bridges
      }
    }
  }
}
puts "macro bridges $bridges"

# The core's M6 wires stop short of each macro, so the logic between two macros is fed only
# down its M7 straps from above. Each wire that ends beside a macro runs on over it to the
# macro's first strap of its net, with a row of V6 cuts there, wherever it clears the other
# supply's shapes and the cuts of its own.
proc supply_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getBlockVia]
        if {$via eq "NULL"} {
          set via [$shape getTechVia]
        }
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        foreach box [$via getBoxes] {
          set layer [[$box getTechLayer] getName]
          if {$layer in {M6 V6}} {
            dict lappend shapes [expr {($y + [$box yMin]) / 1000}] \
              [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
      } elseif {[[$shape getTechLayer] getName] eq "M6"} {
        dict lappend shapes [expr {[$shape yMin] / 1000}] [list M6 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# spacing by the spacing table: 32 nm between minimum-width M6 wires, 72 nm beside a wider one
proc clear_of {shapes layer x0 y0 x1 y1 space} {
  for {set bin [expr {($y0 - 200) / 1000 - 1}]} {$bin <= ($y1 + 200) / 1000} {incr bin} {
    if {![dict exists $shapes $bin]} continue
    foreach shape [dict get $shapes $bin] {
      lassign $shape shape_layer sx0 sy0 sx1 sy1
      if {$shape_layer ne $layer} continue
      set gap $space
      if {$layer eq "M6" && min($sx1 - $sx0, $sy1 - $sy0) > 32} {
        set gap 72
      }
      if {$sx0 < $x1 + $gap && $sx1 > $x0 - $gap && $sy0 < $y1 + $gap && $sy1 > $y0 - $gap} {
        return 0
      }
    }
  }
  return 1
}

set wire_via [cut_row_via wire_via6_7 16]

set wire_width [ord::microns_to_dbu $strap_width(M6)]
set wire_reach [ord::microns_to_dbu $macro_wire_reach]
set extensions 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set other_shapes [supply_shapes [$block findNet [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]]]
  set own_shapes [supply_shapes $net]
  set straps [m7_straps $net]
  set wires {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M6" && [$shape getDY] == $wire_width && [$shape getDX] > 2000} {
        lappend wires [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }

  set extension_wire [odb::dbSWire_create $net ROUTED]
  foreach wire $wires {
    lassign $wire x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2}]
    foreach macro $macros {
      set box [$macro getBBox]
      if {$y <= [$box yMin] || $y >= [$box yMax]} continue
      set inside {}
      foreach strap $straps {
        if {[lindex $strap 0] >= [$box xMin] && [lindex $strap 1] <= [$box xMax]} {
          lappend inside $strap
        }
      }
      if {[llength $inside] == 0} continue
      if {$x1 < [$box xMin] && $x1 >= [$box xMin] - $reach - $wire_reach} {
        set strap [lindex $inside 0]
        set span [list $x1 [lindex $strap 1]]
      } elseif {$x0 > [$box xMax] && $x0 <= [$box xMax] + $reach + $wire_reach} {
        set strap [lindex $inside end]
        set span [list [lindex $strap 0] $x0]
      } else {
        continue
      }
      set centre [expr {([lindex $strap 0] + [lindex $strap 1]) / 2}]
      set cut_row [list [expr {$centre - 272}] [expr {$y - 16}] [expr {$centre + 272}] [expr {$y + 16}]]
      if {![clear_of $other_shapes M6 [lindex $span 0] $y0 [lindex $span 1] $y1 32]
          || ![clear_of $other_shapes V6 {*}$cut_row 45] || ![clear_of $own_shapes V6 {*}$cut_row 45]} continue
      odb::dbSBox_create $extension_wire $m6 [lindex $span 0] $y0 [lindex $span 1] $y1 STRIPE
      odb::dbSBox_create $extension_wire $wire_via $centre $y STRIPE
      incr extensions
    }
  }
}
puts "M6 wire extensions $extensions"

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/reports/power_grid_$net.txt
}
