// ====================================================================
// regs_race_tb.sv    Core reset race at the APB register file
// ====================================================================

`timescale 1ps/100fs

module regs_race_tb;

  `include "race_groups.svh"

  localparam real PCLK_PERIOD = 10000.0;
  localparam real CLK_PERIOD  = 909.0;
  localparam real DRIVE_DELAY = 1000.0;
  localparam real LATE        = 100.0;
  localparam int  RESET_CYCLES   = 6;
  localparam int  SETTLE_CYCLES  = 4;
  localparam int  RST_CLK_CYCLES = 16;
  localparam int  APB_TIMEOUT    = 64;
  localparam int  OFFSETS        = 21;
  localparam int  PATTERNS       = 2 * GROUPS + 2;

  localparam logic [11:0] ADDR_ID   = 12'h000;
  localparam logic [11:0] ADDR_SEQ  = 12'h00C;
  localparam logic [31:0] ID_VALUE  = 32'h4846_4501;
  localparam logic [31:0] SEQ_VALUE = 32'h0000_1234;

  localparam int END_NONE    = 0;
  localparam int END_NORMAL  = 1;
  localparam int END_ERROR   = 2;
  localparam int END_UNKNOWN = 3;

  // Offsets of the rst_n fall from the pclk edge that sets pready_q. None
  // is 0 or -LATE, so no delayed copy of the reset changes on that edge.
  function automatic real offset_ps(input int index);
    case (index)
      0:       return -200.0;
      1:       return -170.0;
      2:       return -140.0;
      3:       return -120.0;
      4:       return -105.0;
      5:       return  -95.0;
      6:       return  -80.0;
      7:       return  -65.0;
      8:       return  -50.0;
      9:       return  -40.0;
      10:      return  -30.0;
      11:      return  -20.0;
      12:      return  -10.0;
      13:      return   -5.0;
      14:      return   -2.0;
      15:      return    2.0;
      16:      return    5.0;
      17:      return   20.0;
      18:      return   60.0;
      19:      return  120.0;
      default: return  200.0;
    endcase
  endfunction

  // Delay patterns
  function automatic real pattern_lag(input int pattern, input int group);
    if (pattern == 0) return 0.0;
    if (pattern == 1) return LATE;
    if (pattern < GROUPS + 2) return (group == pattern - 2) ? LATE : 0.0;
    return (group == pattern - GROUPS - 2) ? 0.0 : LATE;
  endfunction

  function automatic string pattern_name(input int pattern);
    if (pattern == 0) return "all on time";
    if (pattern == 1) return "all late";
    if (pattern < GROUPS + 2) return $sformatf("%s late", group_name(pattern - 2));
    return $sformatf("%s alone on time", group_name(pattern - GROUPS - 2));
  endfunction

  // ------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------

  logic              pclk = 1'b0;
  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              presetn = 1'b0;
  logic              rst_apb_n;
  logic              rst_core_pclk_n;
  logic              rst_core_n;
  logic [GROUPS-1:0] rst_core_pclk_n_group;
  logic              apb_psel = 1'b0;
  logic              apb_penable = 1'b0;
  logic              apb_pwrite = 1'b0;
  logic [11:0]       apb_paddr = '0;
  logic [31:0]       apb_pwdata = '0;
  logic [31:0]       apb_prdata;
  logic              apb_pready;
  logic              apb_pslverr;
  logic              apb_irq;
  logic [1:0]        phase;
  logic [15:0]       seq;

  // Core side held quiet
  logic       fold_done        = 1'b0;
  logic       unfold_done      = 1'b0;
  logic       err_malformed    = 1'b0;
  logic       err_duplicate    = 1'b0;
  logic       err_stale        = 1'b0;
  logic       err_solver_write = 1'b0;
  logic       flit_added       = 1'b0;
  logic       flit_dropped     = 1'b0;
  logic [8:0] blocks_complete  = '0;

  // The busy inputs are declared under both names that the register file
  // has used (ingress_busy and unfold_busy, ingress_held and
  // unfold_running), so the bench connects to either port list.
  logic ingress_busy   = 1'b0;
  logic unfold_busy    = 1'b0;
  logic ingress_held   = 1'b0;
  logic unfold_running = 1'b0;

  hfe_regs_race dut (.*);

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  // Both clocks start together in every case, so each case sees the same
  // edges from its start.
  logic clocks_on = 1'b0;

  always begin
    @(posedge clocks_on);
    while (clocks_on) #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  always begin
    @(posedge clocks_on);
    while (clocks_on) #(CLK_PERIOD / 2) clk = ~clk;
  end

  // ------------------------------------------------------------------
  // Reset synchronizers
  // ------------------------------------------------------------------

  logic [1:0] core_pclk_stages;
  logic [1:0] core_clk_stages;
  logic [1:0] apb_stages;

  always @(posedge pclk or negedge rst_n) begin
    if (!rst_n) core_pclk_stages <= 2'b00;
    else        core_pclk_stages <= {core_pclk_stages[0], 1'b1};
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) core_clk_stages <= 2'b00;
    else        core_clk_stages <= {core_clk_stages[0], 1'b1};
  end

  always @(posedge pclk or negedge presetn) begin
    if (!presetn) apb_stages <= 2'b00;
    else          apb_stages <= {apb_stages[0], 1'b1};
  end

  assign rst_core_pclk_n = core_pclk_stages[1];
  assign rst_core_n      = core_clk_stages[1];
  assign rst_apb_n       = apb_stages[1];

  // Core reset per register
  real lag [GROUPS];

  for (genvar group = 0; group < GROUPS; group++) begin : lags
    always @(rst_core_pclk_n) rst_core_pclk_n_group[group] <= #(lag[group]) rst_core_pclk_n;
  end

  // ------------------------------------------------------------------
  // APB master
  // ------------------------------------------------------------------

  real case_start;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output int outcome, output logic [31:0] rdata, output real ready_edge,
                            output real started);
    @(posedge pclk);
    #(DRIVE_DELAY);
    started     = $realtime - case_start;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_penable = 1'b1;
    outcome     = END_NONE;
    rdata       = 'x;
    ready_edge  = 0.0;
    for (int cycle = 0; cycle < APB_TIMEOUT && outcome == END_NONE; cycle++) begin
      @(posedge pclk);
      if (apb_pready !== 1'b0) begin
        rdata      = apb_prdata;
        ready_edge = $realtime - PCLK_PERIOD - case_start;
        if (apb_pready !== 1'b1 || (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1)) begin
          outcome = END_UNKNOWN;
        end else begin
          outcome = apb_pslverr ? END_ERROR : END_NORMAL;
        end
      end
    end
    #(DRIVE_DELAY);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  function automatic string describe(input int outcome, input logic [31:0] rdata);
    case (outcome)
      END_NORMAL: return $sformatf("ended normally with 0x%08h", rdata);
      END_ERROR:  return "ended with apb_pslverr";
      END_NONE:   return $sformatf("did not end within %0d pclk cycles", APB_TIMEOUT);
      default:    return "ended with an unknown apb_pready or apb_pslverr";
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Cases
  // ------------------------------------------------------------------

  int  failures;
  real seq_edge;
  real seq_start;

  // Both resets, write SEQ, read ID and read SEQ, with rst_n falling at
  // offset from the edge that sets pready_q if reset is set
  task automatic run_case(input string name, input bit reset, input real offset, input int pattern,
                          output int outcome, output logic [31:0] rdata, output real ready_edge,
                          output real started);
    int          earlier;
    logic [31:0] value;
    real         unused;
    real         fall;

    clocks_on = 1'b0;
    rst_n     = 1'b0;
    presetn   = 1'b0;
    #(PCLK_PERIOD * 2);
    pclk = 1'b0;
    clk  = 1'b0;
    for (int group = 0; group < GROUPS; group++) begin
      lag[group] = pattern_lag(pattern, group);
    end
    #(PCLK_PERIOD);
    case_start = $realtime;
    clocks_on  = 1'b1;
    repeat (RESET_CYCLES) @(posedge pclk);
    #(PCLK_PERIOD / 2);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge pclk);

    apb_access(1'b1, ADDR_SEQ, SEQ_VALUE, earlier, value, unused, unused);
    if (earlier != END_NORMAL) begin
      $display("RACE FAIL %s: write of SEQ %s before the reset", name, describe(earlier, value));
      failures++;
    end
    apb_access(1'b0, ADDR_ID, 32'h0, earlier, value, unused, unused);
    if (earlier != END_NORMAL || value !== ID_VALUE) begin
      $display("RACE FAIL %s: read of ID %s before the reset", name, describe(earlier, value));
      failures++;
    end

    if (reset) begin
      fall = case_start + seq_edge + offset;
      if (fall <= $realtime + PCLK_PERIOD) begin
        $display("RACE FAIL %s: the ID read ended after %.3f ns, too late for the reset", name,
                 (fall - case_start) / 1000.0);
        failures++;
        outcome = END_NONE;
        started = seq_start;
      end else begin
        fork
          begin
            #(fall - $realtime);
            rst_n = 1'b0;
            repeat (RST_CLK_CYCLES) @(posedge clk);
            rst_n = 1'b1;
          end
          apb_access(1'b0, ADDR_SEQ, 32'h0, outcome, rdata, ready_edge, started);
        join
      end
    end else begin
      apb_access(1'b0, ADDR_SEQ, 32'h0, outcome, rdata, ready_edge, started);
    end
    repeat (2) @(posedge pclk);
  endtask

  int          outcome;
  logic [31:0] rdata;
  real         ready_edge;
  real         started;
  int          error_ends;
  int          normal_ends;
  int          wrong_ends;
  int          other_ends;
  string       name;
  string       row;

  initial begin
    failures    = 0;
    error_ends  = 0;
    normal_ends = 0;
    wrong_ends  = 0;
    other_ends  = 0;

    // Reference without reset
    run_case("reference", 1'b0, 0.0, 0, outcome, rdata, ready_edge, started);
    seq_edge  = ready_edge;
    seq_start = started;
    if (outcome != END_NORMAL || rdata !== SEQ_VALUE) begin
      $display("RACE FAIL reference: read of SEQ %s without a reset", describe(outcome, rdata));
      $display("RACE FAIL");
      $finish(0);
    end
    $display("RACE reference: SEQ read starts at %.3f ns, pready_q is set at the edge at %.3f ns",
             seq_start / 1000.0, seq_edge / 1000.0);

    // Sweep
    row = "|                                ";
    for (int offset = 0; offset < OFFSETS; offset++) row = {row, $sformatf("%5.0f", offset_ps(offset))};
    $display("RACE outcome by delay pattern and rst_n fall (ps from that edge): E pslverr, N normal, W wrong data");
    $display("%s", row);
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      row = $sformatf("| %-31s", pattern_name(pattern));
      for (int offset = 0; offset < OFFSETS; offset++) begin
        name = $sformatf("case %0d (rst_n %.0f ps from the edge, %s)", pattern * OFFSETS + offset,
                         offset_ps(offset), pattern_name(pattern));
        run_case(name, 1'b1, offset_ps(offset), pattern, outcome, rdata, ready_edge, started);
        if (started != seq_start) begin
          $display("RACE FAIL %s: SEQ read started at %.3f ns, not at %.3f ns", name, started / 1000.0,
                   seq_start / 1000.0);
          failures++;
        end
        if (outcome == END_NORMAL && rdata !== SEQ_VALUE) begin
          $display("RACE FAIL wrong normal end in %s: SEQ read %s", name, describe(outcome, rdata));
          wrong_ends++;
          failures++;
          row = {row, "    W"};
        end else if (outcome == END_NORMAL) begin
          normal_ends++;
          row = {row, "    N"};
        end else if (outcome == END_ERROR) begin
          error_ends++;
          row = {row, "    E"};
        end else begin
          $display("RACE FAIL %s: SEQ read %s", name, describe(outcome, rdata));
          other_ends++;
          failures++;
          row = {row, "    ?"};
        end
      end
      $display("%s", row);
    end

    // Verdict
    $display("RACE cases %0d: %0d pslverr, %0d normal with 0x%08h, %0d wrong normal, %0d other",
             PATTERNS * OFFSETS, error_ends, normal_ends, SEQ_VALUE, wrong_ends, other_ends);
    if (error_ends == 0 || normal_ends == 0) begin
      $display("RACE FAIL the sweep did not reach both ends of the SEQ read");
      failures++;
    end
    if (failures == 0) $display("RACE PASS");
    else               $display("RACE FAIL");
    $finish(0);
  end

  // Watchdog
  initial begin
    #(PCLK_PERIOD * 100.0 * (PATTERNS * OFFSETS + 1));
    $display("RACE FAIL watchdog: the sweep did not finish");
    $display("RACE FAIL");
    $finish(0);
  end

endmodule
