# every run uses exactly this many threads, so results repeat
set flow_threads 14

# design
set design_top ultx

# synthesis
set synth_flavour L
set synth_delay_ps 700
set synth_driver BUFx2_ASAP7_75t_L
set synth_load_ff 3.9
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DHLx* DLLx*}
set synth_no_scan {ultx_sync ultx_reset_sync}

# floorplan
set site asap7sc7p5t
# the outline frozen with the RTL (derived in the physical chapter), and the targets that it
# was derived from, which the floorplan check holds it to
set core_utilization 0.52
set core_aspect 1.5
set core_width 302.130
set core_height 201.420
set core_margin 2.16
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set ifft_channel 16.0
# a band without rows under the IFFT row, open on every layer to the nets that cross the row
set ifft_band 8.64
set spread_channel 16.0
set spread_strip_min 30.0
set spread_clearance 20.0
set twiddle_channel 16.0
set macro_keepout 1.0

# pins
set pin_layer(west) M6
set pin_layer(east) M4
set pin_layer(north) M5
set pin_track_step 4
set pin_length 0.4

# power grid
set rail_layer M1
set strap_width(M6) 0.032
set strap_width(M7) 0.544
set m6_strap_pairs_per_period 8
set m6_rail_clearance 0.08
set strap_pitch(M7) 5.12
set strap_share_limit(M6) 0.20
set strap_share_limit(M7) 0.30
set v6_cut_pitch 0.08
set rail_stack_columns 2
set macro_bridge_width 0.288
set macro_bridge_reach 1.2
set macro_bridge_clearance 0.1
set macro_bridge_step(abutted) 4
set macro_bridge_step(free) 4
set macro_wire_reach 6.0

# routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# scan
set scan_chains(core_clk) 8
set scan_chains(reg_clk) 1
set scan_band 10.0

# placement
set place_density 0.62
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHLx* DLLx* ICG* *_ASAP7_75t_R}
set setup_slack_margin_ps 10
set slvt_share_limit 0.25
set congestion_iterations 5
# the engine's capture registers stand in blocks above the IFFT row before global placement:
# bank b's read words centred on IFFT channel b, the extra word and the output samples centred
# between pairs 1 and 2, all a gap above the row, in columns of a fixed pitch and rows of four
# placement rows
set capture_gap 2.0
set capture_columns 12
set capture_pitch 2.0
set capture_row_step 1.08

# clock tree
set clock_rc_layer M5
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size 20
set cts_cluster_diameter 40
# a gate is cloned by region where its registers spread wider than this
set gate_max_span 80.0
set gate_clone_min_registers 200
set sram_clock_buffer BUFx4_ASAP7_75t_L
set branch_min_registers 100
set balance_ports {qam_* dfe_* sym_strobe}
set branch_tolerance_ps 15
set branch_target_ps 5
set branch_samples 20
set branch_max_buffers 24
set branch_buffer BUFx2_ASAP7_75t_L
set hold_slack_margin_ps 10

# global route
set port_buffer BUFx4_ASAP7_75t_L
# the placement's congestion is horizontal, in the channels beside the spreading block and
# the IFFT row, where M4 is blocked over the macros, so the horizontal layers keep more capacity
set layer_adjustments {M2 0.3 M3 0.25 M4 0.15 M5 0.25 M6 0.15 M7 0.25}
set route_congestion_iterations 30
# share of nets, by setup slack, that the first global route takes first and lays on the layers
# of least resistance: on the thirteenth pass's clock-tree database it read -23.7 ps and -2.7 ns
# before repair, against -224.6 ps and -82.3 ns without (routing run record, section Sixteenth
# pass)
set route_critical_nets_percentage 10
set route_resistance_aware 1

# detailed route
# the first full route fell from 78,106 violations to 147 in 11 iterations and then stalled, with
# one iteration past an hour on a single worker, so what is left is read from the markers instead
set route_end_iteration 10
# every flavour, since the filler of a gap takes its neighbours' implant
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
set rcx_rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# engineering change
set eco_setup_margin_ps 5
# The tenth pass's whole reroute took three SRAM write-data endpoints at FF to -8.1 ps past this
# margin. A margin of 15 ps put 2,764 endpoints under it and 2,354 hold buffers into the design,
# against 278 and 169, so the margin stays.
set eco_hold_margin_ps 5
# the ECO's detailed route starts from a global route of the whole design, as the route stage does
set eco_route_end_iteration 10
# share of nets, by setup slack, that the ECO's global routes take first, and there lay on the
# layers of least resistance. Alone, 10% gave -650.6 ps and -53.9 ns on global-route parasitics
# of the tenth pass's routed database, against -436.2 ps and -60.2 ns with none (routing run
# record, section Eleventh pass). With the layers weighed by resistance, the same share took the
# thirteenth pass's clock-tree database from -224.6 ps and -82.3 ns to -23.7 ps and -2.7 ns at
# global route, with 630 slew misses against 1,146, M6 and M7 demand up by a quarter and a half,
# and no overflow (routing run record, section Sixteenth pass).
set eco_critical_nets_percentage 10
set eco_resistance_aware 1
# layer adjustments of the ECO's global routes. With the layers weighed by resistance the route
# stage's global route put 30.5% of M6's capacity in use against 24.5%, and its detailed route
# stood at 991 violations after five iterations, 806 of them on M6 and 488 against a supply
# strap, south of the IFFT row (routing run record, section Sixteenth pass). The detailed router
# thus finds fewer free M6 tracks beside the thin straps than the global router counts, so M6
# gives up about the straps' share of the layer (17%) more.
set eco_layer_adjustments {M2 0.3 M3 0.25 M4 0.15 M5 0.25 M6 0.32 M7 0.25}
# whether the clock nets keep their wires through the ECO's reroute; the global route with the
# layers weighed by resistance stopped while they did (flow/scripts/eco.tcl)
set eco_keep_clock_wires 0
# second engineering change round
# times that its detailed route runs again after DRT-1231, a pin without an access point
set eco2_route_retries 8
# engineering change trim and retries
# hold slack, in ps, that a hold buffer on a path that misses setup must leave at FF, once its
# own delay is taken off, before the ECO removes it; the ECO's own hold margin plus 5 ps for the
# wire that the joined net gains or loses when it is routed again
set eco_hold_trim_margin_ps 10
# times that the ECO's detailed route runs again after DRT-1231, as in the second round
set eco_route_retries 8
