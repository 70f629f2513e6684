# =====================================================================
# hfe_shift.sdc    Scan-shift constraints of the engine
# =====================================================================

# ---------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------

set clk_period  10000
set pclk_period 10000

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Shift opens every clock gate and holds the reset synchronizers inactive.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] hfe_common.sdc]

# ---------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------

# Every port gets half a period of its clock, from the mean arrival.
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set apb_side  [at_mean_arrival pclk]
set half_core [expr {$clk_period / 2.0}]
set half_apb  [expr {$pclk_period / 2.0}]

set core_inputs [get_ports {net_in_valid net_in_last net_in_data[*] net_out_ready
                            sol_req_valid sol_req_write sol_req_addr[*] sol_req_data[*] sol_rsp_ready
                            scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                            scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {net_in_ready net_out_valid net_out_last net_out_data[*]
                             sol_req_ready sol_rsp_valid sol_rsp_data[*] blk_done_valid blk_done_id[*]
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                             scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[8]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq scan_out[8]}]

set_input_delay  {*}$core_side -max $half_core $core_inputs
set_input_delay  {*}$core_side -min 0          $core_inputs
set_output_delay {*}$core_side -max $half_core $core_outputs
set_output_delay {*}$core_side -min 0          $core_outputs
set_input_delay  {*}$apb_side  -max $half_apb  $apb_inputs
set_input_delay  {*}$apb_side  -min 0          $apb_inputs
set_output_delay {*}$apb_side  -max $half_apb  $apb_outputs
set_output_delay {*}$apb_side  -min 0          $apb_outputs
