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

# macro supply bars on M4 reach the M7 straps through V4 to V6
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE \
  -halo [list $macro_keepout $macro_keepout $macro_keepout $macro_keepout]
add_pdn_connect -grid macros -layers {M4 M7} -cut_pitch [list $v6_cut_pitch $v6_cut_pitch]

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/reports/power_grid_$net.txt
}
