source flow/scripts/load.tcl
read_verilog $out/synth.v
link_design $design_top

set block [ord::get_db_block]
proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# the core is frozen with the RTL; the utilization is reported below and checked in CI
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $site]] ne "NULL"} {
    set row_height [microns [$found getHeight]]
    set site_width [microns [$found getWidth]]
  }
}
foreach {size step} [list $core_width $site_width $core_height $row_height] {
  if {abs($size / $step - round($size / $step)) > 1e-6} {
    error "floorplan: core size $size um is not a multiple of $step um"
  }
}
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $core_margin}]
set die_uy [expr {$core_uy + $core_margin}]
initialize_floorplan -site $site -die_area [list 0 0 $die_ux $die_uy] -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $tracks_script

# macros, found by master and by the bank number in their instance path
proc find_macros {group count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pattern [string map [list GROUP $group] {GROUP(?:\\?\[)?(\d+)}]
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName] -> index]} {
      if {[dict exists $found $index]} {
        error "floorplan: two macros match $group$index"
      }
      dict set found $index $inst
    }
  }
  if {[lsort -integer [dict keys $found]] ne [lsort -integer [lrange {0 1 2 3 4 5 6 7 8 9} 0 [expr {$count - 1}]]]} {
    error "floorplan: expected $group 0 to [expr {$count - 1}], found [dict keys $found]"
  }
  return $found
}
set spread [find_macros spread_bank 4]
set ifft [find_macros ifft_bank 8]
set twiddle [find_macros twiddle 2]
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count != 14} {
  error "floorplan: the netlist has $macro_count macros, the floorplan places 14"
}
# a macro's y is moved up or down to the nearest place where its M4 pins lie on M4 tracks
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set m4_pitch [microns [expr {[lindex $m4_tracks 1] - [lindex $m4_tracks 0]}]]
set m4_first [microns [lindex $m4_tracks 0]]
proc on_track {inst orient y direction} {
  set master [$inst getMaster]
  set pin [lindex [[lindex [[$master findMTerm clk] getMPins] 0] getGeometry] 0]
  set centre [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  if {$orient in {MX R180}} {
    set centre [expr {[microns [$master getHeight]] - $centre}]
  }
  set steps [expr {($y + $centre - $::m4_first) / $::m4_pitch}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$::m4_first + $steps * $::m4_pitch - $centre}]
}

set wide_width [microns [[[dict get $ifft 0] getMaster] getWidth]]
set wide_height [microns [[[dict get $ifft 0] getMaster] getHeight]]
set twiddle_width [microns [[[dict get $twiddle 0] getMaster] getWidth]]
set twiddle_height [microns [[[dict get $twiddle 0] getMaster] getHeight]]

# IFFT row along the south edge, ending at the east edge, with bank j of ping facing bank j
# of pong across a channel. The address and write data pins stand at the channel's mouth and
# the read data pins low in the channel. Turned the other way, the write data pins lay deep in
# the channels, and the paths from the address generator into them were the worst at global route.
set pair_width [expr {2 * $wide_width + $ifft_channel}]
set row_x [expr {$core_ux - 4 * $pair_width}]
foreach bank {0 1 2 3} {
  set x [expr {$row_x + $bank * $pair_width}]
  set west [dict get $ifft $bank]
  set east [dict get $ifft [expr {$bank + 4}]]
  set y [expr {$core_ly + $ifft_band}]
  place_macro -macro_name [$west getName] -location [list $x [on_track $west MY $y up]] -orientation MY -exact
  place_macro -macro_name [$east getName] -location [list [expr {$x + $wide_width + $ifft_channel}] [on_track $east R0 $y up]] -orientation R0 -exact
}

# spreading block at the west edge: two facing pairs, banks 2 and 3 on the south edge and banks
# 0 and 1 on the north edge, with the strip between them holding the QAM pins and leading east to
# the engine. Both pairs turn their read data pins toward the strip and their address pins to
# the die edge. The engine joins the read data of spreading bank b with those of IFFT banks b and
# b + 4 near the mouth of IFFT channel b, and read pins low on the south pair sent those buses
# east over the IFFT row, where M6 is the only horizontal layer.
set spread_pair_width [expr {2 * $wide_width + $spread_channel}]
set spread_east [expr {$core_lx + $spread_pair_width}]
set lower_y [on_track [dict get $spread 2] R180 $core_ly up]
set upper_y [on_track [dict get $spread 0] MY [expr {$core_uy - $wide_height}] down]
set spread_strip [expr {$upper_y - $lower_y - $wide_height}]
if {$spread_strip < $spread_strip_min} {
  error "floorplan: the strip between the spreading pairs is [format %.2f $spread_strip] um, below $spread_strip_min"
}
if {$spread_east + $spread_clearance > $row_x} {
  error "floorplan: the spreading block reaches [format %.2f $spread_east] um, within $spread_clearance um of the IFFT row"
}
place_macro -macro_name [[dict get $spread 2] getName] -location [list $core_lx $lower_y] -orientation R180 -exact
place_macro -macro_name [[dict get $spread 3] getName] -location [list [expr {$spread_east - $wide_width}] $lower_y] -orientation MX -exact
place_macro -macro_name [[dict get $spread 0] getName] -location [list $core_lx $upper_y] -orientation MY -exact
place_macro -macro_name [[dict get $spread 1] getName] -location [list [expr {$spread_east - $wide_width}] $upper_y] -orientation R0 -exact

# twiddle pair at the north edge over the middle of the IFFT row, address pins down
set twiddle_x [expr {$row_x + 2 * $pair_width}]
set twiddle_y [on_track [dict get $twiddle 0] R180 [expr {$core_uy - $twiddle_height}] down]
place_macro -macro_name [[dict get $twiddle 0] getName] -location [list [expr {$twiddle_x - $twiddle_channel / 2 - $twiddle_width}] $twiddle_y] -orientation R180 -exact
place_macro -macro_name [[dict get $twiddle 1] getName] -location [list [expr {$twiddle_x + $twiddle_channel / 2}] $twiddle_y] -orientation MX -exact

# the rows in the band under the IFFT row end one keep-out short of the row's west end, so no
# cell stands there and the band's tracks on every layer stay open to the nets that cross the row
set band_top [expr {$core_ly + $ifft_band}]
set band_end [expr {$row_x - $macro_keepout}]
set band_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMin]] >= $band_top - 1e-6} continue
  set name [$row getName]
  set site_master [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {int(floor(([ord::microns_to_dbu $band_end] - [lindex $origin 0]) / $spacing))}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site_master [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $spacing
  incr band_rows
}
if {$band_rows != round($ifft_band / $row_height)} {
  error "floorplan: $band_rows rows cut under the IFFT row, expected [expr {round($ifft_band / $row_height)}]"
}

# rows stop one keep-out short of every macro edge, which leaves 14 um of rows in a 16 um channel
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_keepout -halo_width_y $macro_keepout

source flow/scripts/pdn.tcl
source flow/scripts/pins.tcl

set rows 0
foreach row [$block getRows] {
  incr rows
}
set lines [list \
  "cell area [format %.1f $cell_area] um2, macro area [format %.1f $macro_area] um2" \
  "core [format %.3f $core_width] x [format %.3f $core_height] um, aspect [format %.3f [expr {$core_width / $core_height}]]" \
  "die [format %.3f $die_ux] x [format %.3f $die_uy] um" \
  "utilization [format %.2f [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]%" \
  "spreading channels $spread_channel um, strip [format %.2f $spread_strip] um, IFFT channels $ifft_channel um, twiddle channel $twiddle_channel um" \
  "spreading block east edge [format %.3f $spread_east] um, IFFT row west edge [format %.3f $row_x] um" \
  "band under the IFFT row [format %.2f $ifft_band] um, $band_rows rows ending at [format %.3f $band_end] um" \
  "rows $rows"]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend lines [format "%-40s %-16s %-5s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
      [microns [$box xMin]] [microns [$box yMin]]]
  }
}
write_report floorplan.txt [join $lines \n]
write_db $out/floorplan.odb
