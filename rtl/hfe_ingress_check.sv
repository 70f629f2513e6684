// ====================================================================
// hfe_ingress_check.sv    Header checks and received-packet map
// ====================================================================

module hfe_ingress_check (
  input  logic           clk_ingress,
  input  logic           rst_core_n,
  input  logic           clear,
  input  logic           check,
  input  logic           last,
  input  logic [23:0]    header,
  input  logic [15:0]    seq,
  output logic           accept,
  output logic           malformed,
  output logic           stale,
  output logic           duplicate,
  output logic           corner
);

  // ------------------------------------------------------------------
  // Packet table
  // ------------------------------------------------------------------

  function automatic logic is_corner(input int code);
    return (code / 9 != 1) && ((code / 3) % 3 != 1) && (code % 3 != 1);
  endfunction

  function automatic int slab_count(input int code);
    int flits;
    int x_length;
    int y_length;
    x_length = (code / 9 == 1) ? 32 : 4;
    y_length = ((code / 3) % 3 == 1) ? 16 : 4;
    if (code % 3 == 1) begin
      flits = 2 * x_length * y_length;
    end else begin
      flits = x_length * y_length / 2;
    end
    return (flits < 32) ? 1 : flits / 32;
  endfunction

  // Code and slab of each packet number, {slab, code}
  function automatic logic [511:0] packet_table();
    logic [511:0] table_bits;
    int           number;
    table_bits = '0;
    number     = 0;
    for (int code = 0; code < 27; code++) begin
      if (code != 13 && !is_corner(code)) begin
        for (int slab = 0; slab < slab_count(code); slab++) begin
          table_bits[8*number +: 8] = {3'(slab), 5'(code)};
          number++;
        end
      end
    end
    for (int code = 0; code < 27; code++) begin
      if (is_corner(code)) begin
        table_bits[8*number +: 8] = {3'b000, 5'(code)};
        number++;
      end
    end
    return table_bits;
  endfunction

  localparam logic [511:0] PACKETS = packet_table();

  // ------------------------------------------------------------------
  // Lookup
  // ------------------------------------------------------------------

  logic [31:0] code_hot;
  logic [7:0]  slab_hot;
  logic [63:0] match;
  logic [63:0] map_q;
  logic        known;
  logic        current;
  logic        taken;

  assign code_hot = 32'd1 << header[4:0];
  assign slab_hot = 8'd1 << header[7:5];

  for (genvar n = 0; n < 64; n++) begin : g_packet
    assign match[n] = code_hot[PACKETS[8*n +: 5]] & slab_hot[PACKETS[8*n+5 +: 3]];
  end

  assign known   = |match;
  assign taken   = |(match & map_q);
  assign current = (header[23:8] == seq);
  assign corner  = |match[63:56];

  // ------------------------------------------------------------------
  // Verdict
  // ------------------------------------------------------------------

  assign accept    = ~last & known & current & ~taken;
  assign malformed = last | ~known;
  assign stale     = ~last & known & ~current;
  assign duplicate = ~last & known & current & taken;

  // ------------------------------------------------------------------
  // Received-packet map
  // ------------------------------------------------------------------

  // A current header sets its bit whether or not the bit is already set,
  // which keeps the duplicate lookup out of the map's load path.
  always_ff @(posedge clk_ingress) begin
    if (!rst_core_n) begin
      map_q <= '0;
    end else if (clear | check) begin
      map_q <= (clear ? '0 : map_q) | (match & {64{check & ~last & current}});
    end
  end

endmodule
