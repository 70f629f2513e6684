// ====================================================================
// fakeram7_64x256.sv    Behavioural model of the 64 x 256 SRAM macro
// ====================================================================

// Read data changes only on a read and holds otherwise. A write replaces
// the word, unlike the kit model, which ORs it into the old contents.
module fakeram7_64x256 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [5:0]     addr_in,
  input  logic [255:0]   wd_in,
  output logic [255:0]   rd_out
);

  logic [255:0] mem [0:63];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
