// ====================================================================
// hfe_accum_half.sv    Forwarding and four lanes of one bank parity
// ====================================================================

module hfe_accum_half (
  input  logic                 clk_accum,

  input  logic                 issue,
  input  logic [1:0]           issue_pair,
  input  logic [127:0]         issue_data,

  input  logic                 req_busy,
  input  logic                 req_read,
  input  logic                 ram_busy,
  input  logic                 dat_busy,
  input  logic                 dat_read,
  input  logic                 opd_write,

  input  logic                 ram_hit_word,
  input  logic                 dat_hit_word,
  input  logic                 opd_hit_word,
  input  logic                 sum_hit_word,

  input  logic [3:0]           bank_hit,
  input  logic [3:0][127:0]    bank_found,
  input  logic [3:0][127:0]    bank_rdata,

  output logic [1:0]           opd_pair,
  output logic [127:0]         sum_value,
  output logic [127:0]         operand
);

  // ------------------------------------------------------------------
  // Issue stage
  // ------------------------------------------------------------------

  logic [1:0]   req_pair;
  logic [127:0] req_data;

  always_ff @(posedge clk_accum) begin
    if (issue) begin
      req_pair <= issue_pair;
      req_data <= issue_data;
    end
  end

  // ------------------------------------------------------------------
  // Read stage: distance flags and pending-sum search
  // ------------------------------------------------------------------

  logic [1:0]   ram_pair;
  logic [127:0] ram_data;
  logic         ram_d1;
  logic         ram_d2;
  logic         ram_d3;
  logic         ram_fwd;
  logic [127:0] ram_fwd_value;
  logic [1:0]   dat_pair;
  logic [1:0]   sum_pair;
  logic         sum_hit;
  logic         found;

  assign sum_hit = sum_hit_word & (sum_pair == req_pair);
  assign found   = sum_hit | bank_hit[req_pair];

  always_ff @(posedge clk_accum) begin
    if (req_busy) begin
      ram_pair <= req_pair;
      ram_data <= req_data;
      ram_d1   <= req_read & ram_hit_word & (ram_pair == req_pair);
      ram_d2   <= dat_hit_word & (dat_pair == req_pair);
      ram_d3   <= opd_hit_word & (opd_pair == req_pair);
      ram_fwd  <= found;
    end
  end

  always_ff @(posedge clk_accum) begin
    if (req_busy & found) begin
      ram_fwd_value <= sum_hit ? sum_value : bank_found[req_pair];
    end
  end

  // ------------------------------------------------------------------
  // Data stage: distance 3 from the sum register
  // ------------------------------------------------------------------

  logic [127:0] dat_data;
  logic         dat_d1;
  logic         dat_d2;
  logic         dat_fwd;
  logic [127:0] dat_fwd_value;

  always_ff @(posedge clk_accum) begin
    if (ram_busy) begin
      dat_pair <= ram_pair;
      dat_data <= ram_data;
      dat_d1   <= ram_d1;
      dat_d2   <= ram_d2;
      dat_fwd  <= ram_fwd | ram_d3;
    end
  end

  always_ff @(posedge clk_accum) begin
    if (ram_busy & (ram_fwd | ram_d3)) begin
      dat_fwd_value <= ram_d3 ? sum_value : ram_fwd_value;
    end
  end

  // ------------------------------------------------------------------
  // Operand stage: distance 2, kept value or bank data
  // ------------------------------------------------------------------

  logic [127:0] opd_data;
  logic         opd_d1;
  logic [127:0] opd_value;

  // A solver write reads nothing, so its operand is zero and its data
  // passes the adder unchanged.
  always_ff @(posedge clk_accum) begin
    if (dat_busy) begin
      opd_pair <= dat_pair;
      opd_data <= dat_data;
      opd_d1   <= dat_d1;
      if (!dat_read) begin
        opd_value <= '0;
      end else if (dat_d2) begin
        opd_value <= sum_value;
      end else if (dat_fwd) begin
        opd_value <= dat_fwd_value;
      end else begin
        opd_value <= bank_rdata[dat_pair];
      end
    end
  end

  // ------------------------------------------------------------------
  // Sum stage: distance-1 select and lane adders
  // ------------------------------------------------------------------

  assign operand = opd_d1 ? sum_value : opd_value;

  always_ff @(posedge clk_accum) begin
    if (opd_write) begin
      sum_pair <= opd_pair;
      for (int lane = 0; lane < 4; lane++) begin
        sum_value[32*lane +: 32] <= operand[32*lane +: 32] + opd_data[32*lane +: 32];
      end
    end
  end

endmodule
