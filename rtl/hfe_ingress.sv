// ====================================================================
// hfe_ingress.sv    Ingress parser and packet buffer
// ====================================================================

module hfe_ingress (
  input  logic           clk,
  input  logic           clk_ingress,
  input  logic           rst_core_n,
  input  logic           open_ingress,
  input  logic           net_in_valid,
  output logic           net_in_ready,
  input  logic           net_in_last,
  input  logic [255:0]   net_in_data,
  input  logic [1:0]     phase,
  input  logic [15:0]    seq,
  output logic           flit_valid,
  input  logic           flit_ready,
  output logic [4:0]     flit_x,
  output logic [3:0]     flit_y,
  output logic [1:0]     flit_zw,
  output logic           flit_zface,
  output logic [255:0]   flit_data,
  output logic           flit_added,
  output logic           flit_dropped,
  output logic           err_malformed,
  output logic           err_duplicate,
  output logic           err_stale,
  output logic           held,
  output logic           busy
);

  localparam logic [1:0] PHASE_FOLD   = 2'd1;
  localparam int         BUFFER_SLOTS = 128;

  logic         ready_q;
  logic         in_valid_q;
  logic         in_last_q;
  logic [255:0] in_data_q;
  logic         accept;
  logic         take;
  logic         port_mid;
  logic         room;
  logic         ready_next;

  logic [1:0]   phase_q;
  logic         enter_fold;

  logic         expect_header_q;
  logic         keep_q;
  logic [5:0]   remaining_q;
  logic         header_check;
  logic         payload;
  logic         payload_write;
  logic         header_accept;
  logic         header_malformed;
  logic         header_stale;
  logic         header_duplicate;
  logic         header_corner;

  logic [6:0]   write_ptr_q;
  logic [6:0]   read_ptr_q;
  logic [7:0]   used_q;
  logic [127:0] header_tag_q;
  logic [127:0] header_tag_next;
  logic         write_en;
  logic         read_en;
  logic [1:0]   sram_ce;
  logic [1:0]   sram_we;
  logic [5:0]   sram_addr [2];
  logic [255:0] sram_rdata [2];

  logic [1:0]   held_q;
  logic [1:0]   held_header_q;
  logic         head_q;
  logic [255:0] head_data;
  logic         head_valid;
  logic         head_header;
  logic         out_free;
  logic         load_context;
  logic         load_flit;
  logic         consume;

  logic [4:0]   code_q;
  logic [2:0]   slab_q;
  logic [4:0]   index_q;
  logic [4:0]   walk_x;
  logic [3:0]   walk_y;
  logic [1:0]   walk_zw;
  logic         walk_zface;

  // ------------------------------------------------------------------
  // Port capture (ungated clock)
  // ------------------------------------------------------------------

  assign accept = net_in_valid & ready_q;
  assign take   = in_valid_q & open_ingress;

  // The flit in the input register and the one that a raised ready may
  // still bring both count against the free slots.
  assign room = ({1'b0, used_q} + {8'd0, in_valid_q} + {8'd0, ready_q}) < 9'(BUFFER_SLOTS);

  // Outside FOLD a packet in progress is taken at half rate, because the
  // last flag of a flit is known only after the edge that accepts it.
  assign port_mid   = in_valid_q ? ~in_last_q : ~expect_header_q;
  assign ready_next = room & ((phase == PHASE_FOLD) | (port_mid & ~ready_q));

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      ready_q    <= 1'b0;
      in_valid_q <= 1'b0;
    end else begin
      ready_q    <= ready_next;
      in_valid_q <= accept | (in_valid_q & ~open_ingress);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      in_last_q <= net_in_last;
      in_data_q <= net_in_data;
    end
  end

  assign net_in_ready = ready_q;

  // ------------------------------------------------------------------
  // Phase copy
  // ------------------------------------------------------------------

  assign enter_fold = (phase == PHASE_FOLD) & (phase_q != PHASE_FOLD);

  always_ff @(posedge clk_ingress) begin
    if (!rst_core_n) begin
      phase_q <= '0;
    end else begin
      phase_q <= phase;
    end
  end

  // ------------------------------------------------------------------
  // Framing and checks
  // ------------------------------------------------------------------

  assign header_check  = take & expect_header_q;
  assign payload       = take & ~expect_header_q;
  assign payload_write = payload & (remaining_q != '0);

  hfe_ingress_check u_check (
    .clk_ingress (clk_ingress),
    .rst_core_n  (rst_core_n),
    .clear       (enter_fold),
    .check       (header_check),
    .last        (in_last_q),
    .header      (in_data_q[23:0]),
    .seq         (seq),
    .accept      (header_accept),
    .malformed   (header_malformed),
    .stale       (header_stale),
    .duplicate   (header_duplicate),
    .corner      (header_corner)
  );

  always_ff @(posedge clk_ingress) begin
    if (!rst_core_n) begin
      expect_header_q <= 1'b1;
    end else if (take) begin
      expect_header_q <= in_last_q;
    end
  end

  always_ff @(posedge clk_ingress) begin
    if (header_check) begin
      keep_q      <= header_accept;
      remaining_q <= header_accept ? (header_corner ? 6'd8 : 6'd32) : 6'd0;
    end else if (payload_write) begin
      remaining_q <= remaining_q - 6'd1;
    end
  end

  // Event pulses
  // A long packet flags MALFORMED on each flit past its length.
  always_ff @(posedge clk_ingress) begin
    if (!rst_core_n) begin
      flit_added    <= 1'b0;
      flit_dropped  <= 1'b0;
      err_malformed <= 1'b0;
      err_stale     <= 1'b0;
      err_duplicate <= 1'b0;
    end else begin
      flit_added    <= payload_write;
      flit_dropped  <= (header_check & ~header_accept) | (payload & ~payload_write);
      err_malformed <= (header_check & header_malformed)
                     | (payload & keep_q & (remaining_q == '0))
                     | (payload & in_last_q & (remaining_q > 6'd1));
      err_stale     <= header_check & header_stale;
      err_duplicate <= header_check & header_duplicate;
    end
  end

  // ------------------------------------------------------------------
  // Packet buffer
  // ------------------------------------------------------------------

  // Every header is stored, dropped or not, so that the write enable does
  // not wait for the map lookup. A dropped header has no payload behind it
  // and is overwritten in the context by the next header.
  assign write_en = header_check | payload_write;
  assign read_en  = (used_q != '0) & ~held_q[read_ptr_q[0]]
                  & ~(write_en & (write_ptr_q[0] == read_ptr_q[0]));

  for (genvar h = 0; h < 2; h++) begin : g_half
    assign sram_we[h]   = write_en & (write_ptr_q[0] == 1'(h));
    assign sram_ce[h]   = sram_we[h] | (read_en & (read_ptr_q[0] == 1'(h)));
    assign sram_addr[h] = sram_we[h] ? write_ptr_q[6:1] : read_ptr_q[6:1];
  end

  hfe_sram_64x256 pb0 (
    .clk   (clk_ingress),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr[0]),
    .wdata (in_data_q),
    .rdata (sram_rdata[0])
  );

  hfe_sram_64x256 pb1 (
    .clk   (clk_ingress),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr[1]),
    .wdata (in_data_q),
    .rdata (sram_rdata[1])
  );

  always_ff @(posedge clk_ingress) begin
    if (!rst_core_n) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      used_q      <= '0;
    end else begin
      if (write_en) begin
        write_ptr_q <= write_ptr_q + 7'd1;
      end
      if (read_en) begin
        read_ptr_q <= read_ptr_q + 7'd1;
      end
      if (write_en != read_en) begin
        used_q <= write_en ? used_q + 8'd1 : used_q - 8'd1;
      end
    end
  end

  // Header tags beside the SRAM
  always_comb begin
    header_tag_next              = header_tag_q;
    header_tag_next[write_ptr_q] = expect_header_q;
  end

  always_ff @(posedge clk_ingress) begin
    if (write_en) begin
      header_tag_q <= header_tag_next;
    end
  end

  // ------------------------------------------------------------------
  // Read side
  // ------------------------------------------------------------------

  // Each half's read data holds until that half is read again, so the two
  // SRAM outputs act as a two-entry queue and no read waits on flit_ready.
  assign head_valid   = held_q[head_q];
  assign head_header  = held_header_q[head_q];
  assign head_data    = sram_rdata[head_q];
  assign out_free     = ~flit_valid | flit_ready;
  assign load_context = head_valid & head_header;
  assign load_flit    = head_valid & ~head_header & out_free;
  assign consume      = load_context | load_flit;

  always_ff @(posedge clk_ingress) begin
    if (!rst_core_n) begin
      held_q <= '0;
      head_q <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (read_en & (read_ptr_q[0] == 1'(h))) begin
          held_q[h] <= 1'b1;
        end else if (consume & (head_q == 1'(h))) begin
          held_q[h] <= 1'b0;
        end
      end
      if (consume) begin
        head_q <= ~head_q;
      end
    end
  end

  always_ff @(posedge clk_ingress) begin
    if (read_en) begin
      held_header_q[read_ptr_q[0]] <= header_tag_q[read_ptr_q];
    end
  end

  // Packet context
  always_ff @(posedge clk_ingress) begin
    if (load_context) begin
      code_q  <= head_data[4:0];
      slab_q  <= head_data[7:5];
      index_q <= '0;
    end else if (load_flit) begin
      index_q <= index_q + 5'd1;
    end
  end

  hfe_ingress_walk u_walk (
    .code  (code_q),
    .slab  (slab_q),
    .index (index_q),
    .x     (walk_x),
    .y     (walk_y),
    .zw    (walk_zw),
    .zface (walk_zface)
  );

  // Flit output register
  always_ff @(posedge clk_ingress) begin
    if (!rst_core_n) begin
      flit_valid <= 1'b0;
    end else if (out_free) begin
      flit_valid <= load_flit;
    end
  end

  always_ff @(posedge clk_ingress) begin
    if (load_flit) begin
      flit_x     <= walk_x;
      flit_y     <= walk_y;
      flit_zw    <= walk_zw;
      flit_zface <= walk_zface;
      flit_data  <= head_data;
    end
  end

  // ------------------------------------------------------------------
  // Accepted flits not yet passed on
  // ------------------------------------------------------------------

  assign held = in_valid_q | ~expect_header_q | (used_q != '0) | (|held_q) | flit_valid;

  // ------------------------------------------------------------------
  // Clock request
  // ------------------------------------------------------------------

  assign busy = (phase_q == PHASE_FOLD) | (phase != phase_q)
              | in_valid_q | ~expect_header_q
              | (used_q != '0) | (|held_q) | flit_valid
              | flit_added | flit_dropped
              | err_malformed | err_stale | err_duplicate;

endmodule
