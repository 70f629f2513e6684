// ====================================================================
// hfe_accum_retire.sv    Retirement FIFO and commit tokens
// ====================================================================

module hfe_accum_retire #(
  parameter int BLOCK_BITS = 7
) (
  input  logic                  clk_accum,
  input  logic                  rst_core_n,

  input  logic                  alloc,
  input  logic [1:0][1:0]       alloc_pair,
  input  logic [BLOCK_BITS-1:0] alloc_block,

  input  logic [7:0]            given,
  output logic                  retire,
  output logic [1:0][1:0]       head_pair,
  output logic                  room,
  output logic                  held,

  output logic                  tok_valid,
  output logic [BLOCK_BITS-1:0] tok_block
);

  localparam int DEPTH = 8;

  logic [1:0][1:0]       pair_q  [DEPTH];
  logic [BLOCK_BITS-1:0] block_q [DEPTH];
  logic [2:0]            head_q;
  logic [2:0]            tail_q;
  logic [3:0]            fill_q;

  // ------------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------------

  always_ff @(posedge clk_accum) begin
    if (alloc) begin
      pair_q[tail_q]  <= alloc_pair;
      block_q[tail_q] <= alloc_block;
    end
  end

  always_ff @(posedge clk_accum) begin
    if (!rst_core_n) begin
      head_q <= '0;
      tail_q <= '0;
      fill_q <= '0;
    end else begin
      if (alloc) begin
        tail_q <= tail_q + 3'd1;
      end
      if (retire) begin
        head_q <= head_q + 3'd1;
      end
      if (alloc != retire) begin
        fill_q <= alloc ? fill_q + 4'd1 : fill_q - 4'd1;
      end
    end
  end

  assign held = fill_q != '0;
  assign room = ~fill_q[3];

  // ------------------------------------------------------------------
  // Oldest flit
  // ------------------------------------------------------------------

  // A bank writes in issue order, so a fold write given for an unretired
  // flit means the oldest flit's word in that bank has been given.
  assign head_pair = pair_q[head_q];
  assign retire    = held & given[{head_pair[0], 1'b0}] & given[{head_pair[1], 1'b1}];

  always_ff @(posedge clk_accum) begin
    if (!rst_core_n) begin
      tok_valid <= 1'b0;
    end else begin
      tok_valid <= retire;
    end
  end

  // tok_block is reset with tok_valid although the tracker reads it only
  // with tok_valid high: in the netlist the tracker's clock gate enables
  // take it through logic that a four-state simulation cannot resolve.
  always_ff @(posedge clk_accum) begin
    if (!rst_core_n) begin
      tok_block <= '0;
    end else if (retire) begin
      tok_block <= block_q[head_q];
    end
  end

endmodule
