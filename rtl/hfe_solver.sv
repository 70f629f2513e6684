// ====================================================================
// hfe_solver.sv    Solver request capture and response queue
// ====================================================================

module hfe_solver (
  input  logic         clk,
  input  logic         rst_core_n,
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
  logic keep;
  logic keep_read;

  assign accept    = sol_req_valid & ready_q;
  assign drop      = accept & sol_req_write & (phase == PHASE_FOLD);
  assign keep      = accept & ~drop;
  assign keep_read = accept & ~sol_req_write;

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
  logic         head_load;
  logic         skid_load;
  logic         skid_valid_next;
  logic         head_fill;
  logic         skid_fill;

  assign head_free       = ~head_valid_q | sreq_ready;
  assign head_load       = head_free & (skid_valid_q | keep);
  assign skid_load       = keep & ~head_free;
  assign skid_valid_next = skid_valid_q ? ~head_free : skid_load;
  assign head_fill       = head_free & (skid_valid_q | sol_req_valid);
  assign skid_fill       = ~skid_valid_q & sol_req_valid;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      head_valid_q <= (head_valid_q & ~head_free) | head_load;
      skid_valid_q <= skid_valid_next;
    end
  end

  // The request fields load whenever their register is free and a request
  // is offered, taken or not, so that they hold while the port is idle.
  // Their enables are multiplexers on the ungated branch, since
  // sol_req_valid comes too late for a clock gate, and the fields are read
  // only while the matching valid bit is set.
  always_ff @(posedge clk) begin
    if (head_fill) begin
      head_write_q <= skid_valid_q ? skid_write_q : sol_req_write;
      head_addr_q  <= skid_valid_q ? skid_addr_q  : sol_req_addr;
      head_data_q  <= skid_valid_q ? skid_data_q  : sol_req_data;
    end
  end

  always_ff @(posedge clk) begin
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
  // Read credits
  // ------------------------------------------------------------------

  // A read is owed from acceptance until its response leaves the port.
  // At most RSP_DEPTH reads are owed, so a response, which cannot be
  // stalled, always finds a free entry.
  logic [2:0] owed_q;
  logic [2:0] owed_next;
  logic       rsp_pop;
  logic       credit_none;
  logic       credit_read;
  logic       credit_pop;
  logic       credit_next;

  assign owed_next = owed_q + {2'b00, keep_read} - {2'b00, rsp_pop};

  // The credit test owed_next < RSP_DEPTH, worked out from owed_q alone
  // for each value of keep_read and rsp_pop, which come late from the
  // ports (sol_req_valid, sol_req_write and sol_rsp_ready), and then
  // selected by them. A read taken and a response popped in one cycle
  // leave the count as it was.
  assign credit_none = owed_q < 3'(RSP_DEPTH);
  assign credit_read = 3'(owed_q + 3'd1) < 3'(RSP_DEPTH);
  assign credit_pop  = 3'(owed_q - 3'd1) < 3'(RSP_DEPTH);
  assign credit_next = keep_read ? (rsp_pop ? credit_none : credit_read)
                                 : (rsp_pop ? credit_pop  : credit_none);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      owed_q  <= '0;
      ready_q <= 1'b0;
    end else begin
      owed_q  <= owed_next;
      ready_q <= ~skid_valid_next & credit_next & (phase != PHASE_UNFOLD) & ~unfold_busy;
    end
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
  logic             rsp_valid_q;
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
