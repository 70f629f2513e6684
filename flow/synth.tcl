# =====================================================================
# synth.tcl    ORFS synthesis with clock gates and kept register names
# =====================================================================

# The stock script runs unchanged. Its flop mapping is wrapped so that
# clock gates are inferred from the load enables first, and every flop
# is named after the bit of the register that it holds.
#
# The net_in and solver request capture registers stay on the ungated
# branch. Their load enables come from the ports, too late in the cycle
# for a gate's enable.
proc dfflibmap {args} {
  select -set port_capture w:u_ingress.in_data_q w:u_ingress.in_last_q w:u_solver.sreq_* w:u_solver.skid_* {%ci1:+[Q]}
  clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS) @port_capture %n
  splitnets
  renames -wire
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
