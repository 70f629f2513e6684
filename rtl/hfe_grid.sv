// ====================================================================
// hfe_grid.sv    Owned grid banks and their input registers
// ====================================================================

module hfe_grid (
  input  logic            clk_grid,
  input  logic            rst_core_n,
  input  logic            sel_unfold,
  input  logic [7:0]      acc_ce,
  input  logic [7:0]      acc_we,
  input  logic [63:0]     acc_addr,
  input  logic [1023:0]   acc_wdata,
  input  logic [7:0]      unf_ce,
  input  logic [63:0]     unf_addr,
  output logic [1023:0]   rdata
);

  logic [7:0]   ce_next;
  logic [7:0]   ram_ce;
  logic [7:0]   ram_we;
  logic [7:0]   ram_addr  [8];
  logic [127:0] ram_wdata [8];
  logic [127:0] ram_rdata [8];
  logic [7:0]   read_done;
  logic [127:0] rdata_q   [8];

  // ------------------------------------------------------------------
  // Bank input registers
  // ------------------------------------------------------------------

  assign ce_next = sel_unfold ? unf_ce : acc_ce;

  always_ff @(posedge clk_grid) begin
    if (!rst_core_n) begin
      ram_ce    <= '0;
      read_done <= '0;
    end else begin
      ram_ce    <= ce_next;
      read_done <= ram_ce & ~ram_we;
    end
  end

  // The unfold walk only reads, and the accumulator is idle while it owns
  // the grid, so the write enable needs no select.
  always_ff @(posedge clk_grid) begin
    for (int b = 0; b < 8; b++) begin
      if (ce_next[b]) begin
        ram_we[b]   <= acc_we[b];
        ram_addr[b] <= sel_unfold ? unf_addr[8*b +: 8] : acc_addr[8*b +: 8];
      end
    end
  end

  always_ff @(posedge clk_grid) begin
    for (int b = 0; b < 8; b++) begin
      if (acc_we[b]) begin
        ram_wdata[b] <= acc_wdata[128*b +: 128];
      end
    end
  end

  // ------------------------------------------------------------------
  // Banks
  // ------------------------------------------------------------------

  hfe_sram_256x128 g0 (
    .clk   (clk_grid),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata (ram_wdata[0]),
    .rdata (ram_rdata[0])
  );

  hfe_sram_256x128 g1 (
    .clk   (clk_grid),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata (ram_wdata[1]),
    .rdata (ram_rdata[1])
  );

  hfe_sram_256x128 g2 (
    .clk   (clk_grid),
    .ce    (ram_ce[2]),
    .we    (ram_we[2]),
    .addr  (ram_addr[2]),
    .wdata (ram_wdata[2]),
    .rdata (ram_rdata[2])
  );

  hfe_sram_256x128 g3 (
    .clk   (clk_grid),
    .ce    (ram_ce[3]),
    .we    (ram_we[3]),
    .addr  (ram_addr[3]),
    .wdata (ram_wdata[3]),
    .rdata (ram_rdata[3])
  );

  hfe_sram_256x128 g4 (
    .clk   (clk_grid),
    .ce    (ram_ce[4]),
    .we    (ram_we[4]),
    .addr  (ram_addr[4]),
    .wdata (ram_wdata[4]),
    .rdata (ram_rdata[4])
  );

  hfe_sram_256x128 g5 (
    .clk   (clk_grid),
    .ce    (ram_ce[5]),
    .we    (ram_we[5]),
    .addr  (ram_addr[5]),
    .wdata (ram_wdata[5]),
    .rdata (ram_rdata[5])
  );

  hfe_sram_256x128 g6 (
    .clk   (clk_grid),
    .ce    (ram_ce[6]),
    .we    (ram_we[6]),
    .addr  (ram_addr[6]),
    .wdata (ram_wdata[6]),
    .rdata (ram_rdata[6])
  );

  hfe_sram_256x128 g7 (
    .clk   (clk_grid),
    .ce    (ram_ce[7]),
    .we    (ram_we[7]),
    .addr  (ram_addr[7]),
    .wdata (ram_wdata[7]),
    .rdata (ram_rdata[7])
  );

  // ------------------------------------------------------------------
  // Read data registers
  // ------------------------------------------------------------------

  always_ff @(posedge clk_grid) begin
    for (int b = 0; b < 8; b++) begin
      if (read_done[b]) begin
        rdata_q[b] <= ram_rdata[b];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      rdata[128*b +: 128] = rdata_q[b];
    end
  end

endmodule
