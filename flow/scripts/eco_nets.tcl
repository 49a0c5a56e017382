# Procedures that the engineering-change rounds share: the cells' state before a repair, the
# legalisation of what the repair changed, the nets that a repair or a router's markers touch,
# and guides for the nets that lose their wires.

# A flavour swap (L, SL or R of one cell) keeps the footprint and the pins, so it counts as no
# change in the legalisation and the reports.
proc footprint {master} {
  return [regsub {_ASAP7_75t_(L|SL|R)$} [$master getName] {}]
}

# location, footprint and orientation of every cell, by name
proc cell_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [$inst getLocation] [footprint [$inst getMaster]] [$inst getOrient]]
  }
  return $state
}

# Legalises new and resized cells while every other cell stays where it is, then places the
# fillers. Cells that an earlier repair left off the site grid are legalised too: the
# global-route repair of the sixth pass left five buffers so, and they shorted their neighbours
# on M1. Returns the names of those cells.
proc legalize_changed {block before fill_cells} {
  set rows {}
  foreach row [$block getRows] {
    dict set rows [lindex [$row getOrigin] 1] [list [lindex [$row getOrigin] 0] [[$row getSite] getWidth]]
  }
  set off_grid {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [footprint [$inst getMaster]]} continue
    if {![[$inst getMaster] isBlock]} {
      lassign [$inst getLocation] x y
      if {![dict exists $rows $y] || ($x - [lindex [dict get $rows $y] 0]) % [lindex [dict get $rows $y] 1] != 0} {
        lappend off_grid $name
        continue
      }
    }
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  filler_placement $fill_cells
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP}} {
      $inst setPlacementStatus PLACED
    }
  }
  return $off_grid
}

# The signal and clock nets on each cell that is new, moved or resized since `before`.
# Returns a dict: nets (name to net), added and changed (counts of cells).
proc changed_cell_nets {block before} {
  set nets {}
  set added 0
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {[dict exists $before $name]} {
      if {[dict get $before $name] eq [list [$inst getLocation] [footprint [$inst getMaster]] [$inst getOrient]]} continue
      incr changed
    } else {
      incr added
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict create nets $nets added $added changed $changed]
}

# the pins of every signal and clock net, by net name
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# The nets whose pins differ from those recorded in `before` by net_pins, and the new nets. A
# removed buffer joins two nets into one that keeps the name of one of them and no changed cell.
# Returns a dict, name to net.
proc changed_pin_nets {block before} {
  set nets {}
  dict for {name pins} [net_pins $block] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      dict set nets $name [$block findNet $name]
    }
  }
  return $nets
}

# The nets on the markers of a detailed route's report. With signal_first set, a marker between
# a signal net and a clock net gives the signal net alone, so that the clock keeps its wire. A
# missing report gives none, since the router writes none when no violation is left. Returns a
# dict, name to net.
proc marker_nets {block report stage signal_first} {
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set handle [open $report]
  set lines [split [read $handle] \n]
  close $handle
  foreach line $lines {
    if {![regexp {srcs:(.*)} $line -> sources]} continue
    set signal {}
    set clock {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "$stage: a marker of [file tail $report] names net $name, which is not in the database"
      }
      if {[$net getSigType] in {POWER GROUND}} continue
      if {$signal_first && [$net getSigType] eq "CLOCK"} {
        lappend clock $net
      } else {
        lappend signal $net
      }
    }
    if {![llength $signal]} {
      set signal $clock
    }
    foreach net $signal {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

# takes up the wires of the nets in a dict, name to net; returns how many had one
proc take_up_wires {nets} {
  set count 0
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# A global route of the whole design with the given layer adjustments, which gives a guide to
# every net without a wire; the router skips a net that has one. Returns the congested cells and
# the total overflow that its report lists; the router writes the report only where overflow is
# left.
proc guide_unrouted {block stage adjustments report} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  foreach {layer adjustment} $adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  file delete $report
  global_route -congestion_iterations $::route_congestion_iterations -allow_congestion \
    -congestion_report_file $report
  set congested 0
  set overflow 0
  if {[file exists $report]} {
    set handle [open $report]
    foreach line [split [read $handle] \n] {
      if {[regexp {overflow:(\d+)} $line -> excess]} {
        incr congested
        incr overflow $excess
      }
    }
    close $handle
  }
  set unguided 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL" && [llength [$net getGuides]] == 0} {
      incr unguided
    }
  }
  if {$unguided} {
    error "$stage: $unguided signal nets have neither a wire nor a guide after the global route"
  }
  return [list $congested $overflow]
}

# Gives each named net without a wire the guides that an earlier route wrote for it, where
# those guides still reach every pin of the net (a pin may stand over a gcell's edge, so a
# pin's box need only meet a guide's). A net whose pins moved out of
# them, or that the earlier route did not have, keeps the guides that it has. Returns the names
# of the nets whose guides were replaced.
proc restore_guides {block guide_file names} {
  set wanted {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL"} continue
    dict set wanted $name $net
  }
  # the guide file: a net's name, a line "(", one line "x1 y1 x2 y2 layer" a box, a line ")"
  set boxes {}
  set handle [open $guide_file]
  set current ""
  set inside 0
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line eq "("} {
      set inside 1
    } elseif {$line eq ")"} {
      set inside 0
      set current ""
    } elseif {!$inside} {
      set current $line
    } elseif {[dict exists $wanted $current]} {
      if {[llength $line] != 5 || ![string is integer -strict [lindex $line 0]]} {
        close $handle
        error "restore_guides: unparsed line in $guide_file for net $current: $line"
      }
      dict lappend boxes $current $line
    }
  }
  close $handle
  set tech [[ord::get_db] getTech]
  set restored {}
  dict for {name net} $wanted {
    if {![dict exists $boxes $name]} continue
    set net_boxes [dict get $boxes $name]
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getBBox]
    }
    set covered 1
    foreach pin $pins {
      set inside 0
      foreach box $net_boxes {
        lassign $box x1 y1 x2 y2
        if {[$pin xMin] <= $x2 && [$pin xMax] >= $x1 && [$pin yMin] <= $y2 && [$pin yMax] >= $y1} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        set covered 0
        break
      }
    }
    if {!$covered} continue
    $net clearGuides
    foreach box $net_boxes {
      lassign $box x1 y1 x2 y2 layer_name
      set layer [$tech findLayer $layer_name]
      if {$layer eq "NULL"} {
        error "restore_guides: layer $layer_name of net $name is not in the technology"
      }
      odb::dbGuide_create $net $layer $layer [odb::new_Rect $x1 $y1 $x2 $y2] 0
    }
    lappend restored $name
  }
  return $restored
}
