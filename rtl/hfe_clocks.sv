// ====================================================================
// hfe_clocks.sv    Root clock gates and reset synchronizers
// ====================================================================

module hfe_clocks (
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic presetn,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic busy_ingress,
  input  logic busy_accum,
  input  logic busy_tracker,
  input  logic busy_unfold,
  input  logic busy_solver,
  output logic clk_ingress,
  output logic clk_accum,
  output logic clk_grid,
  output logic clk_tracker,
  output logic clk_unfold,
  output logic open_ingress,
  output logic open_accum,
  output logic rst_core_n,
  output logic rst_apb_n,
  output logic rst_core_pclk_n
);

  // ------------------------------------------------------------------
  // Reset synchronizers
  // ------------------------------------------------------------------

  hfe_reset_sync u_sync_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_core_n)
  );

  hfe_reset_sync u_sync_apb (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .scan_mode (scan_mode),
    .rst_out_n (rst_apb_n)
  );

  // Asserted asynchronously, so the APB side sees a core reset that is
  // shorter than one pclk period.
  hfe_reset_sync u_sync_core_pclk (
    .clk       (pclk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_core_pclk_n)
  );

  // ------------------------------------------------------------------
  // Enable registers
  // ------------------------------------------------------------------

  logic en_ingress_q;
  logic en_accum_q;
  logic en_grid_q;
  logic en_tracker_q;
  logic en_unfold_q;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      en_ingress_q <= 1'b1;
      en_accum_q   <= 1'b1;
      en_grid_q    <= 1'b1;
      en_tracker_q <= 1'b1;
      en_unfold_q  <= 1'b1;
    end else begin
      en_ingress_q <= busy_ingress;
      en_accum_q   <= busy_accum | busy_ingress | busy_solver;
      en_grid_q    <= busy_accum | busy_ingress | busy_solver | busy_unfold;
      en_tracker_q <= busy_tracker | busy_accum | busy_ingress;
      en_unfold_q  <= busy_unfold;
    end
  end

  // ------------------------------------------------------------------
  // Root gates
  // ------------------------------------------------------------------

  logic gate_ingress;
  logic gate_accum;
  logic gate_grid;
  logic gate_tracker;
  logic gate_unfold;

  assign gate_ingress = en_ingress_q | ~rst_core_n;
  assign gate_accum   = en_accum_q   | ~rst_core_n;
  assign gate_grid    = en_grid_q    | ~rst_core_n;
  assign gate_tracker = en_tracker_q | ~rst_core_n;
  assign gate_unfold  = en_unfold_q  | ~rst_core_n;

  assign open_ingress = gate_ingress;
  assign open_accum   = gate_accum;

  hfe_clock_gate u_gate_ingress (
    .clk         (clk),
    .enable      (gate_ingress),
    .test_enable (scan_en),
    .gclk        (clk_ingress)
  );

  hfe_clock_gate u_gate_accum (
    .clk         (clk),
    .enable      (gate_accum),
    .test_enable (scan_en),
    .gclk        (clk_accum)
  );

  hfe_clock_gate u_gate_grid (
    .clk         (clk),
    .enable      (gate_grid),
    .test_enable (scan_en),
    .gclk        (clk_grid)
  );

  hfe_clock_gate u_gate_tracker (
    .clk         (clk),
    .enable      (gate_tracker),
    .test_enable (scan_en),
    .gclk        (clk_tracker)
  );

  hfe_clock_gate u_gate_unfold (
    .clk         (clk),
    .enable      (gate_unfold),
    .test_enable (scan_en),
    .gclk        (clk_unfold)
  );

endmodule
