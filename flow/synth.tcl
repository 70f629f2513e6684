# =====================================================================
# synth.tcl    ORFS synthesis with inferred clock gates
# =====================================================================

# The stock script runs unchanged. Its flop mapping is wrapped so that
# clock gates are inferred from the load enables first, and registers are
# split into bits.
#
# The net_in and solver request capture registers stay on the ungated
# branch. Their load enables come from the ports, too late in the cycle
# for a gate's enable, so the enables are turned into multiplexers before
# the gates are inferred. clockgate skips any module that is not selected
# whole, which rules out a narrower selection.
proc dfflibmap {args} {
  yosys select -set port_capture w:u_ingress.in_data_q w:u_ingress.in_last_q w:u_solver.sreq_* w:u_solver.head_* w:u_solver.skid_* {%ci1:+[Q]}
  yosys dffunmap -ce-only @port_capture
  yosys clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
  yosys splitnets
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
