// ====================================================================
// hfe_accum_entry.sv    Accumulator issue arbiter and holding register
// ====================================================================

module hfe_accum_entry #(
  parameter int TRACKER_ENTRIES = 128
) (
  input  logic                                 clk_accum,
  input  logic                                 rst_core_n,
  input  logic                                 open_accum,
  input  logic                                 stall,
  input  logic                                 retire_room,

  input  logic                                 flit_valid,
  output logic                                 flit_ready,
  input  logic [4:0]                           flit_x,
  input  logic [3:0]                           flit_y,
  input  logic [1:0]                           flit_zw,
  input  logic                                 flit_zface,
  input  logic [255:0]                         flit_data,

  input  logic                                 sreq_valid,
  output logic                                 sreq_ready,
  input  logic                                 sreq_write,
  input  logic [9:0]                           sreq_addr,
  input  logic [255:0]                         sreq_data,

  output logic                                 issue_read,
  output logic                                 issue_write,
  output logic [7:0]                           issue_banks,
  output logic [1:0][1:0]                      issue_pair,
  output logic [7:0]                           issue_addr,
  output logic                                 issue_swap,
  output logic [$clog2(TRACKER_ENTRIES)-1:0]   issue_block,
  output logic [1:0][127:0]                    issue_data,
  output logic                                 hold_valid
);

  localparam int BLOCK_BITS = $clog2(TRACKER_ENTRIES);

  // ------------------------------------------------------------------
  // Ready and arbitration
  // ------------------------------------------------------------------

  logic take_sreq;
  logic take_flit;
  logic hold_load;
  logic issue_hold;
  logic issue;

  assign sreq_ready = open_accum & ~stall;
  assign flit_ready = open_accum & ~stall & ~hold_valid & retire_room;

  assign take_sreq  = sreq_valid & sreq_ready;
  assign take_flit  = flit_valid & flit_ready;
  assign hold_load  = take_flit & take_sreq;
  assign issue_hold = hold_valid & sreq_ready & ~sreq_valid;
  assign issue      = take_sreq | issue_hold | take_flit;

  assign issue_read  = issue & ~(take_sreq & sreq_write);
  assign issue_write = issue & ~(take_sreq & ~sreq_write);

  // ------------------------------------------------------------------
  // Bank map of each source
  // ------------------------------------------------------------------

  // Each source is mapped before the select, so the bank read requests
  // wait only for the arbitration and not for the map.
  logic [1:0][1:0]       sreq_pair;
  logic [7:0]            sreq_banks;
  logic [7:0]            sreq_word;
  logic                  sreq_swap;
  logic [BLOCK_BITS-1:0] sreq_block;
  logic [1:0][127:0]     sreq_half;

  hfe_accum_map #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_map_sreq (
    .x         (sreq_addr[9:5]),
    .y         (sreq_addr[4:1]),
    .zw        ({sreq_addr[0], 1'b0}),
    .zface     (1'b0),
    .data      (sreq_data),
    .pair      (sreq_pair),
    .banks     (sreq_banks),
    .addr      (sreq_word),
    .swap      (sreq_swap),
    .block     (sreq_block),
    .half_data (sreq_half)
  );

  logic [1:0][1:0]       flit_pair;
  logic [7:0]            flit_banks;
  logic [7:0]            flit_word;
  logic                  flit_swap;
  logic [BLOCK_BITS-1:0] flit_block;
  logic [1:0][127:0]     flit_half;

  hfe_accum_map #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_map_flit (
    .x         (flit_x),
    .y         (flit_y),
    .zw        (flit_zw),
    .zface     (flit_zface),
    .data      (flit_data),
    .pair      (flit_pair),
    .banks     (flit_banks),
    .addr      (flit_word),
    .swap      (flit_swap),
    .block     (flit_block),
    .half_data (flit_half)
  );

  // ------------------------------------------------------------------
  // Holding register
  // ------------------------------------------------------------------

  logic [1:0][1:0]       hold_pair;
  logic [7:0]            hold_banks;
  logic [7:0]            hold_word;
  logic                  hold_swap;
  logic [BLOCK_BITS-1:0] hold_block;
  logic [1:0][127:0]     hold_half;

  always_ff @(posedge clk_accum) begin
    if (!rst_core_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_load | (hold_valid & ~issue_hold);
    end
  end

  always_ff @(posedge clk_accum) begin
    if (hold_load) begin
      hold_pair  <= flit_pair;
      hold_banks <= flit_banks;
      hold_word  <= flit_word;
      hold_swap  <= flit_swap;
      hold_block <= flit_block;
      hold_half  <= flit_half;
    end
  end

  // ------------------------------------------------------------------
  // Request select
  // ------------------------------------------------------------------

  always_comb begin
    if (take_sreq) begin
      issue_banks = sreq_write ? 8'h00 : sreq_banks;
      issue_pair  = sreq_pair;
      issue_addr  = sreq_word;
      issue_swap  = sreq_swap;
      issue_block = sreq_block;
      issue_data  = sreq_half;
    end else if (hold_valid) begin
      issue_banks = issue_hold ? hold_banks : 8'h00;
      issue_pair  = hold_pair;
      issue_addr  = hold_word;
      issue_swap  = hold_swap;
      issue_block = hold_block;
      issue_data  = hold_half;
    end else begin
      issue_banks = take_flit ? flit_banks : 8'h00;
      issue_pair  = flit_pair;
      issue_addr  = flit_word;
      issue_swap  = flit_swap;
      issue_block = flit_block;
      issue_data  = flit_half;
    end
  end

endmodule
