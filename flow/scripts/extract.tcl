source flow/settings.tcl
source build/tech/platform.tcl
set out $::env(FLOW_OUT)
set_thread_count $flow_threads
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(EXTRACT_DB)
# The start database already holds the vias' resistance, since the ECO writes it after reading
# the kit's RC script; it is set here so that the extraction does not rest on that order.
source flow/scripts/via_resistance.tcl
set_via_resistance $rc_script
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/eco_before.spef
