// ====================================================================
// hfe_unfold_walk.sv    Unfold walk and grid read requests
// ====================================================================

module hfe_unfold_walk (
  input  logic          clk,
  input  logic          rst_core_n,
  input  logic          launch,
  input  logic          going,
  input  logic [1:0]    drain_packet,
  input  logic          drain_tail,
  output logic          walking,
  output logic          walk_left,
  output logic [7:0]    bank_ce,
  output logic [63:0]   bank_addr,
  output logic          read_valid,
  output logic [1:0]    read_pair_even,
  output logic [1:0]    read_pair_odd,
  output logic          read_swap,
  output logic [15:0]   header_fields
);

  // ------------------------------------------------------------------
  // Next packet
  // ------------------------------------------------------------------

  logic [6:0] next_packet;
  logic [4:0] code;
  logic [2:0] slab;

  hfe_unfold_map u_map (
    .packet (next_packet[5:0]),
    .code   (code),
    .slab   (slab)
  );

  // Offsets coded 0, 1, 2 for -1, 0, +1
  logic [1:0] x_offset;
  logic [1:0] y_offset;
  logic [4:0] plane;
  logic [4:0] z_code;

  assign x_offset = (code >= 5'd18) ? 2'd2 : (code >= 5'd9) ? 2'd1 : 2'd0;
  assign plane    = code - ((x_offset == 2'd2) ? 5'd18 : (x_offset == 2'd1) ? 5'd9 : 5'd0);
  assign y_offset = (plane >= 5'd6) ? 2'd2 : (plane >= 5'd3) ? 2'd1 : 2'd0;
  assign z_code   = plane - ((y_offset == 2'd2) ? 5'd6 : (y_offset == 2'd1) ? 5'd3 : 5'd0);

  // ------------------------------------------------------------------
  // Walk state
  // ------------------------------------------------------------------

  logic       x_full;
  logic       x_high;
  logic       y_full;
  logic       y_high;
  logic       z_run;
  logic       z_high;
  logic [2:0] walk_slab;
  logic [4:0] walk_flit;
  logic       corner;
  logic       last_flit;
  logic [1:0] lead;
  logic       room;
  logic       start;

  assign corner    = !x_full && !y_full && !z_run;
  assign last_flit = (walk_flit == (corner ? 5'd7 : 5'd31));
  assign walk_left = !next_packet[6];

  // Packet w shares its staging half with w-4 and its buffer with w-2.
  // It may start once w-2 is within five reads of its end, which lines
  // the first staging write up with the first free cycle of the buffer.
  assign lead  = next_packet[1:0] - drain_packet;
  assign room  = (lead != 2'd3) && ((lead != 2'd2) || drain_tail);
  assign start = going && walk_left && (!walking || last_flit) && room;

  always_ff @(posedge clk) begin
    if (launch) begin
      next_packet <= '0;
    end else if (start) begin
      next_packet <= next_packet + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      walking <= 1'b0;
    end else begin
      walking <= start || (walking && going && !last_flit);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      x_full    <= (x_offset == 2'd1);
      x_high    <= (x_offset == 2'd2);
      y_full    <= (y_offset == 2'd1);
      y_high    <= (y_offset == 2'd2);
      z_run     <= (z_code == 5'd1);
      z_high    <= (z_code == 5'd2);
      walk_slab <= slab;
    end
  end

  // Header fields by buffer, kept until the packet starts draining
  always_ff @(posedge clk) begin
    if (start && !next_packet[0]) begin
      header_fields[7:0] <= {slab, code};
    end
  end

  always_ff @(posedge clk) begin
    if (start && next_packet[0]) begin
      header_fields[15:8] <= {slab, code};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      walk_flit <= '0;
    end else if (walking) begin
      walk_flit <= walk_flit + 5'd1;
    end
  end

  // ------------------------------------------------------------------
  // Flit position
  // ------------------------------------------------------------------

  logic [7:0] index;
  logic [4:0] x_span;
  logic [1:0] x_edge;
  logic [4:0] x;
  logic [3:0] y_span;
  logic [1:0] y_low;
  logic [3:0] y;
  logic       half;
  logic       word_high;

  assign index = {walk_slab, walk_flit};

  assign x_span = (z_run || y_full) ? index[7:3] : index[5:1];
  assign x_edge = (z_run && y_full) ? index[6:5] :
                  (z_run || y_full) ? index[4:3] : index[2:1];
  assign x      = x_full ? x_span : {{3{x_high}}, x_edge};

  assign y_span = z_run ? index[3:0] : {index[2:0], 1'b0};
  assign y_low  = z_run ? index[1:0] : {index[0], 1'b0};
  assign y      = y_full ? y_span : {y_high, y_high, y_low};

  assign half      = y_full ? index[4] : index[2];
  assign word_high = z_run ? half : z_high;

  // ------------------------------------------------------------------
  // Banks of the two words
  // ------------------------------------------------------------------

  // A z-face flit holds rows y and y+1, so its second word sits in the
  // next bank pair. Only a z-run flit keeps both words in one pair.
  logic       parity;
  logic [1:0] pair_first;
  logic [1:0] pair_second;
  logic [7:0] ce_first;
  logic [7:0] ce_second;

  assign parity      = z_run ? y[0] : z_high;
  assign pair_first  = x[1:0] + y[1:0];
  assign pair_second = z_run ? pair_first : pair_first + 2'd1;
  assign ce_first    = 8'd1 << {pair_first, parity};
  assign ce_second   = 8'd1 << {pair_second, !parity};

  // ------------------------------------------------------------------
  // Read request registers
  // ------------------------------------------------------------------

  logic [7:0] address;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      bank_ce    <= '0;
      read_valid <= 1'b0;
    end else begin
      bank_ce    <= walking ? (ce_first | ce_second) : 8'd0;
      read_valid <= walking;
    end
  end

  always_ff @(posedge clk) begin
    if (walking) begin
      address        <= {x, y[3:2], word_high};
      read_pair_even <= parity ? pair_second : pair_first;
      read_pair_odd  <= parity ? pair_first : pair_second;
      read_swap      <= parity;
    end
  end

  assign bank_addr = {8{address}};

endmodule
