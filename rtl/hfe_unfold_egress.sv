// ====================================================================
// hfe_unfold_egress.sv    Staging drain, header insertion, egress
// ====================================================================

module hfe_unfold_egress (
  input  logic            clk,
  input  logic            rst_core_n,
  input  logic            launch,
  input  logic            run,
  input  logic            going,
  input  logic [15:0]     seq,
  input  logic [15:0]     header_fields,
  input  logic [1:0]      fill_packet,
  input  logic [1:0]      st_we,
  input  logic [255:0]    st0_rdata,
  input  logic [255:0]    st1_rdata,
  output logic [1:0]      rd_ce,
  output logic [5:0]      rd_addr,
  output logic [1:0]      drain_packet,
  output logic            drain_tail,
  output logic            drain_idle,
  output logic            finish,
  output logic            net_out_valid,
  input  logic            net_out_ready,
  output logic            net_out_last,
  output logic [255:0]    net_out_data
);

  // ------------------------------------------------------------------
  // Drain position
  // ------------------------------------------------------------------

  logic [6:0] packet;
  logic [4:0] flit_index;
  logic       corner;
  logic       last_flit;

  assign corner       = (packet[5:3] == 3'b111);
  assign last_flit    = (flit_index == (corner ? 5'd7 : 5'd31));
  assign drain_tail   = corner ? (flit_index >= 5'd3) : (flit_index >= 5'd27);
  assign drain_packet = packet[1:0];

  // ------------------------------------------------------------------
  // Read issue
  // ------------------------------------------------------------------

  // The read data of a staging macro serves as the stall buffer, because
  // it holds until the next read of that macro. A read is issued only
  // when the flit before it leaves for the egress register at the same
  // edge, which puts net_out_ready two gates in front of rd_ce.
  logic held;
  logic load_out;
  logic port_free;
  logic filled;
  logic header_ready;
  logic payload_ready;
  logic read;
  logic held_last;
  logic held_buffer;

  assign load_out      = !net_out_valid || net_out_ready;
  assign port_free     = !st_we[packet[0]];
  assign filled        = (fill_packet != packet[1:0]);
  assign header_ready  = going && (flit_index == 5'd0) && filled && port_free && !held;
  assign payload_ready = run && (flit_index != 5'd0) && port_free;
  assign read          = (header_ready && load_out) || (payload_ready && (!held || load_out));

  assign rd_ce   = read ? {packet[0], !packet[0]} : 2'b00;
  assign rd_addr = {packet[1], flit_index};

  always_ff @(posedge clk) begin
    if (launch) begin
      packet     <= '0;
      flit_index <= '0;
    end else if (read) begin
      if (last_flit) begin
        packet     <= packet + 7'd1;
        flit_index <= '0;
      end else begin
        flit_index <= flit_index + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      held <= 1'b0;
    end else begin
      held <= read || (held && !load_out);
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      held_last   <= last_flit;
      held_buffer <= packet[0];
    end
  end

  assign drain_idle = (flit_index == 5'd0) && !held && !net_out_valid;

  // ------------------------------------------------------------------
  // Header
  // ------------------------------------------------------------------

  logic [255:0] header;

  assign header = {232'd0, seq, packet[0] ? header_fields[15:8] : header_fields[7:0]};

  // ------------------------------------------------------------------
  // Egress register
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      net_out_valid <= 1'b0;
      net_out_last  <= 1'b0;
    end else if (load_out) begin
      net_out_valid <= held || header_ready;
      net_out_last  <= held && held_last;
    end
  end

  always_ff @(posedge clk) begin
    if (load_out && (held || header_ready)) begin
      net_out_data <= held ? (held_buffer ? st1_rdata : st0_rdata) : header;
    end
  end

  // The packet count reaches 64 only after the last read of packet 63
  assign finish = net_out_valid && net_out_ready && net_out_last && packet[6];

endmodule
