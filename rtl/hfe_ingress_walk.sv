// ====================================================================
// hfe_ingress_walk.sv    Payload flit coordinates from the walk
// ====================================================================

module hfe_ingress_walk (
  input  logic [4:0]   code,
  input  logic [2:0]   slab,
  input  logic [4:0]   index,
  output logic [4:0]   x,
  output logic [3:0]   y,
  output logic [1:0]   zw,
  output logic         zface
);

  // Offset signs per direction code, {dx-, dx+, dy-, dy+, dz-, dz+}
  function automatic logic [191:0] direction_table();
    logic [191:0] table_bits;
    int           dx;
    int           dy;
    int           dz;
    table_bits = '0;
    for (int c = 0; c < 27; c++) begin
      dx = c / 9;
      dy = (c / 3) % 3;
      dz = c % 3;
      table_bits[6*c+5] = (dx == 0);
      table_bits[6*c+4] = (dx == 2);
      table_bits[6*c+3] = (dy == 0);
      table_bits[6*c+2] = (dy == 2);
      table_bits[6*c+1] = (dz == 0);
      table_bits[6*c]   = (dz == 2);
    end
    return table_bits;
  endfunction

  localparam logic [191:0] DIRECTIONS = direction_table();

  logic [5:0] signs;
  logic       x_low;
  logic       x_high;
  logic       y_low;
  logic       y_high;
  logic       z_high;
  logic       x_full;
  logic       y_full;
  logic       z_run;
  logic [7:0] walk;
  logic [4:0] x_index;

  assign signs  = DIRECTIONS[6*code +: 6];
  assign x_low  = signs[5];
  assign x_high = signs[4];
  assign y_low  = signs[3];
  assign y_high = signs[2];
  assign z_high = signs[0];
  assign x_full = ~x_low & ~x_high;
  assign y_full = ~y_low & ~y_high;
  assign z_run  = ~signs[1] & ~z_high;
  assign walk   = {slab, index};

  // Field split, x index outermost
  always_comb begin
    if (z_run) begin
      if (y_full) begin
        x_index = {3'b000, walk[6:5]};
        y       = walk[3:0];
      end else begin
        x_index = walk[7:3];
        y       = {y_high, y_high, walk[1:0]};
      end
      zw    = {y_full ? walk[4] : walk[2], 1'b0};
      zface = 1'b0;
    end else begin
      if (y_full) begin
        x_index = walk[7:3];
        y       = {walk[2:0], 1'b0};
      end else begin
        x_index = walk[5:1];
        y       = {y_high, y_high, walk[0], 1'b0};
      end
      zw    = {z_high, z_high};
      zface = 1'b1;
    end
  end

  assign x = x_full ? x_index : {x_high, x_high, x_high, x_index[1:0]};

endmodule
