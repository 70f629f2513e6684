// ====================================================================
// hfe_accum_map.sv    Bank map of a request's two words
// ====================================================================

module hfe_accum_map #(
  parameter int TRACKER_ENTRIES = 128
) (
  input  logic [4:0]                           x,
  input  logic [3:0]                           y,
  input  logic [1:0]                           zw,
  input  logic                                 zface,
  input  logic [255:0]                         data,
  output logic [1:0][1:0]                      pair,
  output logic [7:0]                           banks,
  output logic [7:0]                           addr,
  output logic                                 swap,
  output logic [$clog2(TRACKER_ENTRIES)-1:0]   block,
  output logic [1:0][127:0]                    half_data
);

  logic [1:0] pair_first;
  logic [1:0] pair_second;

  // Word 1 is one pair up for a z-face flit and in the same pair for a
  // z-run flit. Both words share the address.
  assign swap        = y[0] ^ zw[0];
  assign pair_first  = x[1:0] + y[1:0];
  assign pair_second = pair_first + {1'b0, zface};

  assign pair[0] = swap ? pair_second : pair_first;
  assign pair[1] = swap ? pair_first : pair_second;
  assign addr    = {x, y[3:2], zw[1]};

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      banks[b] = pair[b % 2] == 2'(b / 2);
    end
  end

  assign half_data[0] = swap ? data[255:128] : data[127:0];
  assign half_data[1] = swap ? data[127:0] : data[255:128];

  if (TRACKER_ENTRIES == 64) begin : g_block_64
    assign block = {x[4:2], y[3:2], zw[1]};
  end else if (TRACKER_ENTRIES == 128) begin : g_block_128
    assign block = {x[4:2], y[3:1], zw[1]};
  end else begin : g_block_256
    assign block = {x[4:1], y[3:1], zw[1]};
  end

endmodule
