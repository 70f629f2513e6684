// ====================================================================
// hfe_solver.sv    Solver request capture and response queue
// ====================================================================

module hfe_solver (
  input  logic         clk,
  input  logic         rst_core_n,
  input  logic         scan_en,
  input  logic [1:0]   phase,
  input  logic         unfold_busy,

  input  logic         sol_req_valid,
  output logic         sol_req_ready,
  input  logic         sol_req_write,
  input  logic [9:0]   sol_req_addr,
  input  logic [255:0] sol_req_data,
  output logic         sol_rsp_valid,
  input  logic         sol_rsp_ready,
  output logic [255:0] sol_rsp_data,

  output logic         sreq_valid,
  input  logic         sreq_ready,
  output logic         sreq_write,
  output logic [9:0]   sreq_addr,
  output logic [255:0] sreq_data,
  input  logic         srsp_valid,
  input  logic [255:0] srsp_data,

  output logic         err_solver_write,
  output logic         busy
);

  localparam logic [1:0] PHASE_FOLD   = 2'd1;
  localparam logic [1:0] PHASE_UNFOLD = 2'd3;

  // Response entries, counting the output register
  localparam int RSP_DEPTH = 4;

  // ------------------------------------------------------------------
  // Port acceptance
  // ------------------------------------------------------------------

  logic ready_q;
  logic accept;
  logic drop;

  assign accept = sol_req_valid & ready_q;
  assign drop   = accept & sol_req_write & (phase == PHASE_FOLD);

  // ------------------------------------------------------------------
  // Head and skid registers
  // ------------------------------------------------------------------

  logic         head_valid_q;
  logic         head_write_q;
  logic [9:0]   head_addr_q;
  logic [255:0] head_data_q;
  logic         skid_valid_q;
  logic         skid_write_q;
  logic [9:0]   skid_addr_q;
  logic [255:0] skid_data_q;
  logic         head_free;
  logic         head_fill;
  logic         skid_fill;

  assign head_free = ~head_valid_q | sreq_ready;
  assign head_fill = head_free & (skid_valid_q | sol_req_valid);
  assign skid_fill = ~skid_valid_q & sol_req_valid;

  // Capture clock, open while a request is offered or the skid register
  // is full, which covers both fields' loads. The fields' own enables
  // come from sol_req_valid through the fill logic, too late for a gate
  // of their own, so they stay multiplexers behind this gate.
  logic capture_open;
  logic clk_capture;

  assign capture_open = sol_req_valid | skid_valid_q;

  hfe_clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (capture_open),
    .test_enable (scan_en),
    .gclk        (clk_capture)
  );

  // The request fields load whenever their register is free and a request
  // is offered, taken or not, and are read only while the matching valid
  // bit is set.
  always_ff @(posedge clk_capture) begin
    if (head_fill) begin
      head_write_q <= skid_valid_q ? skid_write_q : sol_req_write;
      head_addr_q  <= skid_valid_q ? skid_addr_q  : sol_req_addr;
      head_data_q  <= skid_valid_q ? skid_data_q  : sol_req_data;
    end
  end

  always_ff @(posedge clk_capture) begin
    if (skid_fill) begin
      skid_write_q <= sol_req_write;
      skid_addr_q  <= sol_req_addr;
      skid_data_q  <= sol_req_data;
    end
  end

  assign sreq_valid = head_valid_q;
  assign sreq_write = head_write_q;
  assign sreq_addr  = head_addr_q;
  assign sreq_data  = head_data_q;

  // ------------------------------------------------------------------
  // Read credits and port ready
  // ------------------------------------------------------------------

  // A read is owed from acceptance until its response leaves the port.
  // At most RSP_DEPTH reads are owed, so a response, which cannot be
  // stalled, always finds a free entry.
  //
  // sol_req_valid, sol_req_write and sol_rsp_ready come late in the
  // cycle. The next values of ready_q, owed_q, skid_valid_q and
  // head_valid_q are worked out from registers alone for each case of
  // these ports (nothing offered, a write offered or a read offered, each
  // with sol_rsp_ready low and high), and the ports then select among
  // them in kit cells.
  // Written as logic, the selection was rebuilt by synthesis into up to
  // nine levels behind sol_req_valid.
  logic [2:0] owed_q;
  logic       rsp_valid_q;
  logic       write_kept;
  logic       ready_open;
  logic       next_skid_idle;
  logic       next_skid_write;
  logic       next_skid_read;
  logic       next_head_idle;
  logic       next_head_write;
  logic       next_head_read;
  logic [2:0] next_owed_idle  [2];
  logic [2:0] next_owed_read  [2];
  logic [1:0] next_ready_idle;
  logic [1:0] next_ready_write;
  logic [1:0] next_ready_read;

  // Values for each case, the second index being sol_rsp_ready. They are
  // cleared while rst_core_n is low: the reset cannot follow the kit
  // cells without a further level.
  assign write_kept = ready_q & (phase != PHASE_FOLD);
  assign ready_open = rst_core_n & (phase != PHASE_UNFOLD) & ~unfold_busy;

  assign next_skid_idle  = rst_core_n & ~head_free & skid_valid_q;
  assign next_skid_write = rst_core_n & ~head_free & (skid_valid_q | write_kept);
  assign next_skid_read  = rst_core_n & ~head_free & (skid_valid_q | ready_q);

  assign next_head_idle  = rst_core_n & ((head_valid_q & ~head_free) | (head_free & skid_valid_q));
  assign next_head_write = rst_core_n & ((head_valid_q & ~head_free) | (head_free & (skid_valid_q | write_kept)));
  assign next_head_read  = rst_core_n & ((head_valid_q & ~head_free) | (head_free & (skid_valid_q | ready_q)));

  assign next_owed_idle[0] = owed_q & {3{rst_core_n}};
  assign next_owed_idle[1] = (owed_q - {2'b00, rsp_valid_q}) & {3{rst_core_n}};
  assign next_owed_read[0] = (owed_q + {2'b00, ready_q}) & {3{rst_core_n}};
  assign next_owed_read[1] = (owed_q + {2'b00, ready_q} - {2'b00, rsp_valid_q}) & {3{rst_core_n}};

  assign next_ready_idle[0]  = ready_open & ~next_skid_idle  & (next_owed_idle[0] < 3'(RSP_DEPTH));
  assign next_ready_idle[1]  = ready_open & ~next_skid_idle  & (next_owed_idle[1] < 3'(RSP_DEPTH));
  assign next_ready_write[0] = ready_open & ~next_skid_write & (next_owed_idle[0] < 3'(RSP_DEPTH));
  assign next_ready_write[1] = ready_open & ~next_skid_write & (next_owed_idle[1] < 3'(RSP_DEPTH));
  assign next_ready_read[0]  = ready_open & ~next_skid_read  & (next_owed_read[0] < 3'(RSP_DEPTH));
  assign next_ready_read[1]  = ready_open & ~next_skid_read  & (next_owed_read[1] < 3'(RSP_DEPTH));

  // Selection by the ports
  logic       valid_n;
  logic       write_n;
  logic       rsp_ready_n;
  logic       ready_if_idle;
  logic       ready_if_write;
  logic       ready_if_read;
  logic       ready_d;
  logic [2:0] owed_if_idle;
  logic [2:0] owed_if_read;
  logic [2:0] owed_d;
  logic       skid_valid_d;
  logic       head_valid_d;

  INVx2_ASAP7_75t_SL u_valid_n     (.A(sol_req_valid), .Y(valid_n));
  INVx2_ASAP7_75t_SL u_write_n     (.A(sol_req_write), .Y(write_n));
  INVx2_ASAP7_75t_SL u_rsp_ready_n (.A(sol_rsp_ready), .Y(rsp_ready_n));

  AO22x2_ASAP7_75t_SL u_ready_idle (
    .A1 (sol_rsp_ready), .A2 (next_ready_idle[1]),
    .B1 (rsp_ready_n),   .B2 (next_ready_idle[0]),
    .Y  (ready_if_idle)
  );

  AO22x2_ASAP7_75t_SL u_ready_write (
    .A1 (sol_rsp_ready), .A2 (next_ready_write[1]),
    .B1 (rsp_ready_n),   .B2 (next_ready_write[0]),
    .Y  (ready_if_write)
  );

  AO22x2_ASAP7_75t_SL u_ready_read (
    .A1 (sol_rsp_ready), .A2 (next_ready_read[1]),
    .B1 (rsp_ready_n),   .B2 (next_ready_read[0]),
    .Y  (ready_if_read)
  );

  AO332x2_ASAP7_75t_SL u_ready_next (
    .A1 (sol_req_valid), .A2 (sol_req_write), .A3 (ready_if_write),
    .B1 (sol_req_valid), .B2 (write_n),       .B3 (ready_if_read),
    .C1 (valid_n),       .C2 (ready_if_idle),
    .Y  (ready_d)
  );

  // A write offered leaves the count as when nothing is offered
  for (genvar i = 0; i < 3; i++) begin : g_owed
    AO22x2_ASAP7_75t_SL u_idle (
      .A1 (sol_rsp_ready), .A2 (next_owed_idle[1][i]),
      .B1 (rsp_ready_n),   .B2 (next_owed_idle[0][i]),
      .Y  (owed_if_idle[i])
    );

    AO22x2_ASAP7_75t_SL u_read (
      .A1 (sol_rsp_ready), .A2 (next_owed_read[1][i]),
      .B1 (rsp_ready_n),   .B2 (next_owed_read[0][i]),
      .Y  (owed_if_read[i])
    );

    AO322x2_ASAP7_75t_SL u_next (
      .A1 (sol_req_valid), .A2 (write_n), .A3 (owed_if_read[i]),
      .B1 (valid_n),       .B2 (owed_if_idle[i]),
      .C1 (sol_req_write), .C2 (owed_if_idle[i]),
      .Y  (owed_d[i])
    );
  end

  AO332x2_ASAP7_75t_SL u_skid_next (
    .A1 (sol_req_valid), .A2 (sol_req_write), .A3 (next_skid_write),
    .B1 (sol_req_valid), .B2 (write_n),       .B3 (next_skid_read),
    .C1 (valid_n),       .C2 (next_skid_idle),
    .Y  (skid_valid_d)
  );

  AO332x2_ASAP7_75t_SL u_head_next (
    .A1 (sol_req_valid), .A2 (sol_req_write), .A3 (next_head_write),
    .B1 (sol_req_valid), .B2 (write_n),       .B3 (next_head_read),
    .C1 (valid_n),       .C2 (next_head_idle),
    .Y  (head_valid_d)
  );

  always_ff @(posedge clk) begin
    ready_q      <= ready_d;
    owed_q       <= owed_d;
    skid_valid_q <= skid_valid_d;
    head_valid_q <= head_valid_d;
  end

  // ready_q sees the phase one cycle late, so one request can still be
  // taken in the first UNFOLD cycle. It reaches u_accum before the unfold
  // walk starts, because the walk waits for sreq_valid to fall.
  assign sol_req_ready = ready_q;

  // ------------------------------------------------------------------
  // Reads in the accumulator
  // ------------------------------------------------------------------

  logic [2:0] flight_q;
  logic       issue_read;

  assign issue_read = head_valid_q & sreq_ready & ~head_write_q;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      flight_q <= '0;
    end else if (issue_read != srsp_valid) begin
      flight_q <= issue_read ? flight_q + 3'd1 : flight_q - 3'd1;
    end
  end

  // ------------------------------------------------------------------
  // Response queue
  // ------------------------------------------------------------------

  // A ring of RSP_DEPTH entries. An entry loads only when a response is
  // written to it, so its enable comes from srsp_valid and the write
  // pointer alone; sol_rsp_ready, a late input, reaches only the read
  // pointer and the count. (With entries that moved up on a pop, it
  // reached the entries' clock gate enables, whose clock pins lead the
  // registers by the subtree below them.) The port reads the entry at
  // the read pointer.
  localparam int PTR_W = $clog2(RSP_DEPTH);

  logic [PTR_W-1:0] rsp_wr_q;
  logic [PTR_W-1:0] rsp_rd_q;
  logic [2:0]       rsp_count_q;
  logic [2:0]       rsp_count_next;
  logic             rsp_pop;
  logic [255:0]     rsp_data_q [RSP_DEPTH];

  assign rsp_pop        = rsp_valid_q & sol_rsp_ready;
  assign rsp_count_next = rsp_count_q + {2'b00, srsp_valid} - {2'b00, rsp_pop};

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      rsp_wr_q    <= '0;
      rsp_rd_q    <= '0;
      rsp_count_q <= '0;
      rsp_valid_q <= 1'b0;
    end else begin
      if (srsp_valid) begin
        rsp_wr_q <= rsp_wr_q + PTR_W'(1);
      end
      if (rsp_pop) begin
        rsp_rd_q <= rsp_rd_q + PTR_W'(1);
      end
      rsp_count_q <= rsp_count_next;
      rsp_valid_q <= rsp_count_next != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < RSP_DEPTH; i++) begin
      if (srsp_valid && rsp_wr_q == PTR_W'(i)) begin
        rsp_data_q[i] <= srsp_data;
      end
    end
  end

  assign sol_rsp_valid = rsp_valid_q;
  assign sol_rsp_data  = rsp_data_q[rsp_rd_q];

  // ------------------------------------------------------------------
  // Write refused in FOLD
  // ------------------------------------------------------------------

  logic err_write_q;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      err_write_q <= 1'b0;
    end else begin
      err_write_q <= drop;
    end
  end

  assign err_solver_write = err_write_q;

  // Clock request for u_accum
  assign busy = head_valid_q | (flight_q != 3'd0);

endmodule
