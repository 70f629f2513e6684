// ====================================================================
// reset_x_tb.sv    Four-state reset bench of the gate-level netlist
// ====================================================================

`timescale 1ps/100fs

module reset_x_tb;

  localparam real CLK_PERIOD    = 909.0;
  localparam real PCLK_PERIOD   = 10000.0;
  localparam real RESET_START   = 3000.0;
  localparam int  RST_CYCLES    = 8;
  localparam int  PRESET_CYCLES = 4;
  localparam int  IDLE_CYCLES   = 300;
  localparam int  TAIL_CYCLES   = 40;
  localparam int  APB_TIMEOUT   = 64;

  // ------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n;
  logic         presetn;
  logic         net_in_valid;
  logic         net_in_ready;
  logic         net_in_last;
  logic [255:0] net_in_data;
  logic         net_out_valid;
  logic         net_out_ready;
  logic         net_out_last;
  logic [255:0] net_out_data;
  logic         sol_req_valid;
  logic         sol_req_ready;
  logic         sol_req_write;
  logic [9:0]   sol_req_addr;
  logic [255:0] sol_req_data;
  logic         sol_rsp_valid;
  logic         sol_rsp_ready;
  logic [255:0] sol_rsp_data;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic         blk_done_valid;
  logic [6:0]   blk_done_id;
  logic         scan_en;
  logic         scan_mode;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  hfe dut (.*);

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  // ------------------------------------------------------------------
  // Samples
  // ------------------------------------------------------------------

  int samples;
  int clk_edges_in_reset;
  int pclk_edges_in_reset;

  // One line per clk edge, in the order that the script reads
  always @(clk) begin
    if (samples) begin
      $fdisplay(samples, "s %.1f %b", $realtime,
                {net_in_ready, net_out_valid, net_out_last, sol_req_ready, sol_rsp_valid,
                 blk_done_valid, apb_pready, apb_pslverr, apb_irq});
    end
  end

  always @(posedge clk) begin
    if (rst_n === 1'b0) clk_edges_in_reset++;
  end

  always @(posedge pclk) begin
    if (presetn === 1'b0) pclk_edges_in_reset++;
  end

  // ------------------------------------------------------------------
  // Reset, idle and one APB read
  // ------------------------------------------------------------------

  string samples_file;
  bit    no_reset;
  int    waited;

  initial begin
    {net_in_valid, net_in_last, net_in_data, net_out_ready} = '0;
    {sol_req_valid, sol_req_write, sol_req_addr, sol_req_data, sol_rsp_ready} = '0;
    {apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata} = '0;
    scan_en   = 1'b0;
    scan_mode = 1'b0;
    scan_in   = '0;
    rst_n     = 1'b1;
    presetn   = 1'b1;

    if (!$value$plusargs("samples=%s", samples_file)) begin
      $display("reset_x_tb: missing plusarg samples");
      $finish;
    end
    no_reset = $test$plusargs("no_reset");
    samples = $fopen(samples_file, "w");

    // Both resets fall together and rise after their minimum lengths.
    #(RESET_START);
    $fdisplay(samples, "e assert %.1f", $realtime);
    if (!no_reset) begin
      rst_n   = 1'b0;
      presetn = 1'b0;
    end
    fork
      begin
        #(RST_CYCLES * CLK_PERIOD);
        rst_n = 1'b1;
        $fdisplay(samples, "e rst_n %.1f %0d", $realtime, clk_edges_in_reset);
      end
      begin
        #(PRESET_CYCLES * PCLK_PERIOD);
        presetn = 1'b1;
        $fdisplay(samples, "e presetn %.1f %0d", $realtime, pclk_edges_in_reset);
      end
    join

    repeat (IDLE_CYCLES) @(posedge clk);

    // ID read, driven at the falling edges of pclk
    @(negedge pclk);
    apb_psel  = 1'b1;
    apb_paddr = 12'h000;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_TIMEOUT);
    $fdisplay(samples, "a %.1f %0d %b %b %b", $realtime, waited, apb_pready, apb_pslverr, apb_prdata);
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;

    repeat (TAIL_CYCLES) @(posedge clk);
    $fdisplay(samples, "e done %.1f", $realtime);
    $fclose(samples);
    samples = 0;
    $display("reset_x_tb done");
    $finish;
  end

endmodule
