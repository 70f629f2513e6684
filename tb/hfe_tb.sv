// ====================================================================
// hfe_tb.sv    Self-checking top-level testbench of the engine
// ====================================================================

`timescale 1ns/1ps

// TRACKER_ENTRIES is the engine's tracker size that the bench expects. The
// sign-off bench runs at the engine's default of 128; tb/tracker_sizes.sh
// builds the bench at 64 and 256 against an engine of the same size.
module hfe_tb #(
  parameter int TRACKER_ENTRIES = 128
);

  // ------------------------------------------------------------------
  // Sizes, registers and codes
  // ------------------------------------------------------------------

  localparam int STREAM_MAX   = 4096;
  localparam int GRID_FLITS   = 1024;
  localparam int OUT_FLITS    = 1920;
  localparam int PACKETS      = 64;
  localparam int BLOCKS       = TRACKER_ENTRIES;
  localparam int BLOCK_BITS   = $clog2(BLOCKS);
  localparam int BLOCK_MAX    = 40 * 128 / BLOCKS;
  localparam int QUEUE_MAX    = 8192;
  localparam int CONTRIB_MAX  = 32;
  localparam int SUBSET_MAX   = 14;

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CMD        = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_SEQ        = 12'h00C;
  localparam logic [11:0] REG_ERROR      = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h018;
  localparam logic [11:0] REG_FLITS      = 12'h01C;

  localparam logic [31:0] ID_VALUE = 32'h4846_4501;

  localparam int PH_IDLE   = 0;
  localparam int PH_FOLD   = 1;
  localparam int PH_SOLVE  = 2;
  localparam int PH_UNFOLD = 3;

  localparam int CMD_FOLD   = 1;
  localparam int CMD_UNFOLD = 2;
  localparam int CMD_STOP   = 3;

  localparam int ERR_MALFORMED    = 1;
  localparam int ERR_DUPLICATE    = 2;
  localparam int ERR_STALE        = 4;
  localparam int ERR_SOLVER_WRITE = 8;

  localparam int IRQ_FOLD_DONE   = 1;
  localparam int IRQ_UNFOLD_DONE = 2;
  localparam int IRQ_ERROR       = 4;

  // ingress offer modes
  localparam int IN_OFF     = 0;
  localparam int IN_FULL    = 1;
  localparam int IN_QUARTER = 2;
  localparam int IN_LATENCY = 3;

  // ready modes of net_out_ready and sol_rsp_ready
  localparam int RDY_HIGH   = 0;
  localparam int RDY_RANDOM = 1;
  localparam int RDY_LOW    = 2;

  // solver request kinds
  localparam int RQ_WRITE       = 0;
  localparam int RQ_WRITE_NONE  = 1;
  localparam int RQ_READ_MODEL  = 2;
  localparam int RQ_READ_SHADOW = 3;
  localparam int RQ_READ_FOLD   = 4;
  localparam int RQ_READ_WORD   = 5;

  // egress check modes
  localparam int OUT_FULL  = 0;
  localparam int OUT_FRAME = 1;

  // ------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic         pclk;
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
  logic [BLOCK_BITS-1:0] blk_done_id;
  logic         scan_en;
  logic         scan_mode;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  hfe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .net_in_valid   (net_in_valid),
    .net_in_ready   (net_in_ready),
    .net_in_last    (net_in_last),
    .net_in_data    (net_in_data),
    .net_out_valid  (net_out_valid),
    .net_out_ready  (net_out_ready),
    .net_out_last   (net_out_last),
    .net_out_data   (net_out_data),
    .sol_req_valid  (sol_req_valid),
    .sol_req_ready  (sol_req_ready),
    .sol_req_write  (sol_req_write),
    .sol_req_addr   (sol_req_addr),
    .sol_req_data   (sol_req_data),
    .sol_rsp_valid  (sol_rsp_valid),
    .sol_rsp_ready  (sol_rsp_ready),
    .sol_rsp_data   (sol_rsp_data),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .apb_irq        (apb_irq),
    .blk_done_valid (blk_done_valid),
    .blk_done_id    (blk_done_id),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ------------------------------------------------------------------
  // Run options
  // ------------------------------------------------------------------

  string test_name;
  int    seed;
  real   period_ns;
  real   clk_high_ns;
  real   drive_ns;
  real   sample_ns;
  real   watchdog_ns;

  // ------------------------------------------------------------------
  // Case data
  // ------------------------------------------------------------------

  logic [287:0] stream [STREAM_MAX];
  logic [255:0] charge [GRID_FLITS];
  logic [255:0] grid_exp [GRID_FLITS];
  logic [256:0] out_exp [OUT_FLITS];
  logic [31:0]  param [64];
  logic [7:0]   blk_exp_raw [BLOCKS];
  logic [15:0]  packet_info [PACKETS];

  int stream_total;
  int contrib_count [GRID_FLITS];
  int contrib_entry [GRID_FLITS][CONTRIB_MAX];

  // ------------------------------------------------------------------
  // Bench state
  // ------------------------------------------------------------------

  int     fail_count;
  longint cycle;
  real    edge_ns;
  event   tick;
  event   ptick;
  logic [31:0] rand_state;

  // samples taken just before a clk edge
  logic         s_in_valid;
  logic         s_in_ready;
  logic         s_out_valid;
  logic         s_out_ready;
  logic         s_out_last;
  logic [255:0] s_out_data;
  logic         s_req_valid;
  logic         s_req_ready;
  logic         s_rsp_valid;
  logic         s_rsp_ready;
  logic [255:0] s_rsp_data;
  logic         s_blk_valid;
  logic [BLOCK_BITS-1:0] s_blk_id;

  logic         hold_out;
  logic         hold_out_last;
  logic [255:0] hold_out_data;
  logic         hold_rsp;
  logic [255:0] hold_rsp_data;

  int  core_low_samples;
  bit  core_armed;
  bit  chk_in_ready_low;
  bit  chk_req_ready_low;
  bit  chk_out_idle;

  // ingress driver and tracker
  int     in_mode;
  int     in_idx;
  int     in_limit;
  int     in_forbid;
  bit     in_offered;
  longint in_hold_until;
  longint acc_edge [STREAM_MAX];
  int     fold_first;
  longint first_accept_edge;
  longint last_accept_edge;
  real    first_accept_ns;
  int     entries_accepted;
  int     payload_accepted;

  int     blk_exp [BLOCKS];
  int     blk_count [BLOCKS];
  bit     blk_reported [BLOCKS];
  longint blk_report_edge [BLOCKS];
  int     blk_reports;
  bit     blk_blocked;
  real    last_blk_ns;
  longint last_blk_edge;
  bit     lat_pending [BLOCKS];
  longint lat_start [BLOCKS];
  int     lat_worst;
  int     lat_measured;

  logic [255:0] shadow [GRID_FLITS];
  logic [255:0] fold_base [GRID_FLITS];
  logic [255:0] read_back [GRID_FLITS];

  // solver requests and responses
  int           rq_kind [QUEUE_MAX];
  logic [9:0]   rq_addr [QUEUE_MAX];
  logic [255:0] rq_data [QUEUE_MAX];
  int           rq_head;
  int           rq_tail;
  bit           req_offered;
  bit           sol_enable;
  int           sol_gap_pct;
  int           pd_kind [QUEUE_MAX];
  logic [9:0]   pd_addr [QUEUE_MAX];
  logic [255:0] pd_expect [QUEUE_MAX];
  longint       pd_edge [QUEUE_MAX];
  int           pd_head;
  int           pd_tail;
  int           rsp_mode;
  int           reads_checked;
  longint       last_rsp_edge;

  // egress monitor
  int         out_mode;
  bit         out_expect;
  int         out_ready_mode;
  int         out_count;
  int         out_pkt;
  int         out_pos;
  logic [15:0] out_seq;
  longint     out_first_edge;
  longint     out_last_edge;
  bit         out_stalled;
  bit         out_hold_final;

  // APB master and monitor
  localparam int AP_IDLE   = 0;
  localparam int AP_SETUP  = 1;
  localparam int AP_ACCESS = 2;

  longint      pcycle;
  int          ap_state;
  bit          ap_go;
  bit          ap_write;
  logic [11:0] ap_addr;
  logic [31:0] ap_wdata;
  logic [31:0] ap_rdata;
  bit          ap_err;
  bit          ap_aborted;
  int          ap_done;
  int          ap_wait;
  longint      ap_setup_edge;
  longint      ap_end_edge;
  longint      ap_request_edge;
  int          ap_requests;
  logic        sp_pready;
  logic        sp_pslverr;
  logic        sp_irq;
  logic        sp_presetn;
  logic [31:0] sp_prdata;
  int          apb_low_samples;
  bit          apb_armed;

  // ------------------------------------------------------------------
  // Reporting
  // ------------------------------------------------------------------

  function automatic void fail(input string text);
    fail_count++;
    if (fail_count <= 20) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
    end
    if (fail_count == 20) begin
      $display("BENCH FAIL: stopping after 20 failed checks");
      $fatal(1, "testbench checks failed");
    end
  endfunction

  function automatic void figure(input string name, input real value);
    $display("FIGURE %s %0.3f", name, value);
  endfunction

  task automatic finish_run();
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed in test=%s", fail_count, test_name);
      $fatal(1, "testbench checks failed");
    end
    $finish;
  endtask

  // xorshift32, so that runs do not depend on the simulator's $urandom
  function automatic logic [31:0] rand32();
    rand_state ^= rand_state << 13;
    rand_state ^= rand_state >> 17;
    rand_state ^= rand_state << 5;
    return rand_state;
  endfunction

  function automatic int rand_below(input int limit);
    return int'(rand32() % limit);
  endfunction

  function automatic bit chance(input int percent);
    return rand_below(100) < percent;
  endfunction

  function automatic logic [255:0] rand256();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = rand32();
    end
    return value;
  endfunction

  // ------------------------------------------------------------------
  // Flit functions
  // ------------------------------------------------------------------

  function automatic logic [31:0] meta_of(input int entry);
    return stream[entry][287:256];
  endfunction

  function automatic bit meta_last(input logic [31:0] meta);
    return meta[0];
  endfunction

  function automatic bit meta_added(input logic [31:0] meta);
    return meta[2];
  endfunction

  function automatic bit meta_face(input logic [31:0] meta);
    return meta[3];
  endfunction

  function automatic int meta_addr_a(input logic [31:0] meta);
    return int'(meta[14:5]);
  endfunction

  function automatic int meta_addr_b(input logic [31:0] meta);
    return int'(meta[24:15]);
  endfunction

  // Solver flit address {x[4:0], y[3:0], z[3]}; block index as
  // specification section 8 lists it for each tracker size
  function automatic int block_of_flit(input int addr);
    logic [9:0] a;
    a = 10'(addr);
    if (BLOCKS == 64) begin
      return int'({a[9:7], a[4:3], a[0]});
    end
    if (BLOCKS == 256) begin
      return int'({a[9:6], a[4:2], a[0]});
    end
    return int'({a[9:7], a[4:2], a[0]});
  endfunction

  // The stream file carries the block index at 128 entries; at the other
  // sizes it comes from the flit's first point
  function automatic int meta_block(input logic [31:0] meta);
    return block_of_flit(meta_addr_a(meta));
  endfunction

  function automatic logic [255:0] add_lanes(input logic [255:0] a, input logic [255:0] b);
    logic [255:0] sum;
    for (int i = 0; i < 8; i++) begin
      sum[32*i +: 32] = a[32*i +: 32] + b[32*i +: 32];
    end
    return sum;
  endfunction

  // Contribution of one stream entry to one solver flit, lane by lane
  function automatic logic [255:0] contribution(input int entry, input int addr);
    logic [31:0]  meta;
    logic [255:0] data;
    logic [255:0] part;
    int           half;
    meta = meta_of(entry);
    data = stream[entry][255:0];
    part = '0;
    if (!meta_face(meta)) begin
      if (meta_addr_a(meta) == addr) begin
        part = data;
      end
    end else begin
      half = int'(meta[4]);
      if (meta_addr_a(meta) == addr) begin
        part[128*half +: 128] = data[127:0];
      end
      if (meta_addr_b(meta) == addr) begin
        part[128*half +: 128] = data[255:128];
      end
    end
    return part;
  endfunction

  // ------------------------------------------------------------------
  // Case loading
  // ------------------------------------------------------------------

  function automatic string case_file(input string name);
    return {"tests/cases/", name, ".hex"};
  endfunction

  task automatic load_common();
    for (int i = 0; i < BLOCKS; i++) begin
      blk_exp_raw[i] = 8'hFF;
    end
    for (int i = 0; i < PACKETS; i++) begin
      packet_info[i] = 16'h0000;
    end
    $readmemh(case_file(BLOCKS == 128 ? "blocks" : $sformatf("blocks_%0d", BLOCKS)), blk_exp_raw);
    $readmemh(case_file("packets"), packet_info);
    for (int i = 0; i < BLOCKS; i++) begin
      blk_exp[i] = int'(blk_exp_raw[i]);
      if (blk_exp[i] == 0 || blk_exp[i] > BLOCK_MAX) begin
        fail("blocks.hex is missing or damaged");
        finish_run();
      end
    end
    if (packet_info[PACKETS-1][15:8] != 8) begin
      fail("packets.hex is missing or damaged");
      finish_run();
    end
  endtask

  task automatic load_param(input string name);
    for (int i = 0; i < 64; i++) begin
      param[i] = '0;
    end
    $readmemh(case_file({name, "_param"}), param);
    if (param[0] != ID_VALUE) begin
      fail({"parameter file of ", name, " is missing or damaged"});
      finish_run();
    end
  endtask

  // Stream file, and the entries that touch each solver flit
  task automatic load_stream(input string name);
    logic [31:0] meta;
    int          addr;
    for (int i = 0; i < STREAM_MAX; i++) begin
      stream[i]   = '0;
      acc_edge[i] = -1;
    end
    $readmemh(case_file({name, "_stream"}), stream);
    stream_total = int'(param[2]);
    for (int a = 0; a < GRID_FLITS; a++) begin
      contrib_count[a] = 0;
    end
    for (int i = 0; i < stream_total; i++) begin
      meta = meta_of(i);
      if (meta_added(meta) && BLOCKS == 128 && int'(meta[31:25]) != meta_block(meta)) begin
        fail($sformatf("stream entry %0d carries block %0d, its address gives %0d", i,
                       meta[31:25], meta_block(meta)));
        finish_run();
      end
      if (meta_added(meta)) begin
        for (int k = 0; k < 2; k++) begin
          addr = (k == 0) ? meta_addr_a(meta) : meta_addr_b(meta);
          if (k == 1 && addr == meta_addr_a(meta)) begin
            continue;
          end
          if (contrib_count[addr] == CONTRIB_MAX) begin
            fail("stream touches one solver flit too often");
            finish_run();
          end
          contrib_entry[addr][contrib_count[addr]] = i;
          contrib_count[addr]++;
        end
      end
    end
    if (stream_total == 0 || stream[stream_total-1] === '0) begin
      fail({"stream file of ", name, " is missing or damaged"});
      finish_run();
    end
  endtask

  task automatic load_grid(input string name, input bit into_charge);
    logic [255:0] flits [GRID_FLITS];
    for (int a = 0; a < GRID_FLITS; a++) begin
      flits[a] = {8{32'hDEAD_BEEF}};
    end
    $readmemh(case_file(name), flits);
    for (int a = 0; a < GRID_FLITS; a++) begin
      if (flits[a] == {8{32'hDEAD_BEEF}}) begin
        fail({"grid file ", name, " is missing or damaged"});
        finish_run();
      end
      if (into_charge) begin
        charge[a] = flits[a];
      end else begin
        grid_exp[a] = flits[a];
      end
    end
  endtask

  task automatic load_out(input string name);
    for (int i = 0; i < OUT_FLITS; i++) begin
      out_exp[i] = '0;
    end
    $readmemh(case_file(name), out_exp);
    if (!out_exp[OUT_FLITS-1][256]) begin
      fail({"egress file ", name, " is missing or damaged"});
      finish_run();
    end
  endtask

  function automatic int seg_word(input int segment, input int field);
    return int'(param[4 + 8*segment + field]);
  endfunction

  // Blocks complete at the end of a segment. The model's figure is for 128
  // entries. At another size every block is complete when all 128 are,
  // since both cover every flit of the grid; otherwise the figure is the
  // bench's count of blocks whose expected flits have all been added.
  function automatic int seg_blocks(input int segment);
    int complete;
    if (BLOCKS == 128) begin
      return seg_word(segment, 5);
    end
    if (seg_word(segment, 5) == 128) begin
      return BLOCKS;
    end
    complete = 0;
    for (int b = 0; b < BLOCKS; b++) begin
      if (blk_count[b] >= blk_exp[b]) begin
        complete++;
      end
    end
    return complete;
  endfunction

  // ------------------------------------------------------------------
  // State reset
  // ------------------------------------------------------------------

  task automatic init_state();
    fail_count        = 0;
    cycle             = 0;
    edge_ns           = 0.0;
    pcycle            = 0;
    s_in_valid        = 1'b0;
    s_in_ready        = 1'b0;
    s_out_valid       = 1'b0;
    s_out_ready       = 1'b0;
    s_out_last        = 1'b0;
    s_out_data        = '0;
    s_req_valid       = 1'b0;
    s_req_ready       = 1'b0;
    s_rsp_valid       = 1'b0;
    s_rsp_ready       = 1'b0;
    s_rsp_data        = '0;
    s_blk_valid       = 1'b0;
    s_blk_id          = '0;
    hold_out          = 1'b0;
    hold_out_last     = 1'b0;
    hold_out_data     = '0;
    hold_rsp          = 1'b0;
    hold_rsp_data     = '0;
    core_low_samples  = 0;
    core_armed        = 1'b0;
    chk_in_ready_low  = 1'b0;
    chk_req_ready_low = 1'b0;
    chk_out_idle      = 1'b0;
    in_mode           = IN_OFF;
    in_idx            = 0;
    in_limit          = 0;
    in_forbid         = STREAM_MAX;
    in_offered        = 1'b0;
    in_hold_until     = 0;
    fold_first        = 0;
    first_accept_edge = -1;
    last_accept_edge  = -1;
    first_accept_ns   = 0.0;
    entries_accepted  = 0;
    payload_accepted  = 0;
    blk_reports       = 0;
    blk_blocked       = 1'b0;
    last_blk_ns       = 0.0;
    last_blk_edge     = 0;
    lat_worst         = 0;
    lat_measured      = 0;
    rq_head           = 0;
    rq_tail           = 0;
    req_offered       = 1'b0;
    sol_enable        = 1'b1;
    sol_gap_pct       = 0;
    pd_head           = 0;
    pd_tail           = 0;
    rsp_mode          = RDY_HIGH;
    reads_checked     = 0;
    last_rsp_edge     = 0;
    out_mode          = OUT_FRAME;
    out_expect        = 1'b0;
    out_ready_mode    = RDY_HIGH;
    out_count         = 0;
    out_pkt           = 0;
    out_pos           = 0;
    out_seq           = '0;
    out_first_edge    = -1;
    out_last_edge     = -1;
    out_stalled       = 1'b0;
    out_hold_final    = 1'b0;
    ap_state          = AP_IDLE;
    ap_go             = 1'b0;
    ap_write          = 1'b0;
    ap_addr           = '0;
    ap_wdata          = '0;
    ap_rdata          = '0;
    ap_err            = 1'b0;
    ap_aborted        = 1'b0;
    ap_done           = 0;
    ap_wait           = 0;
    ap_setup_edge     = 0;
    ap_end_edge       = 0;
    ap_request_edge   = 0;
    ap_requests       = 0;
    sp_pready         = 1'b0;
    sp_pslverr        = 1'b0;
    sp_irq            = 1'b0;
    sp_presetn        = 1'b0;
    sp_prdata         = '0;
    apb_low_samples   = 0;
    apb_armed         = 1'b0;
    stream_total      = 0;
    for (int i = 0; i < STREAM_MAX; i++) begin
      acc_edge[i] = -1;
    end
    for (int b = 0; b < BLOCKS; b++) begin
      blk_count[b]       = 0;
      blk_reported[b]    = 1'b0;
      blk_report_edge[b] = 0;
      lat_pending[b]     = 1'b0;
      lat_start[b]       = 0;
    end
    for (int a = 0; a < GRID_FLITS; a++) begin
      shadow[a]        = '0;
      fold_base[a]     = '0;
      read_back[a]     = '0;
      contrib_count[a] = 0;
    end

    // inputs
    rst_n         = 1'b1;
    presetn       = 1'b1;
    net_in_valid  = 1'b0;
    net_in_last   = 1'b0;
    net_in_data   = '0;
    net_out_ready = 1'b0;
    sol_req_valid = 1'b0;
    sol_req_write = 1'b0;
    sol_req_addr  = '0;
    sol_req_data  = '0;
    sol_rsp_ready = 1'b0;
    apb_psel      = 1'b0;
    apb_penable   = 1'b0;
    apb_pwrite    = 1'b0;
    apb_paddr     = '0;
    apb_pwdata    = '0;
    scan_en       = 1'b0;
    scan_mode     = 1'b0;
    scan_in       = '0;
  endtask

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  initial begin : clock_core
    clk = 1'b0;
    period_ns = 0.909;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    clk_high_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    drive_ns    = real'($rtoi(period_ns * 250.0 + 0.5)) / 1000.0;
    sample_ns   = real'($rtoi(period_ns * 600.0 + 0.5)) / 1000.0;
    #(1.0);
    forever begin
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(period_ns - clk_high_ns);
    end
  end

  // 100 MHz, started off the core clock grid
  initial begin : clock_apb
    pclk = 1'b0;
    #(3.141);
    forever begin
      pclk = 1'b1;
      #(5.0);
      pclk = 1'b0;
      #(5.0);
    end
  end

  // ------------------------------------------------------------------
  // Core clock loop: transfers at the edge, drive, then sample
  // ------------------------------------------------------------------

  initial begin : core_loop
    #(0.0);
    forever begin
      @(posedge clk);
      cycle++;
      edge_ns = $realtime;
      core_edge();
      #(drive_ns);
      core_drive();
      ->tick;
      #(sample_ns);
      core_sample();
    end
  end

  task automatic core_edge();
    if (s_in_valid && s_in_ready) begin
      ingress_accept();
    end
    if (s_req_valid && s_req_ready) begin
      request_accept();
    end
    if (s_rsp_valid && s_rsp_ready) begin
      response_accept();
    end
    if (s_out_valid && s_out_ready) begin
      egress_accept();
    end
    if (s_blk_valid) begin
      block_report(int'(s_blk_id), cycle - 1);
    end
  endtask

  // ------------------------------------------------------------------
  // Ingress
  // ------------------------------------------------------------------

  function automatic bit completes_block(input int entry);
    logic [31:0] meta;
    int          block;
    meta = meta_of(entry);
    if (!meta_added(meta) || !meta_last(meta)) begin
      return 1'b0;
    end
    block = meta_block(meta);
    return !blk_reported[block] && blk_count[block] + 1 == blk_exp[block];
  endfunction

  task automatic ingress_accept();
    logic [31:0] meta;
    int          block;
    int          addr_a;
    int          addr_b;
    if (!in_offered || in_idx >= STREAM_MAX) begin
      fail("net_in transfer with no flit offered");
      return;
    end
    if (in_idx >= in_forbid) begin
      fail($sformatf("flit %0d taken at net_in while the engine must hold it off", in_idx));
    end
    meta = meta_of(in_idx);
    acc_edge[in_idx] = cycle;
    if (first_accept_edge < 0) begin
      first_accept_edge = cycle;
      first_accept_ns   = edge_ns;
    end
    last_accept_edge = cycle;
    entries_accepted++;
    if (meta_added(meta)) begin
      payload_accepted++;
      block = meta_block(meta);
      if (in_mode == IN_LATENCY && completes_block(in_idx)) begin
        lat_pending[block] = 1'b1;
        lat_start[block]   = cycle;
        in_hold_until      = cycle + 40;
      end
      blk_count[block]++;
      addr_a = meta_addr_a(meta);
      addr_b = meta_addr_b(meta);
      shadow[addr_a] = add_lanes(shadow[addr_a], contribution(in_idx, addr_a));
      if (addr_b != addr_a) begin
        shadow[addr_b] = add_lanes(shadow[addr_b], contribution(in_idx, addr_b));
      end
    end
    in_idx++;
    in_offered = 1'b0;
  endtask

  task automatic ingress_drive();
    bit offer;
    if (!in_offered && in_mode != IN_OFF && in_idx < in_limit && in_idx < STREAM_MAX
        && cycle >= in_hold_until) begin
      offer = 1'b1;
      if (in_mode == IN_QUARTER && cycle % 4 != 0) begin
        offer = 1'b0;
      end
      // a completing last flit waits for an empty pipeline
      if (in_mode == IN_LATENCY && completes_block(in_idx)
          && cycle - last_accept_edge < 32) begin
        offer = 1'b0;
      end
      in_offered = offer;
    end
    net_in_valid = in_offered;
    if (in_offered) begin
      net_in_data = stream[in_idx][255:0];
      net_in_last = stream[in_idx][256];
    end else begin
      net_in_data = rand256();
      net_in_last = rand32() % 2 == 1;
    end
  endtask

  // ------------------------------------------------------------------
  // Block-complete
  // ------------------------------------------------------------------

  task automatic block_report(input int block, input longint at_edge);
    int latency;
    if (blk_blocked) begin
      fail($sformatf("block %0d reported after a core reset", block));
      return;
    end
    if (blk_reported[block]) begin
      fail($sformatf("block %0d reported twice in one fold", block));
      return;
    end
    if (blk_count[block] < blk_exp[block]) begin
      fail($sformatf("block %0d reported after %0d of its %0d flits", block,
                     blk_count[block], blk_exp[block]));
    end
    blk_reported[block]    = 1'b1;
    blk_report_edge[block] = at_edge;
    blk_reports++;
    last_blk_ns   = edge_ns - period_ns;
    last_blk_edge = at_edge;
    if (lat_pending[block]) begin
      latency = int'(at_edge - lat_start[block]);
      lat_pending[block] = 1'b0;
      lat_measured++;
      if (latency > lat_worst) begin
        lat_worst = latency;
      end
    end
  endtask

  // Clear the tracker copy when the engine clears its own
  task automatic tracker_clear();
    for (int b = 0; b < BLOCKS; b++) begin
      blk_count[b]    = 0;
      blk_reported[b] = 1'b0;
      lat_pending[b]  = 1'b0;
    end
    blk_reports = 0;
    blk_blocked = 1'b0;
  endtask

  task automatic check_blocks(input string where);
    int missing;
    int extra;
    missing = 0;
    extra   = 0;
    for (int b = 0; b < BLOCKS; b++) begin
      if (blk_count[b] >= blk_exp[b] && !blk_reported[b]) begin
        missing++;
      end
      if (blk_count[b] < blk_exp[b] && blk_reported[b]) begin
        extra++;
      end
    end
    if (missing != 0) begin
      fail($sformatf("%s: %0d blocks reached their count but were not reported", where, missing));
    end
    if (extra != 0) begin
      fail($sformatf("%s: %0d blocks reported without their count", where, extra));
    end
  endtask

  // ------------------------------------------------------------------
  // Solver port
  // ------------------------------------------------------------------

  task automatic push_request(input int kind, input int addr, input logic [255:0] data);
    if (rq_tail == QUEUE_MAX) begin
      fail("solver request queue overflow in the bench");
      return;
    end
    rq_kind[rq_tail] = kind;
    rq_addr[rq_tail] = 10'(addr);
    rq_data[rq_tail] = data;
    rq_tail++;
  endtask

  task automatic request_accept();
    int kind;
    int addr;
    if (!req_offered) begin
      fail("sol_req transfer with no request offered");
      return;
    end
    if (chk_req_ready_low) begin
      fail("solver request accepted in UNFOLD");
    end
    kind = rq_kind[rq_head];
    addr = int'(rq_addr[rq_head]);
    if (kind == RQ_WRITE) begin
      shadow[addr] = rq_data[rq_head];
    end else if (kind != RQ_WRITE_NONE) begin
      pd_kind[pd_tail]   = kind;
      pd_addr[pd_tail]   = 10'(addr);
      pd_expect[pd_tail] = shadow[addr];
      pd_edge[pd_tail]   = cycle;
      pd_tail++;
    end
    rq_head++;
    req_offered = 1'b0;
  endtask

  task automatic solver_drive();
    if (!req_offered && sol_enable && rq_head < rq_tail) begin
      req_offered = !chance(sol_gap_pct);
    end
    sol_req_valid = req_offered;
    if (req_offered) begin
      sol_req_write = rq_kind[rq_head] <= RQ_WRITE_NONE;
      sol_req_addr  = rq_addr[rq_head];
      sol_req_data  = rq_data[rq_head];
    end else begin
      sol_req_write = rand32() % 2 == 1;
      sol_req_addr  = 10'(rand32());
      sol_req_data  = rand256();
    end
    case (rsp_mode)
      RDY_HIGH:   sol_rsp_ready = 1'b1;
      RDY_RANDOM: sol_rsp_ready = chance(50);
      default:    sol_rsp_ready = 1'b0;
    endcase
  endtask

  // A read in FOLD returns the fold base plus the flits that entered the
  // pipeline before it. Entry to the pipeline is not visible, so any flit
  // taken at net_in before the response may be in, and every flit of a
  // block reported before the request must be.
  function automatic bit fold_read_ok(input int addr, input logic [255:0] data,
                                      input longint at_edge, input longint rsp_edge,
                                      input bit by_word);
    logic [255:0] fixed;
    logic [255:0] optional [SUBSET_MAX];
    logic [255:0] trial;
    int           count;
    int           entry;
    bit           complete;
    bit           low_ok;
    bit           high_ok;
    int           block;
    block    = block_of_flit(addr);
    complete = blk_reported[block] && blk_report_edge[block] < at_edge;
    fixed    = fold_base[addr];
    count    = 0;
    for (int k = 0; k < contrib_count[addr]; k++) begin
      entry = contrib_entry[addr][k];
      if (entry < fold_first || acc_edge[entry] < 0 || acc_edge[entry] >= rsp_edge) begin
        continue;
      end
      if (complete && acc_edge[entry] <= blk_report_edge[block]) begin
        fixed = add_lanes(fixed, contribution(entry, addr));
      end else if (count < SUBSET_MAX) begin
        optional[count] = contribution(entry, addr);
        count++;
      end else begin
        return 1'b0;
      end
    end
    low_ok  = 1'b0;
    high_ok = 1'b0;
    for (int mask = 0; mask < (1 << count); mask++) begin
      trial = fixed;
      for (int j = 0; j < count; j++) begin
        if (mask[j]) begin
          trial = add_lanes(trial, optional[j]);
        end
      end
      if (trial[127:0] == data[127:0]) begin
        low_ok = 1'b1;
      end
      if (trial[255:128] == data[255:128]) begin
        high_ok = 1'b1;
      end
      if (!by_word && trial == data) begin
        return 1'b1;
      end
    end
    return by_word && low_ok && high_ok;
  endfunction

  task automatic response_accept();
    int           kind;
    int           addr;
    logic [255:0] data;
    if (pd_head == pd_tail) begin
      fail("sol_rsp beat with no read outstanding");
      return;
    end
    kind = pd_kind[pd_head];
    addr = int'(pd_addr[pd_head]);
    data = s_rsp_data;
    read_back[addr] = data;
    last_rsp_edge   = cycle;
    reads_checked++;
    case (kind)
      RQ_READ_MODEL: begin
        if (data !== grid_exp[addr]) begin
          fail($sformatf("grid flit %0d reads %h, model %h", addr, data, grid_exp[addr]));
        end else if (shadow[addr] !== grid_exp[addr]) begin
          fail($sformatf("bench copy of grid flit %0d differs from the model", addr));
        end
      end
      RQ_READ_SHADOW: begin
        if (data !== pd_expect[pd_head]) begin
          fail($sformatf("solver read of flit %0d returns %h, expected %h", addr, data,
                         pd_expect[pd_head]));
        end
      end
      RQ_READ_FOLD: begin
        if (!fold_read_ok(addr, data, pd_edge[pd_head], cycle, 1'b0)) begin
          fail($sformatf("read of flit %0d in FOLD returns %h, which no order of its flits gives",
                         addr, data));
        end
      end
      RQ_READ_WORD: begin
        if (!fold_read_ok(addr, data, pd_edge[pd_head], cycle, 1'b1)) begin
          fail($sformatf("flit %0d after the core reset reads %h, which no set of its flits gives",
                         addr, data));
        end
      end
      default: begin
      end
    endcase
    pd_head++;
  endtask

  // ------------------------------------------------------------------
  // Egress
  // ------------------------------------------------------------------

  task automatic egress_accept();
    int           length;
    logic [255:0] expect_data;
    bit           expect_last;
    if (!out_expect) begin
      fail($sformatf("egress flit sent outside an unfold (after %0d flits)", out_count));
      return;
    end
    if (out_count >= OUT_FLITS) begin
      fail("more than 1,920 egress flits in one unfold");
      out_expect = 1'b0;
      return;
    end
    if (out_first_edge < 0) begin
      out_first_edge = cycle;
    end
    out_last_edge = cycle;
    length = int'(packet_info[out_pkt][15:8]);
    expect_last = out_pos == length;
    if (out_pos == 0) begin
      expect_data = {232'h0, out_seq, packet_info[out_pkt][7:0]};
    end else if (out_mode == OUT_FULL) begin
      expect_data = out_exp[out_count][255:0];
    end else begin
      expect_data = s_out_data;
    end
    if (s_out_data !== expect_data) begin
      fail($sformatf("egress flit %0d (packet %0d, flit %0d) is %h, expected %h", out_count,
                     out_pkt, out_pos, s_out_data, expect_data));
    end
    if (s_out_last !== expect_last) begin
      fail($sformatf("net_out_last is %b on egress flit %0d (packet %0d, flit %0d of %0d)",
                     s_out_last, out_count, out_pkt, out_pos, length));
    end
    out_count++;
    if (expect_last) begin
      out_pos = 0;
      out_pkt++;
    end else begin
      out_pos++;
    end
    if (out_count == OUT_FLITS) begin
      chk_req_ready_low = 1'b0;
    end
  endtask

  task automatic egress_drive();
    case (out_ready_mode)
      RDY_HIGH:   net_out_ready = 1'b1;
      RDY_RANDOM: net_out_ready = chance(60);
      default:    net_out_ready = 1'b0;
    endcase
    if (out_hold_final && out_count == OUT_FLITS - 1) begin
      net_out_ready = 1'b0;
    end
    if (!net_out_ready) begin
      out_stalled = 1'b1;
    end
  endtask

  task automatic core_drive();
    ingress_drive();
    solver_drive();
    egress_drive();
  endtask

  // ------------------------------------------------------------------
  // Core-side checks, just before the edge
  // ------------------------------------------------------------------

  task automatic core_sample();
    s_in_valid  = net_in_valid;
    s_in_ready  = net_in_ready;
    s_out_valid = net_out_valid;
    s_out_ready = net_out_ready;
    s_out_last  = net_out_last;
    s_out_data  = net_out_data;
    s_req_valid = sol_req_valid;
    s_req_ready = sol_req_ready;
    s_rsp_valid = sol_rsp_valid;
    s_rsp_ready = sol_rsp_ready;
    s_rsp_data  = sol_rsp_data;
    s_blk_valid = blk_done_valid;
    s_blk_id    = blk_done_id;

    if (!rst_n) begin
      core_low_samples++;
      if (core_low_samples >= 2) begin
        core_armed = 1'b1;
      end
    end else begin
      core_low_samples = 0;
    end
    if (!core_armed) begin
      s_in_ready  = 1'b0;
      s_out_valid = 1'b0;
      s_req_ready = 1'b0;
      s_rsp_valid = 1'b0;
      s_blk_valid = 1'b0;
      return;
    end

    if (^{net_in_ready, sol_req_ready, net_out_valid, sol_rsp_valid, blk_done_valid} === 1'bx)
    begin
      fail("X on a control output of the core");
    end
    if (net_out_valid === 1'b1 && ^{net_out_last, net_out_data} === 1'bx) begin
      fail("X on net_out while valid");
    end
    if (sol_rsp_valid === 1'b1 && ^sol_rsp_data === 1'bx) begin
      fail("X on sol_rsp_data while valid");
    end
    if (blk_done_valid === 1'b1 && ^blk_done_id === 1'bx) begin
      fail("X on blk_done_id while valid");
    end
    if (blk_done_valid === 1'b1 && int'(blk_done_id) >= BLOCKS) begin
      fail("blk_done_id out of range");
    end

    if (!rst_n) begin
      if (net_in_ready || sol_req_ready || net_out_valid || sol_rsp_valid || blk_done_valid) begin
        fail($sformatf("port active in core reset (in_ready %b req_ready %b out_valid %b rsp_valid %b blk %b)",
                       net_in_ready, sol_req_ready, net_out_valid, sol_rsp_valid, blk_done_valid));
      end
    end

    // valid held with its data until ready
    if (hold_out && rst_n) begin
      if (net_out_valid !== 1'b1) begin
        fail("net_out_valid dropped before net_out_ready");
      end else if (net_out_data !== hold_out_data || net_out_last !== hold_out_last) begin
        fail("net_out flit changed while waiting for net_out_ready");
      end
    end
    hold_out      = rst_n && net_out_valid === 1'b1 && !net_out_ready;
    hold_out_data = net_out_data;
    hold_out_last = net_out_last;
    if (hold_rsp && rst_n) begin
      if (sol_rsp_valid !== 1'b1) begin
        fail("sol_rsp_valid dropped before sol_rsp_ready");
      end else if (sol_rsp_data !== hold_rsp_data) begin
        fail("sol_rsp_data changed while waiting for sol_rsp_ready");
      end
    end
    hold_rsp      = rst_n && sol_rsp_valid === 1'b1 && !sol_rsp_ready;
    hold_rsp_data = sol_rsp_data;

    if (chk_in_ready_low && net_in_ready) begin
      fail("net_in_ready high outside FOLD at a packet boundary");
      chk_in_ready_low = 1'b0;
    end
    if (chk_req_ready_low && sol_req_ready) begin
      fail("sol_req_ready high in UNFOLD");
      chk_req_ready_low = 1'b0;
    end
    if (chk_out_idle && net_out_valid) begin
      fail("net_out_valid high outside UNFOLD");
      chk_out_idle = 1'b0;
    end
  endtask

  // ------------------------------------------------------------------
  // APB master, in pclk
  // ------------------------------------------------------------------

  initial begin : apb_loop
    #(0.0);
    forever begin
      @(posedge pclk);
      pcycle++;
      apb_edge();
      #(2.0);
      apb_drive();
      ->ptick;
      #(7.0);
      apb_sample();
    end
  end

  task automatic apb_finish(input bit aborted);
    ap_aborted  = aborted;
    ap_end_edge = cycle;
    ap_state    = AP_IDLE;
    ap_done++;
  endtask

  task automatic apb_edge();
    case (ap_state)
      AP_SETUP: begin
        ap_state = AP_ACCESS;
        ap_wait  = 0;
        // clk edges seen at the pclk edge that ends the setup phase
        ap_request_edge = cycle;
        ap_requests++;
        if (!sp_presetn) begin
          apb_finish(1'b1);
        end
      end
      AP_ACCESS: begin
        if (!sp_presetn) begin
          apb_finish(1'b1);
        end else if (sp_pready) begin
          if (ap_wait == 0) begin
            fail($sformatf("APB access to %h ended with no wait state", ap_addr));
          end
          ap_rdata = sp_prdata;
          ap_err   = sp_pslverr;
          apb_finish(1'b0);
        end else begin
          ap_wait++;
          if (ap_wait > 300) begin
            fail($sformatf("APB access to %h hangs", ap_addr));
            apb_finish(1'b1);
          end
        end
      end
      default: begin
      end
    endcase
  endtask

  task automatic apb_drive();
    if (ap_state == AP_IDLE && ap_go) begin
      ap_go         = 1'b0;
      ap_state      = AP_SETUP;
      ap_setup_edge = cycle;
      ap_err        = 1'b0;
      ap_aborted    = 1'b0;
    end
    case (ap_state)
      AP_SETUP: begin
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite  = ap_write;
        apb_paddr   = ap_addr;
        apb_pwdata  = ap_write ? ap_wdata : rand32();
      end
      AP_ACCESS: begin
        apb_penable = 1'b1;
      end
      default: begin
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite  = rand32() % 2 == 1;
        apb_paddr   = 12'(rand32());
        apb_pwdata  = rand32();
      end
    endcase
  endtask

  task automatic apb_sample();
    sp_pready  = apb_pready;
    sp_pslverr = apb_pslverr;
    sp_irq     = apb_irq;
    sp_presetn = presetn;
    sp_prdata  = apb_prdata;
    if (!presetn) begin
      apb_low_samples++;
      if (apb_low_samples >= 2) begin
        apb_armed = 1'b1;
      end
    end else begin
      apb_low_samples = 0;
    end
    if (!apb_armed) begin
      sp_pready = 1'b0;
      sp_irq    = 1'b0;
      return;
    end
    if (^{apb_pready, apb_pslverr, apb_irq} === 1'bx) begin
      fail("X on apb_pready, apb_pslverr or apb_irq");
    end
    if (!presetn) begin
      if (apb_pready || apb_pslverr || apb_irq) begin
        fail("apb_pready, apb_pslverr or apb_irq high in APB reset");
      end
    end else if (apb_pready && !(apb_psel && apb_penable)) begin
      fail("apb_pready high outside an access phase");
    end
    if (presetn && apb_pready && apb_psel && apb_penable && !apb_pwrite && !apb_pslverr
        && ^apb_prdata === 1'bx) begin
      fail("X on apb_prdata");
    end
  endtask

  // ------------------------------------------------------------------
  // Waiting
  // ------------------------------------------------------------------

  task automatic wait_clk(input int count);
    repeat (count) @(tick);
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(ptick);
  endtask

  task automatic wait_solver_idle(input string where);
    longint limit;
    limit = cycle + 20 * (rq_tail - rq_head + pd_tail - pd_head) + 2000;
    while ((rq_head != rq_tail || pd_head != pd_tail) && cycle < limit) begin
      @(tick);
    end
    if (rq_head != rq_tail || pd_head != pd_tail) begin
      fail($sformatf("%s: solver port stalls with %0d requests and %0d reads left", where,
                     rq_tail - rq_head, pd_tail - pd_head));
      finish_run();
    end
  endtask

  task automatic wait_ingress(input int upto, input int limit_cycles, input string where);
    longint limit;
    limit = cycle + limit_cycles;
    while (in_idx < upto && cycle < limit) begin
      @(tick);
    end
    if (in_idx < upto) begin
      fail($sformatf("%s: net_in stalls at flit %0d of %0d", where, in_idx, upto));
      finish_run();
    end
  endtask

  // Wait until no report, response or egress flit for a while
  task automatic wait_quiet(input int quiet_cycles);
    longint last;
    forever begin
      last = last_blk_edge > last_rsp_edge ? last_blk_edge : last_rsp_edge;
      last = out_last_edge > last ? out_last_edge : last;
      last = last_accept_edge > last ? last_accept_edge : last;
      if (cycle - last >= quiet_cycles) begin
        break;
      end
      @(tick);
    end
  endtask

  task automatic wait_irq(input int limit_pclk, input string where);
    int count;
    count = 0;
    while (!sp_irq && count < limit_pclk) begin
      @(ptick);
      count++;
    end
    if (!sp_irq) begin
      fail($sformatf("%s: apb_irq does not rise", where));
      finish_run();
    end
  endtask

  // ------------------------------------------------------------------
  // Register access
  // ------------------------------------------------------------------

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err);
    int done;
    while (ap_state != AP_IDLE || ap_go) begin
      @(ptick);
    end
    done     = ap_done;
    ap_write = write;
    ap_addr  = addr;
    ap_wdata = wdata;
    ap_go    = 1'b1;
    while (ap_done == done) begin
      @(ptick);
    end
    rdata = ap_rdata;
    err   = ap_err | ap_aborted;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input bit expect_err);
    logic [31:0] unused;
    bit          err;
    apb_access(1'b1, addr, data, unused, err);
    if (err != expect_err) begin
      fail($sformatf("write of %h to register %h: apb_pslverr %b, expected %b", data, addr, err,
                     expect_err));
    end
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit err;
    apb_access(1'b0, addr, 32'h0, data, err);
    if (err) begin
      fail($sformatf("read of register %h ends with apb_pslverr", addr));
    end
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] mask,
                            input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, addr, data, value,
                     mask));
    end
  endtask

  // Reads that may meet the core reset still seen from pclk
  task automatic reg_read_retry(input logic [11:0] addr, output logic [31:0] data);
    bit err;
    for (int attempt = 0; attempt < 8; attempt++) begin
      apb_access(1'b0, addr, 32'h0, data, err);
      if (!err) begin
        return;
      end
      wait_pclk(2);
    end
    fail($sformatf("register %h still ends with apb_pslverr long after the core reset", addr));
  endtask

  task automatic command(input int cmd, input bit expect_ok);
    reg_write(REG_CMD, 32'(cmd), !expect_ok);
  endtask

  task automatic phase_expect(input int phase, input string what);
    reg_expect(REG_STATUS, 32'h3, 32'(phase), what);
  endtask

  task automatic wait_phase(input int phase, input int limit_reads, input string what);
    logic [31:0] data;
    for (int n = 0; n < limit_reads; n++) begin
      reg_read(REG_STATUS, data);
      if (int'(data[1:0]) == phase) begin
        return;
      end
      wait_pclk(4);
    end
    fail($sformatf("%s: phase stays %0d, expected %0d", what, data[1:0], phase));
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  task automatic power_on_reset();
    #(0.5);
    rst_n   = 1'b0;
    presetn = 1'b0;
    wait_pclk(6);
    @(tick);
    rst_n = 1'b1;
    @(ptick);
    presetn = 1'b1;
    wait_pclk(6);
  endtask

  // Core reset asserted just after an edge, for an exact number of edges
  task automatic core_reset(input int edges);
    @(tick);
    rst_n = 1'b0;
    core_reset_flush();
    wait_clk(edges);
    rst_n = 1'b1;
  endtask

  // Bench view of a core reset. Pending reads and the egress packet are
  // lost. The tracker copy stays for the grid check, but no block may be
  // reported until the next FOLD. Waiting reads may now see part of a
  // flit, because the write buffers are cleared word by word.
  task automatic core_reset_flush();
    pd_head     = pd_tail;
    hold_out    = 1'b0;
    hold_rsp    = 1'b0;
    out_expect  = 1'b0;
    out_pos     = 0;
    blk_blocked = 1'b1;
    for (int i = rq_head; i < rq_tail; i++) begin
      if (rq_kind[i] == RQ_READ_FOLD) begin
        rq_kind[i] = RQ_READ_WORD;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Grid, fold and unfold steps
  // ------------------------------------------------------------------

  task automatic write_grid(input string where);
    for (int a = 0; a < GRID_FLITS; a++) begin
      push_request(RQ_WRITE, a, charge[a]);
    end
    wait_solver_idle(where);
  endtask

  task automatic read_grid(input int kind, input string where);
    for (int a = 0; a < GRID_FLITS; a++) begin
      push_request(kind, a, rand256());
    end
    wait_solver_idle(where);
  endtask

  // Bench tracker and fold base for a new fold
  task automatic fold_prepare(input int first);
    tracker_clear();
    for (int a = 0; a < GRID_FLITS; a++) begin
      fold_base[a] = shadow[a];
    end
    fold_first        = first;
    first_accept_edge = -1;
    entries_accepted  = 0;
    payload_accepted  = 0;
  endtask

  // FOLD command with the bench's tracker and fold base cleared
  task automatic fold_command(input int first);
    wait_solver_idle("before FOLD");
    fold_prepare(first);
    command(CMD_FOLD, 1'b1);
  endtask

  task automatic start_ingress(input int first, input int last, input int mode);
    in_idx   = first;
    in_limit = last;
    in_mode  = mode;
  endtask

  // Check the end of a segment against the model's figures
  task automatic check_segment(input int segment, input bit with_flits, input string where);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if (int'(status[1:0]) != seg_word(segment, 6)) begin
      fail($sformatf("%s: phase %0d, model %0d", where, status[1:0], seg_word(segment, 6)));
    end
    if (int'(status[16:8]) != seg_blocks(segment)) begin
      fail($sformatf("%s: STATUS counts %0d complete blocks, model %0d", where, status[16:8],
                     seg_blocks(segment)));
    end
    if (blk_reports != seg_blocks(segment)) begin
      fail($sformatf("%s: %0d blocks reported on blk_done, model %0d", where, blk_reports,
                     seg_blocks(segment)));
    end
    reg_expect(REG_ERROR, 32'hF, 32'(seg_word(segment, 3)), {where, ": ERROR"});
    if (with_flits) begin
      reg_expect(REG_FLITS, 32'hFFFF_FFFF, 32'(seg_word(segment, 4)), {where, ": FLITS"});
    end
    check_blocks(where);
  endtask

  task automatic run_fold(input int segment, input int mode, input string where);
    start_ingress(seg_word(segment, 0), seg_word(segment, 1), IN_OFF);
    fold_command(seg_word(segment, 0));
    in_mode = mode;
    wait_ingress(seg_word(segment, 1), 40000, where);
  endtask

  task automatic wait_fold_done(input string where);
    logic [31:0] status;
    wait_irq(4000, where);
    reg_read(REG_IRQ_STATUS, status);
    if (!status[0]) begin
      fail($sformatf("%s: irq without IRQ_STATUS.FOLD_DONE (%h)", where, status));
    end
    reg_write(REG_IRQ_STATUS, IRQ_FOLD_DONE, 1'b0);
    wait_quiet(64);
  endtask

  task automatic unfold_prepare(input int mode, input logic [15:0] seq);
    out_mode       = mode;
    out_seq        = seq;
    out_count      = 0;
    out_pkt        = 0;
    out_pos        = 0;
    out_first_edge = -1;
    out_expect     = 1'b1;
    chk_out_idle   = 1'b0;
    out_stalled    = 1'b0;
  endtask

  task automatic start_unfold(input int mode, input logic [15:0] seq);
    unfold_prepare(mode, seq);
    command(CMD_UNFOLD, 1'b1);
    chk_req_ready_low = out_count < OUT_FLITS;
  endtask

  task automatic wait_unfold_done(input string where);
    logic [31:0] status;
    longint      limit;
    limit = cycle + 40000;
    while (out_count < OUT_FLITS && cycle < limit) begin
      @(tick);
    end
    if (out_count < OUT_FLITS) begin
      fail($sformatf("%s: unfold stops after %0d flits", where, out_count));
      finish_run();
    end
    if (!out_stalled && out_last_edge - out_first_edge + 1 != OUT_FLITS) begin
      fail($sformatf("%s: 1,920 flits take %0d cycles with net_out_ready high", where,
                     out_last_edge - out_first_edge + 1));
    end
    wait_irq(400, where);
    reg_read(REG_IRQ_STATUS, status);
    if (!status[1]) begin
      fail($sformatf("%s: irq without IRQ_STATUS.UNFOLD_DONE (%h)", where, status));
    end
    reg_write(REG_IRQ_STATUS, IRQ_UNFOLD_DONE, 1'b0);
    phase_expect(PH_IDLE, {where, ": phase after unfold"});
    out_expect   = 1'b0;
    chk_out_idle = 1'b1;
  endtask

  // Unfold until only its last flit is left, held by net_out_ready
  task automatic wait_last_flit_held();
    longint limit;
    limit = cycle + 8000;
    while (!(out_count == OUT_FLITS - 1 && s_out_valid) && cycle < limit) begin
      @(tick);
    end
    if (out_count != OUT_FLITS - 1) begin
      fail($sformatf("unfold with the last flit held stops after %0d flits", out_count));
      finish_run();
    end
  endtask

  task automatic bring_up(input logic [15:0] seq, input logic [31:0] irq_enable);
    // a test that follows another in one run starts with the driver idle
    in_mode    = IN_OFF;
    in_offered = 1'b0;
    in_forbid  = STREAM_MAX;
    power_on_reset();
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    reg_write(REG_SEQ, 32'(seq), 1'b0);
    reg_write(REG_IRQ_ENABLE, irq_enable, 1'b0);
    chk_out_idle = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // test=workload: full-rate fold of random packets, the power run
  // ------------------------------------------------------------------

  task automatic test_workload();
    real flits_per_kcycle;
    load_param("workload");
    load_stream("workload");
    load_grid("workload_charge", 1'b1);
    load_grid("workload_grid", 1'b0);
    bring_up(16'(param[1]), IRQ_FOLD_DONE | IRQ_UNFOLD_DONE | IRQ_ERROR);
    write_grid("own charge");
    phase_expect(PH_IDLE, "phase before FOLD");
    run_fold(0, IN_FULL, "workload fold");
    wait_fold_done("workload fold");
    figure("power_from_ns", first_accept_ns);
    figure("power_to_ns", last_blk_ns);
    flits_per_kcycle = 1000.0 * payload_accepted / real'(last_accept_edge - first_accept_edge + 1);
    figure("fold_random_flits_per_kcycle", flits_per_kcycle);
    check_segment(0, 1'b1, "workload fold");
    read_grid(RQ_READ_MODEL, "grid read");
  endtask

  // ------------------------------------------------------------------
  // test=banked: packets ordered so that every flit changes bank
  // ------------------------------------------------------------------

  task automatic test_banked();
    real flits_per_kcycle;
    load_param("banked");
    load_stream("banked");
    load_grid("banked_charge", 1'b1);
    load_grid("banked_grid", 1'b0);
    bring_up(16'(param[1]), IRQ_FOLD_DONE);
    write_grid("own charge");
    run_fold(0, IN_FULL, "banked fold");
    wait_fold_done("banked fold");
    flits_per_kcycle = 1000.0 * entries_accepted / real'(last_accept_edge - first_accept_edge + 1);
    figure("fold_banked_flits_per_kcycle", flits_per_kcycle);
    check_segment(0, 1'b1, "banked fold");
    read_grid(RQ_READ_MODEL, "grid read");
  endtask

  // ------------------------------------------------------------------
  // test=latency: block-complete latency, STATUS at pauses in the fold
  // ------------------------------------------------------------------

  // Ingress paused and the pipeline drained, so STATUS must count exactly
  // the blocks reported so far, and FOLD must hold until the last one.
  task automatic check_status_blocks(input string where);
    logic [31:0] status;
    logic [31:0] irq;
    wait_quiet(64);
    reg_read(REG_STATUS, status);
    reg_read(REG_IRQ_STATUS, irq);
    if (int'(status[16:8]) != blk_reports) begin
      fail($sformatf("%s: STATUS counts %0d complete blocks, %0d reported on blk_done", where,
                     status[16:8], blk_reports));
    end
    if (blk_reports < BLOCKS && int'(status[1:0]) != PH_FOLD) begin
      fail($sformatf("%s: phase %0d with %0d of %0d blocks reported", where, status[1:0],
                     blk_reports, BLOCKS));
    end
    if (blk_reports < BLOCKS && irq[0]) begin
      fail($sformatf("%s: FOLD_DONE set with %0d of %0d blocks reported", where, blk_reports,
                     BLOCKS));
    end
  endtask

  task automatic test_latency();
    int seen;
    int paused;
    load_param("latency");
    load_stream("latency");
    load_grid("latency_charge", 1'b1);
    load_grid("latency_grid", 1'b0);
    bring_up(16'(param[1]), IRQ_FOLD_DONE);
    write_grid("own charge");

    // pause after the first reports, every eighth one and the last ones
    start_ingress(seg_word(0, 0), seg_word(0, 1), IN_OFF);
    fold_command(seg_word(0, 0));
    in_mode = IN_LATENCY;
    seen    = 0;
    paused  = 0;
    while (in_idx < seg_word(0, 1) || blk_reports < seg_blocks(0)) begin
      @(tick);
      if (blk_reports != seen) begin
        seen = blk_reports;
        if (seen < 8 || seen % 8 == 3 || seen > BLOCKS - 4) begin
          in_mode = IN_OFF;
          check_status_blocks($sformatf("latency fold, pause %0d", paused));
          seen = blk_reports;
          paused++;
          in_mode = IN_LATENCY;
        end
      end
      if (cycle > first_accept_edge + 40000 && first_accept_edge > 0) begin
        fail($sformatf("latency fold: %0d of %0d flits and %0d reports after 40,000 cycles",
                       in_idx, seg_word(0, 1), blk_reports));
        finish_run();
      end
    end
    $display("latency: STATUS checked at %0d pauses", paused);
    wait_fold_done("latency fold");
    check_segment(0, 1'b1, "latency fold");
    for (int b = 0; b < BLOCKS; b++) begin
      if (lat_pending[b]) begin
        fail($sformatf("block %0d completed by a last flit was never reported", b));
      end
    end
    if (lat_measured == 0) begin
      fail("no block latency measured");
    end
    $display("latency: %0d blocks measured", lat_measured);
    figure("complete_latency_cycles", real'(lat_worst));
    read_grid(RQ_READ_MODEL, "grid read");
  endtask

  // ------------------------------------------------------------------
  // test=quarter: idle window, then a quarter-rate fold
  // ------------------------------------------------------------------

  task automatic test_quarter();
    real idle_from;
    load_param("quarter");
    load_stream("quarter");
    load_grid("quarter_charge", 1'b1);
    load_grid("quarter_grid", 1'b0);
    bring_up(16'(param[1]), IRQ_FOLD_DONE);
    write_grid("own charge");
    wait_clk(64);
    idle_from = edge_ns;
    chk_in_ready_low = 1'b1;
    wait_clk(1100);
    chk_in_ready_low = 1'b0;
    figure("idle_from_ns", idle_from);
    figure("idle_to_ns", edge_ns);
    run_fold(0, IN_QUARTER, "quarter fold");
    wait_fold_done("quarter fold");
    figure("quarter_from_ns", first_accept_ns);
    figure("quarter_to_ns", last_blk_ns);
    check_segment(0, 1'b1, "quarter fold");
    read_grid(RQ_READ_MODEL, "grid read");
  endtask

  // ------------------------------------------------------------------
  // test=unfold: full unfold, back-pressure and STOP, held last flit
  // ------------------------------------------------------------------

  task automatic fold_to_solve(input string where);
    run_fold(0, IN_FULL, where);
    wait_fold_done(where);
    check_segment(0, 1'b1, where);
  endtask

  task automatic test_unfold();
    real         flits_per_kcycle;
    int          packets_at_start;
    int          stop_after;
    longint      limit;
    load_param("workload");
    load_stream("workload");
    load_grid("unfold_potential", 1'b1);
    load_out("unfold_out");
    bring_up(16'(param[1]), IRQ_FOLD_DONE | IRQ_UNFOLD_DONE);
    fold_to_solve("fold before unfold");
    write_grid("potential");
    start_unfold(OUT_FULL, 16'(param[1]));
    wait_unfold_done("unfold");
    flits_per_kcycle = 1000.0 * OUT_FLITS / real'(out_last_edge - out_first_edge + 1);
    figure("unfold_flits_per_kcycle", flits_per_kcycle);

    // second timestep, random back-pressure and STOP in mid-packet with
    // net_out_ready held low: STATUS.UNFOLD_BUSY set and FOLD refused until
    // that packet has been sent, and no further packet
    fold_to_solve("second fold");
    write_grid("potential");
    out_ready_mode = RDY_RANDOM;
    start_unfold(OUT_FULL, 16'(param[1]));
    stop_after = 600 + rand_below(300);
    while (out_count < stop_after) begin
      @(tick);
    end
    // net_out_ready falls with three or more flits of the packet left, so
    // the packet in progress cannot end while STATUS is read
    while (out_pos == 0 || out_pos + 2 > int'(packet_info[out_pkt][15:8])) begin
      @(tick);
    end
    out_ready_mode = RDY_LOW;
    packets_at_start = out_pkt + 1;
    chk_req_ready_low = 1'b0;
    command(CMD_STOP, 1'b1);
    wait_clk(100);
    reg_expect(REG_STATUS, 32'hF, 32'h8 | PH_IDLE,
               "UNFOLD_BUSY while the packet in progress at a STOP waits for net_out_ready");
    command(CMD_FOLD, 1'b0);
    reg_expect(REG_STATUS, 32'hF, 32'h8 | PH_IDLE, "STATUS after a FOLD refused for UNFOLD_BUSY");
    out_ready_mode = RDY_RANDOM;
    wait_clk(400);
    out_ready_mode = RDY_HIGH;
    wait_clk(200);
    if (out_pos != 0) begin
      fail($sformatf("egress stops inside packet %0d after STOP", out_pkt));
    end
    if (out_pkt != packets_at_start) begin
      fail($sformatf("egress ends after %0d packets, STOP came during packet %0d", out_pkt,
                     packets_at_start));
    end
    $display("unfold: STOP during packet %0d, egress ended after packet %0d", packets_at_start,
             out_pkt);
    out_expect   = 1'b0;
    chk_out_idle = 1'b1;
    reg_expect(REG_STATUS, 32'hF, PH_IDLE, "STATUS once the packet in progress at a STOP is sent");
    reg_expect(REG_IRQ_STATUS, IRQ_UNFOLD_DONE, 32'h0, "UNFOLD_DONE after STOP");
    wait_clk(300);

    // third timestep, STOP in SOLVE and a new fold, then the last flit
    // of the unfold held at net_out
    fold_to_solve("third fold");
    command(CMD_STOP, 1'b1);
    phase_expect(PH_IDLE, "STOP in SOLVE");
    fold_to_solve("fold after STOP in SOLVE");
    write_grid("potential");
    out_ready_mode = RDY_HIGH;
    out_hold_final = 1'b1;
    start_unfold(OUT_FULL, 16'(param[1]));
    wait_last_flit_held();
    wait_clk(200);
    reg_expect(REG_STATUS, 32'h3, PH_UNFOLD, "phase while the last flit waits for net_out_ready");
    reg_expect(REG_IRQ_STATUS, IRQ_UNFOLD_DONE, 32'h0,
               "UNFOLD_DONE while the last flit waits for net_out_ready");
    if (sp_irq) begin
      fail("apb_irq high while the last flit waits for net_out_ready");
    end
    if (out_count != OUT_FLITS - 1) begin
      fail("last egress flit taken while net_out_ready is low");
    end
    out_hold_final = 1'b0;
    wait_unfold_done("unfold with the last flit held");
    wait_clk(100);
  endtask

  // ------------------------------------------------------------------
  // test=solver: back-pressure, reads in FOLD, two timesteps
  // ------------------------------------------------------------------

  task automatic write_charge_with_reads();
    for (int a = 0; a < GRID_FLITS; a++) begin
      push_request(RQ_WRITE, a, charge[a]);
      if (chance(12)) begin
        push_request(RQ_READ_SHADOW, a, '0);
      end else if (a > 0 && chance(6)) begin
        push_request(RQ_READ_SHADOW, rand_below(a), '0);
      end
    end
    wait_solver_idle("own charge");
  endtask

  // Reads while the fold runs: random flits, and flits of each block
  // just after its report
  task automatic fold_with_reads(input int segment, input bit write_in_fold, input string where);
    int  seen_reports;
    int  back;
    int  block;
    bit  wrote;
    int  addr;
    seen_reports = 0;
    wrote        = 1'b0;
    start_ingress(seg_word(segment, 0), seg_word(segment, 1), IN_OFF);
    fold_command(seg_word(segment, 0));
    in_mode = IN_FULL;
    while (in_idx < seg_word(segment, 1) || blk_reports < seg_blocks(segment)) begin
      @(tick);
      if (chance(4)) begin
        push_request(RQ_READ_FOLD, rand_below(GRID_FLITS), '0);
      end
      back = in_idx - 1 - rand_below(16);
      if (back >= seg_word(segment, 0) && meta_added(meta_of(back)) && chance(4)) begin
        push_request(RQ_READ_FOLD, meta_addr_b(meta_of(back)), '0);
      end
      if (write_in_fold && !wrote && in_idx > seg_word(segment, 0) + 400) begin
        push_request(RQ_WRITE_NONE, 0, rand256());
        wrote = 1'b1;
      end
      if (blk_reports > seen_reports) begin
        seen_reports = blk_reports;
        block = int'(s_blk_id);
        addr  = ((block >> 4) << 7) | (((block >> 1) & 7) << 2) | (block & 1);
        push_request(RQ_READ_FOLD, addr | (rand_below(4) << 5) | (rand_below(2) << 1), '0);
      end
      if (cycle > first_accept_edge + 40000 && first_accept_edge > 0) begin
        fail({where, ": fold does not complete"});
        finish_run();
      end
    end
    wait_fold_done(where);
    wait_solver_idle(where);
  endtask

  task automatic unfold_with_waiting_read(input string where);
    int addr;
    addr = rand_below(GRID_FLITS);
    start_unfold(OUT_FRAME, out_seq);
    sol_enable = 1'b0;
    push_request(RQ_READ_MODEL, addr, '0);
    wait_clk(10);
    sol_enable = 1'b1;
    wait_unfold_done(where);
    wait_solver_idle({where, ": read held in UNFOLD"});
  endtask

  task automatic test_solver();
    load_param("solver");
    load_stream("solver");
    bring_up(16'(seg_word(0, 2)), IRQ_FOLD_DONE | IRQ_UNFOLD_DONE);
    rsp_mode    = RDY_RANDOM;
    sol_gap_pct = 20;

    // first timestep
    load_grid("solver_charge1", 1'b1);
    load_grid("solver_grid1", 1'b0);
    write_charge_with_reads();
    fold_with_reads(0, 1'b1, "first fold");
    check_segment(0, 1'b1, "first fold");
    reg_expect(REG_IRQ_STATUS, IRQ_ERROR, IRQ_ERROR, "IRQ_STATUS.ERROR after a write in FOLD");
    read_grid(RQ_READ_MODEL, "first grid read");
    out_seq = 16'(seg_word(0, 2));
    unfold_with_waiting_read("first unfold");
    reg_write(REG_ERROR, 32'hF, 1'b0);
    reg_expect(REG_ERROR, 32'hF, 32'h0, "ERROR cleared");

    // second timestep, new sequence number
    reg_write(REG_SEQ, 32'(seg_word(1, 2)), 1'b0);
    load_grid("solver_charge2", 1'b1);
    load_grid("solver_grid2", 1'b0);
    write_charge_with_reads();
    fold_with_reads(1, 1'b0, "second fold");
    check_segment(1, 1'b1, "second fold");
    read_grid(RQ_READ_MODEL, "second grid read");
    out_seq = 16'(seg_word(1, 2));
    unfold_with_waiting_read("second unfold");
    $display("solver: %0d reads checked", reads_checked);
  endtask

  // ------------------------------------------------------------------
  // test=apb: every register and command rule
  // ------------------------------------------------------------------

  task automatic test_apb();
    logic [31:0] data;
    logic [31:0] flits;
    bit          err;
    load_param("apb");
    load_stream("apb");
    power_on_reset();
    chk_out_idle = 1'b1;

    // reset values
    reg_expect(REG_ID,         32'hFFFF_FFFF, ID_VALUE, "ID");
    reg_expect(REG_CMD,        32'hFFFF_FFFF, 32'h0,    "CMD reads 0");
    reg_expect(REG_STATUS,     32'hFFFF_FFFF, 32'h0,    "STATUS after reset");
    reg_expect(REG_SEQ,        32'hFFFF_FFFF, 32'h0,    "SEQ after reset");
    reg_expect(REG_ERROR,      32'hFFFF_FFFF, 32'h0,    "ERROR after reset");
    reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0,    "IRQ_ENABLE after reset");
    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0,    "IRQ_STATUS after reset");
    reg_expect(REG_FLITS,      32'hFFFF_FFFF, 32'h0,    "FLITS after reset");

    // read-write fields, reserved bits read 0
    reg_write(REG_SEQ, 32'hFFFF_FFFF, 1'b0);
    reg_expect(REG_SEQ, 32'hFFFF_FFFF, 32'h0000_FFFF, "SEQ all ones");
    reg_write(REG_SEQ, 32'h1234_A5A5, 1'b0);
    reg_expect(REG_SEQ, 32'hFFFF_FFFF, 32'h0000_A5A5, "SEQ pattern");
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 1'b0);
    reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h7, "IRQ_ENABLE all ones");
    reg_write(REG_IRQ_ENABLE, 32'h5, 1'b0);
    reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h5, "IRQ_ENABLE pattern");
    reg_write(REG_IRQ_ENABLE, 32'h0, 1'b0);
    wait_pclk(4);
    if (sp_irq) begin
      fail("apb_irq high with nothing pending");
    end

    // read-only registers and unmapped addresses
    reg_write(REG_ID, 32'h0, 1'b1);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    reg_write(REG_STATUS, 32'hFFFF_FFFF, 1'b1);
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after a write");
    reg_write(REG_FLITS, 32'hFFFF_FFFF, 1'b1);
    reg_expect(REG_FLITS, 32'hFFFF_FFFF, 32'h0, "FLITS after a write");
    for (int i = 0; i < 6; i++) begin
      logic [11:0] addr;
      case (i)
        0: addr = 12'h020;
        1: addr = 12'h024;
        2: addr = 12'h100;
        3: addr = 12'h800;
        4: addr = 12'hFFC;
        default: addr = 12'h00E;
      endcase
      apb_access(1'b0, addr, 32'h0, data, err);
      if (!err) begin
        fail($sformatf("read of unmapped address %h ends without apb_pslverr", addr));
      end
      apb_access(1'b1, addr, 32'hFFFF_FFFF, data, err);
      if (!err) begin
        fail($sformatf("write to unmapped address %h ends without apb_pslverr", addr));
      end
    end
    reg_expect(REG_SEQ, 32'hFFFF_FFFF, 32'h0000_A5A5, "SEQ after unmapped writes");

    // commands in IDLE
    command(CMD_UNFOLD, 1'b0);
    phase_expect(PH_IDLE, "UNFOLD refused in IDLE");
    command(CMD_STOP, 1'b1);
    phase_expect(PH_IDLE, "STOP in IDLE");

    // FOLD, refused commands, and a write in FOLD
    reg_write(REG_SEQ, param[1], 1'b0);
    fold_command(0);
    phase_expect(PH_FOLD, "FOLD from IDLE");
    command(CMD_FOLD, 1'b0);
    command(CMD_UNFOLD, 1'b0);
    phase_expect(PH_FOLD, "FOLD and UNFOLD refused in FOLD");
    push_request(RQ_WRITE_NONE, 5, rand256());
    wait_solver_idle("write in FOLD");
    wait_pclk(4);
    reg_expect(REG_ERROR, 32'hFFFF_FFFF, ERR_SOLVER_WRITE, "SOLVER_WRITE");
    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, IRQ_ERROR, "IRQ_STATUS.ERROR copy");
    if (sp_irq) begin
      fail("apb_irq high with its enable clear");
    end
    reg_write(REG_IRQ_ENABLE, IRQ_ERROR, 1'b0);
    wait_pclk(6);
    if (!sp_irq) begin
      fail("apb_irq low with ERROR pending and enabled");
    end
    reg_write(REG_IRQ_STATUS, IRQ_ERROR, 1'b0);
    reg_expect(REG_IRQ_STATUS, IRQ_ERROR, IRQ_ERROR, "IRQ_STATUS.ERROR is not cleared by a write");
    reg_write(REG_ERROR, 32'h0, 1'b0);
    reg_expect(REG_ERROR, 32'hF, ERR_SOLVER_WRITE, "ERROR kept by a write of 0");
    reg_write(REG_ERROR, ERR_SOLVER_WRITE, 1'b0);
    reg_expect(REG_ERROR, 32'hF, 32'h0, "ERROR cleared by RW1C");
    reg_expect(REG_IRQ_STATUS, IRQ_ERROR, 32'h0, "IRQ_STATUS.ERROR follows ERROR");
    wait_pclk(6);
    if (sp_irq) begin
      fail("apb_irq stays high after ERROR cleared");
    end
    reg_write(REG_IRQ_ENABLE, 32'h0, 1'b0);

    // packets: stale, bad code, all 64, one duplicate
    start_ingress(0, stream_total, IN_FULL);
    wait_ingress(stream_total, 20000, "apb fold");
    wait_pclk(60);
    wait_phase(PH_SOLVE, 40, "apb fold");
    wait_quiet(64);
    reg_read(REG_STATUS, data);
    if (int'(data[16:8]) != BLOCKS) begin
      fail($sformatf("STATUS counts %0d complete blocks after the fold", data[16:8]));
    end
    check_segment(0, 1'b1, "apb fold");
    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, IRQ_FOLD_DONE | IRQ_ERROR, "IRQ_STATUS after fold");
    if (sp_irq) begin
      fail("apb_irq high with every enable clear");
    end
    reg_write(REG_IRQ_ENABLE, IRQ_FOLD_DONE, 1'b0);
    wait_pclk(6);
    if (!sp_irq) begin
      fail("apb_irq low with FOLD_DONE pending and enabled");
    end
    reg_write(REG_IRQ_STATUS, IRQ_FOLD_DONE, 1'b0);
    reg_expect(REG_IRQ_STATUS, IRQ_FOLD_DONE, 32'h0, "FOLD_DONE cleared");
    wait_pclk(6);
    if (sp_irq) begin
      fail("apb_irq stays high after FOLD_DONE cleared");
    end

    // ERROR bits one at a time
    reg_write(REG_ERROR, ERR_DUPLICATE, 1'b0);
    reg_expect(REG_ERROR, 32'hF, ERR_MALFORMED | ERR_STALE, "DUPLICATE cleared alone");
    reg_write(REG_ERROR, ERR_MALFORMED, 1'b0);
    reg_expect(REG_ERROR, 32'hF, ERR_STALE, "MALFORMED cleared alone");
    reg_write(REG_ERROR, ERR_STALE, 1'b0);
    reg_expect(REG_ERROR, 32'hF, 32'h0, "STALE cleared");
    reg_read(REG_FLITS, flits);
    reg_write(REG_FLITS, 32'h0, 1'b1);
    reg_expect(REG_FLITS, 32'hFFFF_FFFF, flits, "FLITS after a write");

    // commands in SOLVE and UNFOLD
    command(CMD_FOLD, 1'b0);
    phase_expect(PH_SOLVE, "FOLD refused in SOLVE");
    reg_write(REG_IRQ_ENABLE, IRQ_UNFOLD_DONE, 1'b0);
    start_unfold(OUT_FRAME, 16'(param[1]));
    phase_expect(PH_UNFOLD, "UNFOLD from SOLVE");
    command(CMD_FOLD, 1'b0);
    command(CMD_UNFOLD, 1'b0);
    wait_unfold_done("apb unfold");
    reg_write(REG_IRQ_ENABLE, 32'h0, 1'b0);

    // FOLD clears the counters, STOP leaves FOLD
    fold_command(stream_total);
    reg_expect(REG_FLITS, 32'hFFFF_FFFF, 32'h0, "FLITS cleared by FOLD");
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'(PH_FOLD), "STATUS after FOLD");
    command(CMD_STOP, 1'b1);
    phase_expect(PH_IDLE, "STOP from FOLD");
    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS at the end");
  endtask

  // ------------------------------------------------------------------
  // test=errors: every ingress check, early packets, STOP in a packet
  // ------------------------------------------------------------------

  task automatic test_errors();
    int first;
    int stop_at;
    int last;
    load_param("errors");
    load_stream("errors");
    load_grid("errors_charge", 1'b1);
    load_grid("errors_grid1", 1'b0);
    bring_up(16'(param[1]), IRQ_FOLD_DONE);

    // packets wait in the network until FOLD
    start_ingress(0, seg_word(0, 1), IN_FULL);
    chk_in_ready_low = 1'b1;
    write_grid("own charge");
    wait_clk(200);
    if (in_idx != 0) begin
      fail("flits taken at net_in before the FOLD command");
    end
    chk_in_ready_low = 1'b0;
    tracker_clear();
    for (int a = 0; a < GRID_FLITS; a++) begin
      fold_base[a] = shadow[a];
    end
    command(CMD_FOLD, 1'b1);
    wait_ingress(seg_word(0, 1), 20000, "error fold");
    wait_quiet(200);
    check_segment(0, 1'b1, "error fold");
    read_grid(RQ_READ_MODEL, "grid after error fold");

    // STOP in mid-packet: the packet finishes, the next one waits
    reg_write(REG_ERROR, 32'hF, 1'b0);
    command(CMD_STOP, 1'b1);
    load_grid("errors_grid2", 1'b0);
    first   = seg_word(1, 0);
    last    = seg_word(1, 1);
    stop_at = first + seg_word(1, 7);
    start_ingress(first, stop_at, IN_OFF);
    fold_command(first);
    in_mode = IN_FULL;
    wait_ingress(stop_at, 2000, "packet before STOP");
    wait_clk(30);
    command(CMD_STOP, 1'b1);
    in_limit = last;
    wait_ingress(last, 2000, "packet after STOP");
    in_forbid = last;
    in_limit  = stream_total;
    wait_clk(300);
    if (in_idx != last) begin
      fail("a packet after STOP was taken");
    end
    check_segment(1, 1'b1, "fold stopped in a packet");
    read_grid(RQ_READ_MODEL, "grid after STOP");
  endtask

  // ------------------------------------------------------------------
  // test=hazard: flits on one word at short distances
  // ------------------------------------------------------------------

  task automatic test_hazard();
    int          segments;
    int          seen;
    int          back;
    logic [31:0] meta;
    int          bank_flits [64];
    int          count;
    load_param("hazard");
    load_stream("hazard");
    load_grid("hazard_charge", 1'b1);
    load_grid("hazard_grid", 1'b0);
    bring_up(16'(param[1]), 32'h0);
    write_grid("own charge");
    segments = int'(param[3]);
    for (int s = 0; s < segments; s++) begin
      start_ingress(seg_word(s, 0), seg_word(s, 1), IN_OFF);
      fold_command(seg_word(s, 0));
      in_mode = IN_FULL;
      seen = in_idx;

      // read flits taken 0 to 15 flits ago, while their sums are pending
      while (in_idx < seg_word(s, 1) || cycle < last_accept_edge + 24) begin
        @(tick);
        back = in_idx - 1 - rand_below(16);
        if (back >= seen && chance(50)) begin
          meta = meta_of(back);
          if (meta_added(meta)) begin
            push_request(RQ_READ_FOLD, chance(50) ? meta_addr_a(meta) : meta_addr_b(meta), '0);
          end
        end
      end
      wait_solver_idle("reads in hazard fold");
      wait_quiet(100);
      check_segment(s, 1'b1, $sformatf("hazard fold %0d", s));
      command(CMD_STOP, 1'b1);
    end
    read_grid(RQ_READ_MODEL, "grid after hazard folds");

    // solver stream on one bank pair, reads right behind writes
    count = 0;
    for (int a = 0; a < GRID_FLITS && count < 64; a++) begin
      if ((((a >> 5) & 3) + ((a >> 1) & 3)) % 4 == 0) begin
        bank_flits[count] = a;
        count++;
      end
    end
    for (int n = 0; n < count; n++) begin
      push_request(RQ_WRITE, bank_flits[n], rand256());
      push_request(RQ_READ_SHADOW, bank_flits[n], '0);
      if (n > 0) begin
        push_request(RQ_READ_SHADOW, bank_flits[n-1], '0);
        push_request(RQ_WRITE, bank_flits[n-1], rand256());
        push_request(RQ_READ_SHADOW, bank_flits[n-1], '0);
      end
    end
    wait_solver_idle("single-bank solver stream");
  endtask

  // ------------------------------------------------------------------
  // test=reset_core: rst_n alone with every port busy
  // ------------------------------------------------------------------

  // APB read started in the background, so a reset can meet it
  logic [31:0] bg_data;
  bit          bg_err;
  bit          bg_busy;

  task automatic background_read(input logic [11:0] addr);
    bg_busy = 1'b1;
    fork
      begin
        apb_access(1'b0, addr, 32'h0, bg_data, bg_err);
        bg_busy = 1'b0;
      end
    join_none
    while (ap_state != AP_ACCESS) begin
      @(tick);
    end
  endtask

  task automatic background_write(input logic [11:0] addr, input logic [31:0] data);
    bg_busy = 1'b1;
    fork
      begin
        apb_access(1'b1, addr, data, bg_data, bg_err);
        bg_busy = 1'b0;
      end
    join_none
  endtask

  task automatic wait_background(input string where);
    longint limit;
    limit = cycle + 4000;
    while (bg_busy && cycle < limit) begin
      @(tick);
    end
    if (bg_busy) begin
      fail({where, ": APB access does not end"});
      finish_run();
    end
  endtask

  task automatic test_reset_core();
    logic [31:0] status;
    bit          err;
    int          addr;
    load_param("workload");
    load_stream("workload");
    load_grid("workload_charge", 1'b1);
    load_grid("workload_grid", 1'b0);
    bring_up(16'(param[1]), IRQ_FOLD_DONE | IRQ_UNFOLD_DONE);
    write_grid("own charge");

    // reset in mid-fold, reads waiting and an APB access in flight
    start_ingress(0, seg_word(0, 1), IN_OFF);
    fold_command(0);
    in_mode = IN_FULL;
    wait_ingress(700, 4000, "fold before reset");
    rsp_mode = RDY_RANDOM;
    for (int n = 0; n < 6; n++) begin
      push_request(RQ_READ_FOLD, rand_below(GRID_FLITS), '0);
    end
    wait_clk(6);
    rsp_mode = RDY_LOW;
    for (int n = 0; n < 4; n++) begin
      push_request(RQ_READ_FOLD, rand_below(GRID_FLITS), '0);
    end
    wait_clk(8);
    background_read(REG_STATUS);
    wait_clk(3);
    @(tick);
    while (!(s_in_valid && s_in_ready)) begin
      @(tick);
    end
    rst_n = 1'b0;
    core_reset_flush();
    in_offered = 1'b0;
    in_mode    = IN_OFF;
    wait_clk(8);

    // every port used in the first cycle after reset
    rst_n = 1'b1;
    rsp_mode = RDY_HIGH;
    addr = rand_below(GRID_FLITS);
    push_request(RQ_READ_WORD, addr, '0);
    start_ingress(0, seg_word(0, 1), IN_FULL);
    chk_in_ready_low = 1'b1;
    out_ready_mode = RDY_HIGH;
    wait_background("APB access across the core reset");
    $display("reset_core: APB access across the reset ended with apb_pslverr %b", bg_err);
    reg_read_retry(REG_STATUS, status);
    if (status[1:0] != 2'(PH_IDLE) || status[16:8] != 0) begin
      fail($sformatf("STATUS after core reset is %h", status));
    end
    reg_expect(REG_ERROR, 32'hF, 32'h0, "ERROR after core reset");

    // the spec leaves SEQ and IRQ_ENABLE across a core reset open
    reg_write(REG_SEQ, param[1], 1'b0);
    reg_write(REG_IRQ_ENABLE, IRQ_FOLD_DONE | IRQ_UNFOLD_DONE, 1'b0);
    wait_solver_idle("read after reset");

    // grid keeps each word with or without the flits in flight
    read_grid(RQ_READ_WORD, "grid after core reset");
    for (int a = 0; a < GRID_FLITS; a++) begin
      shadow[a] = read_back[a];
    end
    if (in_idx != 0) begin
      fail("flit taken at net_in in IDLE after the core reset");
    end

    // complete timestep after the reset
    write_grid("own charge again");
    chk_in_ready_low = 1'b0;
    tracker_clear();
    for (int a = 0; a < GRID_FLITS; a++) begin
      fold_base[a] = shadow[a];
    end
    fold_first        = 0;
    first_accept_edge = -1;
    command(CMD_FOLD, 1'b1);
    wait_ingress(seg_word(0, 1), 20000, "fold after reset");
    wait_fold_done("fold after reset");
    check_segment(0, 1'b1, "fold after reset");
    read_grid(RQ_READ_MODEL, "grid after the second fold");

    // reset in mid-unfold, on a transfer edge
    load_grid("unfold_potential", 1'b1);
    load_out("unfold_out");
    write_grid("potential");
    out_ready_mode = RDY_RANDOM;
    start_unfold(OUT_FULL, 16'(param[1]));
    sol_enable = 1'b0;
    push_request(RQ_READ_SHADOW, addr, '0);
    while (out_count < 700) begin
      @(tick);
    end
    while (!(s_out_valid && s_out_ready)) begin
      @(tick);
    end
    background_read(REG_STATUS);
    @(tick);
    while (!(s_out_valid && s_out_ready)) begin
      @(tick);
    end
    chk_req_ready_low = 1'b0;
    sol_enable = 1'b1;
    rst_n = 1'b0;
    core_reset_flush();
    chk_out_idle = 1'b1;
    wait_clk(8);
    rst_n = 1'b1;
    wait_background("APB access across the second reset");
    wait_solver_idle("read after the second reset");
    reg_read_retry(REG_STATUS, status);
    if (status[1:0] != 2'(PH_IDLE)) begin
      fail($sformatf("phase %0d after a core reset in UNFOLD", status[1:0]));
    end
    reg_expect(REG_IRQ_STATUS, IRQ_UNFOLD_DONE, 32'h0, "UNFOLD_DONE after reset in UNFOLD");
    wait_clk(300);
    $display("reset_core: egress cut after %0d flits", out_count);

    // accesses while the core is held in reset end with apb_pslverr
    @(tick);
    rst_n = 1'b0;
    core_reset_flush();
    wait_pclk(3);
    apb_access(1'b0, REG_STATUS, 32'h0, status, err);
    if (!err) begin
      fail("STATUS read in core reset ends without apb_pslverr");
    end
    apb_access(1'b1, REG_CMD, CMD_FOLD, status, err);
    if (!err) begin
      fail("FOLD in core reset ends without apb_pslverr");
    end
    rst_n = 1'b1;
    wait_pclk(6);
    reg_read_retry(REG_STATUS, status);
    if (status[1:0] != 2'(PH_IDLE)) begin
      fail("FOLD written in core reset was carried out");
    end
  endtask

  // ------------------------------------------------------------------
  // test=reset_apb: presetn alone while the core folds
  // ------------------------------------------------------------------

  task automatic test_reset_apb();
    logic [31:0] data;
    bit          err;
    bit          carried;
    load_param("reset_apb");
    load_stream("reset_apb");
    load_grid("reset_apb_charge", 1'b1);
    load_grid("reset_apb_grid", 1'b0);
    bring_up(16'h0, IRQ_FOLD_DONE);
    write_grid("own charge");
    start_ingress(0, seg_word(0, 1), IN_OFF);
    fold_command(0);
    in_mode = IN_FULL;
    wait_ingress(300, 4000, "fold before APB reset");

    // presetn in the access phase of a read
    background_read(REG_STATUS);
    @(ptick);
    presetn = 1'b0;
    wait_pclk(4);
    presetn = 1'b1;
    wait_background("read cut by presetn");
    apb_access(1'b0, REG_ID, 32'h0, data, err);
    if (err || data != ID_VALUE) begin
      fail($sformatf("first read after presetn: %h, apb_pslverr %b", data, err));
    end
    reg_write(REG_IRQ_ENABLE, IRQ_FOLD_DONE | IRQ_UNFOLD_DONE, 1'b0);

    // the core keeps folding
    wait_ingress(seg_word(0, 1), 20000, "fold after APB reset");
    wait_fold_done("fold after APB reset");
    phase_expect(PH_SOLVE, "fold after APB reset");
    reg_expect(REG_STATUS, 32'h1FF00, 32'(BLOCKS) << 8, "blocks complete after APB reset");
    reg_expect(REG_ERROR, 32'hF, 32'h0, "ERROR after APB reset");
    check_blocks("fold after APB reset");
    read_grid(RQ_READ_MODEL, "grid after APB reset");

    // presetn during the UNFOLD command: carried out once or not at all
    out_mode       = OUT_FRAME;
    out_seq        = 16'h0;
    out_count      = 0;
    out_pkt        = 0;
    out_pos        = 0;
    out_first_edge = -1;
    out_expect     = 1'b1;
    chk_out_idle   = 1'b0;
    background_write(REG_CMD, CMD_UNFOLD);
    while (ap_state != AP_ACCESS) begin
      @(ptick);
    end
    wait_pclk(2);
    presetn = 1'b0;
    wait_pclk(4);
    presetn = 1'b1;
    wait_pclk(20);
    reg_read(REG_STATUS, data);
    carried = data[1:0] != 2'(PH_SOLVE) || out_count != 0;
    $display("reset_apb: UNFOLD cut by presetn was %s", carried ? "carried out" : "dropped");
    if (!carried) begin
      command(CMD_UNFOLD, 1'b1);
    end
    chk_req_ready_low = out_count < OUT_FLITS;
    reg_write(REG_IRQ_ENABLE, IRQ_UNFOLD_DONE, 1'b0);
    wait_unfold_done("unfold after APB reset");
    wait_clk(400);
  endtask

  // ------------------------------------------------------------------
  // test=reset_both: resets from a random start, reset in an APB crossing
  // ------------------------------------------------------------------

  task automatic test_reset_both();
    logic [31:0] data;
    bit          err;
    int          span;
    int          outcome [3];
    int          phase;
    longint      start;

    // random start: both resets together at their minimum lengths
    wait_clk(20);
    @(tick);
    rst_n   = 1'b0;
    presetn = 1'b0;
    fork
      begin
        wait_clk(8);
        rst_n = 1'b1;
      end
    join_none
    @(posedge pclk);
    @(ptick);
    wait_pclk(3);
    presetn = 1'b1;
    apb_access(1'b0, REG_ID, 32'h0, data, err);
    if (err || data != ID_VALUE) begin
      fail($sformatf("first read after both resets: %h, apb_pslverr %b", data, err));
    end
    chk_out_idle = 1'b1;
    reg_read_retry(REG_STATUS, data);
    if (data != 32'h0) begin
      fail($sformatf("STATUS after both resets is %h", data));
    end
    for (int n = 0; n < 16; n++) begin
      push_request(RQ_WRITE, n * 37, rand256());
      push_request(RQ_READ_SHADOW, n * 37, '0);
    end
    wait_solver_idle("solver after both resets");

    // length of a command access in clk cycles
    start = cycle;
    command(CMD_STOP, 1'b1);
    span = int'(ap_end_edge - ap_setup_edge);
    $display("reset_both: a command access spans %0d clk cycles", span);

    // core reset started in each cycle of the crossing
    outcome = '{0, 0, 0};
    for (int offset = 0; offset <= span + 4; offset++) begin
      background_write(REG_CMD, CMD_FOLD);
      while (ap_state != AP_SETUP) begin
        @(tick);
      end
      start = ap_setup_edge;
      while (cycle < start + offset - 1) begin
        @(tick);
      end
      core_reset(8);
      wait_background("FOLD access across a core reset");
      err = bg_err;
      wait_pclk(10);
      reg_read_retry(REG_STATUS, data);
      phase = int'(data[1:0]);
      if (err && phase != PH_IDLE) begin
        fail($sformatf("FOLD ended with apb_pslverr but ran (reset at cycle %0d)", offset));
      end
      if (phase != PH_IDLE && phase != PH_FOLD) begin
        fail($sformatf("phase %0d after FOLD and a core reset", phase));
      end
      wait_pclk(10);
      reg_read_retry(REG_STATUS, data);
      if (int'(data[1:0]) != phase) begin
        fail($sformatf("phase changes from %0d to %0d after the access ended (reset at cycle %0d)",
                       phase, data[1:0], offset));
      end
      if (phase == PH_FOLD) begin
        command(CMD_STOP, 1'b1);
        wait_pclk(10);
        phase_expect(PH_IDLE, "STOP after the swept FOLD");
      end
      outcome[err ? 0 : (phase == PH_FOLD ? 2 : 1)]++;
    end
    $display("reset_both: %0d accesses ended with apb_pslverr, %0d done before reset, %0d ran after",
             outcome[0], outcome[1], outcome[2]);
    if (outcome[0] == 0) begin
      fail("no swept access met the core reset");
    end
  endtask

  // ------------------------------------------------------------------
  // stop_refold, run after test=errors: FOLD after a STOP with flits in flight
  // ------------------------------------------------------------------

  // Edges from the request of the first FOLD attempt to the edge that
  // takes the stopped packet's last flit. They span the 13-cycle
  // block-complete latency, so that the flit can still be uncounted when
  // the FOLD is carried out.
  localparam int REFOLD_TRIES  = 6;
  localparam int REFOLD_OFFSET [REFOLD_TRIES] = '{-12, -10, -8, -6, -4, -2};

  // Edges from the request of the first FOLD attempt to the end of the
  // solver reads that hold packets in the packet buffer. They are spread
  // so that the buffer empties on either side of the first attempt.
  localparam int BUFFERED_TRIES = 5;
  localparam int BUFFERED_OFFSET [BUFFERED_TRIES] = '{-48, -40, -32, -24, -16};

  // solver reads start this many flits before the STOP boundary
  localparam int BUFFER_FILL     = 110;
  localparam int REFOLD_ATTEMPTS = 16;
  localparam int BLOCK_LATENCY   = 13;

  longint refold_request [REFOLD_ATTEMPTS];
  int     refold_attempts;
  bit     refold_accepted;
  bit     refold_busy;
  longint request_spacing;
  bit     flooding;
  int     late_attempts;
  int     late_refused;
  int     buffered_refused;

  function automatic int interior_flit();
    return ((4 + rand_below(24)) << 5) | ((4 + rand_below(8)) << 1) | rand_below(2);
  endfunction

  // STOP, then FOLD again after every apb_pslverr
  task automatic refold_sequence();
    logic [31:0] unused;
    bit          err;
    apb_access(1'b1, REG_CMD, CMD_STOP, unused, err);
    if (err) begin
      fail("STOP in FOLD ends with apb_pslverr");
    end
    refold_attempts = 0;
    err = 1'b1;
    while (err && refold_attempts < REFOLD_ATTEMPTS) begin
      apb_access(1'b1, REG_CMD, CMD_FOLD, unused, err);
      refold_request[refold_attempts] = ap_request_edge;
      refold_attempts++;
    end
    refold_accepted = !err;
    refold_busy     = 1'b0;
  endtask

  // Every flit of the fold but its last one is in, and the fold must wait
  // for it. The reads run back to back to measure their spacing.
  task automatic check_held(input string where);
    logic [31:0] status;
    logic [31:0] irq;
    logic [31:0] flits;
    longint      first;
    wait_quiet(64);
    reg_read(REG_STATUS, status);
    first = ap_request_edge;
    reg_read(REG_IRQ_STATUS, irq);
    request_spacing = ap_request_edge - first;
    reg_read(REG_FLITS, flits);
    if (status !== 32'((BLOCKS - 1) << 8 | PH_FOLD)) begin
      fail($sformatf("%s: STATUS reads %h with the last flit held, expected %h", where, status,
                     32'((BLOCKS - 1) << 8 | PH_FOLD)));
    end
    if (blk_reports != BLOCKS - 1) begin
      fail($sformatf("%s: %0d blocks reported on blk_done with the last flit held", where,
                     blk_reports));
    end
    if (irq[0]) begin
      fail($sformatf("%s: FOLD_DONE set with the last flit held", where));
    end
    if (flits !== 32'(payload_accepted)) begin
      fail($sformatf("%s: FLITS reads %h, expected %h", where, flits, 32'(payload_accepted)));
    end
    check_blocks(where);
  endtask

  // STOP with a packet or the packet buffer still busy, and FOLD until it
  // is accepted. The held last flit of the open packet is released, or the
  // solver reads end, `offset` edges from the request of the first FOLD
  // attempt.
  task automatic refold(input int offset, input bit buffered, input string where);
    int     base;
    longint target;
    longint taken;
    int     since;
    base        = ap_requests;
    refold_busy = 1'b1;
    fork
      refold_sequence();
    join_none
    while (ap_requests == base) begin
      @(tick);
    end
    target = ap_request_edge + request_spacing + offset;
    while (cycle < target - 2) begin
      @(tick);
    end
    if (buffered) begin
      flooding = 1'b0;
    end else begin
      in_limit++;
    end
    while (refold_busy) begin
      @(tick);
    end
    if (!refold_accepted) begin
      fail($sformatf("%s: FOLD refused %0d times after STOP", where, refold_attempts));
      finish_run();
    end
    if (in_idx != in_limit) begin
      fail($sformatf("%s: FOLD accepted with the stopped packet at flit %0d of %0d", where,
                     in_idx, in_limit));
    end

    if (buffered) begin
      buffered_refused += refold_attempts - 1;
      $display("%s: solver stopped %0d edges from the first FOLD request, FOLD accepted at attempt %0d",
               where, int'(target - refold_request[0]), refold_attempts);
    end else begin
      taken = acc_edge[in_limit - 1];
      for (int k = 0; k < refold_attempts; k++) begin
        since = int'(refold_request[k] - taken);
        if (since >= 0 && since < BLOCK_LATENCY) begin
          late_attempts++;
          late_refused += (k < refold_attempts - 1) ? 1 : 0;
        end
      end
      $display("%s: last flit taken %0d edges from the first FOLD request, FOLD accepted at attempt %0d",
               where, int'(taken - refold_request[0]), refold_attempts);
    end
    wait_solver_idle(where);
    check_blocks(where);

    // new fold, nothing of the stopped one counted
    fold_prepare(0);
    for (int i = 0; i < stream_total; i++) begin
      acc_edge[i] = -1;
    end
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'(PH_FOLD), {where, ": STATUS after FOLD"});
    reg_expect(REG_FLITS, 32'hFFFF_FFFF, 32'h0, {where, ": FLITS after FOLD"});
  endtask

  task automatic test_stop_refold();
    logic [31:0] unused;
    int          boundary;
    longint      first;
    load_param("workload");
    load_stream("workload");
    load_grid("workload_charge", 1'b1);
    bring_up(16'(param[1]), 32'h0);
    if (!meta_added(meta_of(stream_total - 1)) || !meta_last(meta_of(stream_total - 1))) begin
      fail("workload stream does not end in a payload flit");
      finish_run();
    end
    late_attempts    = 0;
    late_refused     = 0;
    buffered_refused = 0;
    flooding         = 1'b0;
    reg_read(REG_ID, unused);
    first = ap_request_edge;
    reg_read(REG_ID, unused);
    request_spacing = ap_request_edge - first;

    // The own charge is written once, and the bench copy follows every fold
    write_grid("own charge");
    start_ingress(0, 0, IN_OFF);
    fold_command(0);

    // STOP at the boundary before the last packet, after a solver read in
    // every cycle has slowed the accumulator and filled the packet buffer
    boundary = 0;
    for (int i = 0; i < stream_total - 1; i++) begin
      if (meta_last(meta_of(i))) begin
        boundary = i + 1;
      end
    end
    for (int t = 0; t < BUFFERED_TRIES; t++) begin
      start_ingress(0, boundary, IN_FULL);
      wait_ingress(boundary - BUFFER_FILL, 20000, $sformatf("fold before buffered stop %0d", t));
      flooding = 1'b1;
      fork
        while (flooding) begin
          if (rq_tail - rq_head < 4) begin
            push_request(RQ_READ_FOLD, interior_flit(), '0);
          end
          @(tick);
        end
      join_none
      wait_ingress(boundary, 4000, $sformatf("packets before buffered stop %0d", t));
      wait_clk(8);
      refold(BUFFERED_OFFSET[t], 1'b1, $sformatf("stop_refold: buffered stop %0d", t));
    end

    // STOP with the last flit of the fold held, that flit landing at steps
    // across the first FOLD attempt. A flit of the stopped fold counted in
    // the next one shows as a block reported early or a fold ended early.
    start_ingress(0, stream_total - 1, IN_FULL);
    wait_ingress(stream_total - 1, 20000, "fold after the buffered stops");
    check_held("fold after the buffered stops");
    for (int t = 0; t < REFOLD_TRIES; t++) begin
      refold(REFOLD_OFFSET[t], 1'b0, $sformatf("stop_refold: stop %0d", t));
      start_ingress(0, stream_total - 1, IN_FULL);
      wait_ingress(stream_total - 1, 20000, $sformatf("fold after stop %0d", t));
      check_held($sformatf("fold after stop %0d", t));
    end

    // last fold completed by its held flit
    in_limit = stream_total;
    wait_phase(PH_SOLVE, 40, "last fold");
    wait_quiet(64);
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'(BLOCKS << 8 | PH_SOLVE), "STATUS after the last fold");
    reg_expect(REG_FLITS, 32'hFFFF_FFFF, 32'(payload_accepted), "FLITS after the last fold");
    if (blk_reports != BLOCKS) begin
      fail($sformatf("last fold: %0d blocks reported on blk_done", blk_reports));
    end
    check_blocks("last fold");
    read_grid(RQ_READ_SHADOW, "grid after the last fold");

    $display("stop_refold: %0d FOLD attempts within %0d edges of the stopped packet's last flit, %0d refused",
             late_attempts, BLOCK_LATENCY, late_refused);
    $display("stop_refold: %0d FOLD attempts refused after a STOP with packets buffered",
             buffered_refused);
    if (late_attempts == 0) begin
      fail("no FOLD attempt came while the stopped packet's last flit could be in flight");
    end
    if (buffered_refused == 0) begin
      fail("no FOLD attempt was refused after a STOP with packets buffered");
    end
  endtask

  // ------------------------------------------------------------------
  // status_edges, run after test=apb: STATUS and commands at phase changes
  // ------------------------------------------------------------------

  localparam int BURST_READS = 12;
  localparam int BURST_SLOT  = 6;
  localparam int EDGE_SOLVE  = 0;
  localparam int EDGE_IDLE   = 1;
  localparam int EDGE_ROUNDS = 10;

  // Offsets at which the slot's read first shows the new phase, in clk
  // edges from the slot's request to the edge that takes the held flit.
  // The search starts there and still finds the change if the latencies
  // move.
  localparam int EDGE_START [2] = '{-11, 1};

  int          edge_low [2];
  int          edge_high [2];
  int          edge_step [2];
  bit          edge_probed [2];
  bit          edge_newer [2];
  int          edge_commands [2];
  int          edge_seen [2];
  int          edge_offsets [2][BURST_READS * EDGE_ROUNDS];
  logic [31:0] burst_data [BURST_READS];
  bit          burst_err [BURST_READS];
  longint      burst_request [BURST_READS];
  bit          burst_busy;

  function automatic string edge_name(input int edge_index);
    return edge_index == EDGE_SOLVE ? "change to SOLVE" : "change to IDLE";
  endfunction

  function automatic string after_change(input int cycles);
    if (cycles == 0) begin
      return "in the cycle of the change";
    end
    if (cycles == 1) begin
      return "one cycle after the change";
    end
    return $sformatf("%0d cycles after the change", cycles);
  endfunction

  // The phase changes between the offsets edge_low (new phase seen) and
  // edge_high (old phase seen), and is found when they are adjacent
  function automatic bit edge_found(input int edge_index);
    return edge_high[edge_index] - edge_low[edge_index] == 1;
  endfunction

  function automatic int edge_next(input int edge_index);
    int half;
    int step;
    if (!edge_probed[edge_index]) begin
      return EDGE_START[edge_index];
    end
    half = (edge_high[edge_index] - edge_low[edge_index]) / 2;
    step = edge_step[edge_index] < half ? edge_step[edge_index] : half;
    return edge_newer[edge_index] ? edge_low[edge_index] + step : edge_high[edge_index] - step;
  endfunction

  task automatic status_burst(input int command_value);
    for (int n = 0; n < BURST_READS; n++) begin
      if (n == BURST_SLOT && command_value != 0) begin
        apb_access(1'b1, REG_CMD, 32'(command_value), burst_data[n], burst_err[n]);
      end else begin
        apb_access(1'b0, REG_STATUS, 32'h0, burst_data[n], burst_err[n]);
      end
      burst_request[n] = ap_request_edge;
    end
    burst_busy = 1'b0;
  endtask

  // Twelve accesses back to back, and the held flit released so that it
  // is taken `offset` edges from the request of the slot access
  task automatic edge_burst(input int edge_index, input int offset, input int command_value,
                            output longint taken);
    int     base;
    longint previous;
    longint target;
    base       = ap_requests;
    burst_busy = 1'b1;
    fork
      status_burst(command_value);
    join_none
    while (ap_requests < base + BURST_SLOT - 1) begin
      @(tick);
    end
    previous = ap_request_edge;
    while (ap_requests < base + BURST_SLOT) begin
      @(tick);
    end
    target = 2 * ap_request_edge - previous + offset;
    while (cycle < target - 2) begin
      @(tick);
    end
    if (edge_index == EDGE_SOLVE) begin
      in_limit = stream_total;
    end else begin
      out_hold_final = 1'b0;
    end
    while (burst_busy) begin
      @(tick);
    end
    taken = edge_index == EDGE_SOLVE ? acc_edge[stream_total - 1] : out_last_edge;
  endtask

  // Every read shows the old phase or the new one, with no busy flag, and
  // narrows the offset of the change. A slot command that came at or after
  // the change counts as tried, and must be carried out.
  task automatic edge_check(input int edge_index, input longint taken, input int command_value,
                            output bit tried, output bit carried);
    string       command_name;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] command_value_seen;
    logic [31:0] expect_value;
    int          offset;
    bit          newer;
    if (edge_index == EDGE_SOLVE) begin
      old_value          = 32'((BLOCKS - 1) << 8 | PH_FOLD);
      new_value          = 32'(BLOCKS << 8 | PH_SOLVE);
      command_value_seen = 32'(BLOCKS << 8 | PH_UNFOLD);
    end else begin
      old_value          = 32'(BLOCKS << 8 | PH_UNFOLD);
      new_value          = 32'(BLOCKS << 8 | PH_IDLE);
      command_value_seen = 32'(PH_FOLD);
    end
    command_name = command_value == CMD_FOLD ? "FOLD" : "UNFOLD";
    tried   = 1'b0;
    carried = 1'b0;
    for (int n = 0; n < BURST_READS; n++) begin
      offset = int'(taken - burst_request[n]);
      if (n == BURST_SLOT && command_value != 0) begin
        if (offset > edge_low[edge_index]) begin
          $display("status_edges: %s, %s at offset %0d came before the change",
                   edge_name(edge_index), command_name, offset);
        end else if (burst_err[n]) begin
          tried = 1'b1;
          fail($sformatf("%s: %s ends with apb_pslverr %s", edge_name(edge_index), command_name,
                         after_change(edge_low[edge_index] - offset)));
        end else begin
          tried   = 1'b1;
          carried = 1'b1;
          $display("status_edges: %s, %s carried out %s", edge_name(edge_index), command_name,
                   after_change(edge_low[edge_index] - offset));
        end
        continue;
      end
      if (burst_err[n]) begin
        fail($sformatf("%s: STATUS read %0d ends with apb_pslverr", edge_name(edge_index), n));
        continue;
      end
      newer        = burst_data[n][1:0] != old_value[1:0];
      expect_value = !newer ? old_value : (carried ? command_value_seen : new_value);
      // STATUS may count the last block a cycle before the phase changes
      if (edge_index == EDGE_SOLVE && !newer && burst_data[n] === 32'(BLOCKS << 8 | PH_FOLD)) begin
        expect_value = burst_data[n];
      end
      if (burst_data[n] !== expect_value) begin
        fail($sformatf("%s: STATUS read %0d at offset %0d is %h, expected %h",
                       edge_name(edge_index), n, offset, burst_data[n], expect_value));
      end
      if (newer) begin
        edge_low[edge_index] = offset > edge_low[edge_index] ? offset : edge_low[edge_index];
        edge_offsets[edge_index][edge_seen[edge_index]] = offset;
        edge_seen[edge_index]++;
      end else begin
        edge_high[edge_index] = offset < edge_high[edge_index] ? offset : edge_high[edge_index];
      end
      if (n == BURST_SLOT) begin
        edge_probed[edge_index] = 1'b1;
        edge_newer[edge_index]  = newer;
        edge_step[edge_index]   = 2 * edge_step[edge_index];
      end
    end
    if (edge_low[edge_index] >= edge_high[edge_index]) begin
      fail($sformatf("%s: STATUS shows the new phase at offset %0d and the old one at %0d",
                     edge_name(edge_index), edge_low[edge_index], edge_high[edge_index]));
      finish_run();
    end
  endtask

  task automatic test_status_edges();
    longint taken;
    int     offset;
    int     command_value;
    bit     tried;
    bit     carried;
    bit     folding;
    int     landed;
    int     following;
    longint limit;
    load_param("workload");
    load_stream("workload");
    bring_up(16'(param[1]), 32'h0);
    for (int e = 0; e < 2; e++) begin
      edge_low[e]      = -1000;
      edge_high[e]     = 1000;
      edge_step[e]     = 1;
      edge_probed[e]   = 1'b0;
      edge_newer[e]    = 1'b0;
      edge_commands[e] = 0;
      edge_seen[e]     = 0;
    end

    // Grid contents are not checked, so the own charge is not written
    folding = 1'b0;
    for (int round = 0; round < EDGE_ROUNDS; round++) begin
      if (edge_commands[EDGE_SOLVE] == 2 && edge_commands[EDGE_IDLE] == 2) begin
        break;
      end

      // fold, its last flit held
      if (!folding) begin
        start_ingress(0, stream_total - 1, IN_OFF);
        fold_command(0);
      end
      start_ingress(0, stream_total - 1, IN_FULL);
      wait_ingress(stream_total - 1, 20000, "fold with its last flit held");
      wait_quiet(64);

      // change to SOLVE, once located with UNFOLD in its first two cycles
      command_value = 0;
      offset        = edge_next(EDGE_SOLVE);
      if (edge_found(EDGE_SOLVE) && edge_commands[EDGE_SOLVE] < 2) begin
        command_value = CMD_UNFOLD;
        offset        = edge_low[EDGE_SOLVE] - edge_commands[EDGE_SOLVE];
        unfold_prepare(OUT_FRAME, 16'(param[1]));
      end
      out_ready_mode = RDY_HIGH;
      out_hold_final = 1'b1;
      edge_burst(EDGE_SOLVE, offset, command_value, taken);
      edge_check(EDGE_SOLVE, taken, command_value, tried, carried);
      edge_commands[EDGE_SOLVE] += tried ? 1 : 0;
      if (blk_reports != BLOCKS) begin
        fail($sformatf("fold end: %0d blocks reported on blk_done", blk_reports));
      end
      check_blocks("fold end");
      if (carried) begin
        chk_req_ready_low = out_count < OUT_FLITS;
      end else begin
        start_unfold(OUT_FRAME, 16'(param[1]));
      end

      // unfold, its last flit held
      wait_last_flit_held();

      // change to IDLE, once located with FOLD in its first two cycles
      command_value = 0;
      offset        = edge_next(EDGE_IDLE);
      if (edge_found(EDGE_IDLE) && edge_commands[EDGE_IDLE] < 2) begin
        command_value = CMD_FOLD;
        offset        = edge_low[EDGE_IDLE] - edge_commands[EDGE_IDLE];
        fold_prepare(0);
      end
      edge_burst(EDGE_IDLE, offset, command_value, taken);
      edge_check(EDGE_IDLE, taken, command_value, tried, carried);
      edge_commands[EDGE_IDLE] += tried ? 1 : 0;
      if (out_count != OUT_FLITS) begin
        fail($sformatf("unfold ends after %0d flits", out_count));
      end
      out_expect   = 1'b0;
      chk_out_idle = 1'b1;
      folding      = carried;
    end
    if (folding) begin
      command(CMD_STOP, 1'b1);
    end
    phase_expect(PH_IDLE, "phase at the end");

    // every change met by a read in its own cycle
    for (int e = 0; e < 2; e++) begin
      if (!edge_found(e)) begin
        fail($sformatf("%s: not located, offsets %0d to %0d still open", edge_name(e),
                       edge_low[e], edge_high[e]));
        continue;
      end
      landed    = 0;
      following = 0;
      for (int k = 0; k < edge_seen[e]; k++) begin
        landed    += edge_offsets[e][k] == edge_low[e] ? 1 : 0;
        following += edge_offsets[e][k] == edge_low[e] - 1 ? 1 : 0;
      end
      $display("status_edges: %s at offset %0d, STATUS reads in its cycle %0d, in the next %0d, commands tried %0d",
               edge_name(e), edge_low[e], landed, following, edge_commands[e]);
      if (landed == 0) begin
        fail($sformatf("%s: no STATUS read in the cycle of the change", edge_name(e)));
      end
      if (edge_commands[e] < 2) begin
        fail($sformatf("%s: command tried in %0d of its two cycles", edge_name(e),
                       edge_commands[e]));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------

  bit started;

  function automatic bit known_test(input string name);
    return name == "workload" || name == "banked" || name == "latency" || name == "quarter"
        || name == "unfold" || name == "solver" || name == "apb" || name == "errors"
        || name == "hazard" || name == "reset_core" || name == "reset_apb"
        || name == "reset_both" || name == "stop_refold" || name == "status_edges";
  endfunction

  initial begin : main
    started = 1'b0;
    init_state();
    bg_data = '0;
    bg_err  = 1'b0;
    bg_busy = 1'b0;
    test_name = "";
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    seed = 1;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rand_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    for (int i = 0; i < test_name.len(); i++) begin
      rand_state = rand_state ^ (32'(test_name[i]) << (i % 24));
    end
    if (rand_state == 0) begin
      rand_state = 32'h1;
    end
    $display("bench: %0d tracker entries", BLOCKS);
    load_common();
    if (!known_test(test_name)) begin
      fail({"unknown test '", test_name, "'"});
      finish_run();
    end
    started = 1'b1;
  end

  // One process per run keeps each simulation coroutine small
  initial begin : run_workload
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      wait_clk(20);
      finish_run();
    end
  end

  initial begin : run_banked
    wait (started);
    if (test_name == "banked") begin
      test_banked();
      wait_clk(20);
      finish_run();
    end
  end

  initial begin : run_latency
    wait (started);
    if (test_name == "latency") begin
      test_latency();
      wait_clk(20);
      finish_run();
    end
  end

  initial begin : run_quarter
    wait (started);
    if (test_name == "quarter") begin
      test_quarter();
      wait_clk(20);
      finish_run();
    end
  end

  initial begin : run_unfold
    wait (started);
    if (test_name == "unfold") begin
      test_unfold();
      wait_clk(20);
      finish_run();
    end
  end

  initial begin : run_solver
    wait (started);
    if (test_name == "solver") begin
      test_solver();
      wait_clk(20);
      finish_run();
    end
  end

  initial begin : run_apb
    wait (started);
    if (test_name == "apb") begin
      test_apb();
      wait_clk(20);
      test_status_edges();
      wait_clk(20);
      finish_run();
    end
  end

  initial begin : run_errors
    wait (started);
    if (test_name == "errors") begin
      test_errors();
      wait_clk(20);
      test_stop_refold();
      wait_clk(20);
      finish_run();
    end
  end

  initial begin : run_hazard
    wait (started);
    if (test_name == "hazard") begin
      test_hazard();
      wait_clk(20);
      finish_run();
    end
  end

  initial begin : run_reset_core
    wait (started);
    if (test_name == "reset_core") begin
      test_reset_core();
      wait_clk(20);
      finish_run();
    end
  end

  initial begin : run_reset_apb
    wait (started);
    if (test_name == "reset_apb") begin
      test_reset_apb();
      wait_clk(20);
      finish_run();
    end
  end

  initial begin : run_reset_both
    wait (started);
    if (test_name == "reset_both") begin
      test_reset_both();
      wait_clk(20);
      finish_run();
    end
  end

  initial begin : run_stop_refold
    wait (started);
    if (test_name == "stop_refold") begin
      test_stop_refold();
      wait_clk(20);
      finish_run();
    end
  end

  initial begin : run_status_edges
    wait (started);
    if (test_name == "status_edges") begin
      test_status_edges();
      wait_clk(20);
      finish_run();
    end
  end

  // One watchdog for the whole run
  initial begin : watchdog
    watchdog_ns = 400000.0;
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns)) begin
      watchdog_ns = 400000.0;
    end
    #(watchdog_ns);
    fail($sformatf("watchdog: test=%s still running after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

endmodule
