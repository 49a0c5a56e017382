set tech [ord::get_db_tech]

# ports in bus order: base name, then bit
proc ports_of {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  if {![llength $names]} {
    error "pins: no port matches $patterns"
  }
  return [lsort -command compare_ports [lsort -unique $names]]
}
proc compare_ports {a b} {
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> base_a bit_a
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> base_b bit_b
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  return [expr {($bit_a eq "" ? -1 : $bit_a) - ($bit_b eq "" ? -1 : $bit_b)}]
}

# legal tracks of a layer along an edge, clear of supply straps on the same layer
proc free_tracks {layer axis} {
  set layer_object [[ord::get_db_tech] findLayer $layer]
  set grid [[ord::get_db_block] findTrackGrid $layer_object]
  set tracks [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  set busy {}
  foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer_object} continue
        if {$axis eq "y"} {
          set range [list [$box yMin] [$box yMax]]
          set length [expr {[$box xMax] - [$box xMin]}]
        } else {
          set range [list [$box xMin] [$box xMax]]
          set length [expr {[$box yMax] - [$box yMin]}]
        }
        # straps only: the short patches of the via stacks lie inside the core
        if {$length < [ord::microns_to_dbu 10]} continue
        set spacing [$layer_object getSpacing [expr {[lindex $range 1] - [lindex $range 0]}]]
        lappend busy [list {*}$range [expr {$spacing + [$layer_object getWidth] / 2}]]
      }
    }
  }
  set tracks [lsort -integer $tracks]
  foreach range $busy {
    lassign $range low high clearance
    set index [expr {max(0, [lsearch -sorted -integer -bisect $tracks [expr {$low - $clearance}]])}]
    while {$index < [llength $tracks] && [lindex $tracks $index] < $high + $clearance} {
      if {[lindex $tracks $index] > $low - $clearance} {
        set blocked([lindex $tracks $index]) 1
      }
      incr index
    }
  }
  set free {}
  foreach track $tracks {
    if {![info exists blocked($track)]} {
      lappend free [ord::dbu_to_microns $track]
    }
  }
  return $free
}

proc place_group {names edge centre} {
  set layer $::pin_layer($edge)
  set axis [expr {$edge eq "north" ? "x" : "y"}]
  set free [free_tracks $layer $axis]
  set nearest 0
  for {set index 0} {$index < [llength $free]} {incr index} {
    if {abs([lindex $free $index] - $centre) < abs([lindex $free $nearest] - $centre)} {
      set nearest $index
    }
  }
  set step $::pin_track_step
  set first [expr {$nearest - ([llength $names] - 1) * $step / 2}]
  set last [expr {$first + ([llength $names] - 1) * $step}]
  if {$first < 0 || $last >= [llength $free]} {
    error "pins: [llength $names] pins do not fit the $edge edge around $centre"
  }
  set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set die [[ord::get_db_block] getDieArea]
  set index $first
  foreach name $names {
    set position [lindex $free $index]
    switch $edge {
      west {
        place_pin -pin_name $name -layer $layer -location [list 0 $position] -pin_size [list $::pin_length $width] -force_to_die_boundary
      }
      east {
        place_pin -pin_name $name -layer $layer -location [list [ord::dbu_to_microns [$die xMax]] $position] -pin_size [list $::pin_length $width] -force_to_die_boundary
      }
      north {
        place_pin -pin_name $name -layer $layer -location [list $position [ord::dbu_to_microns [$die yMax]]] -pin_size [list $width $::pin_length] -force_to_die_boundary
      }
    }
    incr index $step
  }
}

# QAM on the west edge in the strip between the spreading pairs
place_group [ports_of {qam_*}] west [expr {$lower_y + $wide_height + $spread_strip / 2}]

# DFE on the east edge over the IFFT row, where the output stage sits
place_group [ports_of {dfe_*}] east [expr {($core_ly + $wide_height + $core_uy) / 2}]

# north edge, with the register port between the spreading block and the twiddle pair, the
# core clock, reset and test controls over the twiddle channel and the strobe and scan ports east
set twiddle_west [expr {$twiddle_x - $twiddle_channel / 2 - $twiddle_width}]
set twiddle_east [expr {$twiddle_x + $twiddle_channel / 2 + $twiddle_width}]
place_group [ports_of {reg_clk reg_rst_n csr_*}] north [expr {($spread_east + $twiddle_west) / 2}]
place_group [ports_of {core_clk core_rst_n scan_en test_mode}] north $twiddle_x
place_group [ports_of {sym_strobe scan_in* scan_out*}] north [expr {($twiddle_east + $core_ux) / 2}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: no place for [join $unplaced {, }]"
}
