# ----------------------------------------------------------------------------
# shift.sdc : scan shift mode, times in ps and loads in fF
# ----------------------------------------------------------------------------

# ============================================================================
# Speed grade
# ============================================================================

# The core_clk period in ps is set by the speed grade: 1111 for the 900 MHz
# grade and 1000 for the 1.0 GHz grade. The crossings and raw resets are
# bounded to that period in both modes.
set core_period $::env(CORE_PERIOD)

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk  -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The file is read again once the clock tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Crossings between core_clk and reg_clk
# ============================================================================

# The tester runs both clocks from one source, but the functional crossing
# paths through the register port synchronizers are kept bounded as in
# functional mode, because the two clock trees are not balanced to each other.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks reg_clk]  -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk]  -to [get_clocks core_clk]

# ============================================================================
# Resets
# ============================================================================

set raw_resets [get_ports {core_rst_n reg_rst_n}]

# The raw resets still reach the asynchronous clears of the reset
# synchronizers, so they keep the functional bound and no hold check.
set_max_delay -ignore_clock_latency $core_period -from $raw_resets
set_false_path -hold -from $raw_resets

# ============================================================================
# Test controls
# ============================================================================

# Every scan flip-flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode holds the synchronized resets inactive during the shift.
set_case_analysis 1 [get_ports test_mode]

# ============================================================================
# Drivers and loads
# ============================================================================

set port_driver BUFx2_ASAP7_75t_R

set west_inputs [get_ports {w_req_valid w_req_hdr[*] w_rwd_valid w_rwd_hdr[*] w_rwd_data[*]
                            w_birsp_valid w_birsp_msg[*] w_bisnp_ready}]
set west_outputs [get_ports {w_req_ready w_rwd_ready w_birsp_ready w_bisnp_valid w_bisnp_hdr[*]}]
set east_inputs [get_ports {e_req_credit e_rwd_credit e_bireq_valid e_bireq_msg[*] e_bicmp_ready}]
set east_outputs [get_ports {e_req_valid e_req_hdr[*] e_rwd_valid e_rwd_hdr[*] e_rwd_data[*]
                             e_bireq_ready e_bicmp_valid e_bicmp_msg[*]}]
set register_inputs  [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set register_outputs [get_ports {csr_ack csr_rdata[*]}]
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set reg_scan_inputs   [get_ports {scan_in[7]}]
set reg_scan_outputs  [get_ports {scan_out[7]}]

set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]

# The tester loads every output alike.
set_load 10 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside  [at_mean_arrival reg_clk]

# Scan ports, a quarter of the shift period each way
set_input_delay  {*}$core_outside -max 2500 $core_scan_inputs
set_input_delay  {*}$core_outside -min 0    $core_scan_inputs
set_output_delay {*}$core_outside -max 2500 $core_scan_outputs
set_output_delay {*}$core_outside -min 0    $core_scan_outputs
set_input_delay  {*}$reg_outside  -max 2500 $reg_scan_inputs
set_input_delay  {*}$reg_outside  -min 0    $reg_scan_inputs
set_output_delay {*}$reg_outside  -max 2500 $reg_scan_outputs
set_output_delay {*}$reg_outside  -min 0    $reg_scan_outputs

# West, east and register ports keep their functional budgets, because the
# outputs toggle during the shift and the inputs reach macro and gate pins.
set_input_delay  {*}$core_outside -max 500  $west_inputs
set_input_delay  {*}$core_outside -min 0    $west_inputs
set_output_delay {*}$core_outside -max 500  $west_outputs
set_output_delay {*}$core_outside -min 0    $west_outputs
set_input_delay  {*}$core_outside -max 390  $east_inputs
set_input_delay  {*}$core_outside -min 0    $east_inputs
set_output_delay {*}$core_outside -max 390  $east_outputs
set_output_delay {*}$core_outside -min 0    $east_outputs
set_input_delay  {*}$reg_outside  -max 4000 $register_inputs
set_input_delay  {*}$reg_outside  -min 0    $register_inputs
set_output_delay {*}$reg_outside  -max 4000 $register_outputs
set_output_delay {*}$reg_outside  -min 0    $register_outputs

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have typical views only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]
