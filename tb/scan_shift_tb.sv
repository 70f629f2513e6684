// ====================================================================
// scan_shift_tb.sv    Scan shift bench of the gate-level netlist
// ====================================================================

`timescale 1ps/100fs

module scan_shift_tb;

  localparam int PERIOD     = 10000;
  localparam int CYCLES_MAX = 65536;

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

  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) pclk = ~pclk;

  // ------------------------------------------------------------------
  // Shift
  // ------------------------------------------------------------------

  logic [8:0] stimulus [0:CYCLES_MAX-1];
  int         cycles;
  int         samples;
  string      stimulus_file;
  string      samples_file;

  // scan_in changes at the falling edges, and scan_out is sampled 1 ns
  // before each rising edge.
  initial begin
    {net_in_valid, net_in_last, net_in_data, net_out_ready} = '0;
    {sol_req_valid, sol_req_write, sol_req_addr, sol_req_data, sol_rsp_ready} = '0;
    {apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata} = '0;
    rst_n     = 1'b1;
    presetn   = 1'b1;
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = '0;

    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > CYCLES_MAX ||
        !$value$plusargs("stimulus=%s", stimulus_file) ||
        !$value$plusargs("samples=%s", samples_file)) begin
      $display("scan_shift_tb: missing or bad plusargs");
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    samples = $fopen(samples_file, "w");

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #(PERIOD / 2 - 1000);
      $fdisplay(samples, "%b", scan_out);
      #(PERIOD / 2 + 1000);
    end
    $fclose(samples);
    $display("scan_shift_tb done");
    $finish;
  end

endmodule
