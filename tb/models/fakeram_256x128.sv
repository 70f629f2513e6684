// ====================================================================
// fakeram_256x128.sv    Behavioural model of the 256 x 128 SRAM macro
// ====================================================================

// Read data changes only on a read and holds otherwise. A write replaces
// the word, unlike the kit model, which ORs it into the old contents.
module fakeram_256x128 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [7:0]     addr_in,
  input  logic [127:0]   wd_in,
  output logic [127:0]   rd_out
);

  logic [127:0] mem [0:255];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
