# =====================================================================
# synth.tcl    ORFS synthesis with inferred clock gates
# =====================================================================

# The stock script runs unchanged. Its flop mapping is wrapped so that
# clock gates are inferred from the load enables first, and registers are
# split into bits.
#
# The solver request capture registers have one coarse gate of their own
# in the RTL. Their load enables come from sol_req_valid through the fill
# logic, too late in the cycle for a gate's enable, so the enables are
# turned into multiplexers before the gates are inferred. The skid fields are found from their outputs and the head
# fields from their enable, since the head's outputs take the names of the
# nets they drive. clockgate skips any module that is not selected whole,
# which rules out a narrower selection.
proc dfflibmap {args} {
  yosys select -set port_capture w:u_solver.skid_* {%ci1:+[Q]} w:u_solver.head_fill {%co1:+[E]} %u
  yosys dffunmap -ce-only @port_capture
  yosys clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
  yosys splitnets
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
