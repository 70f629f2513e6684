// ====================================================================
// hfe_accum_bank.sv    Bank port select and three-entry write buffer
// ====================================================================

module hfe_accum_bank (
  input  logic         clk_accum,
  input  logic         rst_core_n,

  input  logic         read,
  input  logic [7:0]   read_addr,

  input  logic         due,
  input  logic         due_fold,
  input  logic [7:0]   due_addr,
  input  logic [127:0] due_data,

  input  logic [7:0]   search_addr,
  output logic         search_hit,
  output logic [127:0] search_data,

  input  logic         retire,
  output logic         given,
  output logic         held,
  output logic         full_due,

  output logic         ce,
  output logic         we,
  output logic [7:0]   addr,
  output logic [127:0] wdata
);

  localparam int DEPTH = 3;

  logic [DEPTH-1:0] valid_q;
  logic [7:0]       addr_q [DEPTH];
  logic [127:0]     data_q [DEPTH];
  logic [DEPTH-1:0] fold_q;

  // ------------------------------------------------------------------
  // Port select
  // ------------------------------------------------------------------

  logic write;
  logic write_fold;
  logic pop;
  logic push;

  assign held       = valid_q[0];
  assign full_due   = valid_q[DEPTH-1] & due;
  assign write      = ~read & (held | due);
  assign write_fold = held ? fold_q[0] : due_fold;
  assign pop        = write & held;
  assign push       = due & (read | held);

  assign ce    = read | write;
  assign we    = write;
  assign addr  = read ? read_addr : (held ? addr_q[0] : due_addr);
  assign wdata = held ? data_q[0] : due_data;

  // ------------------------------------------------------------------
  // Write buffer
  // ------------------------------------------------------------------

  logic [DEPTH-1:0] kept;
  logic [DEPTH-1:0] push_at;

  always_comb begin
    kept = pop ? (valid_q >> 1) : valid_q;
    for (int j = 0; j < DEPTH; j++) begin
      if (j == 0) begin
        push_at[j] = push & ~kept[j];
      end else begin
        push_at[j] = push & ~kept[j] & kept[j-1];
      end
    end
  end

  always_ff @(posedge clk_accum) begin
    if (!rst_core_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= kept | push_at;
    end
  end

  always_ff @(posedge clk_accum) begin
    for (int j = 0; j < DEPTH; j++) begin
      if (push_at[j]) begin
        addr_q[j] <= due_addr;
        data_q[j] <= due_data;
        fold_q[j] <= due_fold;
      end else if (j < DEPTH - 1 && pop && valid_q[(j+1) % DEPTH]) begin
        addr_q[j] <= addr_q[(j+1) % DEPTH];
        data_q[j] <= data_q[(j+1) % DEPTH];
        fold_q[j] <= fold_q[(j+1) % DEPTH];
      end
    end
  end

  // ------------------------------------------------------------------
  // Pending-sum search, youngest entry first
  // ------------------------------------------------------------------

  logic [DEPTH-1:0] match;

  always_comb begin
    search_hit  = 1'b0;
    search_data = data_q[0];
    for (int j = 0; j < DEPTH; j++) begin
      match[j] = valid_q[j] & (addr_q[j] == search_addr);
      if (match[j]) begin
        search_hit  = 1'b1;
        search_data = data_q[j];
      end
    end
  end

  // ------------------------------------------------------------------
  // Fold writes given for flits not yet retired
  // ------------------------------------------------------------------

  logic [3:0] given_q;

  always_ff @(posedge clk_accum) begin
    if (!rst_core_n) begin
      given_q <= '0;
    end else if ((write & write_fold) != retire) begin
      given_q <= retire ? given_q - 4'd1 : given_q + 4'd1;
    end
  end

  assign given = given_q != '0;

endmodule
