source flow/scripts/load.tcl
read_db $out/floorplan.odb
set block [ord::get_db_block]

# synchronizer flops stay plain, so no chain touches a crossing
set no_scan {}
set handle [open $out/synth_no_scan.txt]
foreach line [split [read $handle] \n] {
  if {[regexp {^[^/]+/(.+)$} [string trim $line] -> name]} {
    dict set no_scan $name 1
  }
}
close $handle

# every plain flop becomes its scan twin, and SDFH has only QN like DFFHQN, so the data path is unchanged
set scan_en_net [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
set unmatched {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive flavour]} {
    if {[regexp {^(DFF|ASYNC)} [$master getName]] && ![dict exists $no_scan [string map {\\ {}} [$inst getName]]]} {
      lappend unmatched "[$inst getName] ([$master getName])"
    }
    continue
  }
  set name [$inst getName]
  if {[dict exists $no_scan [string map {\\ {}} $name]]} {
    incr kept
    continue
  }
  set twin [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    lappend unmatched "$name ([$master getName])"
    continue
  }
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  $inst rename "${name}_plain"
  set scan [odb::dbInst_create $block $twin $name]
  [$scan findITerm D] connect $data
  [$scan findITerm CLK] connect $clock
  if {$output ne "NULL"} {
    [$scan findITerm QN] connect $output
  }
  [$scan findITerm SE] connect $scan_en_net
  # SI follows D until the chains are stitched after global placement
  [$scan findITerm SI] connect $data
  odb::dbInst_destroy $inst
  incr swapped
}
if {[llength $unmatched]} {
  error "scan: flops without a scan twin outside the synchronizers: [join [lrange $unmatched 0 19] {, }]"
}
global_connect

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
write_report scan.txt [join [list \
  "scan flops $swapped, synchronizer flops kept plain $kept" \
  "cell area with taps [format %.1f $cell_area] um2"] \n]
write_db $out/scan.odb
