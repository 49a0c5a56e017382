source flow/scripts/load_corners.tcl
read_db $out/eco3.odb
set ::clock_tree_built 1
read_sdc flow/sdc/ultx_func.sdc
set block [ord::get_db_block]

global_connect
check_placement -verbose
write_db $out/final.odb
write_def $out/final.def
set physical {}
foreach master [concat [get_lib_cells TAPCELL*] [get_lib_cells DECAP*] [get_lib_cells FILLER*]] {
  lappend physical [get_name $master]
}
write_verilog -remove_cells [lsort -unique $physical] $out/final.v

# extraction drops the router's patches, so it comes after the database is written
# the kit has one set of extraction rules, so the SS and FF parasitics are the same extraction
# Without the vias' resistance the eleventh pass read -218.9 ps here against -363.4 ps in
# sign-off; with it, the same database reads -363.4 ps (routing run record, section Eleventh pass).
source flow/scripts/via_resistance.tcl
set_via_resistance $rc_script
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/final_ss.spef
file copy -force $out/final_ss.spef $out/final_ff.spef
read_spef -corner ss $out/final_ss.spef
read_spef -corner ff $out/final_ff.spef

report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew capacitance input_pin fanout} -digits 1 > $out/reports/final_setup_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -fields {slew capacitance input_pin fanout} -digits 1 > $out/reports/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/final_electrical.txt
report_clock_skew -setup -digits 1 > $out/reports/final_skew.txt

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} continue
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set lines [list \
  "worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, total [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps (SS and FF, extracted)" \
  "worst hold slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps, total [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] ps" \
  "cells [count_cells $block] without taps and fill, utilization [format %.2f [expr {100 * $cell_area / $core_area}]]% with macros and taps"]
write_report final.txt [join $lines \n]
exec -ignorestderr openroad -python -no_init -no_splash tools/layout_image.py $out/final.odb $out/reports/final.png

# feed points of the chip grid for the drop analysis, compared with the committed copy at sign-off
exec -ignorestderr openroad -python -no_init -no_splash tools/feed_points.py $out/final.odb --out $out/power.toml
