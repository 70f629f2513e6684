// ====================================================================
// hfe_regs.sv    APB register file and clock-domain handshake
// ====================================================================

module hfe_regs (
  input  logic        pclk,
  input  logic        rst_apb_n,
  input  logic        rst_core_pclk_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  input  logic        clk,
  input  logic        rst_core_n,
  output logic [1:0]  phase,
  output logic [15:0] seq,
  input  logic        fold_done,
  input  logic        unfold_done,
  input  logic        err_malformed,
  input  logic        err_duplicate,
  input  logic        err_stale,
  input  logic        err_solver_write,
  input  logic        flit_added,
  input  logic        flit_dropped,
  input  logic [8:0]  blocks_complete,
  input  logic        ingress_held,
  input  logic        unfold_running
);

  localparam logic [1:0] PHASE_IDLE   = 2'd0;
  localparam logic [1:0] PHASE_FOLD   = 2'd1;
  localparam logic [1:0] PHASE_SOLVE  = 2'd2;
  localparam logic [1:0] PHASE_UNFOLD = 2'd3;

  localparam logic [1:0] CMD_FOLD   = 2'd1;
  localparam logic [1:0] CMD_UNFOLD = 2'd2;
  localparam logic [1:0] CMD_STOP   = 2'd3;

  localparam logic [2:0] REG_ID         = 3'd0;
  localparam logic [2:0] REG_CMD        = 3'd1;
  localparam logic [2:0] REG_STATUS     = 3'd2;
  localparam logic [2:0] REG_SEQ        = 3'd3;
  localparam logic [2:0] REG_ERROR      = 3'd4;
  localparam logic [2:0] REG_IRQ_ENABLE = 3'd5;
  localparam logic [2:0] REG_IRQ_STATUS = 3'd6;
  localparam logic [2:0] REG_FLITS      = 3'd7;

  localparam logic [31:0] ID_VALUE = 32'h4846_4501;

  // ==================================================================
  // APB side (pclk)
  // ==================================================================

  logic        req_q;
  logic        ack_sync;
  logic        core_reset_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic [2:0]  index_q;
  logic        mapped_q;
  logic        write_q;
  logic [15:0] wdata_q;
  logic [31:0] rdata_q;
  logic        error_q;
  logic        start;
  logic        acked;
  logic        finish;
  logic        finish_data;

  // Core reset seen from pclk
  always_ff @(posedge pclk) begin
    core_reset_q <= ~rst_core_pclk_n;
  end

  // The raw core reset reaches only req_q and pready_q, so each decision
  // that it can split near a pclk edge is taken by one register. A reset
  // that asserts close to an edge then cannot end an access as a success
  // unless the core has carried it out, and no request is raised after
  // the core has left a reset that the APB side will still report. The
  // request fields and the read data load without it.
  assign start       = apb_psel & ~req_q & ~pready_q & ~ack_sync & ~core_reset_q;
  assign acked       = req_q & ack_sync;
  assign finish      = apb_psel & apb_penable & ~pready_q & (core_reset_q | acked & rst_core_pclk_n);
  assign finish_data = apb_psel & apb_penable & ~pready_q & acked & ~core_reset_q & ~write_q;

  always_ff @(posedge pclk) begin
    if (!rst_apb_n) begin
      req_q     <= 1'b0;
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
    end else begin
      req_q     <= ~core_reset_q & (start & rst_core_pclk_n | req_q & ~ack_sync);
      pready_q  <= finish;
      pslverr_q <= apb_psel & apb_penable & ~pready_q & (core_reset_q | acked & error_q);
    end
  end

  // Request fields, held while req_q is high
  always_ff @(posedge pclk) begin
    if (start) begin
      index_q  <= apb_paddr[4:2];
      mapped_q <= (apb_paddr[11:5] == 7'd0) & (apb_paddr[1:0] == 2'd0);
      write_q  <= apb_pwrite;
      wdata_q  <= apb_pwdata[15:0];
    end
  end

  // rdata_q and error_q are held by the core while the acknowledge is high
  always_ff @(posedge pclk) begin
    if (finish_data) begin
      prdata_q <= rdata_q;
    end
  end

  assign apb_pready  = pready_q;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata  = prdata_q;

  // ==================================================================
  // Crossings
  // ==================================================================

  logic ack_q;
  logic req_sync;
  logic irq_level_q;
  logic irq_sync;
  logic irq_q;

  // The handshake synchronizers are never reset, so each side always
  // sees the true level of the other, also right after its own reset.
  hfe_sync u_sync_req (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req_q),
    .q     (req_sync)
  );

  hfe_sync u_sync_ack (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (ack_q),
    .q     (ack_sync)
  );

  hfe_sync u_sync_irq (
    .clk   (pclk),
    .rst_n (rst_apb_n),
    .d     (irq_level_q),
    .q     (irq_sync)
  );

  always_ff @(posedge pclk) begin
    if (!rst_apb_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= irq_sync;
    end
  end

  assign apb_irq = irq_q;

  // ==================================================================
  // Core side (clk)
  // ==================================================================

  logic armed_q;
  logic execute;

  // After a core reset no request is carried out until req has been
  // seen low, because a request seen before or during the reset may
  // already have ended with an error on the APB side.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      armed_q <= 1'b0;
    end else if (!req_sync) begin
      armed_q <= 1'b1;
    end
  end

  assign execute = req_sync & armed_q & ~ack_q;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      ack_q <= 1'b0;
    end else if (execute) begin
      ack_q <= 1'b1;
    end else if (!req_sync) begin
      ack_q <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Decode
  // ------------------------------------------------------------------

  logic [1:0]  phase_q;
  logic [15:0] seq_q;
  logic [3:0]  error_bits_q;
  logic [2:0]  irq_enable_q;
  logic [1:0]  irq_status_q;
  logic [15:0] flits_added_q;
  logic [15:0] flits_dropped_q;
  logic [7:0]  select;
  logic        read_only;
  logic        command_ok;
  logic        refused;
  logic        write_ok;
  logic [31:0] read_value;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      select[i] = mapped_q & (index_q == 3'(i));
    end
  end

  assign read_only = select[REG_ID] | select[REG_STATUS] | select[REG_FLITS];

  // Busy bits show the work left over from a STOP or from the end of a
  // fold: flits that net_in accepted and the tracker has not yet counted,
  // and an unfold run that has not yet wound down.
  logic ingress_left;
  logic unfold_left;

  assign ingress_left = ingress_held & (phase_q != PHASE_FOLD);
  assign unfold_left  = unfold_running & (phase_q != PHASE_UNFOLD);

  always_comb begin
    case (wdata_q[1:0])
      CMD_FOLD:   command_ok = (phase_q == PHASE_IDLE) & ~ingress_left & ~unfold_left;
      CMD_UNFOLD: command_ok = (phase_q == PHASE_SOLVE) & ~ingress_left & ~unfold_left;
      CMD_STOP:   command_ok = 1'b1;
      // Value 0 is no command and is refused in every phase
      default:    command_ok = 1'b0;
    endcase
  end

  assign refused  = ~mapped_q | write_q & (read_only | select[REG_CMD] & ~command_ok);
  assign write_ok = execute & write_q & ~refused;

  always_comb begin
    case (index_q)
      REG_ID:         read_value = ID_VALUE;
      REG_STATUS:     read_value = {15'd0, blocks_complete, 4'd0, unfold_left, ingress_left, phase_q};
      REG_SEQ:        read_value = {16'd0, seq_q};
      REG_ERROR:      read_value = {28'd0, error_bits_q};
      REG_IRQ_ENABLE: read_value = {29'd0, irq_enable_q};
      REG_IRQ_STATUS: read_value = {29'd0, |error_bits_q, irq_status_q};
      REG_FLITS:      read_value = {flits_dropped_q, flits_added_q};
      default:        read_value = 32'd0;
    endcase
  end

  // Response, held for the APB side
  always_ff @(posedge clk) begin
    if (execute) begin
      rdata_q <= read_value;
      error_q <= refused;
    end
  end

  // ------------------------------------------------------------------
  // Phase
  // ------------------------------------------------------------------

  logic write_cmd;
  logic cmd_fold;
  logic cmd_unfold;
  logic cmd_stop;
  logic fold_end;
  logic unfold_end;

  assign write_cmd  = write_ok & select[REG_CMD];
  assign cmd_fold   = write_cmd & (wdata_q[1:0] == CMD_FOLD);
  assign cmd_unfold = write_cmd & (wdata_q[1:0] == CMD_UNFOLD);
  assign cmd_stop   = write_cmd & (wdata_q[1:0] == CMD_STOP);
  assign fold_end   = fold_done & (phase_q == PHASE_FOLD);
  assign unfold_end = unfold_done & (phase_q == PHASE_UNFOLD);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      phase_q <= PHASE_IDLE;
    end else if (cmd_stop) begin
      phase_q <= PHASE_IDLE;
    end else if (cmd_fold) begin
      phase_q <= PHASE_FOLD;
    end else if (cmd_unfold) begin
      phase_q <= PHASE_UNFOLD;
    end else if (fold_end) begin
      phase_q <= PHASE_SOLVE;
    end else if (unfold_end) begin
      phase_q <= PHASE_IDLE;
    end
  end

  assign phase = phase_q;

  // ------------------------------------------------------------------
  // SEQ and IRQ_ENABLE
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      seq_q <= '0;
    end else if (write_ok & select[REG_SEQ]) begin
      seq_q <= wdata_q[15:0];
    end
  end

  assign seq = seq_q;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      irq_enable_q <= '0;
    end else if (write_ok & select[REG_IRQ_ENABLE]) begin
      irq_enable_q <= wdata_q[2:0];
    end
  end

  // ------------------------------------------------------------------
  // ERROR and IRQ_STATUS
  // ------------------------------------------------------------------

  logic [3:0] error_set;
  logic [3:0] error_clear;
  logic [1:0] irq_set;
  logic [1:0] irq_clear;

  assign error_set   = {err_solver_write, err_stale, err_duplicate, err_malformed};
  assign error_clear = {4{write_ok & select[REG_ERROR]}} & wdata_q[3:0];
  assign irq_set     = {unfold_end, fold_end};
  assign irq_clear   = {2{write_ok & select[REG_IRQ_STATUS]}} & wdata_q[1:0];

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      error_bits_q <= '0;
    end else if (|error_set | |error_clear) begin
      error_bits_q <= error_bits_q & ~error_clear | error_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      irq_status_q <= '0;
    end else if (|irq_set | |irq_clear) begin
      irq_status_q <= irq_status_q & ~irq_clear | irq_set;
    end
  end

  // Interrupt level
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      irq_level_q <= 1'b0;
    end else begin
      irq_level_q <= |({|error_bits_q, irq_status_q} & irq_enable_q);
    end
  end

  // ------------------------------------------------------------------
  // FLITS counters
  // ------------------------------------------------------------------

  // Wrap at 2^16, cleared by FOLD
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      flits_added_q <= '0;
    end else if (cmd_fold) begin
      flits_added_q <= '0;
    end else if (flit_added) begin
      flits_added_q <= flits_added_q + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      flits_dropped_q <= '0;
    end else if (cmd_fold) begin
      flits_dropped_q <= '0;
    end else if (flit_dropped) begin
      flits_dropped_q <= flits_dropped_q + 16'd1;
    end
  end

endmodule
