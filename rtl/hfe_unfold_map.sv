// ====================================================================
// hfe_unfold_map.sv    Packet number to direction code and slab
// ====================================================================

module hfe_unfold_map (
  input  logic [5:0] packet,
  output logic [4:0] code,
  output logic [2:0] slab
);

  logic [7:0] entry;

  // Faces and edges by code then slab, corners last
  always_comb begin
    case (packet)
      6'd0:  entry = {3'd0, 5'd1};
      6'd1:  entry = {3'd0, 5'd3};
      6'd2:  entry = {3'd0, 5'd4};
      6'd3:  entry = {3'd1, 5'd4};
      6'd4:  entry = {3'd2, 5'd4};
      6'd5:  entry = {3'd3, 5'd4};
      6'd6:  entry = {3'd0, 5'd5};
      6'd7:  entry = {3'd0, 5'd7};
      6'd8:  entry = {3'd0, 5'd9};
      6'd9:  entry = {3'd1, 5'd9};
      6'd10: entry = {3'd0, 5'd10};
      6'd11: entry = {3'd1, 5'd10};
      6'd12: entry = {3'd2, 5'd10};
      6'd13: entry = {3'd3, 5'd10};
      6'd14: entry = {3'd4, 5'd10};
      6'd15: entry = {3'd5, 5'd10};
      6'd16: entry = {3'd6, 5'd10};
      6'd17: entry = {3'd7, 5'd10};
      6'd18: entry = {3'd0, 5'd11};
      6'd19: entry = {3'd1, 5'd11};
      6'd20: entry = {3'd0, 5'd12};
      6'd21: entry = {3'd1, 5'd12};
      6'd22: entry = {3'd2, 5'd12};
      6'd23: entry = {3'd3, 5'd12};
      6'd24: entry = {3'd4, 5'd12};
      6'd25: entry = {3'd5, 5'd12};
      6'd26: entry = {3'd6, 5'd12};
      6'd27: entry = {3'd7, 5'd12};
      6'd28: entry = {3'd0, 5'd14};
      6'd29: entry = {3'd1, 5'd14};
      6'd30: entry = {3'd2, 5'd14};
      6'd31: entry = {3'd3, 5'd14};
      6'd32: entry = {3'd4, 5'd14};
      6'd33: entry = {3'd5, 5'd14};
      6'd34: entry = {3'd6, 5'd14};
      6'd35: entry = {3'd7, 5'd14};
      6'd36: entry = {3'd0, 5'd15};
      6'd37: entry = {3'd1, 5'd15};
      6'd38: entry = {3'd0, 5'd16};
      6'd39: entry = {3'd1, 5'd16};
      6'd40: entry = {3'd2, 5'd16};
      6'd41: entry = {3'd3, 5'd16};
      6'd42: entry = {3'd4, 5'd16};
      6'd43: entry = {3'd5, 5'd16};
      6'd44: entry = {3'd6, 5'd16};
      6'd45: entry = {3'd7, 5'd16};
      6'd46: entry = {3'd0, 5'd17};
      6'd47: entry = {3'd1, 5'd17};
      6'd48: entry = {3'd0, 5'd19};
      6'd49: entry = {3'd0, 5'd21};
      6'd50: entry = {3'd0, 5'd22};
      6'd51: entry = {3'd1, 5'd22};
      6'd52: entry = {3'd2, 5'd22};
      6'd53: entry = {3'd3, 5'd22};
      6'd54: entry = {3'd0, 5'd23};
      6'd55: entry = {3'd0, 5'd25};
      6'd56: entry = {3'd0, 5'd0};
      6'd57: entry = {3'd0, 5'd2};
      6'd58: entry = {3'd0, 5'd6};
      6'd59: entry = {3'd0, 5'd8};
      6'd60: entry = {3'd0, 5'd18};
      6'd61: entry = {3'd0, 5'd20};
      6'd62: entry = {3'd0, 5'd24};
      6'd63: entry = {3'd0, 5'd26};
    endcase
  end

  assign slab = entry[7:5];
  assign code = entry[4:0];

endmodule
