// ====================================================================
// hfe_unfold.sv    Unfold generator and packetizer
// ====================================================================

module hfe_unfold (
  input  logic            clk_unfold,
  input  logic            rst_core_n,
  input  logic [1:0]      phase,
  input  logic [15:0]     seq,
  input  logic            pipe_idle,
  output logic            owns_grid,
  output logic [7:0]      bank_ce,
  output logic [63:0]     bank_addr,
  input  logic [1023:0]   bank_rdata,
  output logic            net_out_valid,
  input  logic            net_out_ready,
  output logic            net_out_last,
  output logic [255:0]    net_out_data,
  output logic            unfold_done,
  output logic            running,
  output logic            busy
);

  localparam logic [1:0] PHASE_UNFOLD = 2'd3;

  // ------------------------------------------------------------------
  // Command tracking
  // ------------------------------------------------------------------

  logic [1:0] phase_seen;
  logic       unfolding;
  logic       armed;
  logic       idle_seen;
  logic       launch;
  logic       run;
  logic       going;
  logic       quiet;
  logic       finish;
  logic       walking;
  logic       walk_left;
  logic       read_valid;
  logic       grid_pending;
  logic       fill_pending;
  logic       drain_idle;

  assign unfolding = (phase == PHASE_UNFOLD);
  assign going     = run && unfolding;
  assign quiet     = !walking && !read_valid && !fill_pending && drain_idle;

  // Requests accepted just before the command can still be on their way
  // into the accumulator, so the pipeline must read idle on two edges.
  assign launch = armed && idle_seen && pipe_idle;

  always_ff @(posedge clk_unfold) begin
    if (!rst_core_n) begin
      phase_seen <= 2'd0;
      armed      <= 1'b0;
      idle_seen  <= 1'b0;
    end else begin
      phase_seen <= phase;
      armed      <= unfolding && !launch && (armed || (phase_seen != PHASE_UNFOLD));
      idle_seen  <= armed && pipe_idle;
    end
  end

  // After a STOP the run ends once the packet in progress is out and the
  // grid reads in flight have landed. No new UNFOLD can arrive before
  // then, because the command is refused while STATUS.UNFOLD_BUSY is set.
  always_ff @(posedge clk_unfold) begin
    if (!rst_core_n) begin
      run <= 1'b0;
    end else if (launch) begin
      run <= 1'b1;
    end else if (finish || (!unfolding && quiet)) begin
      run <= 1'b0;
    end
  end

  always_ff @(posedge clk_unfold) begin
    if (!rst_core_n) begin
      owns_grid   <= 1'b0;
      unfold_done <= 1'b0;
    end else begin
      owns_grid   <= launch || (owns_grid && ((going && walk_left) || walking || read_valid || grid_pending));
      unfold_done <= finish && going;
    end
  end

  assign running = armed || run;
  assign busy    = (phase != phase_seen) || armed || run || net_out_valid || unfold_done;

  // ------------------------------------------------------------------
  // Walk and staging writes
  // ------------------------------------------------------------------

  logic [1:0]   drain_packet;
  logic         drain_tail;
  logic [1:0]   read_pair_even;
  logic [1:0]   read_pair_odd;
  logic         read_swap;
  logic [1:0]   st_we;
  logic [5:0]   st_waddr;
  logic [255:0] st_wdata;
  logic [1:0]   fill_packet;
  logic [15:0]  header_fields;

  hfe_unfold_walk u_walk (
    .clk            (clk_unfold),
    .rst_core_n     (rst_core_n),
    .launch         (launch),
    .going          (going),
    .drain_packet   (drain_packet),
    .drain_tail     (drain_tail),
    .walking        (walking),
    .walk_left      (walk_left),
    .bank_ce        (bank_ce),
    .bank_addr      (bank_addr),
    .read_valid     (read_valid),
    .read_pair_even (read_pair_even),
    .read_pair_odd  (read_pair_odd),
    .read_swap      (read_swap),
    .header_fields  (header_fields)
  );

  hfe_unfold_fill u_fill (
    .clk            (clk_unfold),
    .rst_core_n     (rst_core_n),
    .launch         (launch),
    .read_valid     (read_valid),
    .read_pair_even (read_pair_even),
    .read_pair_odd  (read_pair_odd),
    .read_swap      (read_swap),
    .bank_rdata     (bank_rdata),
    .grid_pending   (grid_pending),
    .fill_pending   (fill_pending),
    .st_we          (st_we),
    .st_waddr       (st_waddr),
    .st_wdata       (st_wdata),
    .fill_packet    (fill_packet)
  );

  // ------------------------------------------------------------------
  // Staging buffers
  // ------------------------------------------------------------------

  // A write takes the port, and a read of the same buffer waits for it
  logic [1:0]   rd_ce;
  logic [5:0]   rd_addr;
  logic [255:0] st0_rdata;
  logic [255:0] st1_rdata;

  hfe_sram_64x256 st0 (
    .clk   (clk_unfold),
    .ce    (st_we[0] || rd_ce[0]),
    .we    (st_we[0]),
    .addr  (st_we[0] ? st_waddr : rd_addr),
    .wdata (st_wdata),
    .rdata (st0_rdata)
  );

  hfe_sram_64x256 st1 (
    .clk   (clk_unfold),
    .ce    (st_we[1] || rd_ce[1]),
    .we    (st_we[1]),
    .addr  (st_we[1] ? st_waddr : rd_addr),
    .wdata (st_wdata),
    .rdata (st1_rdata)
  );

  // ------------------------------------------------------------------
  // Drain and egress
  // ------------------------------------------------------------------

  hfe_unfold_egress u_egress (
    .clk           (clk_unfold),
    .rst_core_n    (rst_core_n),
    .launch        (launch),
    .run           (run),
    .going         (going),
    .seq           (seq),
    .header_fields (header_fields),
    .fill_packet   (fill_packet),
    .st_we         (st_we),
    .st0_rdata     (st0_rdata),
    .st1_rdata     (st1_rdata),
    .rd_ce         (rd_ce),
    .rd_addr       (rd_addr),
    .drain_packet  (drain_packet),
    .drain_tail    (drain_tail),
    .drain_idle    (drain_idle),
    .finish        (finish),
    .net_out_valid (net_out_valid),
    .net_out_ready (net_out_ready),
    .net_out_last  (net_out_last),
    .net_out_data  (net_out_data)
  );

endmodule
