// ====================================================================
// hfe_unfold_fill.sv    Flit assembly and staging writes
// ====================================================================

module hfe_unfold_fill (
  input  logic            clk,
  input  logic            rst_core_n,
  input  logic            launch,
  input  logic            read_valid,
  input  logic [1:0]      read_pair_even,
  input  logic [1:0]      read_pair_odd,
  input  logic            read_swap,
  input  logic [1023:0]   bank_rdata,
  output logic            grid_pending,
  output logic            fill_pending,
  output logic [1:0]      st_we,
  output logic [5:0]      st_waddr,
  output logic [255:0]    st_wdata,
  output logic [1:0]      fill_packet
);

  // ------------------------------------------------------------------
  // Read tags, aligned with the grid read data
  // ------------------------------------------------------------------

  logic [3:2] tag_valid;
  logic       data_valid;
  logic [4:0] tag_2;
  logic [4:0] tag_3;
  logic [4:0] tag_4;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      tag_valid  <= '0;
      data_valid <= 1'b0;
    end else begin
      tag_valid  <= {tag_valid[2], read_valid};
      data_valid <= tag_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      tag_2 <= {read_swap, read_pair_odd, read_pair_even};
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid[2]) begin
      tag_3 <= tag_2;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid[3]) begin
      tag_4 <= tag_3;
    end
  end

  assign grid_pending = |tag_valid;
  assign fill_pending = (|tag_valid) || data_valid || (|st_we);

  // ------------------------------------------------------------------
  // Flit assembly
  // ------------------------------------------------------------------

  logic [127:0] word_even;
  logic [127:0] word_odd;
  logic [255:0] flit;

  assign word_even = bank_rdata[256*tag_4[1:0] +: 128];
  assign word_odd  = bank_rdata[256*tag_4[3:2] + 128 +: 128];
  assign flit      = tag_4[4] ? {word_even, word_odd} : {word_odd, word_even};

  // ------------------------------------------------------------------
  // Staging write
  // ------------------------------------------------------------------

  logic [5:0] packet;
  logic [4:0] flit_index;
  logic       last_flit;

  assign last_flit   = (flit_index == ((packet[5:3] == 3'b111) ? 5'd7 : 5'd31));
  assign fill_packet = packet[1:0];

  always_ff @(posedge clk) begin
    if (launch) begin
      packet     <= '0;
      flit_index <= '0;
    end else if (data_valid) begin
      if (last_flit) begin
        packet     <= packet + 6'd1;
        flit_index <= '0;
      end else begin
        flit_index <= flit_index + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      st_we <= '0;
    end else begin
      st_we <= {data_valid && packet[0], data_valid && !packet[0]};
    end
  end

  // Packet p goes to buffer p[0], half p[1]
  always_ff @(posedge clk) begin
    if (data_valid) begin
      st_waddr <= {packet[1], flit_index};
      st_wdata <= flit;
    end
  end

endmodule
