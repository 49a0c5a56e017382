# units: ps and fF

# clocks
set core_period 5000
set reg_period 5000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
# shift mode holds the scan enable on
set_case_analysis 1 [get_ports scan_en]
# test_mode is left free, since held at 1 on the clock gates' test enable it stops the clock of every
# register behind a gate in the timer. Both inputs of the reset bypass are timed then.

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM views are typical only, so their delays carry 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# functional ports keep their functional shares of the slower clocks
# QAM input, 45% of core_clk
set qam_inputs [get_ports {qam_valid qam_last qam_i[*] qam_q[*]}]
set_input_delay {*}$core_outside -max [expr {0.45 * $core_period}] $qam_inputs
set_input_delay {*}$core_outside -min 0 $qam_inputs
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] [get_ports qam_ready]
set_output_delay {*}$core_outside -min 0 [get_ports qam_ready]

# DFE output, 65% of core_clk
set dfe_outputs [get_ports {dfe_valid dfe_first dfe_i[*] dfe_q[*]}]
set_output_delay {*}$core_outside -max [expr {0.65 * $core_period}] $dfe_outputs
set_output_delay {*}$core_outside -min 0 $dfe_outputs
set_input_delay {*}$core_outside -max [expr {0.65 * $core_period}] [get_ports dfe_ready]
set_input_delay {*}$core_outside -min 0 [get_ports dfe_ready]

# symbol strobe, 50% of core_clk
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports sym_strobe]
set_input_delay {*}$core_outside -min 0 [get_ports sym_strobe]

# register port, 40% of reg_clk
set csr_inputs [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set csr_outputs [get_ports {csr_rdata[*] csr_ack}]
set_input_delay {*}$reg_outside -max [expr {0.40 * $reg_period}] $csr_inputs
set_input_delay {*}$reg_outside -min 0 $csr_inputs
set_output_delay {*}$reg_outside -max [expr {0.40 * $reg_period}] $csr_outputs
set_output_delay {*}$reg_outside -min 0 $csr_outputs

# scan ports, chains 0 to 7 on core_clk and chain 8 on reg_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$reg_outside -max [expr {0.50 * $reg_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$reg_outside -max [expr {0.50 * $reg_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[8]}]

# test mode
# test_mode is static through a shift and reaches both domains. The input delay gives the pin a
# start, so that one period bounds it.
set_input_delay 0 -clock core_clk [get_ports test_mode]
set_max_delay $core_period -ignore_clock_latency -from [get_ports test_mode]
# test_mode is static, so it has no hold check
set_false_path -hold -from [get_ports test_mode]

# resets
# test mode takes core_rst_n straight from the pin to every core register: one period bounds it
# the input delay gives the pin a start, so that the bound below times it
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n is asynchronous, so it has no hold check
set_false_path -hold -from [get_ports core_rst_n]
# test mode takes reg_rst_n straight from the pin to every register port register: one period bounds it
# the input delay gives the pin a start, so that the bound below times it
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
set_max_delay $reg_period -ignore_clock_latency -from [get_ports reg_rst_n]
# reg_rst_n is asynchronous, so it has no hold check
set_false_path -hold -from [get_ports reg_rst_n]

# register bridge between the asynchronous clocks
# the shift clocks are asynchronous like the functional ones and no chain crosses between them,
# so one period bounds the bridge's paths from reg_clk
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# one period bounds the bridge's paths from core_clk
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
