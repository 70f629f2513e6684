// ====================================================================
// hfe_tracker.sv    Block counters and block-complete strobe
// ====================================================================

module hfe_tracker #(
  parameter int TRACKER_ENTRIES = 128
) (
  input  logic                                 clk_tracker,
  input  logic                                 rst_core_n,
  input  logic [1:0]                           phase,
  input  logic                                 tok_valid,
  input  logic [$clog2(TRACKER_ENTRIES)-1:0]   tok_block,
  output logic                                 done_valid,
  output logic [$clog2(TRACKER_ENTRIES)-1:0]   done_id,
  output logic                                 fold_done,
  output logic [8:0]                           blocks_complete,
  output logic                                 busy
);

  localparam logic [1:0] PHASE_FOLD = 2'd1;
  localparam int         BLOCK_BITS = $clog2(TRACKER_ENTRIES);
  localparam int         COLUMNS    = 1024 / TRACKER_ENTRIES;
  localparam int         COUNT_BITS = $clog2(5 * COLUMNS + 1);

  // Payload flits that reach a block, {x block, y block, z half}
  function automatic int expected_count(input int block);
    int x_width;
    int y_width;
    int y_blocks;
    int x_low;
    int y_low;
    int nx;
    int ny;
    x_width  = (TRACKER_ENTRIES == 256) ? 2 : 4;
    y_width  = (TRACKER_ENTRIES == 64) ? 4 : 2;
    y_blocks = 16 / y_width;
    x_low    = (block / 2) / y_blocks * x_width;
    y_low    = (block / 2) % y_blocks * y_width;
    nx       = (x_low <= 3 || x_low + x_width - 1 >= 28) ? 2 : 1;
    ny       = (y_low <= 3 || y_low + y_width - 1 >= 12) ? 2 : 1;
    return nx * ny * (COLUMNS + COLUMNS / 2) - COLUMNS;
  endfunction

  logic [1:0]                 phase_q;
  logic                       enter_fold;
  logic [TRACKER_ENTRIES-1:0] final_token;
  logic                       completing;
  logic                       clear;

  // ------------------------------------------------------------------
  // Phase copy
  // ------------------------------------------------------------------

  assign enter_fold = (phase == PHASE_FOLD) & (phase_q != PHASE_FOLD);
  assign clear      = ~rst_core_n | enter_fold;

  always_ff @(posedge clk_tracker) begin
    if (!rst_core_n) begin
      phase_q <= '0;
    end else begin
      phase_q <= phase;
    end
  end

  // ------------------------------------------------------------------
  // Block counters
  // ------------------------------------------------------------------

  // Each counter has its own incrementer and compares against its own
  // constant, so the token path is a decode and an OR tree.
  for (genvar b = 0; b < TRACKER_ENTRIES; b++) begin : g_block
    localparam logic [COUNT_BITS-1:0] LAST = COUNT_BITS'(expected_count(b) - 1);

    logic                  hit;
    logic [COUNT_BITS-1:0] count_q;

    assign hit            = tok_valid & (tok_block == BLOCK_BITS'(b));
    assign final_token[b] = hit & (count_q == LAST);

    // The clear shares the load enable, so that synthesis gives each
    // counter a clock gate of its own.
    always_ff @(posedge clk_tracker) begin
      if (hit | clear) begin
        count_q <= clear ? '0 : count_q + 1'b1;
      end
    end
  end

  assign completing = |final_token;

  // ------------------------------------------------------------------
  // Block-complete and fold-complete
  // ------------------------------------------------------------------

  // The completed-block count follows done_valid a cycle later, which keeps
  // its incrementer and the fold_done compare off the token path.
  always_ff @(posedge clk_tracker) begin
    if (!rst_core_n) begin
      done_valid <= 1'b0;
      fold_done  <= 1'b0;
    end else begin
      done_valid <= completing;
      fold_done  <= done_valid & (blocks_complete == 9'(TRACKER_ENTRIES - 1));
    end
  end

  always_ff @(posedge clk_tracker) begin
    if (completing) begin
      done_id <= tok_block;
    end
  end

  always_ff @(posedge clk_tracker) begin
    if (!rst_core_n | enter_fold) begin
      blocks_complete <= '0;
    end else if (done_valid) begin
      blocks_complete <= blocks_complete + 9'd1;
    end
  end

  assign busy = done_valid | fold_done | (phase != phase_q);

endmodule
