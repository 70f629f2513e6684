// ====================================================================
// hfe_gate_tb.sv    Root clock gates against unit activity
// ====================================================================

`timescale 1ns/1ps

module hfe_gate_tb;

  // The sign-off bench may not look inside the engine, so these checks
  // wrap it from outside and run on the RTL only (tb/gate_check.sh).
  hfe_tb bench ();

  // ------------------------------------------------------------------
  // Units and window
  // ------------------------------------------------------------------

  localparam int INGRESS = 0;
  localparam int ACCUM   = 1;
  localparam int GRID    = 2;
  localparam int TRACKER = 3;
  localparam int UNFOLD  = 4;
  localparam int UNITS   = 5;

  // A unit counts as idle once its quiet conditions have held for this
  // many cycles. The enable register and the gate latch take two, and
  // the rest covers work that drains inside a unit without showing at
  // its boundary (buffered flits, write buffers, event pulses).
  localparam int QUIET_CYCLES = 32;

  localparam logic [1:0] PHASE_FOLD   = 2'd1;
  localparam logic [1:0] PHASE_UNFOLD = 2'd3;

  string       unit_name [UNITS] = '{"ingress", "accum", "grid", "tracker", "unfold"};
  int unsigned pulses    [UNITS];
  int unsigned seen      [UNITS];
  int unsigned quiet     [UNITS];
  bit          shut      [UNITS];
  longint      shut_edges [UNITS];
  bit          forced;
  longint      forced_edges;
  logic [1:0]  last_phase;
  bit          boundary;

  initial begin
    for (int u = 0; u < UNITS; u++) begin
      pulses[u]     = 0;
      seen[u]       = 0;
      quiet[u]      = 0;
      shut[u]       = 1'b0;
      shut_edges[u] = 0;
    end
    forced       = 1'b0;
    forced_edges = 0;
    last_phase   = 2'd0;
    boundary     = 1'b1;
  end

  // ------------------------------------------------------------------
  // Gated edges
  // ------------------------------------------------------------------

  always @(posedge bench.dut.u_clocks.u_gate_ingress.gclk) pulses[INGRESS]++;
  always @(posedge bench.dut.u_clocks.u_gate_accum.gclk)   pulses[ACCUM]++;
  always @(posedge bench.dut.u_clocks.u_gate_grid.gclk)    pulses[GRID]++;
  always @(posedge bench.dut.u_clocks.u_gate_tracker.gclk) pulses[TRACKER]++;
  always @(posedge bench.dut.u_clocks.u_gate_unfold.gclk)  pulses[UNFOLD]++;

  // ------------------------------------------------------------------
  // Checks, mid-cycle
  // ------------------------------------------------------------------

  // Each falling edge judges the rising edge just taken against the
  // decision made half a cycle before it, then samples the cycle for the
  // next one. Every input of the engine is stable at this point.
  always @(negedge bench.clk) begin
    bit               passed;
    bit               moved;
    bit               running;
    bit               ingress_quiet;
    bit               solver_quiet;
    bit               accum_quiet;
    bit               unfold_quiet;
    bit [UNITS-1:0]   now_quiet;

    // edge just taken
    for (int u = 0; u < UNITS; u++) begin
      passed  = pulses[u] != seen[u];
      seen[u] = pulses[u];
      // A core reset asserted since the last check opens every gate
      if (shut[u] && bench.rst_n) begin
        shut_edges[u]++;
        if (passed) begin
          bench.fail($sformatf("%s gate passed an edge after %0d idle cycles",
                               unit_name[u], quiet[u]));
        end
      end
      if (forced && !passed) begin
        bench.fail($sformatf("%s gate held an edge during the core reset", unit_name[u]));
      end
    end
    forced_edges += forced ? 1 : 0;

    // this cycle
    moved         = bench.dut.phase != last_phase;
    last_phase    = bench.dut.phase;
    running       = bench.rst_n && !bench.scan_en && !bench.scan_mode && !moved;
    ingress_quiet = bench.dut.phase != PHASE_FOLD && boundary && !bench.dut.flit_valid
                  && !(bench.net_in_valid && bench.net_in_ready);
    solver_quiet  = !bench.sol_req_valid && !bench.sol_rsp_valid
                  && !bench.dut.sreq_valid && !bench.dut.srsp_valid;
    accum_quiet   = ingress_quiet && solver_quiet && !bench.dut.tok_valid;
    unfold_quiet  = bench.dut.phase != PHASE_UNFOLD && !bench.net_out_valid;

    now_quiet[INGRESS] = ingress_quiet;
    now_quiet[ACCUM]   = accum_quiet;
    now_quiet[GRID]    = accum_quiet && unfold_quiet;
    now_quiet[TRACKER] = accum_quiet && !bench.blk_done_valid;
    now_quiet[UNFOLD]  = unfold_quiet;

    for (int u = 0; u < UNITS; u++) begin
      quiet[u] = (running && now_quiet[u]) ? quiet[u] + 1 : 0;
      shut[u]  = quiet[u] >= QUIET_CYCLES;
    end
    forced = !bench.rst_n && !bench.scan_mode;

    // The parser takes the first flit after a core reset as a header
    if (!bench.rst_n) begin
      boundary = 1'b1;
    end else if (bench.net_in_valid && bench.net_in_ready) begin
      boundary = bench.net_in_last;
    end
  end

  final begin
    $display("GATE closed edges checked: ingress %0d, accum %0d, grid %0d, tracker %0d, unfold %0d; reset edges %0d",
             shut_edges[INGRESS], shut_edges[ACCUM], shut_edges[GRID], shut_edges[TRACKER],
             shut_edges[UNFOLD], forced_edges);
  end

endmodule
