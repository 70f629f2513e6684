# =====================================================================
# hfe_common.sdc    Derates, port drivers and crossings of both modes
# =====================================================================

# ---------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only, so they get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# ---------------------------------------------------------------------
# Port drivers and loads
# ---------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------

# The reset synchronizers set their outputs as soon as rst_n or presetn
# falls. The timer follows set and clear arcs only when told to, and
# would not see these paths otherwise.
set ::sta_preset_clear_arcs_enabled 1

set core_sync u_clocks.u_sync_core
set apb_sync  u_clocks.u_sync_apb

# rst_n is asserted asynchronously. Every path from it, into both of its
# synchronizers and on through their set arcs into the reset network, is
# bounded to one clk period, with no hold check.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# presetn is asserted asynchronously, bounded in the same way.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Five outputs are held low by the core synchronizer, which sets its
# output as soon as rst_n falls. The output delay counts against the bound.
set forced_by_core [get_ports {net_in_ready sol_req_ready sol_rsp_valid net_out_valid blk_done_valid}]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n] \
    -through [get_pins $core_sync.u_stage2/QN] -to $forced_by_core
set_false_path -hold -from [get_ports rst_n] \
    -through [get_pins $core_sync.u_stage2/QN] -to $forced_by_core

# The APB synchronizer holds pready, pslverr and irq low in the same way
# after presetn falls. Their budget is in pclk, so the bound is a pclk
# period.
set forced_by_apb [get_ports {apb_pready apb_pslverr apb_irq}]
set_max_delay -ignore_clock_latency $pclk_period -from [get_ports presetn] \
    -through [get_pins $apb_sync.u_stage2/QN] -to $forced_by_apb
set_false_path -hold -from [get_ports presetn] \
    -through [get_pins $apb_sync.u_stage2/QN] -to $forced_by_apb

# ---------------------------------------------------------------------
# APB crossings between pclk and clk
# ---------------------------------------------------------------------

# Request level from pclk into its two-flop synchronizer in clk. The
# clocks are asynchronous, so the path is bounded and has no hold check.
set_max_delay -ignore_clock_latency $clk_period -from [get_cells u_regs.req_q*] \
    -to [get_cells u_regs.u_sync_req.meta_q*]
set_false_path -hold -from [get_cells u_regs.req_q*] \
    -to [get_cells u_regs.u_sync_req.meta_q*]

# Address, write flag and write data are held in pclk while the request is
# high and read in clk only once the synchronized request is seen, so any
# clk register may take them. Bounded, with no hold check.
set held_request [get_cells {u_regs.index_q* u_regs.mapped_q* u_regs.write_q* u_regs.wdata_q*}]
set_max_delay -ignore_clock_latency $clk_period -from $held_request -to [get_clocks clk]
set_false_path -hold -from $held_request -to [get_clocks clk]

# Acknowledge level from clk into its synchronizer in pclk.
set_max_delay -ignore_clock_latency $clk_period -from [get_cells u_regs.ack_q*] \
    -to [get_cells u_regs.u_sync_ack.meta_q*]
set_false_path -hold -from [get_cells u_regs.ack_q*] \
    -to [get_cells u_regs.u_sync_ack.meta_q*]

# Read data and error flag are held in clk while the acknowledge is high
# and taken in pclk only after the synchronized acknowledge.
set held_response [get_cells {u_regs.rdata_q* u_regs.error_q*}]
set_max_delay -ignore_clock_latency $clk_period -from $held_response -to [get_clocks pclk]
set_false_path -hold -from $held_response -to [get_clocks pclk]

# Interrupt level from clk into its synchronizer in pclk.
set_max_delay -ignore_clock_latency $clk_period -from [get_cells u_regs.irq_level_q*] \
    -to [get_cells u_regs.u_sync_irq.meta_q*]
set_false_path -hold -from [get_cells u_regs.irq_level_q*] \
    -to [get_cells u_regs.u_sync_irq.meta_q*]
