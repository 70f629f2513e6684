// ====================================================================
// hfe_reset_sync.sv    Reset synchronizer, asynchronous assertion
// ====================================================================

module hfe_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1_qn;
  logic stage2_qn;

  // Stage 1 is cleared and stage 2 is set by the raw reset, so the
  // inverting outputs chain without an inverter between the stages.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .SETN   (1'b1),
    .RESETN (rst_in_n),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .SETN   (rst_in_n),
    .RESETN (1'b1),
    .QN     (stage2_qn)
  );

  assign rst_out_n = stage2_qn | scan_mode;

endmodule
