// ====================================================================
// hfe_accum.sv    Bank scheduler and accumulator
// ====================================================================

module hfe_accum #(
  parameter int TRACKER_ENTRIES = 128
) (
  input  logic                                 clk_accum,
  input  logic                                 rst_core_n,
  input  logic                                 open_accum,

  input  logic                                 flit_valid,
  output logic                                 flit_ready,
  input  logic [4:0]                           flit_x,
  input  logic [3:0]                           flit_y,
  input  logic [1:0]                           flit_zw,
  input  logic                                 flit_zface,
  input  logic [255:0]                         flit_data,

  input  logic                                 sreq_valid,
  output logic                                 sreq_ready,
  input  logic                                 sreq_write,
  input  logic [9:0]                           sreq_addr,
  input  logic [255:0]                         sreq_data,
  output logic                                 srsp_valid,
  output logic [255:0]                         srsp_data,

  output logic                                 tok_valid,
  output logic [$clog2(TRACKER_ENTRIES)-1:0]   tok_block,

  output logic [7:0]                           bank_ce,
  output logic [7:0]                           bank_we,
  output logic [63:0]                          bank_addr,
  output logic [1023:0]                        bank_wdata,
  input  logic [1023:0]                        bank_rdata,

  output logic                                 fold_held,
  output logic                                 busy
);

  localparam int BLOCK_BITS = $clog2(TRACKER_ENTRIES);

  // ------------------------------------------------------------------
  // Entry
  // ------------------------------------------------------------------

  logic                  stall;
  logic                  retire_room;
  logic                  issue_read;
  logic                  issue_write;
  logic [7:0]            issue_banks;
  logic [1:0][1:0]       issue_pair;
  logic [7:0]            issue_addr;
  logic                  issue_swap;
  logic [BLOCK_BITS-1:0] issue_block;
  logic [1:0][127:0]     issue_data;
  logic                  hold_valid;

  hfe_accum_entry #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_entry (
    .clk_accum   (clk_accum),
    .rst_core_n  (rst_core_n),
    .open_accum  (open_accum),
    .stall       (stall),
    .retire_room (retire_room),
    .flit_valid  (flit_valid),
    .flit_ready  (flit_ready),
    .flit_x      (flit_x),
    .flit_y      (flit_y),
    .flit_zw     (flit_zw),
    .flit_zface  (flit_zface),
    .flit_data   (flit_data),
    .sreq_valid  (sreq_valid),
    .sreq_ready  (sreq_ready),
    .sreq_write  (sreq_write),
    .sreq_addr   (sreq_addr),
    .sreq_data   (sreq_data),
    .issue_read  (issue_read),
    .issue_write (issue_write),
    .issue_banks (issue_banks),
    .issue_pair  (issue_pair),
    .issue_addr  (issue_addr),
    .issue_swap  (issue_swap),
    .issue_block (issue_block),
    .issue_data  (issue_data),
    .hold_valid  (hold_valid)
  );

  // ------------------------------------------------------------------
  // Stage control
  // ------------------------------------------------------------------

  // A stage holds a request while its read or write flag is set
  logic       req_read;
  logic       req_write;
  logic       ram_read;
  logic       ram_write;
  logic       dat_read;
  logic       dat_write;
  logic       opd_read;
  logic       opd_write;
  logic       sum_write;
  logic       sum_fold;
  logic [7:0] req_addr;
  logic [7:0] ram_addr;
  logic [7:0] dat_addr;
  logic [7:0] opd_addr;
  logic [7:0] sum_addr;
  logic       req_swap;
  logic       ram_swap;
  logic       dat_swap;
  logic       opd_swap;
  logic [7:0] due_q;

  logic       req_busy;
  logic       ram_busy;
  logic       dat_busy;
  logic       opd_busy;

  assign req_busy = req_read | req_write;
  assign ram_busy = ram_read | ram_write;
  assign dat_busy = dat_read | dat_write;
  assign opd_busy = opd_read | opd_write;

  always_ff @(posedge clk_accum) begin
    if (!rst_core_n) begin
      req_read  <= 1'b0;
      req_write <= 1'b0;
      ram_read  <= 1'b0;
      ram_write <= 1'b0;
      dat_read  <= 1'b0;
      dat_write <= 1'b0;
      opd_read  <= 1'b0;
      opd_write <= 1'b0;
      sum_write <= 1'b0;
    end else begin
      req_read  <= issue_read;
      req_write <= issue_write;
      ram_read  <= req_read;
      ram_write <= req_write;
      dat_read  <= ram_read;
      dat_write <= ram_write;
      opd_read  <= dat_read;
      opd_write <= dat_write;
      sum_write <= opd_write;
    end
  end

  always_ff @(posedge clk_accum) begin
    if (issue_read | issue_write) begin
      req_addr <= issue_addr;
      req_swap <= issue_swap;
    end
    if (req_busy) begin
      ram_addr <= req_addr;
      ram_swap <= req_swap;
    end
    if (ram_busy) begin
      dat_addr <= ram_addr;
      dat_swap <= ram_swap;
    end
    if (dat_busy) begin
      opd_addr <= dat_addr;
      opd_swap <= dat_swap;
    end
    if (opd_write) begin
      sum_addr <= opd_addr;
      sum_fold <= opd_read;
    end
  end

  // Earlier writers of the word read by the request in the issue stage
  logic ram_hit_word;
  logic dat_hit_word;
  logic opd_hit_word;
  logic sum_hit_word;

  assign ram_hit_word = ram_write & (ram_addr == req_addr);
  assign dat_hit_word = dat_write & (dat_addr == req_addr);
  assign opd_hit_word = opd_write & (opd_addr == req_addr);
  assign sum_hit_word = sum_write & (sum_addr == req_addr);

  // ------------------------------------------------------------------
  // Halves
  // ------------------------------------------------------------------

  logic [1:0][1:0]         opd_pair;
  logic [1:0][127:0]       sum_value;
  logic [1:0][127:0]       operand;
  logic [7:0]              found_hit;
  logic [7:0][127:0]       found_data;
  logic [1:0][3:0]         half_hit;
  logic [1:0][3:0][127:0]  half_found;
  logic [1:0][3:0][127:0]  half_rdata;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      half_hit[b % 2][b / 2]   = found_hit[b];
      half_found[b % 2][b / 2] = found_data[b];
      half_rdata[b % 2][b / 2] = bank_rdata[128*b +: 128];
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    hfe_accum_half u_half (
      .clk_accum    (clk_accum),
      .issue        (issue_read | issue_write),
      .issue_pair   (issue_pair[h]),
      .issue_data   (issue_data[h]),
      .req_busy     (req_busy),
      .req_read     (req_read),
      .ram_busy     (ram_busy),
      .dat_busy     (dat_busy),
      .dat_read     (dat_read),
      .opd_write    (opd_write),
      .ram_hit_word (ram_hit_word),
      .dat_hit_word (dat_hit_word),
      .opd_hit_word (opd_hit_word),
      .sum_hit_word (sum_hit_word),
      .bank_hit     (half_hit[h]),
      .bank_found   (half_found[h]),
      .bank_rdata   (half_rdata[h]),
      .opd_pair     (opd_pair[h]),
      .sum_value    (sum_value[h]),
      .operand      (operand[h])
    );
  end

  // ------------------------------------------------------------------
  // Solver read response
  // ------------------------------------------------------------------

  always_ff @(posedge clk_accum) begin
    if (!rst_core_n) begin
      srsp_valid <= 1'b0;
    end else begin
      srsp_valid <= opd_read & ~opd_write;
    end
  end

  always_ff @(posedge clk_accum) begin
    if (opd_read & ~opd_write) begin
      srsp_data <= opd_swap ? {operand[0], operand[1]} : {operand[1], operand[0]};
    end
  end

  // ------------------------------------------------------------------
  // Banks
  // ------------------------------------------------------------------

  // The due flags are registered beside the sum register, so the stall
  // is a short function of registers.
  always_ff @(posedge clk_accum) begin
    if (!rst_core_n) begin
      due_q <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        due_q[b] <= opd_write & (opd_pair[b % 2] == 2'(b / 2));
      end
    end
  end

  logic            retire;
  logic [1:0][1:0] head_pair;
  logic [7:0]      given;
  logic [7:0]      buffer_held;
  logic [7:0]      full_due;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    localparam int HALF = b % 2;
    localparam int PAIR = b / 2;

    hfe_accum_bank u_bank (
      .clk_accum   (clk_accum),
      .rst_core_n  (rst_core_n),
      .read        (issue_banks[b]),
      .read_addr   (issue_addr),
      .due         (due_q[b]),
      .due_fold    (sum_fold),
      .due_addr    (sum_addr),
      .due_data    (sum_value[HALF]),
      .search_addr (req_addr),
      .search_hit  (found_hit[b]),
      .search_data (found_data[b]),
      .retire      (retire & (head_pair[HALF] == 2'(PAIR))),
      .given       (given[b]),
      .held        (buffer_held[b]),
      .full_due    (full_due[b]),
      .ce          (bank_ce[b]),
      .we          (bank_we[b]),
      .addr        (bank_addr[8*b +: 8]),
      .wdata       (bank_wdata[128*b +: 128])
    );
  end

  assign stall = |full_due;

  // ------------------------------------------------------------------
  // Retirement
  // ------------------------------------------------------------------

  logic retire_held;

  hfe_accum_retire #(
    .BLOCK_BITS (BLOCK_BITS)
  ) u_retire (
    .clk_accum   (clk_accum),
    .rst_core_n  (rst_core_n),
    .alloc       (issue_read & issue_write),
    .alloc_pair  (issue_pair),
    .alloc_block (issue_block),
    .given       (given),
    .retire      (retire),
    .head_pair   (head_pair),
    .room        (retire_room),
    .held        (retire_held),
    .tok_valid   (tok_valid),
    .tok_block   (tok_block)
  );

  // ------------------------------------------------------------------
  // Busy
  // ------------------------------------------------------------------

  // Fold flits from the holding register until their commit token
  assign fold_held = hold_valid | retire_held;

  assign busy = flit_valid | sreq_valid | hold_valid
              | req_busy | ram_busy | dat_busy | opd_busy | sum_write
              | (|buffer_held) | retire_held | tok_valid | srsp_valid;

endmodule
