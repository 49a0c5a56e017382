source flow/settings.tcl
source build/tech/platform.tcl
set out $::env(FLOW_OUT)
set corner $::env(VIEW_CORNER)
set_thread_count $flow_threads
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
suppress_message STA 1212

# one corner a session, since with several loaded every view gets the slow clock-to-output
foreach lib [concat $libs($corner,L) $libs($corner,SL) $libs($corner,R) $macro_libs] {
  read_liberty $lib
}
read_db $out/final.odb
read_spef $out/final_$corner.spef
set ::clock_tree_built 1
read_sdc flow/sdc/ultx_func.sdc

# the arcs start at the ports, so the SDC's port driver is taken out of them
set_drive 0 [all_inputs]
file mkdir $out/handoff
write_timing_model -library_name ultx_$corner -cell_name ultx $out/handoff/ultx_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/handoff/ultx.lef
}
