# =====================================================================
# synth.tcl    ORFS synthesis with clock gates and kept register names
# =====================================================================

# The stock script runs unchanged. Its flop mapping is wrapped so that
# clock gates are inferred from the load enables first, and every flop
# is named after the bit of the register that it holds.
proc dfflibmap {args} {
  clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
  splitnets
  renames -wire
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
