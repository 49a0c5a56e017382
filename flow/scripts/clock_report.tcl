source flow/scripts/load_corners.tcl
read_db $out/final.odb
read_spef -corner ss $out/final_ss.spef
read_spef -corner ff $out/final_ff.spef
set ::clock_tree_built 1
read_sdc flow/sdc/ultx_func.sdc
source tools/check_clock.tcl
