# =====================================================================
# synth.sdc    Clocks of the halo fold and unfold engine for synthesis
# =====================================================================

create_clock -name clk  -period 909   [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
