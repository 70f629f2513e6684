# =====================================================================
# hfe_func.sdc    Functional-mode constraints of the engine
# =====================================================================

# ---------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------

set clk_period  909
set pclk_period 10000

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Scan is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] hfe_common.sdc]

# ---------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set apb_side  [at_mean_arrival pclk]

# Network ingress and egress
set net_inputs  [get_ports {net_in_valid net_in_last net_in_data[*] net_out_ready}]
set net_outputs [get_ports {net_in_ready net_out_valid net_out_last net_out_data[*]}]
set_input_delay  {*}$core_side -max 400 $net_inputs
set_input_delay  {*}$core_side -min 0   $net_inputs
set_output_delay {*}$core_side -max 400 $net_outputs
set_output_delay {*}$core_side -min 0   $net_outputs

# Solver port and block-complete
set solver_inputs  [get_ports {sol_req_valid sol_req_write sol_req_addr[*] sol_req_data[*] sol_rsp_ready}]
set solver_outputs [get_ports {sol_req_ready sol_rsp_valid sol_rsp_data[*] blk_done_valid blk_done_id[*]}]
set_input_delay  {*}$core_side -max 500 $solver_inputs
set_input_delay  {*}$core_side -min 0   $solver_inputs
set_output_delay {*}$core_side -max 500 $solver_outputs
set_output_delay {*}$core_side -min 0   $solver_outputs

# APB, in pclk
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay  {*}$apb_side -max 5000 $apb_inputs
set_input_delay  {*}$apb_side -min 0    $apb_inputs
set_output_delay {*}$apb_side -max 5000 $apb_outputs
set_output_delay {*}$apb_side -min 0    $apb_outputs

# Scan ports, half a period of their chain's clock. Chain 8 is in pclk.
set scan_core_inputs  [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_side -max [expr {$clk_period / 2.0}]  $scan_core_inputs
set_input_delay  {*}$core_side -min 0                           $scan_core_inputs
set_output_delay {*}$core_side -max [expr {$clk_period / 2.0}]  $scan_core_outputs
set_output_delay {*}$core_side -min 0                           $scan_core_outputs
set_input_delay  {*}$apb_side  -max [expr {$pclk_period / 2.0}] [get_ports {scan_in[8]}]
set_input_delay  {*}$apb_side  -min 0                           [get_ports {scan_in[8]}]
set_output_delay {*}$apb_side  -max [expr {$pclk_period / 2.0}] [get_ports {scan_out[8]}]
set_output_delay {*}$apb_side  -min 0                           [get_ports {scan_out[8]}]
