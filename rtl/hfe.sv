// ====================================================================
// hfe.sv    Halo fold and unfold engine, top level
// ====================================================================

module hfe #(
  parameter int TRACKER_ENTRIES = 128
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 pclk,
  input  logic                                 presetn,

  // network ingress
  input  logic                                 net_in_valid,
  output logic                                 net_in_ready,
  input  logic                                 net_in_last,
  input  logic [255:0]                         net_in_data,

  // network egress
  output logic                                 net_out_valid,
  input  logic                                 net_out_ready,
  output logic                                 net_out_last,
  output logic [255:0]                         net_out_data,

  // solver port
  input  logic                                 sol_req_valid,
  output logic                                 sol_req_ready,
  input  logic                                 sol_req_write,
  input  logic [9:0]                           sol_req_addr,
  input  logic [255:0]                         sol_req_data,
  output logic                                 sol_rsp_valid,
  input  logic                                 sol_rsp_ready,
  output logic [255:0]                         sol_rsp_data,

  // APB
  input  logic                                 apb_psel,
  input  logic                                 apb_penable,
  input  logic                                 apb_pwrite,
  input  logic [11:0]                          apb_paddr,
  input  logic [31:0]                          apb_pwdata,
  output logic [31:0]                          apb_prdata,
  output logic                                 apb_pready,
  output logic                                 apb_pslverr,
  output logic                                 apb_irq,

  // block-complete
  output logic                                 blk_done_valid,
  output logic [$clog2(TRACKER_ENTRIES)-1:0]   blk_done_id,

  // scan
  input  logic                                 scan_en,
  input  logic                                 scan_mode,
  input  logic [8:0]                           scan_in,
  output logic [8:0]                           scan_out
);

  localparam int BLOCK_BITS = $clog2(TRACKER_ENTRIES);

  // ------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------

  logic clk_ingress;
  logic clk_accum;
  logic clk_grid;
  logic clk_tracker;
  logic clk_unfold;
  logic open_ingress;
  logic open_accum;
  logic rst_core_n;
  logic rst_apb_n;
  logic rst_core_pclk_n;

  logic busy_ingress;
  logic busy_accum;
  logic busy_tracker;
  logic busy_unfold;
  logic busy_solver;

  hfe_clocks u_clocks (
    .clk             (clk),
    .pclk            (pclk),
    .rst_n           (rst_n),
    .presetn         (presetn),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .busy_ingress    (busy_ingress),
    .busy_accum      (busy_accum),
    .busy_tracker    (busy_tracker),
    .busy_unfold     (busy_unfold),
    .busy_solver     (busy_solver),
    .clk_ingress     (clk_ingress),
    .clk_accum       (clk_accum),
    .clk_grid        (clk_grid),
    .clk_tracker     (clk_tracker),
    .clk_unfold      (clk_unfold),
    .open_ingress    (open_ingress),
    .open_accum      (open_accum),
    .rst_core_n      (rst_core_n),
    .rst_apb_n       (rst_apb_n),
    .rst_core_pclk_n (rst_core_pclk_n)
  );

  // ------------------------------------------------------------------
  // Register file
  // ------------------------------------------------------------------

  logic [1:0]  phase;
  logic [15:0] seq;
  logic        fold_done;
  logic        unfold_done;
  logic        err_malformed;
  logic        err_duplicate;
  logic        err_stale;
  logic        err_solver_write;
  logic        flit_added;
  logic        flit_dropped;
  logic [8:0]  blocks_complete;
  logic        pready_raw;
  logic        pslverr_raw;
  logic        irq_raw;
  logic        ingress_held;
  logic        unfold_running;

  hfe_regs u_regs (
    .pclk             (pclk),
    .rst_apb_n        (rst_apb_n),
    .rst_core_pclk_n  (rst_core_pclk_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (pready_raw),
    .apb_pslverr      (pslverr_raw),
    .apb_irq          (irq_raw),
    .clk              (clk),
    .rst_core_n       (rst_core_n),
    .phase            (phase),
    .seq              (seq),
    .fold_done        (fold_done),
    .unfold_done      (unfold_done),
    .err_malformed    (err_malformed),
    .err_duplicate    (err_duplicate),
    .err_stale        (err_stale),
    .err_solver_write (err_solver_write),
    .flit_added       (flit_added),
    .flit_dropped     (flit_dropped),
    .blocks_complete  (blocks_complete),
    .ingress_held     (ingress_held),
    .unfold_running   (unfold_running)
  );

  // ------------------------------------------------------------------
  // Ingress parser
  // ------------------------------------------------------------------

  logic         ready_in_raw;
  logic         flit_valid;
  logic         flit_ready;
  logic [4:0]   flit_x;
  logic [3:0]   flit_y;
  logic [1:0]   flit_zw;
  logic         flit_zface;
  logic [255:0] flit_data;
  logic         held_ingress;

  hfe_ingress u_ingress (
    .clk           (clk),
    .clk_ingress   (clk_ingress),
    .rst_core_n    (rst_core_n),
    .open_ingress  (open_ingress),
    .net_in_valid  (net_in_valid),
    .net_in_ready  (ready_in_raw),
    .net_in_last   (net_in_last),
    .net_in_data   (net_in_data),
    .phase         (phase),
    .seq           (seq),
    .flit_valid    (flit_valid),
    .flit_ready    (flit_ready),
    .flit_x        (flit_x),
    .flit_y        (flit_y),
    .flit_zw       (flit_zw),
    .flit_zface    (flit_zface),
    .flit_data     (flit_data),
    .flit_added    (flit_added),
    .flit_dropped  (flit_dropped),
    .err_malformed (err_malformed),
    .err_duplicate (err_duplicate),
    .err_stale     (err_stale),
    .held          (held_ingress),
    .busy          (busy_ingress)
  );

  // ------------------------------------------------------------------
  // Solver port
  // ------------------------------------------------------------------

  logic         req_ready_raw;
  logic         rsp_valid_raw;
  logic         sreq_valid;
  logic         sreq_ready;
  logic         sreq_write;
  logic [9:0]   sreq_addr;
  logic [255:0] sreq_data;
  logic         srsp_valid;
  logic [255:0] srsp_data;

  hfe_solver u_solver (
    .clk              (clk),
    .rst_core_n       (rst_core_n),
    .scan_en          (scan_en),
    .phase            (phase),
    .unfold_busy      (busy_unfold),
    .sol_req_valid    (sol_req_valid),
    .sol_req_ready    (req_ready_raw),
    .sol_req_write    (sol_req_write),
    .sol_req_addr     (sol_req_addr),
    .sol_req_data     (sol_req_data),
    .sol_rsp_valid    (rsp_valid_raw),
    .sol_rsp_ready    (sol_rsp_ready),
    .sol_rsp_data     (sol_rsp_data),
    .sreq_valid       (sreq_valid),
    .sreq_ready       (sreq_ready),
    .sreq_write       (sreq_write),
    .sreq_addr        (sreq_addr),
    .sreq_data        (sreq_data),
    .srsp_valid       (srsp_valid),
    .srsp_data        (srsp_data),
    .err_solver_write (err_solver_write),
    .busy             (busy_solver)
  );

  // ------------------------------------------------------------------
  // Accumulator and grid
  // ------------------------------------------------------------------

  logic                  tok_valid;
  logic [BLOCK_BITS-1:0] tok_block;
  logic [7:0]            acc_ce;
  logic [7:0]            acc_we;
  logic [63:0]           acc_addr;
  logic [1023:0]         acc_wdata;
  logic [7:0]            unf_ce;
  logic [63:0]           unf_addr;
  logic                  unf_owns_grid;
  logic [1023:0]         grid_rdata;
  logic                  held_accum;

  hfe_accum #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_accum (
    .clk_accum  (clk_accum),
    .rst_core_n (rst_core_n),
    .open_accum (open_accum),
    .flit_valid (flit_valid),
    .flit_ready (flit_ready),
    .flit_x     (flit_x),
    .flit_y     (flit_y),
    .flit_zw    (flit_zw),
    .flit_zface (flit_zface),
    .flit_data  (flit_data),
    .sreq_valid (sreq_valid),
    .sreq_ready (sreq_ready),
    .sreq_write (sreq_write),
    .sreq_addr  (sreq_addr),
    .sreq_data  (sreq_data),
    .srsp_valid (srsp_valid),
    .srsp_data  (srsp_data),
    .tok_valid  (tok_valid),
    .tok_block  (tok_block),
    .bank_ce    (acc_ce),
    .bank_we    (acc_we),
    .bank_addr  (acc_addr),
    .bank_wdata (acc_wdata),
    .bank_rdata (grid_rdata),
    .fold_held  (held_accum),
    .busy       (busy_accum)
  );

  hfe_grid u_grid (
    .clk_grid   (clk_grid),
    .rst_core_n (rst_core_n),
    .sel_unfold (unf_owns_grid),
    .acc_ce     (acc_ce),
    .acc_we     (acc_we),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .unf_ce     (unf_ce),
    .unf_addr   (unf_addr),
    .rdata      (grid_rdata)
  );

  // ------------------------------------------------------------------
  // Tag tracker
  // ------------------------------------------------------------------

  logic                  done_valid_raw;

  hfe_tracker #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_tracker (
    .clk_tracker     (clk_tracker),
    .rst_core_n      (rst_core_n),
    .phase           (phase),
    .tok_valid       (tok_valid),
    .tok_block       (tok_block),
    .done_valid      (done_valid_raw),
    .done_id         (blk_done_id),
    .fold_done       (fold_done),
    .blocks_complete (blocks_complete),
    .busy            (busy_tracker)
  );

  // ------------------------------------------------------------------
  // Unfold generator and packetizer
  // ------------------------------------------------------------------

  logic out_valid_raw;

  hfe_unfold u_unfold (
    .clk_unfold    (clk_unfold),
    .rst_core_n    (rst_core_n),
    .phase         (phase),
    .seq           (seq),
    .pipe_idle     (~busy_accum & ~busy_ingress & ~sreq_valid),
    .owns_grid     (unf_owns_grid),
    .bank_ce       (unf_ce),
    .bank_addr     (unf_addr),
    .bank_rdata    (grid_rdata),
    .net_out_valid (out_valid_raw),
    .net_out_ready (net_out_ready),
    .net_out_last  (net_out_last),
    .net_out_data  (net_out_data),
    .unfold_done   (unfold_done),
    .running       (unfold_running),
    .busy          (busy_unfold)
  );

  // Every flit that net_in accepted until the tracker has counted it
  assign ingress_held = held_ingress | held_accum | tok_valid | done_valid_raw;

  // ------------------------------------------------------------------
  // Outputs held low in reset
  // ------------------------------------------------------------------

  // The synchronizer output is asserted asynchronously, so no transfer
  // completes on the first edge of a reset. Timed by a maximum delay.
  assign net_in_ready   = ready_in_raw   & rst_core_n;
  assign sol_req_ready  = req_ready_raw  & rst_core_n;
  assign sol_rsp_valid  = rsp_valid_raw  & rst_core_n;
  assign net_out_valid  = out_valid_raw  & rst_core_n;
  assign blk_done_valid = done_valid_raw & rst_core_n;
  assign apb_pready     = pready_raw     & rst_apb_n;
  assign apb_pslverr    = pslverr_raw    & rst_apb_n;
  assign apb_irq        = irq_raw        & rst_apb_n;

  // Chains are stitched in the layout
  assign scan_out = '0;

endmodule
