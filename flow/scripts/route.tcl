source flow/scripts/load_corners.tcl
read_db $out/grt.odb
set block [ord::get_db_block]

# decap and filler go in before routing, since decap added later can break spacing to wires
filler_placement $fill_cells
global_connect

# the router crashes in track assignment on the seven-metal technology, whose V9 cut has no via
# between M7 and Pad, so it runs in a session of its own on a copy without both layers, and
# the routed DEF is read back with the full technology
write_def $out/route_in.def
write_guides $out/route_in.guide
exec python3 tools/route_tech.py $tech_lef $out/route_tech.lef
set ::env(DRT_STAGE) route
exec openroad -no_init -no_splash -exit flow/scripts/route_drt.tcl >& $out/logs/route_drt.log
exec openroad -no_init -no_splash -exit flow/scripts/route_back.tcl >& $out/logs/route_back.log
