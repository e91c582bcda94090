// PARSLEY-UBA top-level testbench

`timescale 1ns/1ps

module parsley_uba_tb;

  // host registers
  localparam logic [11:0] HOST_ID      = 12'h000;
  localparam logic [11:0] HOST_STATUS  = 12'h004;
  localparam logic [11:0] SLOT_READY   = 12'h008;
  localparam logic [11:0] SLOT_RELEASE = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE   = 12'h010;

  // compute registers
  localparam logic [11:0] CMP_STATUS  = 12'h100;
  localparam logic [11:0] CMP_CONFIG  = 12'h104;
  localparam logic [11:0] CMP_CYCLES  = 12'h108;
  localparam logic [11:0] CMP_REPORTS = 12'h10C;

  // capture registers
  localparam logic [11:0] CAP_CTRL      = 12'h200;
  localparam logic [11:0] CAP_STATUS    = 12'h204;
  localparam logic [11:0] CAP_TIME      = 12'h208;
  localparam logic [11:0] CAP_ACCEPTED  = 12'h20C;
  localparam logic [11:0] CAP_CAPTURED  = 12'h210;
  localparam logic [11:0] CAP_BUSY      = 12'h214;
  localparam logic [11:0] CAP_NO_SHOW   = 12'h218;
  localparam logic [11:0] CAP_BAD_FIELD = 12'h21C;

  // windows
  localparam logic [11:0] PREAMBLE_WINDOW = 12'h400;
  localparam logic [11:0] REPORT_WINDOW   = 12'h800;

  localparam logic [31:0] ID_VALUE         = 32'h5055_4241;
  localparam logic [31:0] LOAD_SHIFT_RESET = 32'd12;
  localparam real         RESET_NS         = 400.0;

  // report status codes
  localparam int ANALYZED   = 0;
  localparam int BUSY       = 1;
  localparam int NO_SHOW    = 2;
  localparam int BAD_FIELD  = 3;
  localparam int FIT_FAILED = 4;
  localparam int LOST       = -1;

  // expectation of a tag
  localparam int UNEXPECTED = 0;
  localparam int REQUIRED   = 1;
  localparam int OPTIONAL   = 2;
  localparam int RECEIVED   = 3;

  // clocks and resets
  logic clk_cmp   = 1'b0;
  logic clk_cap   = 1'b0;
  logic hclk      = 1'b0;
  logic scan_clk  = 1'b0;
  logic rst_cmp_n = 1'b1;
  logic rst_cap_n = 1'b1;
  logic hresetn   = 1'b1;

  real cmp_period_ns = 8.695;
  localparam real CAP_PERIOD_NS  = 12.207;
  localparam real HCLK_PERIOD_NS = 20.0;
  localparam real SCAN_PERIOD_NS = 40.0;

  // stream and descriptor
  logic [31:0] s_axis_tdata   = '0;
  logic        s_axis_tvalid  = 1'b0;
  logic        s_axis_tready;
  logic [63:0] desc_data      = '0;
  logic        desc_valid     = 1'b0;
  logic        desc_ready;
  logic        desc_time_sync = 1'b0;

  // spectrum-analyzer bus
  logic [96:0] bus_in = '0;
  logic [96:0] bus_out;

  // AHB-Lite
  logic        hsel        = 1'b0;
  logic [11:0] haddr       = '0;
  logic [1:0]  htrans      = 2'b00;
  logic        hwrite      = 1'b0;
  logic [2:0]  hsize       = 3'd2;
  logic [2:0]  hburst      = 3'd0;
  logic [3:0]  hprot       = 4'b0011;
  logic        hmastlock   = 1'b0;
  logic        hready;
  logic [31:0] hwdata      = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic        hready_hold = 1'b0;

  // test
  logic        scan_en     = 1'b0;
  logic        test_mode   = 1'b0;
  logic [1:0]  test_occ_en = 2'b00;
  logic [15:0] scan_in     = '0;
  logic [15:0] scan_out;

  assign hready = hreadyout & ~hready_hold;

  parsley_uba dut (
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .desc_data      (desc_data),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_time_sync (desc_time_sync),
    .bus_in         (bus_in),
    .bus_out        (bus_out),
    .clk_cap        (clk_cap),
    .rst_cap_n      (rst_cap_n),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hburst         (hburst),
    .hprot          (hprot),
    .hmastlock      (hmastlock),
    .hready         (hready),
    .hwdata         (hwdata),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .irq            (irq),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .clk_cmp        (clk_cmp),
    .rst_cmp_n      (rst_cmp_n),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .test_occ_en    (test_occ_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // generate the clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", cmp_period_ns)) cmp_period_ns = 8.695;
    #0.9;
    forever #(cmp_period_ns / 2.0) clk_cmp = ~clk_cmp;
  end

  initial begin
    #1.7;
    forever #(CAP_PERIOD_NS / 2.0) clk_cap = ~clk_cap;
  end

  // hclk stops in test mode, where the host domain takes scan_clk
  bit hclk_run = 1'b1;

  initial begin
    #2.3;
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      hclk = hclk_run ? ~hclk : 1'b0;
    end
  end

  // Run scan_clk in every run. With test_mode low it must reach no flop.
  // The test-mode step holds it low while scan_en is high (see test_capture).
  bit scan_run = 1'b1;

  initial begin
    #3.1;
    forever begin
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = scan_run ? ~scan_clk : 1'b0;
    end
  end

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  // messages
  int    errors = 0;
  string test_name = "workload";
  int    seed = 1;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 60) $display("[%9.3f us] ERROR %s", $realtime / 1000.0, text);
    if (errors == 61) $display("[%9.3f us] ERROR further errors are counted only", $realtime / 1000.0);
  endfunction

  // A deviation that repeats on every access is printed three times, then
  // counted.
  int hrdata_faults = 0;

  function automatic void hrdata_fault(input string text);
    hrdata_faults++;
    if (hrdata_faults <= 3) fail(text);
    else errors++;
  endfunction

  function automatic void note(input string text);
    $display("[%9.3f us] %s", $realtime / 1000.0, text);
  endfunction

  // stop a hung run
  real watchdog_us = 3000.0;

  initial begin
    #1;
    while ($realtime < watchdog_us * 1000.0) #1000;
    fail($sformatf("watchdog: %s did not finish within %0.0f us", test_name, watchdog_us));
    $display("BENCH FAIL");
    $finish;
  end

  // AHB-Lite master

  int  ahb_tickets   = 0;
  int  ahb_serving   = 0;
  logic [1:0] ahb_kind = 2'b10;
  bit  last_irq      = 1'b0;
  longint hclk_edge_ps = -1;
  int  host_reset_count = 0;

  initial forever begin
    @(posedge hclk);
    hclk_edge_ps = now_ps();
  end

  // requests to the bus master process
  bit          bus_request = 1'b0;
  bit          bus_done    = 1'b0;
  bit          bus_write   = 1'b0;
  logic [11:0] bus_address = '0;
  logic [31:0] bus_wdata   = '0;
  logic [2:0]  bus_size    = 3'd2;
  logic [31:0] bus_rdata   = '0;
  bit          bus_error   = 1'b0;
  int          bus_waits   = 0;
  bit          bus_aborted = 1'b0;

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output bit error,
                              output int waits, output bit aborted);
    int ticket;

    // serve callers in order of arrival
    ticket = ahb_tickets;
    ahb_tickets++;
    wait (ahb_serving == ticket);
    bus_write = write;
    bus_address = address;
    bus_wdata = wdata;
    bus_size = size;
    bus_request = 1'b1;
    wait (bus_done);
    bus_done = 1'b0;
    rdata = bus_rdata;
    error = bus_error;
    waits = bus_waits;
    aborted = bus_aborted;
    ahb_serving++;
  endtask

  // Transfers start 1 ns after a rising edge of hclk. A transfer that meets a
  // host reset is dropped, as the bus master is reset with the slave.
  initial forever begin
    bit first_error;
    int resets_previous;

    wait (bus_request);
    bus_request = 1'b0;
    if (now_ps() != hclk_edge_ps + 1000) begin
      @(posedge hclk);
      #1;
    end
    resets_previous = host_reset_count;
    bus_rdata = '0;
    bus_error = 1'b0;
    bus_waits = 0;
    bus_aborted = 1'b0;
    first_error = 1'b0;

    // drive the address phase
    hsel = 1'b1;
    haddr = bus_address;
    htrans = ahb_kind;
    hwrite = bus_write;
    hsize = bus_size;
    forever begin
      @(negedge hclk);
      if (host_reset_count != resets_previous || !hresetn) begin
        bus_aborted = 1'b1;
        break;
      end
      if (hready) break;
      bus_waits++;
      if (bus_waits > 100) begin
        fail($sformatf("AHB 0x%03h: address phase never taken", bus_address));
        bus_aborted = 1'b1;
        break;
      end
    end
    if (!bus_aborted) @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = '0;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = bus_write ? bus_wdata : '0;

    // wait out the data phase
    bus_waits = 0;
    while (!bus_aborted) begin
      @(negedge hclk);
      if (host_reset_count != resets_previous || !hresetn) begin
        bus_aborted = 1'b1;
        break;
      end
      if (hreadyout) break;
      if (hrdata !== '0) hrdata_fault($sformatf("AHB 0x%03h: hrdata 0x%08h during a wait state", bus_address, hrdata));
      if (hresp) begin
        if (first_error) fail($sformatf("AHB 0x%03h: ERROR first cycle repeated", bus_address));
        first_error = 1'b1;
      end else if (first_error) begin
        fail($sformatf("AHB 0x%03h: hresp fell inside an ERROR response", bus_address));
      end
      bus_waits++;
      if (bus_waits > 80) begin
        fail($sformatf("AHB 0x%03h: no response after 80 wait states", bus_address));
        bus_aborted = 1'b1;
      end
    end
    if (!bus_aborted) begin
      bus_error = hresp;
      bus_rdata = hrdata;
      last_irq = irq;
      if (bus_error && !first_error) fail($sformatf("AHB 0x%03h: one-cycle ERROR response", bus_address));
      if (!bus_error && first_error) fail($sformatf("AHB 0x%03h: ERROR first cycle ended as OKAY", bus_address));
      if ((bus_write || bus_error) && hrdata !== '0)
        hrdata_fault($sformatf("AHB 0x%03h: hrdata 0x%08h in a write or ERROR data phase", bus_address, hrdata));
      @(posedge hclk);
      #1;
    end
    hwdata = '0;
    bus_done = 1'b1;
  end

  // Register accesses go through one process, which keeps the compiled
  // bench small: Verilator copies a task body into every call.
  localparam int OP_READ   = 0;
  localparam int OP_WRITE  = 1;
  localparam int OP_EXPECT = 2;
  localparam int OP_ERROR  = 3;

  bit          op_busy    = 1'b0;
  bit          op_request = 1'b0;
  bit          op_done    = 1'b0;
  int          op_kind    = 0;
  bit          op_write   = 1'b0;
  logic [11:0] op_address = '0;
  logic [31:0] op_data    = '0;
  logic [31:0] op_mask    = '0;
  logic [2:0]  op_size    = 3'd2;
  int          op_limit   = 0;
  string       op_what    = "";
  logic [31:0] op_result  = '0;

  task automatic register_op(input int kind, input bit write, input logic [11:0] address, input logic [31:0] data,
                             input logic [31:0] mask, input logic [2:0] size, input int limit, input string what,
                             output logic [31:0] result);
    while (op_busy) @(posedge hclk);
    op_busy = 1'b1;
    op_kind = kind;
    op_write = write;
    op_address = address;
    op_data = data;
    op_mask = mask;
    op_size = size;
    op_limit = limit;
    op_what = what;
    op_request = 1'b1;
    wait (op_done);
    op_done = 1'b0;
    result = op_result;
    op_busy = 1'b0;
  endtask

  initial forever begin
    logic [31:0] rdata;
    bit error;
    bit aborted;
    int waits;
    wait (op_request);
    op_request = 1'b0;
    ahb_transfer(op_write, op_address, op_data, op_size, rdata, error, waits, aborted);
    op_result = rdata;
    case (op_kind)
      OP_ERROR: begin
        // expect an answer at once from a domain in reset
        if (aborted) fail($sformatf("%s: 0x%03h got no response", op_what, op_address));
        else if (!error) fail($sformatf("%s: 0x%03h got OKAY, expected ERROR", op_what, op_address));
        else if (waits > op_limit)
          fail($sformatf("%s: 0x%03h ERROR after %0d wait states, at most %0d expected", op_what, op_address,
                         waits, op_limit));
      end
      default: begin
        if (aborted) fail($sformatf("%s 0x%03h: no response", op_write ? "write" : "read", op_address));
        else if (error) fail($sformatf("%s 0x%03h: ERROR response", op_write ? "write" : "read", op_address));
        else if (op_kind == OP_EXPECT && (rdata & op_mask) !== (op_data & op_mask))
          fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", op_what, op_address, rdata,
                         op_data, op_mask));
      end
    endcase
    op_done = 1'b1;
  end

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    register_op(OP_READ, 1'b0, address, '0, '0, 3'd2, 0, "", data);
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] result;
    register_op(OP_WRITE, 1'b1, address, data, '0, 3'd2, 0, "", result);
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] result;
    register_op(OP_EXPECT, 1'b0, address, value, mask, 3'd2, 0, what, result);
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input int max_waits, input string what);
    logic [31:0] result;
    register_op(OP_ERROR, write, address, 32'hFFFF_FFFF, '0, size, max_waits, what, result);
  endtask

  // cases from the reference model

  localparam int STREAM_WORDS = 16384;
  localparam int CASE_BURSTS  = 8;

  logic [31:0] load_size   [0:3];
  logic [31:0] load_stream [0:STREAM_WORDS-1];
  logic [79:0] load_desc   [0:CASE_BURSTS-1];
  logic [15:0] load_pre    [0:255];
  logic [31:0] load_report [0:64*CASE_BURSTS-1];
  logic [15:0] load_cycles [0:3*CASE_BURSTS-1];

  logic [31:0] case_stream  [0:2*STREAM_WORDS-1];
  logic [79:0] case_desc    [0:2*CASE_BURSTS-1];
  logic [15:0] case_pre     [0:511];
  logic [31:0] case_report  [0:2*64*CASE_BURSTS-1];
  logic [15:0] case_cycles  [0:2*3*CASE_BURSTS-1];
  int          case_periods [2] = '{0, 0};
  int          case_bursts  [2] = '{0, 0};
  string       case_name    [2] = '{"", ""};

  int lanes = 3;

  // the preamble store as the bench loaded it
  logic [15:0] store_image [256];

  task automatic load_case(input string name, input int slot);
    string base;
    base = {"tests/cases/", name};
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) load_size[i] = '0;
    /*verilator unroll_disable*/
    for (int i = 0; i < STREAM_WORDS; i++) load_stream[i] = '0;
    /*verilator unroll_disable*/
    for (int i = 0; i < CASE_BURSTS; i++) load_desc[i] = '0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 256; i++) load_pre[i] = '0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 64 * CASE_BURSTS; i++) load_report[i] = '0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 3 * CASE_BURSTS; i++) load_cycles[i] = '0;
    $readmemh({base, ".size.hex"}, load_size);
    $readmemh({base, ".stream.hex"}, load_stream);
    $readmemh({base, ".desc.hex"}, load_desc);
    $readmemh({base, ".pre.hex"}, load_pre);
    $readmemh({base, ".report.hex"}, load_report);
    $readmemh({base, ".cycles.hex"}, load_cycles);

    // check the sizes before anything uses them
    if (load_size[0] == 0 || load_size[0] > STREAM_WORDS || load_size[0] % 8 != 0 ||
        load_size[1] == 0 || load_size[1] > CASE_BURSTS || load_size[2] != load_size[1]) begin
      fail($sformatf("case %s: cannot use its files (sizes %0d %0d %0d)", name, load_size[0], load_size[1], load_size[2]));
      case_periods[slot] = 0;
      case_bursts[slot] = 0;
      return;
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < load_size[1]; i++) begin
      if (load_report[64 * i][23:16] !== load_desc[i][23:16])
        fail($sformatf("case %s: report %0d carries tag %0d, descriptor %0d", name, i,
                       load_report[64 * i][23:16], load_desc[i][23:16]));
      if (load_cycles[3 * i] == 0) fail($sformatf("case %s: no cycle count for report %0d", name, i));
    end

    /*verilator unroll_disable*/
    for (int i = 0; i < STREAM_WORDS; i++) case_stream[slot * STREAM_WORDS + i] = load_stream[i];
    /*verilator unroll_disable*/
    for (int i = 0; i < CASE_BURSTS; i++) case_desc[slot * CASE_BURSTS + i] = load_desc[i];
    /*verilator unroll_disable*/
    for (int i = 0; i < 256; i++) case_pre[slot * 256 + i] = load_pre[i];
    /*verilator unroll_disable*/
    for (int i = 0; i < 64 * CASE_BURSTS; i++) case_report[slot * 64 * CASE_BURSTS + i] = load_report[i];
    /*verilator unroll_disable*/
    for (int i = 0; i < 3 * CASE_BURSTS; i++) case_cycles[slot * 3 * CASE_BURSTS + i] = load_cycles[i];
    case_periods[slot] = load_size[0] / 8;
    case_bursts[slot] = load_size[1];
    case_name[slot] = name;
    note($sformatf("case %s: %0d symbol periods, %0d bursts", name, case_periods[slot], case_bursts[slot]));
  endtask

  function automatic logic [63:0] case_fields(input int slot, input int index);
    return case_desc[slot * CASE_BURSTS + index][63:0];
  endfunction

  function automatic int case_flag(input int slot, input int index);
    return int'(case_desc[slot * CASE_BURSTS + index][15:0]);
  endfunction

  function automatic int case_offer(input int slot, input int index);
    return int'(case_desc[slot * CASE_BURSTS + index][79:64]);
  endfunction

  // capture-side stimulus

  int  cap_cycle       = 0;
  int  period          = 0;
  int  phase           = 0;
  int  sync_period     = 0;
  int  sync_count      = 0;
  bit  sync_request    = 1'b0;
  int  sync_at         = -1;
  bit  random_traffic  = 1'b0;

  // Channel c plays case periods first to last of its slot, with case period
  // 0 at symbol period base.
  int channel_slot  [8] = '{-1, -1, -1, -1, -1, -1, -1, -1};
  int channel_base  [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int channel_first [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int channel_last  [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int channel_loops [8] = '{1, 1, 1, 1, 1, 1, 1, 1};
  int channel_source [8] = '{0, 1, 2, 3, 4, 5, 6, 7};

  // Descriptors wait in order of offer. The start time is filled in when a
  // descriptor is offered.
  localparam int DESC_MAX = 128;
  int          desc_total = 0;
  int          desc_sent  = 0;
  bit          desc_enable = 1'b0;
  int          desc_offer  [DESC_MAX];
  int          desc_flag   [DESC_MAX];
  int          desc_base   [DESC_MAX];
  logic [63:0] desc_fields [DESC_MAX];
  int          desc_taken  [DESC_MAX];
  bit          desc_ready_seen = 1'b0;
  bit          cap_reset_seen  = 1'b0;

  logic [96:0] bus_history [3];

  function automatic logic [31:0] noise_word(input int channel);
    logic [31:0] word;
    word = $urandom;
    word[11:0] = {{9{word[2]}}, word[2:0]};
    word[23:12] = {{9{word[14]}}, word[14:12]};
    word[26:24] = channel[2:0];
    word[27] = 1'b0;
    return word;
  endfunction

  function automatic logic [31:0] random_word(input int channel);
    logic [31:0] word;
    word = $urandom;
    word[26:24] = channel[2:0];
    word[27] = ($urandom % 48) == 0;
    return word;
  endfunction

  // Give most random descriptors valid fields, so that random bursts are
  // captured and analyzed.
  function automatic logic [63:0] random_descriptor();
    int length;
    int preamble;
    if ($urandom % 4 == 0) return {$urandom, $urandom};
    length = 32 + int'($urandom % 481);
    preamble = 32 + int'($urandom % (length - 31));
    if (preamble > 511) preamble = 511;
    return make_descriptor(int'($urandom % 256), int'($urandom % 8), int'($urandom % 2), int'($urandom % 6),
                           length, preamble, int'($urandom % (2049 - preamble)));
  endfunction

  function automatic logic [31:0] stream_word(input int channel, input int symbol);
    int slot;
    int k;
    logic [31:0] word;
    slot = channel_slot[channel];
    if (random_traffic) return random_word(channel);
    if (slot < 0 || case_periods[slot] == 0) return noise_word(channel);
    k = symbol - channel_base[channel];
    if (k < 0 || k >= case_periods[slot] * channel_loops[channel]) return noise_word(channel);
    k = k % case_periods[slot];
    if (k < channel_first[channel] || k > channel_last[channel]) return noise_word(channel);
    word = case_stream[slot * STREAM_WORDS + 8 * k + channel_source[channel]];
    word[26:24] = channel[2:0];
    // fill the ignored bits
    word[31:28] = $urandom;
    return word;
  endfunction

  function automatic void play_channel(input int channel, input int slot, input int base,
                                       input int first, input int last);
    channel_slot[channel] = slot;
    channel_base[channel] = base;
    channel_first[channel] = first;
    channel_last[channel] = last;
    channel_loops[channel] = 1;
    channel_source[channel] = channel;
  endfunction

  function automatic int find_descriptor(input int tag);
    /*verilator unroll_disable*/
    for (int i = 0; i < desc_total; i++) if (int'(desc_fields[i][23:16]) == tag) return i;
    fail($sformatf("no descriptor with tag %0d", tag));
    return 0;
  endfunction

  // insert a descriptor in order of offer
  function automatic int add_descriptor(input int offer, input int flag, input logic [63:0] fields,
                                        input int time_base);
    int position;
    if (desc_total >= DESC_MAX) begin
      fail("descriptor list full");
      return -1;
    end
    position = desc_total;
    while (position > desc_sent && desc_offer[position - 1] > offer) begin
      desc_offer[position] = desc_offer[position - 1];
      desc_flag[position] = desc_flag[position - 1];
      desc_base[position] = desc_base[position - 1];
      desc_fields[position] = desc_fields[position - 1];
      position--;
    end
    desc_offer[position] = offer;
    desc_flag[position] = flag;
    desc_base[position] = time_base;
    desc_fields[position] = fields;
    desc_taken[position] = -1;
    desc_total++;
    return position;
  endfunction

  function automatic logic [63:0] make_descriptor(input int tag, input int channel, input int power,
                                                  input int modulation, input int length,
                                                  input int preamble, input int offset);
    logic [63:0] fields;
    fields = '0;
    fields[23:16] = tag[7:0];
    fields[26:24] = channel[2:0];
    fields[27] = power[0];
    fields[30:28] = modulation[2:0];
    fields[41:32] = length[9:0];
    fields[50:42] = preamble[8:0];
    fields[61:51] = offset[10:0];
    return fields;
  endfunction

  // drive stream, time sync, descriptors and bus
  initial begin
    bus_history[0] = '0;
    bus_history[1] = '0;
    bus_history[2] = '0;
    forever begin
      @(posedge clk_cap);

      // count a descriptor taken at this edge
      if (desc_valid && desc_ready_seen && rst_cap_n && !cap_reset_seen && !random_traffic) begin
        desc_taken[desc_sent] = period;
        desc_sent++;
        desc_valid = 1'b0;
      end
      cap_reset_seen = 1'b0;
      #1;
      cap_cycle++;
      period = cap_cycle / 16;
      phase = cap_cycle % 16;

      // pulse the time sync at a period start
      desc_time_sync = 1'b0;
      if (phase == 0 && ((sync_request && sync_at < 0) || (sync_at >= 0 && period == sync_at))) begin
        desc_time_sync = 1'b1;
        sync_request = 1'b0;
        sync_at = -1;
        sync_period = period;
        sync_count++;
      end
      if (random_traffic && ($urandom % 4096) == 0) begin
        desc_time_sync = 1'b1;
        sync_period = period;
      end

      // send one word every two cycles
      if (phase % 2 == 0) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = stream_word(phase / 2, period);
      end else begin
        s_axis_tvalid = random_traffic ? 1'($urandom % 8 == 0) : 1'b0;
        s_axis_tdata = $urandom;
      end

      // offer the next descriptor
      if (!desc_enable) desc_valid = 1'b0;
      if (random_traffic) begin
        desc_valid = ($urandom % 64) == 0;
        desc_data = random_descriptor();
        desc_data[15:0] = 16'(period - sync_period + int'($urandom % 40) - 8);
      end else if (!desc_valid) begin
        desc_data = {$urandom, $urandom};
        if (desc_enable && desc_sent < desc_total && period >= desc_offer[desc_sent]) begin
          desc_valid = 1'b1;
          desc_data = desc_fields[desc_sent];
          if (desc_base[desc_sent] >= 0) desc_data[15:0] = 16'(desc_flag[desc_sent] - desc_base[desc_sent]);
          else desc_data[15:0] = 16'(desc_flag[desc_sent] - sync_period);
        end
      end

      // load fresh bus data
      bus_history[2] = bus_history[1];
      bus_history[1] = bus_history[0];
      bus_history[0] = {$urandom, $urandom, $urandom, 1'($urandom)};
      bus_in = bus_history[0];
    end
  end

  // A capture reset between the sample and the edge takes nothing.
  always @(negedge rst_cap_n) cap_reset_seen = 1'b1;

  // port checks

  bit port_checks       = 1'b0;
  bit desc_ready_banned = 1'b0;
  int bus_checked       = 0;
  int bus_checked_reset = 0;
  int cap_reset_checked = 0;
  int host_reset_checked = 0;
  int cap_out_of_reset  = 0;

  // The bus stages refill in two functional clk_cap cycles after test mode.
  int functional_cap_edges = 0;

  always @(posedge clk_cap) begin
    if (test_mode) functional_cap_edges = 0;
    else if (functional_cap_edges < 1000) functional_cap_edges++;
  end

  initial forever begin
    @(negedge clk_cap);
    desc_ready_seen = desc_ready;
    if (rst_cap_n) cap_out_of_reset++;
    else cap_out_of_reset = 0;
    if (cap_cycle > 3 && !test_mode && functional_cap_edges > 2) begin
      bus_checked++;
      if (!rst_cap_n) bus_checked_reset++;
      if (bus_out !== bus_history[2])
        fail($sformatf("bus_out 0x%025h, bus_in two cycles earlier 0x%025h", bus_out, bus_history[2]));
    end
    if (port_checks) begin
      if (!rst_cap_n) begin
        cap_reset_checked++;
        if (s_axis_tready !== 1'b0) fail("s_axis_tready high during a capture reset");
        if (desc_ready !== 1'b0) fail("desc_ready high during a capture reset");
      end else if (cap_out_of_reset > 4 && s_axis_tready !== 1'b1) begin
        fail("s_axis_tready low while the capture domain is out of reset");
      end
      if (desc_ready_banned && desc_ready !== 1'b0) fail("desc_ready high before desc_time_sync");
    end
  end

  // count hclk edges of the host reset
  // Skip an edge in the same time step as the fall of hresetn, because the
  // order of the two is not defined.
  int  host_reset_edges   = 0;
  real host_reset_fall_ns = -1.0;

  always @(negedge hresetn) begin
    host_reset_edges = 0;
    host_reset_fall_ns = $realtime;
  end

  always @(posedge hclk) begin
    if (!hresetn && $realtime > host_reset_fall_ns && host_reset_edges < 2) host_reset_edges++;
  end

  // check the host outputs, hreadyout and hresp from the second edge
  initial forever begin
    @(negedge hclk);
    if (port_checks && !hresetn) begin
      if (host_reset_edges >= 2) begin
        host_reset_checked++;
        if (hreadyout !== 1'b1)
          fail($sformatf("hreadyout low after the second hclk edge of a host reset, last address 0x%03h",
                         bus_address));
        if (hresp !== 1'b0)
          fail($sformatf("hresp high after the second hclk edge of a host reset, last address 0x%03h",
                         bus_address));
      end
      if (irq !== 1'b0) fail("irq high during a host reset");
    end
  end

  // reset the bus master with the slave
  always @(negedge hresetn) begin
    host_reset_count++;
    hsel = 1'b0;
    htrans = 2'b00;
  end

  // expected reports and the report reader

  int          tag_state [256];
  int          tag_sequence [256];
  logic [31:0] tag_words [0:256*64-1];
  string       tag_label [256];

  bit reader_on        = 1'b0;
  bit reader_checking  = 1'b1;
  bit irq_enabled      = 1'b0;
  int reader_slot      = 0;
  bit reader_slot_known = 1'b1;
  int reader_sequence  = 0;
  bit reader_sequence_known = 1'b1;
  int reports_read     = 0;
  int reports_checked  = 0;
  int reader_active    = 0;
  int figure_cycles    = 0;
  int last_cycles      = -1;
  bit last_fit_failed  = 1'b0;
  int cmp_reset_count  = 0;

  initial begin
    /*verilator unroll_disable*/
    for (int t = 0; t < 256; t++) begin
      tag_state[t] = UNEXPECTED;
      tag_label[t] = "";
      tag_sequence[t] = -1;
    end
  end

  always @(negedge rst_cmp_n) cmp_reset_count++;

  function automatic void expect_words(input int tag, input int state, input string label);
    tag_state[tag] = state;
    tag_label[tag] = label;
  endfunction

  // expect the model's report of a case burst under a tag
  function automatic void expect_case_report(input int slot, input int index, input int tag, input int state);
    int source;
    source = slot * 64 * CASE_BURSTS + 64 * index;
    /*verilator unroll_disable*/
    for (int w = 0; w < 64; w++) tag_words[64 * tag + w] = case_report[source + w];
    tag_words[64 * tag][23:16] = tag[7:0];
    tag_words[64 * tag][31:24] = '0;
    tag_words[64 * tag + 4] = {16'd0, case_cycles[slot * 3 * CASE_BURSTS + 3 * index + lanes - 3]};
    expect_words(tag, state, $sformatf("%s burst %0d", case_name[slot], index));
  endfunction

  function automatic void expect_retired(input logic [63:0] fields, input int status, input int state,
                                         input string label);
    int tag;
    tag = int'(fields[23:16]);
    /*verilator unroll_disable*/
    for (int w = 0; w < 64; w++) tag_words[64 * tag + w] = '0;
    tag_words[64 * tag][2:0] = status[2:0];
    tag_words[64 * tag][5:3] = fields[30:28];
    tag_words[64 * tag][6] = fields[27];
    tag_words[64 * tag][10:8] = fields[26:24];
    tag_words[64 * tag][23:16] = fields[23:16];
    expect_words(tag, state, label);
  endfunction

  function automatic string status_name(input int status);
    case (status)
      ANALYZED:   return "analyzed";
      BUSY:       return "busy";
      NO_SHOW:    return "no-show";
      BAD_FIELD:  return "bad field";
      FIT_FAILED: return "fit failed";
      default:    return "invalid status";
    endcase
  endfunction

  task automatic check_report(input int slot, input logic [31:0] words [64]);
    int tag;
    int status;
    int differences;
    logic [31:0] mask;
    logic [31:0] expected;
    string mer;

    tag = int'(words[0][23:16]);
    status = int'(words[0][2:0]);
    reports_read++;
    mer = $sformatf("%0.2f dB", $itor($signed(words[3][15:0])) / 256.0);

    // check the sequence number, which counts from the compute reset
    if (!reader_checking) begin
      reader_sequence_known = 1'b0;
      return;
    end
    if (reader_sequence_known && words[0][31:24] !== 8'(reader_sequence))
      fail($sformatf("report tag %0d: sequence number %0d, expected %0d", tag, words[0][31:24], reader_sequence));
    reader_sequence = int'(words[0][31:24]) + 1;
    reader_sequence_known = 1'b1;
    if (tag_sequence[tag] >= 0 && words[0][31:24] !== 8'(tag_sequence[tag]))
      fail($sformatf("report tag %0d (%s): sequence number %0d, expected %0d from the order of its buffer", tag,
                     tag_label[tag], words[0][31:24], tag_sequence[tag]));

    if (tag_state[tag] == UNEXPECTED || tag_state[tag] == RECEIVED) begin
      fail($sformatf("report in slot %0d with tag %0d (%s, word 0 0x%08h) was not expected%s", slot, tag,
                     status_name(status), words[0], tag_state[tag] == RECEIVED ? ", a second report" : ""));
      return;
    end

    differences = 0;
    /*verilator unroll_disable*/
    for (int w = 0; w < 64; w++) begin
      mask = (w == 0) ? 32'h00FF_FFFF : 32'hFFFF_FFFF;
      expected = tag_words[64 * tag + w];
      if ((words[w] & mask) !== (expected & mask)) begin
        differences++;
        if (differences <= 6)
          fail($sformatf("report tag %0d (%s) word %0d: 0x%08h, expected 0x%08h", tag, tag_label[tag], w,
                         words[w], expected));
      end
    end
    tag_state[tag] = RECEIVED;
    reports_checked++;
    if (status == ANALYZED || status == FIT_FAILED) begin
      last_cycles = int'(words[4][15:0]);
      last_fit_failed = (status == FIT_FAILED);
      if (words[2][9:0] == 10'd512 && words[2][24:16] == 9'd128 && last_cycles > figure_cycles)
        figure_cycles = last_cycles;
      note($sformatf("report slot %0d tag %0d %s (%s): %s, %0d cycles, MER %s, %0d words differ", slot, tag,
                     status_name(status), tag_label[tag], differences == 0 ? "matches" : "DIFFERS", last_cycles,
                     mer, differences));
    end else begin
      note($sformatf("report slot %0d tag %0d %s (%s): %s", slot, tag, status_name(status), tag_label[tag],
                     differences == 0 ? "matches" : "DIFFERS"));
    end
  endtask

  // Reads one ready report, as software is told to: oldest slot first, all
  // 64 words, then the release.
  task automatic read_one_report(output bit done);
    logic [31:0] ready;
    logic [31:0] words [64];
    logic [31:0] rdata;
    bit error;
    bit aborted;
    int waits;
    int slot;
    int resets_before;

    done = 1'b0;
    resets_before = cmp_reset_count;
    ahb_transfer(1'b0, SLOT_READY, '0, 3'd2, ready, error, waits, aborted);
    if (aborted) return;
    if (error) begin
      fail("SLOT_READY: ERROR response");
      return;
    end
    if (reader_checking && last_irq !== (irq_enabled && ready[3:0] != 0))
      fail($sformatf("irq %0b with SLOT_READY 0x%0h and IRQ_ENABLE %0b", last_irq, ready[3:0], irq_enabled));
    if (ready[31:4] != 0) fail($sformatf("SLOT_READY reads 0x%08h", ready));
    if (ready[3:0] == 0) return;

    slot = reader_slot;
    while (!ready[slot]) slot = (slot + 1) % 4;
    if (reader_slot_known && slot != reader_slot && reader_checking)
      fail($sformatf("report found in slot %0d, the next in order is slot %0d (SLOT_READY 0x%0h)", slot,
                     reader_slot, ready[3:0]));

    /*verilator unroll_disable*/
    for (int w = 0; w < 64; w++) begin
      ahb_transfer(1'b0, REPORT_WINDOW + 12'(256 * slot + 4 * w), '0, 3'd2, words[w], error, waits, aborted);
      if (aborted) return;
      if (error) begin
        if (cmp_reset_count == resets_before && rst_cmp_n) fail($sformatf("report slot %0d word %0d: ERROR", slot, w));
        return;
      end
    end
    ahb_transfer(1'b1, SLOT_RELEASE, 32'(1 << slot), 3'd2, rdata, error, waits, aborted);
    if (aborted) return;
    if (error) begin
      fail("SLOT_RELEASE: ERROR response");
      return;
    end
    if (cmp_reset_count != resets_before) return;
    reader_slot = (slot + 1) % 4;
    reader_slot_known = 1'b1;
    check_report(slot, words);
    done = 1'b1;
  endtask

  initial forever begin
    bit done;
    if (!reader_on) begin
      @(posedge hclk);
    end else begin
      reader_active = 1;
      /*verilator unroll_disable*/
      for (int i = 0; i < 100 && !(irq_enabled && irq); i++) @(posedge hclk);
      read_one_report(done);
      reader_active = 0;
      if (!done) repeat (4) @(posedge hclk);
    end
  end

  // restart slot order and numbering after a compute reset
  task automatic compute_reset_seen();
    reader_sequence = 0;
    reader_sequence_known = 1'b1;
    reader_slot_known = 1'b0;
  endtask

  function automatic int tags_in_state(input int state);
    int count;
    count = 0;
    /*verilator unroll_disable*/
    for (int t = 0; t < 256; t++) if (tag_state[t] == state) count++;
    return count;
  endfunction

  task automatic wait_reports(input real timeout_us, input string what);
    real deadline;
    logic [31:0] ready;
    deadline = $realtime + timeout_us * 1000.0;
    while (tags_in_state(REQUIRED) > 0 && $realtime < deadline) #1000;
    if (tags_in_state(REQUIRED) > 0) begin
      /*verilator unroll_disable*/
      for (int t = 0; t < 256; t++)
        if (tag_state[t] == REQUIRED) fail($sformatf("%s: no report for tag %0d (%s)", what, t, tag_label[t]));
      return;
    end

    // let late or extra reports arrive
    #5000;
    while (reader_active) @(posedge hclk);
    note($sformatf("%s: every expected report received", what));
  endtask

  // common steps

  task automatic wait_period(input int target);
    while (period < target) @(posedge clk_cap);
  endtask

  task automatic at_hclk();
    @(posedge hclk);
    #1;
  endtask

  // pulse one or more resets for the given length
  task automatic pulse_resets(input bit cmp, input bit cap, input bit host, input real length_ns);
    if (cmp) rst_cmp_n = 1'b0;
    if (cap) rst_cap_n = 1'b0;
    if (host) hresetn = 1'b0;
    if (cmp) compute_reset_seen();
    if (host) irq_enabled = 1'b0;
    #(length_ns);
    if (cmp) rst_cmp_n = 1'b1;
    if (cap) rst_cap_n = 1'b1;
    if (host) hresetn = 1'b1;
  endtask

  task automatic wait_alive(input logic [1:0] bits, input string what);
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      read_reg(HOST_STATUS, status);
      tries++;
    end while ((status[1:0] & bits) != bits && tries < 20);
    if ((status[1:0] & bits) != bits) fail($sformatf("%s: HOST_STATUS stays 0x%0h", what, status));
  endtask

  task automatic bring_up();
    logic [31:0] status;
    note($sformatf("bring-up: clk_cmp %0.3f ns, clk_cap %0.3f ns, hclk %0.1f ns, scan_clk %0.1f ns",
                   cmp_period_ns, CAP_PERIOD_NS, HCLK_PERIOD_NS, SCAN_PERIOD_NS));
    #1;
    rst_cmp_n = 1'b0;
    rst_cap_n = 1'b0;
    hresetn = 1'b0;
    repeat (2) @(posedge clk_cap);
    port_checks = 1'b1;
    #(RESET_NS + 100.0);
    at_hclk();
    rst_cmp_n = 1'b1;
    rst_cap_n = 1'b1;
    hresetn = 1'b1;
    repeat (6) at_hclk();
    expect_reg(HOST_ID, '1, ID_VALUE, "HOST_ID");
    wait_alive(2'b11, "bring-up");
    read_reg(CMP_STATUS, status);
    lanes = int'(status[14:12]);
    if (lanes < 3 || lanes > 5) begin
      fail($sformatf("CMP_STATUS gives LANES %0d", lanes));
      lanes = 3;
    end
    note($sformatf("bring-up: HOST_ID read, LANES %0d", lanes));
  endtask

  task automatic load_preamble(input int slot);
    /*verilator unroll_disable*/
    for (int w = 0; w < 256; w++) begin
      store_image[w] = case_pre[slot * 256 + w];
      write_reg(PREAMBLE_WINDOW + 12'(4 * w), {16'd0, store_image[w]});
    end
    note($sformatf("preamble store loaded from case %s", case_name[slot]));
  endtask

  // Load the store of slot a, with the symbols of slot b's preambles taken
  // from slot b.
  task automatic load_preamble_merged(input int slot_a, input int slot_b);
    logic [15:0] word;
    bit from_b [2048];
    int offset;
    int preamble;
    /*verilator unroll_disable*/
    for (int s = 0; s < 2048; s++) from_b[s] = 1'b0;
    /*verilator unroll_disable*/
    for (int i = 0; i < case_bursts[slot_b]; i++) begin
      offset = int'(case_fields(slot_b, i)[61:51]);
      preamble = int'(case_fields(slot_b, i)[50:42]);
      /*verilator unroll_disable*/
      for (int s = offset; s < offset + preamble && s < 2048; s++) from_b[s] = 1'b1;
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < case_bursts[slot_a]; i++) begin
      offset = int'(case_fields(slot_a, i)[61:51]);
      preamble = int'(case_fields(slot_a, i)[50:42]);
      /*verilator unroll_disable*/
      for (int s = offset; s < offset + preamble && s < 2048; s++)
        if (from_b[s]) fail($sformatf("cases %s and %s share preamble symbol %0d", case_name[slot_a], case_name[slot_b], s));
    end
    /*verilator unroll_disable*/
    for (int w = 0; w < 256; w++) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < 8; k++) begin
        if (from_b[8 * w + k]) word[2*k +: 2] = case_pre[slot_b * 256 + w][2*k +: 2];
        else word[2*k +: 2] = case_pre[slot_a * 256 + w][2*k +: 2];
      end
      store_image[w] = word;
      write_reg(PREAMBLE_WINDOW + 12'(4 * w), {16'd0, word});
    end
    note($sformatf("preamble store loaded from cases %s and %s", case_name[slot_a], case_name[slot_b]));
  endtask

  task automatic start_capture();
    write_reg(IRQ_ENABLE, 32'd1);
    irq_enabled = 1'b1;
    write_reg(CAP_CTRL, 32'd1);
    sync_request = 1'b1;
    while (sync_request) @(posedge clk_cap);
    desc_enable = 1'b1;
    reader_on = 1'b1;
    note($sformatf("capture enabled, time sync in symbol period %0d", sync_period));
  endtask

  // name every burst of a case, flags moved by base
  task automatic name_case_bursts(input int slot, input int base, input int tag_flip);
    logic [63:0] fields;
    int index;
    /*verilator unroll_disable*/
    for (int i = 0; i < case_bursts[slot]; i++) begin
      fields = case_fields(slot, i);
      fields[23:16] = fields[23:16] ^ 8'(tag_flip);
      index = add_descriptor(base + case_offer(slot, i), base + case_flag(slot, i), fields, -1);
      expect_case_report(slot, i, int'(fields[23:16]), REQUIRED);
    end
  endtask

  task automatic play_case(input int slot, input int base, input int loops);
    /*verilator unroll_disable*/
    for (int c = 0; c < 8; c++) begin
      play_channel(c, slot, base, 0, case_periods[slot] - 1);
      channel_loops[c] = loops;
    end
  endtask

  task automatic check_counters(input int accepted, input int captured, input int busy, input int no_show,
                                input int bad_field, input int reports, input string what);
    expect_reg(CAP_ACCEPTED, 32'hFFFF_FFFF, accepted, {what, " CAP_ACCEPTED"});
    expect_reg(CAP_CAPTURED, 32'hFFFF_FFFF, captured, {what, " CAP_CAPTURED"});
    expect_reg(CAP_BUSY, 32'hFFFF_FFFF, busy, {what, " CAP_BUSY"});
    expect_reg(CAP_NO_SHOW, 32'hFFFF_FFFF, no_show, {what, " CAP_NO_SHOW"});
    expect_reg(CAP_BAD_FIELD, 32'hFFFF_FFFF, bad_field, {what, " CAP_BAD_FIELD"});
    expect_reg(CMP_REPORTS, 32'hFFFF_FFFF, reports, {what, " CMP_REPORTS"});
    note($sformatf("%s: counters read", what));
  endtask

  // check the idle state after the last report
  task automatic check_idle(input string what);
    expect_reg(CAP_STATUS, 32'h0000_7776, 32'h0, {what, " CAP_STATUS"});
    expect_reg(CMP_STATUS, 32'h0000_0F01, 32'h0, {what, " CMP_STATUS"});
    expect_reg(SLOT_READY, 32'hFFFF_FFFF, 32'h0, {what, " SLOT_READY"});
  endtask

  // scenario steps

  // name one burst of a case, with its flag at base plus its case flag
  task automatic name_burst(input int slot, input int index, input int base, input int tag_flip,
                            input int offer, input int status, input int channel, input string label);
    logic [63:0] fields;
    int tag;
    fields = case_fields(slot, index);
    fields[23:16] = fields[23:16] ^ 8'(tag_flip);
    if (channel >= 0) fields[26:24] = channel[2:0];
    tag = int'(fields[23:16]);
    if (offer < 0) offer = base + case_offer(slot, index);
    void'(add_descriptor(offer, base + case_flag(slot, index), fields, -1));
    if (status == LOST) begin
      expect_words(tag, UNEXPECTED, label);
    end else if (status == ANALYZED) begin
      expect_case_report(slot, index, tag, REQUIRED);
      if (channel >= 0) tag_words[64 * tag][10:8] = channel[2:0];
      if (label != "") tag_label[tag] = label;
    end else begin
      expect_retired(fields, status, REQUIRED, label);
    end
  endtask

  task automatic add_retired(input int offer, input int start, input logic [63:0] fields, input int status,
                             input string label);
    void'(add_descriptor(offer, start, fields, -1));
    expect_retired(fields, status, REQUIRED, label);
  endtask

  task automatic check_reset_values(input string what);
    expect_reg(HOST_ID, 32'hFFFF_FFFF, ID_VALUE, what);
    wait_alive(2'b11, what);
    expect_reg(SLOT_READY, 32'h0000_000F, 32'h0, what);
    expect_reg(SLOT_RELEASE, 32'h0000_000F, 32'h0, what);
    expect_reg(IRQ_ENABLE, 32'h0000_0001, 32'h0, what);
    expect_reg(CMP_STATUS, 32'h0000_7FF1, 32'(lanes << 12), what);
    expect_reg(CMP_CONFIG, 32'h0000_000F, LOAD_SHIFT_RESET, what);
    expect_reg(CMP_REPORTS, 32'hFFFF_FFFF, 32'h0, what);
    expect_reg(CAP_CTRL, 32'hFFFF_FFFF, 32'h0, what);
    expect_reg(CAP_STATUS, 32'hFFFF_FFFF, 32'h0, what);
    /*verilator unroll_disable*/
    for (int a = 0; a < 5; a++) expect_reg(CAP_ACCEPTED + 12'(4 * a), 32'hFFFF_FFFF, 32'h0, what);
    note($sformatf("%s: reset values read", what));
  endtask

  // runs

  // play a later case once the earlier reports are in
  task automatic play_later_case(input string name, input int tag_flip, inout int bursts);
    int base;
    load_case(name, 1);
    if (case_bursts[1] == 0) return;

    // reload the store with capture disabled
    write_reg(CAP_CTRL, 32'd0);
    load_preamble(1);
    write_reg(CAP_CTRL, 32'd1);

    base = period + 2;
    play_case(1, base, 1);
    name_case_bursts(1, base, tag_flip);
    bursts += case_bursts[1];
    wait_period(base + case_periods[1]);
    wait_reports(300.0, name);
    check_counters(bursts, bursts, 0, 0, 0, bursts, name);
    expect_reg(CMP_STATUS, 32'h4, {29'd0, last_fit_failed, 2'd0}, {name, " CMP_STATUS fit failed"});
  endtask

  task automatic play_cases(input string first, input string second, input string third);
    int base;
    int bursts;
    bring_up();
    load_case(first, 0);
    if (case_bursts[0] == 0) return;
    load_preamble(0);
    start_capture();
    base = period + 2;
    play_case(0, base, 1);
    name_case_bursts(0, base, 0);
    bursts = case_bursts[0];

    // change the load shift during the first analysis only, which must not
    // reach it because the field is sampled when a buffer is accepted
    if (first == "modulations") begin
      wait_period(base + 300);
      expect_reg(CMP_STATUS, 32'h1, 32'h1, "analysis running while CMP_CONFIG changes");
      write_reg(CMP_CONFIG, 32'd3);
      wait_period(base + 500);
      expect_reg(CMP_STATUS, 32'h1, 32'h0, "no analysis while CMP_CONFIG is restored");
      write_reg(CMP_CONFIG, LOAD_SHIFT_RESET);
    end
    wait_period(base + case_periods[0]);
    wait_reports(300.0, first);
    check_counters(bursts, bursts, 0, 0, 0, bursts, first);
    expect_reg(CMP_STATUS, 32'h4, {29'd0, last_fit_failed, 2'd0}, {first, " CMP_STATUS fit failed"});

    if (second != "") play_later_case(second, 8'h80, bursts);
    if (third != "") play_later_case(third, 8'h40, bursts);
    check_idle(first);
  endtask

  // trace CMP_STATUS through one analysis
  task automatic trace_steps();
    logic [31:0] status;
    bit seen [16];
    int last_step;
    int buffer;
    string steps;
    /*verilator unroll_disable*/
    for (int s = 0; s < 16; s++) seen[s] = 1'b0;
    do read_reg(CMP_STATUS, status); while (!status[0]);
    last_step = 0;
    buffer = int'(status[1]);
    steps = "";
    while (status[0]) begin
      if (int'(status[7:4]) < last_step || status[7:4] == 0 || status[7:4] > 8)
        fail($sformatf("CMP_STATUS step %0d after step %0d", status[7:4], last_step));
      if (int'(status[1]) != buffer) fail("CMP_STATUS buffer changed during an analysis");
      if (int'(status[7:4]) != last_step) steps = {steps, $sformatf(" %0d", status[7:4])};
      last_step = int'(status[7:4]);
      seen[status[7:4]] = 1'b1;
      read_reg(CMP_STATUS, status);
    end
    if (!(seen[1] && seen[3] && seen[4] && seen[5] && seen[7]))
      fail($sformatf("CMP_STATUS steps seen:%s, 1, 3, 4, 5 and 7 expected", steps));
    note($sformatf("workload: CMP_STATUS steps seen:%s", steps));
  endtask

  task automatic test_workload();
    int base;
    int bursts;
    logic [31:0] value;
    bring_up();
    load_case("workload", 0);
    if (case_bursts[0] == 0) return;
    load_preamble(0);
    start_capture();

    // stream the case twice, the second time under other tags
    base = period + 2;
    play_case(0, base, 2);
    name_case_bursts(0, base, 0);
    name_case_bursts(0, base + case_periods[0], 8'h80);
    bursts = 2 * case_bursts[0];
    note($sformatf("workload: %0d bursts over %0d symbol periods", bursts, 2 * case_periods[0]));
    trace_steps();
    wait_period(base + case_periods[0]);
    note("workload: first pass streamed");
    wait_period(base + 2 * case_periods[0]);
    note("workload: second pass streamed");
    wait_reports(300.0, "workload");

    read_reg(CMP_CYCLES, value);
    if (int'(value[15:0]) != last_cycles)
      fail($sformatf("CMP_CYCLES reads %0d, the last report %0d", value[15:0], last_cycles));
    check_counters(bursts, bursts, 0, 0, 0, bursts, "workload");
    check_idle("workload");
    if (figure_cycles > 0) $display("FIGURE cycles %0d", figure_cycles);
    else fail("no report of a 512-symbol burst with a 128-symbol preamble");
    $display("FIGURE lanes %0d", lanes);
  endtask

  task automatic test_descriptors();
    int base;
    int offer;
    int waiting;
    logic [63:0] fields;
    logic [31:0] status;

    bring_up();
    load_case("modulations", 0);
    if (case_bursts[0] == 0) return;
    load_preamble(0);
    start_capture();
    base = period + 2;
    play_case(0, base, 1);

    // name bursts 0, 2 and 4 with reserved bits set, leave burst 1 unnamed
    /*verilator unroll_disable*/
    for (int i = 0; i < 6; i += 2) begin
      fields = case_fields(0, i);
      fields[31] = 1'b1;
      fields[63:62] = 2'b11;
      offer = (i == 0) ? base + case_offer(0, i) : (i == 2) ? base + case_flag(0, i) - 20 : base + 1001;
      void'(add_descriptor(offer, base + case_flag(0, i), fields, -1));
      expect_case_report(0, i, int'(fields[23:16]), REQUIRED);
    end

    // offer one descriptor too late for the pre-roll
    add_retired(base + case_flag(0, 3) - 10, base + case_flag(0, 3), case_fields(0, 3), BUSY,
                "taken at S - 10");

    // offer one descriptor after its window
    add_retired(base + case_flag(0, 5) + 12, base + case_flag(0, 5), case_fields(0, 5), NO_SHOW,
                "taken at S + 12");

    // Space the no-shows and bad fields so that the reader keeps up and some
    // arrive while a burst is analyzed.
    add_retired(base + 260, base + 400, make_descriptor(110, 0, 0, 0, 0, 32, 0), BAD_FIELD, "length 0");
    add_retired(base + 270, base + 321, make_descriptor(100, 4, 1, 2, 100, 40, 10), NO_SHOW, "idle channel");
    add_retired(base + 380, base + 400, make_descriptor(111, 1, 1, 1, 513, 48, 0), BAD_FIELD, "length 513");
    add_retired(base + 460, base + 500, make_descriptor(112, 2, 0, 2, 1023, 48, 0), BAD_FIELD, "length 1023");
    add_retired(base + 530, base + 600, make_descriptor(113, 3, 1, 3, 160, 31, 0), BAD_FIELD, "preamble 31");
    add_retired(base + 540, base + 591, make_descriptor(101, 1, 0, 0, 160, 48, 468), NO_SHOW, "between bursts");
    add_retired(base + 610, base + 681, make_descriptor(102, 5, 0, 2, 160, 48, 766), NO_SHOW,
                "beside a burst on another channel");
    add_retired(base + 620, base + 700, make_descriptor(103, 6, 0, 4, 512, 48, 2000), NO_SHOW,
                "offset plus preamble 2048");
    add_retired(base + 700, base + 800, make_descriptor(104, 7, 1, 5, 32, 32, 0), NO_SHOW, "32-symbol burst");

    // queue a younger entry that matches the flag of burst 2 as well
    add_retired(base + case_flag(0, 2) - 19, base + case_flag(0, 2) + 4, make_descriptor(105, 3, 0, 2, 160, 48, 766),
                NO_SHOW, "younger entry on the channel of burst 2");
    add_retired(base + 850, base + 900, make_descriptor(114, 4, 0, 4, 64, 65, 0), BAD_FIELD,
                "preamble over the length");
    add_retired(base + 920, base + 1000, make_descriptor(115, 5, 1, 5, 160, 49, 2000), BAD_FIELD,
                "offset plus preamble 2049");
    add_retired(base + 1650, base + 1700, make_descriptor(116, 6, 0, 6, 160, 48, 0), BAD_FIELD, "modulation 6");
    add_retired(base + 1720, base + 1800, make_descriptor(117, 7, 1, 7, 160, 48, 0), BAD_FIELD, "modulation 7");

    // Fill the queue with four no-shows. The descriptor of burst 4 waits for
    // an entry and then sits behind an older entry of its channel that expires.
    /*verilator unroll_disable*/
    for (int q = 0; q < 4; q++)
      add_retired(base + 1000, base + 1100 + q, make_descriptor(120 + q, (q == 2) ? 2 : 4 + q, q % 2, q, 100, 40,
                                                                 100 * q), NO_SHOW, "fills the queue");

    waiting = find_descriptor(int'(case_fields(0, 4)[23:16]));
    wait (desc_sent == waiting);
    if (period > base + 1090) fail("descriptors: queue filled too late for the check");
    desc_ready_banned = 1'b1;
    note("descriptors: queue holds four entries");
    read_reg(CAP_STATUS, status);
    if (status[6:4] != 3'd4) fail($sformatf("CAP_STATUS gives %0d queue entries, 4 expected", status[6:4]));
    wait_period(base + 1105);
    desc_ready_banned = 1'b0;
    wait_period(base + 1115);
    if (desc_taken[waiting] < 0) fail("fifth descriptor not taken after the first no-show");

    wait_period(base + case_periods[0]);
    wait_reports(300.0, "descriptors");
    check_counters(23, 3, 1, 11, 8, 23, "descriptors");
    check_idle("descriptors");

    // clear the time under a waiting entry
    // The start lies 32,760 symbols ahead, so once desc_time_sync clears the
    // counter it lies more than 8 symbols behind, and the entry must retire as
    // a no-show before its pre-roll opens.
    offer = period + 2;
    add_retired(offer, offer + 32760, make_descriptor(118, 3, 1, 2, 160, 48, 0), NO_SHOW,
                "waiting at a desc_time_sync");
    waiting = find_descriptor(118);
    wait (desc_taken[waiting] >= 0);
    wait_period(period + 4);
    read_reg(CAP_STATUS, status);
    if (status[6:4] != 3'd1) fail($sformatf("CAP_STATUS gives %0d queue entries before the time sync, 1 expected",
                                            status[6:4]));
    sync_request = 1'b1;
    while (sync_request) @(posedge clk_cap);
    note($sformatf("descriptors: time cleared in symbol period %0d with one entry waiting", sync_period));
    wait_reports(100.0, "descriptors after the time sync");
    check_counters(24, 3, 1, 12, 8, 24, "descriptors after the time sync");
    check_idle("descriptors after the time sync");
  endtask

  task automatic test_busy();
    int base;
    logic [63:0] fields;

    bring_up();
    load_case("modulations", 0);
    if (case_bursts[0] == 0) return;
    load_preamble(0);
    start_capture();
    base = period + 2;

    // move burst 1 into the correlation of burst 0
    play_channel(1, 0, base, 40, 280);
    play_channel(2, 0, base - 280, 340, 580);
    play_channel(3, 0, base, 640, 880);
    name_burst(0, 0, base, 0, -1, ANALYZED, -1, "");
    name_burst(0, 1, base - 280, 0, -1, BUSY, -1, "flag while the correlator works");

    // send a third burst while both buffers write
    name_burst(0, 2, base, 0, -1, ANALYZED, -1, "");
    name_burst(0, 3, base - 240, 0, -1, ANALYZED, -1, "");
    name_burst(0, 4, base - 480, 0, -1, BUSY, -1, "no free buffer at the pre-roll");

    // free a buffer by a no-show after the pre-roll opened
    add_retired(base + 1000, base + 1070, make_descriptor(100, 4, 0, 0, 100, 40, 0), NO_SHOW,
                "holds a buffer until S + 8");
    fields = case_fields(0, 5);
    add_retired(base + 1010, base + 1076, fields, BUSY, "buffer freed after the pre-roll");

    // finish with a normal burst
    name_burst(0, 0, base + 1220, 8'h80, -1, ANALYZED, -1, "after the busy bursts");

    wait_period(base + 300);
    play_channel(1, 0, base - 240, 940, 1180);
    wait_period(base + 320);
    play_channel(2, 0, base - 480, 1240, 1480);
    wait_period(base + 900);
    play_channel(3, 0, base - 498, 1540, 1780);
    wait_period(base + 1000);
    play_channel(1, 0, base + 1220, 40, 280);
    wait_period(base + 1520);
    wait_reports(300.0, "busy");
    check_counters(8, 4, 3, 1, 0, 8, "busy");
    check_idle("busy");
  endtask

  task automatic test_reset_alone();
    int base;
    int ready;
    int banned_offers;
    int index;
    int syncs;
    logic [31:0] value;
    logic [31:0] status;

    bring_up();
    load_case("workload", 0);
    load_case("modulations", 1);
    if (case_bursts[0] == 0 || case_bursts[1] == 0) return;
    load_preamble_merged(0, 1);
    start_capture();
    base = period + 2;

    // plan bursts for each reset
    play_channel(2, 0, base, 40, 595);
    play_channel(1, 1, base + 620, 40, 280);
    play_channel(6, 0, base, 1080, 1650);
    play_channel(3, 1, base + 1320, 640, 880);
    play_channel(5, 1, base + 620, 1240, 1480);
    channel_source[5] = 2;
    name_burst(0, 0, base, 0, -1, ANALYZED, -1, "");
    name_burst(1, 0, base + 620, 8'h40, -1, ANALYZED, -1, "waits across the compute reset");
    name_burst(0, 2, base, 0, -1, ANALYZED, -1, "analyzed across the capture reset");
    name_burst(1, 1, base + 1320, 0, -1, LOST, -1, "captured at the capture reset");
    name_burst(1, 2, base + 1320, 8'h40, base + 1720, LOST, -1, "queued at the capture reset");
    name_burst(1, 3, base + 870, 0, base + 1766, ANALYZED, -1, "offered before desc_time_sync");
    index = find_descriptor(54);
    desc_base[index] = base + 1800;
    name_burst(1, 4, base + 620, 0, base + 1801, BUSY, 5, "no buffer, one held across the capture reset");

    // reset compute while a filled buffer waits
    wait_period(base + 890);
    read_reg(CMP_STATUS, status);
    if (!status[0]) fail("compute reset: no analysis in progress before the reset");
    read_reg(CAP_STATUS, status);
    if (!((status[10] && status[13] && !status[14]) || (status[14] && status[9] && !status[10])))
      fail($sformatf("compute reset: CAP_STATUS 0x%04h shows no held and waiting buffer", status[15:0]));
    expect_words(3, UNEXPECTED, "abandoned by the compute reset");
    note("compute reset with an analysis running and a full buffer waiting");
    at_hclk();
    fork
      pulse_resets(1'b1, 1'b0, 1'b0, RESET_NS);
      begin
        repeat (2) at_hclk();
        expect_error(1'b0, CMP_STATUS, 3'd2, 2, "compute in reset");
        expect_error(1'b1, CMP_CONFIG, 3'd2, 2, "compute in reset");
        expect_error(1'b0, REPORT_WINDOW, 3'd2, 2, "compute in reset");
        expect_reg(HOST_STATUS, 32'h3, 32'h2, "compute in reset");
        expect_reg(SLOT_READY, 32'hF, 32'h0, "compute in reset");
      end
    join
    expect_error(1'b0, CMP_CONFIG, 3'd2, 2, "first access after the compute reset");
    wait_alive(2'b01, "after the compute reset");
    expect_reg(CMP_CONFIG, 32'hF, LOAD_SHIFT_RESET, "after the compute reset");
    expect_reg(CMP_REPORTS, 32'hFFFF_FFFF, 32'h0, "after the compute reset");

    // reset the host while a report is ready
    reader_on = 1'b0;
    while (reader_active) @(posedge hclk);
    ready = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 200 && ready == 0; i++) begin
      repeat (50) at_hclk();
      read_reg(SLOT_READY, value);
      ready = int'(value[3:0]);
    end
    if (ready == 0) fail("host reset: no report became ready");
    if (irq !== 1'b1) fail("irq low with a report ready");
    note($sformatf("host reset with SLOT_READY 0x%0h", ready));
    at_hclk();
    pulse_resets(1'b0, 1'b0, 1'b1, RESET_NS);
    expect_reg(HOST_ID, 32'hFFFF_FFFF, ID_VALUE, "first access after the host reset");
    expect_reg(IRQ_ENABLE, 32'h1, 32'h0, "after the host reset");
    repeat (4) at_hclk();
    read_reg(SLOT_READY, value);
    if (int'(value[3:0]) != ready) fail($sformatf("after the host reset SLOT_READY 0x%0h, before 0x%0h", value[3:0], ready));
    if (last_irq !== 1'b0) fail("irq high after the host reset cleared IRQ_ENABLE");
    write_reg(IRQ_ENABLE, 32'd1);
    irq_enabled = 1'b1;
    @(negedge hclk);
    if (irq !== 1'b1) fail("irq low after IRQ_ENABLE was set with a report ready");
    reader_on = 1'b1;

    // reset capture during analysis, capture and queueing
    while (period < base + 1000 || tag_state[3 ^ 8'h40] == REQUIRED) @(posedge clk_cap);
    play_channel(2, 1, base + 1320, 340, 560);
    play_channel(1, 1, base + 870, 940, 1180);
    wait_period(base + 1760);
    read_reg(CAP_STATUS, status);
    if (status[6:4] != 3'd1 || !(status[8] || status[12]))
      fail($sformatf("capture reset: CAP_STATUS 0x%04h shows no capture and one queued entry", status[15:0]));
    read_reg(CMP_STATUS, status);
    if (!status[0]) fail("capture reset: no analysis in progress before the reset");
    note("capture reset with a burst analyzed, one captured and one queued");
    sync_at = base + 1800;
    at_hclk();
    fork
      pulse_resets(1'b0, 1'b1, 1'b0, RESET_NS);
      begin
        repeat (2) at_hclk();
        expect_error(1'b0, CAP_CTRL, 3'd2, 2, "capture in reset");
        expect_error(1'b1, PREAMBLE_WINDOW + 12'h3FC, 3'd2, 2, "capture in reset");
        expect_error(1'b0, PREAMBLE_WINDOW, 3'd2, 2, "capture in reset");
        expect_reg(HOST_STATUS, 32'h3, 32'h1, "capture in reset");
      end
    join
    expect_error(1'b0, CAP_CTRL, 3'd2, 2, "first access after the capture reset");
    wait_alive(2'b10, "after the capture reset");
    expect_reg(CAP_CTRL, 32'hFFFF_FFFF, 32'h0, "after the capture reset");
    expect_reg(CAP_STATUS, 32'hFFFF_BBFF, 32'h0, "after the capture reset");
    /*verilator unroll_disable*/
    for (int a = 0; a < 5; a++) expect_reg(CAP_ACCEPTED + 12'(4 * a), 32'hFFFF_FFFF, 32'h0, "after the capture reset");
    expect_reg(PREAMBLE_WINDOW + 12'h3FC, 32'hFFFF_FFFF, {16'd0, store_image[255]}, "store word written in reset");

    // hold a descriptor against desc_ready until the sync
    write_reg(CAP_CTRL, 32'd1);
    syncs = sync_count;
    desc_ready_banned = 1'b1;
    banned_offers = 0;
    while (sync_count == syncs) begin
      @(posedge clk_cap);
      if (desc_valid) banned_offers++;
    end
    desc_ready_banned = 1'b0;
    if (banned_offers < 100) fail($sformatf("desc_ready check ran with a descriptor offered for %0d cycles only", banned_offers));
    repeat (8) @(posedge clk_cap);
    if (desc_taken[index] < 0) fail("descriptor not taken within eight cycles of desc_time_sync");
    note($sformatf("desc_ready low for %0d offered cycles until desc_time_sync", banned_offers));

    wait_period(base + 2200);
    wait_reports(300.0, "reset alone");
    check_counters(2, 1, 1, 0, 0, 4, "after the resets");
    check_idle("reset alone");
    if (bus_checked_reset == 0) fail("bus_out not compared during a capture reset");
    if (cap_reset_checked == 0 || host_reset_checked == 0) fail("ready ports not checked during a reset");

    // fill both buffers while compute is in reset
    // After a compute reset the compute side takes buffer 0 first, so the
    // burst in buffer 0 must get sequence number 0.
    base = period + 2;
    play_channel(1, 1, base, 40, 280);
    play_channel(3, 1, base - 560, 640, 880);
    name_burst(1, 0, base, 8'h80, -1, ANALYZED, -1, "full at the end of a compute reset");
    name_burst(1, 2, base - 560, 8'h80, -1, ANALYZED, -1, "full at the end of a compute reset");
    wait_period(base + 20);
    at_hclk();
    rst_cmp_n = 1'b0;
    compute_reset_seen();
    wait_period(base + 90);
    read_reg(CAP_STATUS, status);
    if (status[8] == status[12]) begin
      fail($sformatf("compute held in reset: CAP_STATUS 0x%04h shows no single capture", status[15:0]));
    end else begin
      tag_sequence[3 ^ 8'h80] = status[8] ? 0 : 1;
      tag_sequence[8'h25 ^ 8'h80] = status[8] ? 1 : 0;
      note($sformatf("compute held in reset: burst 0 of case modulations captured into buffer %0d",
                     status[8] ? 0 : 1));
    end
    do begin
      repeat (100) at_hclk();
      read_reg(CAP_STATUS, status);
    end while (!(status[9] && status[13]) && period < base + 500);
    if (!(status[9] && status[13]) || status[10] || status[14])
      fail($sformatf("compute held in reset: CAP_STATUS 0x%04h shows no two full buffers", status[15:0]));
    note("compute reset released with both buffers full");
    at_hclk();
    rst_cmp_n = 1'b1;
    wait_alive(2'b01, "after the long compute reset");
    wait_reports(300.0, "both buffers full at a compute reset");
    check_counters(4, 3, 1, 0, 0, 2, "after both buffers");
    check_idle("both buffers full at a compute reset");
  endtask

  task automatic random_host_traffic(input real duration_ns);
    logic [11:0] address;
    logic [31:0] rdata;
    logic [2:0] size;
    bit error;
    bit aborted;
    bit write;
    int waits;
    int pick;
    real stop;
    stop = $realtime + duration_ns;
    while ($realtime < stop) begin
      pick = int'($urandom % 12);
      case (pick)
        0: address = 12'h000 + 12'(4 * ($urandom % 8));
        1: address = 12'h100 + 12'(4 * ($urandom % 8));
        2: address = 12'h200 + 12'(4 * ($urandom % 12));
        3: address = 12'h400 + 12'(4 * ($urandom % 256));
        4: address = 12'h800 + 12'(4 * ($urandom % 256));
        5: address = 12'(($urandom % 4096) & ~1);
        6: address = SLOT_RELEASE;
        default: address = CAP_CTRL;
      endcase
      write = 1'($urandom);
      size = ($urandom % 10 == 0) ? 3'($urandom) : 3'd2;
      if (address == CAP_CTRL) begin
        write = 1'b1;
        ahb_transfer(write, address, 32'($urandom % 8 != 0), size, rdata, error, waits, aborted);
      end else begin
        ahb_transfer(write, address, $urandom, size, rdata, error, waits, aborted);
      end
      repeat ($urandom % 6) @(posedge hclk);
    end
  endtask

  task automatic test_reset_together();
    int base;
    real duration;
    bring_up();
    load_case("modulations", 0);
    if (case_bursts[0] == 0) return;

    /*verilator unroll_disable*/
    for (int round = 0; round < 2; round++) begin
      // run random traffic on every interface
      reader_checking = 1'b0;
      reader_on = 1'b1;
      desc_enable = 1'b0;
      random_traffic = 1'b1;
      write_reg(IRQ_ENABLE, 32'd1);
      irq_enabled = 1'b1;
      write_reg(CAP_CTRL, 32'd1);
      sync_request = 1'b1;
      duration = 20000.0 + $itor($urandom % 50000);
      note($sformatf("round %0d: random traffic for %0.1f us", round, duration / 1000.0));
      random_host_traffic(duration);
      #($itor($urandom % 20000) / 1000.0);

      // assert all resets at once
      note($sformatf("round %0d: all resets together", round));
      rst_cmp_n = 1'b0;
      rst_cap_n = 1'b0;
      hresetn = 1'b0;
      compute_reset_seen();
      irq_enabled = 1'b0;
      random_traffic = 1'b0;
      desc_total = 0;
      desc_sent = 0;
      /*verilator unroll_disable*/
      for (int t = 0; t < 256; t++) tag_state[t] = UNEXPECTED;
      #(RESET_NS);
      rst_cmp_n = 1'b1;
      rst_cap_n = 1'b1;
      hresetn = 1'b1;
      reader_checking = 1'b1;
      check_reset_values("after all resets");

      // analyze two bursts exactly
      load_preamble(0);
      start_capture();
      base = period + 2;
      /*verilator unroll_disable*/
      for (int c = 0; c < 8; c++) channel_slot[c] = -1;
      play_channel(1, 0, base, 40, 280);
      play_channel(2, 0, base, 340, 580);
      name_burst(0, 0, base, 8'(round << 7), -1, ANALYZED, -1, "");
      name_burst(0, 1, base, 8'(round << 7), -1, ANALYZED, -1, "");
      wait_period(base + 600);
      wait_reports(300.0, $sformatf("round %0d", round));
      check_counters(2, 2, 0, 0, 0, 2, $sformatf("round %0d", round));
      check_idle($sformatf("round %0d", round));
    end
  endtask

  // step one far reset over one bridged access
  task automatic sweep_far_reset(input bit compute, input bit write, input logic [11:0] address,
                                 input logic [31:0] previous, input logic [31:0] value,
                                 input logic [31:0] reset_value, input bit keeps, input logic [31:0] mask,
                                 input int steps, input real step_ns, input string what);
    logic [31:0] rdata;
    logic [31:0] after;
    bit error;
    bit aborted;
    int waits;
    int first_okay;
    first_okay = -1;
    /*verilator unroll_disable*/
    for (int step = 0; step < steps; step++) begin
      write_reg(address, previous);
      at_hclk();
      fork
        ahb_transfer(write, address, value, 3'd2, rdata, error, waits, aborted);
        begin
          #($itor(step) * step_ns + 0.3);
          pulse_resets(compute, !compute, 1'b0, RESET_NS);
        end
      join
      if (aborted) fail($sformatf("%s step %0d: no response", what, step));
      if (!error && !write && (rdata & mask) !== (previous & mask))
        fail($sformatf("%s step %0d: read 0x%08h, 0x%08h held before the reset", what, step, rdata, previous));
      if (!error && first_okay < 0) first_okay = step;
      if (error && first_okay >= 0)
        fail($sformatf("%s step %0d: ERROR after an OKAY at step %0d", what, step, first_okay));

      // check the next accesses for replayed or shifted transfers
      wait_alive(compute ? 2'b01 : 2'b10, what);
      read_reg(address, after);
      if (!keeps) begin
        if ((after & mask) !== (reset_value & mask))
          fail($sformatf("%s step %0d: 0x%08h after the reset, reset value 0x%08h", what, step, after, reset_value));
      end else if (write && error) begin
        if ((after & mask) !== (previous & mask) && (after & mask) !== (value & mask))
          fail($sformatf("%s step %0d: 0x%08h after the reset, neither old nor new", what, step, after));
      end else if ((after & mask) !== ((write ? value : previous) & mask)) begin
        fail($sformatf("%s step %0d: 0x%08h after the reset, expected 0x%08h", what, step, after, write ? value : previous));
      end
      write_reg(address, previous ^ mask);
      expect_reg(address, mask, previous ^ mask, what);
      if (compute) expect_reg(CMP_STATUS, 32'h0000_7000, 32'(lanes << 12), what);
      else expect_reg(CAP_ACCEPTED, 32'hFFFF_FFFF, 32'h0, what);
    end
    if (first_okay <= 0) fail($sformatf("%s: the sweep did not start inside the access", what));
    note($sformatf("%s: %0d steps of %0.3f ns, error responses up to step %0d, OKAY from it", what, steps,
                   step_ns, first_okay - 1));
  endtask

  task automatic sweep_host_reset(input bit write, input logic [11:0] address, input logic [31:0] previous,
                                  input logic [31:0] value, input logic [31:0] mask, input int steps,
                                  input string what);
    logic [31:0] rdata;
    logic [31:0] after;
    bit error;
    bit aborted;
    int waits;
    int completed;
    completed = 0;
    /*verilator unroll_disable*/
    for (int step = 0; step < steps; step++) begin
      write_reg(address, previous);
      at_hclk();
      fork
        ahb_transfer(write, address, value, 3'd2, rdata, error, waits, aborted);
        begin
          #($itor(step) * HCLK_PERIOD_NS);
          pulse_resets(1'b0, 1'b0, 1'b1, RESET_NS);
        end
      join
      if (!aborted) begin
        completed++;
        if (error) fail($sformatf("%s step %0d: ERROR", what, step));
        if (!write && (rdata & mask) !== (previous & mask))
          fail($sformatf("%s step %0d: read 0x%08h, expected 0x%08h", what, step, rdata, previous));
      end

      // access in the first cycle after the reset, then check for shifted data
      expect_reg(HOST_ID, 32'hFFFF_FFFF, ID_VALUE, {what, ", first access after the host reset"});
      read_reg(address, after);
      if (write && (after & mask) !== (previous & mask) && (after & mask) !== (value & mask))
        fail($sformatf("%s step %0d: 0x%08h after the reset, neither old nor new", what, step, after));
      if (!write && (after & mask) !== (previous & mask))
        fail($sformatf("%s step %0d: 0x%08h after the reset, expected 0x%08h", what, step, after, previous));
      write_reg(address, previous ^ mask);
      expect_reg(address, mask, previous ^ mask, what);
      expect_reg(CMP_STATUS, 32'h0000_7000, 32'(lanes << 12), what);
      expect_reg(HOST_STATUS, 32'h3, 32'h3, what);
    end
    if (completed == steps) fail($sformatf("%s: no step met the access", what));
    note($sformatf("%s: %0d steps, %0d accesses completed before the reset", what, steps, completed));
  endtask

  task automatic test_reset_bridge();
    real cap_step;
    bring_up();
    cap_step = CAP_PERIOD_NS;
    sweep_far_reset(1'b1, 1'b1, CMP_CONFIG, 32'd5, 32'd9, LOAD_SHIFT_RESET, 1'b0, 32'hF, 30, cmp_period_ns,
                    "compute reset over a register write");
    sweep_far_reset(1'b1, 1'b0, CMP_CONFIG, 32'd5, 32'd9, LOAD_SHIFT_RESET, 1'b0, 32'hF, 30, cmp_period_ns,
                    "compute reset over a register read");
    sweep_far_reset(1'b0, 1'b1, CAP_CTRL, 32'd0, 32'd1, 32'd0, 1'b0, 32'h1, 22, cap_step,
                    "capture reset over a register write");
    sweep_far_reset(1'b0, 1'b0, CAP_CTRL, 32'd1, 32'd0, 32'd0, 1'b0, 32'h1, 22, cap_step,
                    "capture reset over a register read");
    sweep_far_reset(1'b0, 1'b1, PREAMBLE_WINDOW + 12'h190, 32'h1234, 32'hBEEF, 32'd0, 1'b1, 32'hFFFF, 22,
                    cap_step, "capture reset over a store write");
    sweep_far_reset(1'b0, 1'b0, PREAMBLE_WINDOW + 12'h190, 32'h5A5A, 32'h0, 32'd0, 1'b1, 32'hFFFF, 22,
                    cap_step, "capture reset over a store read");
    sweep_host_reset(1'b1, CMP_CONFIG, 32'd5, 32'd9, 32'hF, 14, "host reset over a compute write");
    sweep_host_reset(1'b0, CMP_CONFIG, 32'd6, 32'd0, 32'hF, 14, "host reset over a compute read");
    sweep_host_reset(1'b1, CAP_CTRL, 32'd0, 32'd1, 32'h1, 14, "host reset over a capture write");
    sweep_host_reset(1'b0, CAP_CTRL, 32'd1, 32'd0, 32'h1, 14, "host reset over a capture read");
    sweep_host_reset(1'b1, PREAMBLE_WINDOW + 12'h044, 32'h0F0F, 32'hF0F0, 32'hFFFF, 14,
                     "host reset over a store write");
    sweep_host_reset(1'b0, PREAMBLE_WINDOW + 12'h044, 32'h3C3C, 32'h0, 32'hFFFF, 14,
                     "host reset over a store read");
    window_read_resets();
  endtask

  // host reset over a report window read

  logic [31:0] retired_header [32];
  int          retired_count = 0;

  // offer one descriptor of length 0 and keep the header of its report
  task automatic offer_length_zero();
    logic [63:0] fields;
    fields = make_descriptor(224 + retired_count, retired_count % 8, retired_count % 2, retired_count % 6, 0, 32, 0);
    void'(add_descriptor(period + 1, 1000000, fields, -1));
    retired_header[retired_count] = {8'(retired_count), fields[23:16], 5'd0, fields[26:24], 1'b0, fields[27],
                                     fields[30:28], 3'(BAD_FIELD)};
    retired_count++;
  endtask

  // wait until all four slots are ready and the newest retirement waits
  task automatic wait_slots_full(input string what);
    logic [31:0] value;
    int tries;
    tries = 0;
    do begin
      repeat (10) at_hclk();
      read_reg(CAP_BAD_FIELD, value);
      tries++;
    end while (value != 32'(retired_count) && tries < 100);
    if (value != 32'(retired_count))
      fail($sformatf("%s: CAP_BAD_FIELD stays %0d, %0d descriptors offered", what, value, retired_count));
    expect_reg(SLOT_READY, 32'hF, 32'hF, {what, ", case not set up: a slot is free"});
    expect_reg(CMP_REPORTS, 32'hFFFF_FFFF, 32'(retired_count - 1), {what, ", case not set up: no retirement waits"});
    expect_reg(CAP_STATUS, 32'h4, 32'h4, {what, ", case not set up: no retirement request"});
  endtask

  // phase of clk_cmp at each rising hclk edge
  longint cmp_edge_ps  = 0;
  longint cmp_phase_ps = 0;

  always @(posedge clk_cmp) cmp_edge_ps = now_ps();
  always @(posedge hclk) cmp_phase_ps = now_ps() - cmp_edge_ps;

  // Wait for an hclk edge where clk_cmp has the given phase within 150 ps,
  // so that a pass repeats the crossings of an earlier one. At the rated
  // periods such an edge comes every ten hclk cycles, 8 ps later each time.
  task automatic align_cmp_phase(input longint phase_ps, input string what);
    int edges;
    edges = 0;
    do begin
      at_hclk();
      edges++;
    end while ((cmp_phase_ps > phase_ps + 150 || cmp_phase_ps < phase_ps - 150) && edges < 4000);
    if (edges >= 4000) fail($sformatf("%s: no hclk edge with clk_cmp %0d ps before it", what, phase_ps));
  endtask

  // Two idle cycles between the release and the read let the writer start
  // the waiting retirement just before the read reaches compute. With one or
  // none the read can reach compute first and is served at once. With four
  // or more the far half can answer before the first request that the
  // bridge raises after a reset 90 ns into the read.
  localparam int READ_GAP = 2;

  // release the slot that the writer fills next, then read word 1 of the next slot
  task automatic release_and_read(input real offset_ns, inout longint phase_ps, input string what,
                                  output logic [31:0] rdata, output bit error, output bit aborted,
                                  output int waits);
    int slot;
    logic [11:0] address;
    slot = (retired_count - 1) % 4;
    address = REPORT_WINDOW + 12'(256 * ((slot + 1) % 4) + 4);
    wait_slots_full(what);

    // start at the phase of the first pass
    if (phase_ps < 0) begin
      at_hclk();
      phase_ps = cmp_phase_ps;
    end else begin
      align_cmp_phase(phase_ps, what);
    end

    // release the slot and wait out the gap
    ahb_transfer(1'b1, SLOT_RELEASE, 32'(1 << slot), 3'd2, rdata, error, waits, aborted);
    if (error || aborted) fail($sformatf("%s: release of slot %0d not taken", what, slot));
    repeat (READ_GAP) at_hclk();

    // read, with the host reset unless the offset is negative
    fork
      ahb_transfer(1'b0, address, '0, 3'd2, rdata, error, waits, aborted);
      if (offset_ns >= 0.0) begin
        at_hclk();
        #(offset_ns);
        pulse_resets(1'b0, 1'b0, 1'b1, RESET_NS);
      end
    join
  endtask

  // The far half must still wait for the report buffer when the host half
  // raises its first request after the reset, on the fourth hclk edge after
  // the first one that follows the end of the reset. The far half's answer
  // reaches the host three to four edges before the data phase ends, so the
  // read alone must end nine or more edges after that first edge.
  function automatic int waits_needed(input real offset_ns);
    return int'($ceil((1.0 + offset_ns + RESET_NS) / HCLK_PERIOD_NS)) + 8;
  endfunction

  task automatic host_reset_over_window_read(input real offset_ns, input bit write_config);
    logic [31:0] rdata;
    logic [31:0] value;
    bit error;
    bit aborted;
    int waits;
    longint phase_ps;
    string what;

    if (write_config) what = $sformatf("host reset %0.0f ns into a window read, then CMP_CONFIG written", offset_ns);
    else what = $sformatf("host reset %0.0f ns into a window read, then CMP_STATUS read", offset_ns);
    write_reg(CMP_CONFIG, 32'd2);

    // time the read alone
    phase_ps = -1;
    release_and_read(-1.0, phase_ps, {what, ", read alone"}, rdata, error, aborted, waits);
    if (aborted)
      fail($sformatf("%s, read alone: no response", what));
    else if (error || rdata !== 32'h0)
      fail($sformatf("%s, read alone: %0s 0x%08h, expected OKAY 0x00000000", what, error ? "ERROR" : "OKAY", rdata));
    else if (waits < waits_needed(offset_ns))
      fail($sformatf("%s, case not set up: the read alone ends after %0d wait states, %0d needed", what, waits,
                     waits_needed(offset_ns)));
    else
      note($sformatf("%s: read alone after %0d wait states, %0d needed", what, waits, waits_needed(offset_ns)));
    offer_length_zero();

    // repeat it with the host reset
    release_and_read(offset_ns, phase_ps, what, rdata, error, aborted, waits);
    if (!aborted) fail($sformatf("%s, case not set up: the read ended before the reset", what));

    // access in the first cycle after the reset
    if (write_config) begin
      ahb_transfer(1'b1, CMP_CONFIG, 32'd3, 3'd2, rdata, error, waits, aborted);
      if (aborted) fail($sformatf("%s: the write got no response", what));
      else if (error) fail($sformatf("%s: the write got ERROR", what));
      read_reg(CMP_CONFIG, value);
      if (value[3:0] != 4'd3)
        fail($sformatf("%s: CMP_CONFIG reads back %0d after the write's %0d wait states, 3 written", what,
                       value[3:0], waits));
    end else begin
      ahb_transfer(1'b0, CMP_STATUS, '0, 3'd2, rdata, error, waits, aborted);
      if (aborted)
        fail($sformatf("%s: no response", what));
      else if (error)
        fail($sformatf("%s: ERROR response", what));
      else if ((rdata & 32'hFFFF_F000) != 32'(lanes << 12))
        fail($sformatf("%s: 0x%08h after %0d wait states, LANES %0d, expected LANES %0d", what, rdata, waits,
                       rdata[14:12], lanes));
    end
    note($sformatf("%s: access after the reset done, %0d wait states", what, waits));
    expect_reg(CMP_STATUS, 32'h0000_7000, 32'(lanes << 12), {what, ", next access"});
    offer_length_zero();
  endtask

  // Each case uses two retirements, one for the read alone and one for the
  // pass with the reset. The reports fill the slots in order, so slot k % 4
  // holds report k.
  task automatic window_read_resets();
    real offsets [3] = '{50.0, 70.0, 90.0};
    expect_reg(SLOT_READY, 32'hF, 32'h0, "host reset over window reads, start");
    expect_reg(CMP_REPORTS, 32'hFFFF_FFFF, 32'h0, "host reset over window reads, start");
    expect_reg(CAP_BAD_FIELD, 32'hFFFF_FFFF, 32'h0, "host reset over window reads, start");
    write_reg(CAP_CTRL, 32'd1);
    sync_request = 1'b1;
    while (sync_request) @(posedge clk_cap);
    desc_enable = 1'b1;
    repeat (5) offer_length_zero();
    note("host reset over window reads: five descriptors of length 0 offered");

    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) begin
      host_reset_over_window_read(offsets[i], 1'b0);
      host_reset_over_window_read(offsets[i], 1'b1);
    end

    // check the reports left in the slots
    wait_slots_full("host reset over window reads, end");
    /*verilator unroll_disable*/
    for (int k = retired_count - 5; k < retired_count - 1; k++)
      expect_reg(REPORT_WINDOW + 12'(256 * (k % 4)), 32'hFFFF_FFFF, retired_header[k],
                 $sformatf("report %0d word 0", k));
    write_reg(CMP_CONFIG, LOAD_SHIFT_RESET);
    note($sformatf("host reset over window reads: %0d reports written", retired_count - 1));
  endtask

  task automatic test_reset_window();
    bring_up();
    window_read_resets();
  endtask

  // wait for the edge that takes one stream word
  task automatic wait_sample(input int symbol, input int channel, output real edge_ns);
    forever begin
      @(posedge clk_cap);
      #1.5;
      if (period == symbol && phase == 2 * channel) break;
      if (period > symbol) begin
        fail($sformatf("sample of symbol %0d passed", symbol));
        break;
      end
    end
    @(posedge clk_cap);
    edge_ns = $realtime;
  endtask

  // send one fit-failed burst on channel 5, last sample at base + 135
  task automatic handoff_burst(input int base, input int tag, input int state);
    logic [63:0] fields;
    fields = case_fields(0, 0);
    fields[23:16] = tag[7:0];
    play_channel(5, 0, base, 40, 200);
    void'(add_descriptor(base + case_offer(0, 0), base + case_flag(0, 0), fields, -1));
    expect_case_report(0, 0, tag, state);
  endtask

  // The outcome of each step is read from CMP_STATUS after the reset: an
  // analysis in progress must end in an exact report, none means no report.
  task automatic sweep_handoff(input bit compute, input int steps, input real step_ns, input int first_tag,
                               input string what);
    int base;
    int tag;
    int present [64];
    int changes;
    real edge_ns;
    logic [31:0] status;
    /*verilator unroll_disable*/
    for (int i = 0; i < steps; i++) begin
      base = period - 50;
      tag = first_tag + i;
      handoff_burst(base, tag, OPTIONAL);
      wait_sample(base + case_flag(0, 0) + 55, 5, edge_ns);
      #($itor(i) * step_ns + 0.3);
      pulse_resets(compute, !compute, 1'b0, RESET_NS);
      wait_alive(compute ? 2'b01 : 2'b10, what);
      if (!compute) begin
        write_reg(CAP_CTRL, 32'd1);
        sync_request = 1'b1;
      end
      repeat (100) at_hclk();
      read_reg(CMP_STATUS, status);
      present[i] = status[0];
      tag_state[tag] = present[i] ? REQUIRED : UNEXPECTED;
      if (present[i]) wait_reports(100.0, $sformatf("%s step %0d", what, i));
    end
    changes = 0;
    /*verilator unroll_disable*/
    for (int i = 1; i < steps; i++) if (present[i] != present[i - 1]) changes++;
    if (changes != 1 || present[0] != (compute ? 1 : 0))
      fail($sformatf("%s: analysis after the reset by step %s", what, present_list(present, steps)));
    note($sformatf("%s: %0d steps of %0.3f ns, analysis after the reset by step %s", what, steps, step_ns,
                   present_list(present, steps)));
  endtask

  // The release is found from CAP_STATUS first, then the capture reset is
  // stepped across it. Compute is not reset, so every report must arrive.
  task automatic sweep_release(input int steps, input int first_tag, input string what);
    int base;
    bit was_held;
    real edge_ns;
    real release_ns;
    real start_ns;
    logic [31:0] status;
    base = period - 50;
    handoff_burst(base, first_tag, REQUIRED);
    wait_sample(base + case_flag(0, 0) + 55, 5, edge_ns);
    release_ns = -1.0;
    was_held = 1'b0;
    while (release_ns < 0.0 && $realtime < edge_ns + 60000.0) begin
      read_reg(CAP_STATUS, status);
      if (status[10] || status[14]) was_held = 1'b1;
      else if (was_held) release_ns = $realtime - edge_ns;
    end
    if (release_ns < 0.0) begin
      fail($sformatf("%s: CAP_STATUS never showed the buffer returned", what));
      return;
    end
    wait_reports(100.0, what);
    start_ns = release_ns - 300.0;
    note($sformatf("%s: buffer seen free %0.1f ns after the last sample, steps from %0.1f ns", what, release_ns,
                   start_ns));
    for (int i = 0; i < steps; i++) begin
      base = period - 50;
      handoff_burst(base, first_tag + 1 + i, REQUIRED);
      wait_sample(base + case_flag(0, 0) + 55, 5, edge_ns);
      #(start_ns + $itor(i) * CAP_PERIOD_NS + 0.3);
      pulse_resets(1'b0, 1'b1, 1'b0, RESET_NS);
      wait_alive(2'b10, what);
      write_reg(CAP_CTRL, 32'd1);
      sync_request = 1'b1;
      wait_reports(100.0, $sformatf("%s step %0d", what, i));
    end
  endtask

  function automatic string present_list(input int present [64], input int steps);
    string text;
    text = "";
    /*verilator unroll_disable*/
    for (int i = 0; i < steps; i++) text = {text, present[i] ? "1" : "0"};
    return text;
  endfunction

  task automatic test_reset_handoff();
    bring_up();
    load_case("fitfail", 0);
    if (case_bursts[0] == 0) return;
    load_preamble(0);
    start_capture();
    sweep_handoff(1'b1, 16, cmp_period_ns, 10, "compute reset over the buffer handoff");
    sweep_handoff(1'b0, 12, CAP_PERIOD_NS, 40, "capture reset over the buffer handoff");
    check_idle("handoff");
  endtask

  task automatic test_reset_release();
    bring_up();
    load_case("fitfail", 0);
    if (case_bursts[0] == 0) return;
    load_preamble(0);
    start_capture();
    sweep_release(28, 70, "capture reset over the buffer release");
    check_idle("release");
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] rdata;
    logic [11:0] unused [6];
    logic [11:0] unmapped [4];
    logic [11:0] targets [7];
    int slot;
    bit done;
    int index;

    bring_up();
    check_reset_values("after reset");

    // write the read-only registers
    write_reg(HOST_ID, 32'h0);
    write_reg(HOST_STATUS, 32'h0);
    write_reg(SLOT_READY, 32'hF);
    write_reg(CMP_STATUS, 32'hFFFF_FFFF);
    write_reg(CMP_CYCLES, 32'hFFFF_FFFF);
    write_reg(CMP_REPORTS, 32'hFFFF_FFFF);
    write_reg(CAP_STATUS, 32'hFFFF_FFFF);
    write_reg(CAP_TIME, 32'hFFFF_FFFF);
    /*verilator unroll_disable*/
    for (int a = 0; a < 5; a++) write_reg(CAP_ACCEPTED + 12'(4 * a), 32'hFFFF_FFFF);
    check_reset_values("after writes to read-only registers");

    // check the read-write fields
    write_reg(IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_reg(IRQ_ENABLE, 32'h1, 32'h1, "IRQ_ENABLE");
    if (irq !== 1'b0) fail("irq high with no report ready");
    write_reg(IRQ_ENABLE, 32'h0);
    expect_reg(IRQ_ENABLE, 32'h1, 32'h0, "IRQ_ENABLE");
    write_reg(CMP_CONFIG, 32'h5);
    expect_reg(CMP_CONFIG, 32'hF, 32'h5, "CMP_CONFIG");
    write_reg(CMP_CONFIG, 32'hFFFF_FFF3);
    expect_reg(CMP_CONFIG, 32'hF, 32'h3, "CMP_CONFIG");
    write_reg(CMP_CONFIG, LOAD_SHIFT_RESET);
    write_reg(CAP_CTRL, 32'hFFFF_FFFE);
    expect_reg(CAP_CTRL, 32'hFFFF_FFFF, 32'h0, "CAP_CTRL");
    write_reg(CAP_CTRL, 32'hFFFF_FFFF);
    expect_reg(CAP_CTRL, 32'hFFFF_FFFF, 32'h1, "CAP_CTRL");
    write_reg(CAP_CTRL, 32'h0);
    note("registers: read-only and read-write fields done");

    // check unused addresses
    unused = '{12'h014, 12'h0FC, 12'h110, 12'h1FC, 12'h220, 12'h2FC};
    /*verilator unroll_disable*/
    foreach (unused[i]) begin
      write_reg(unused[i], 32'hFFFF_FFFF);
      expect_reg(unused[i], 32'hFFFF_FFFF, 32'h0, "unused address");
    end

    // check unmapped addresses and other sizes
    unmapped = '{12'h300, 12'h3FC, 12'hC00, 12'hFFC};
    /*verilator unroll_disable*/
    foreach (unmapped[i]) begin
      expect_error(1'b0, unmapped[i], 3'd2, 2, "unmapped read");
      expect_error(1'b1, unmapped[i], 3'd2, 2, "unmapped write");
    end
    write_reg(PREAMBLE_WINDOW + 12'h010, 32'h1357);
    targets = '{HOST_ID, IRQ_ENABLE, CMP_CONFIG, CAP_CTRL, PREAMBLE_WINDOW + 12'h010, REPORT_WINDOW + 12'h104, 12'h300};
    /*verilator unroll_disable*/
    foreach (targets[i]) begin
      /*verilator unroll_disable*/
      for (int size = 0; size < 8; size++) begin
        if (size == 2) continue;
        expect_error(1'b1, targets[i] + 12'(size % 4), 3'(size), 2, $sformatf("hsize %0d write", size));
        expect_error(1'b0, targets[i], 3'(size), 2, $sformatf("hsize %0d read", size));
      end
    end
    expect_reg(IRQ_ENABLE, 32'h1, 32'h0, "IRQ_ENABLE after ERROR writes");
    expect_reg(CMP_CONFIG, 32'hF, LOAD_SHIFT_RESET, "CMP_CONFIG after ERROR writes");
    expect_reg(CAP_CTRL, 32'hFFFF_FFFF, 32'h0, "CAP_CTRL after ERROR writes");
    expect_reg(PREAMBLE_WINDOW + 12'h010, 32'hFFFF_FFFF, 32'h1357, "store word after ERROR writes");
    note("registers: unused, unmapped and non-word accesses done");

    // use SEQ and the ignored signals
    ahb_kind = 2'b11;
    hburst = 3'd3;
    hprot = 4'hF;
    hmastlock = 1'b1;
    write_reg(CMP_CONFIG, 32'h7);
    expect_reg(CMP_CONFIG, 32'hF, 32'h7, "SEQ transfer");
    expect_reg(HOST_ID, 32'hFFFF_FFFF, ID_VALUE, "SEQ transfer");
    ahb_kind = 2'b10;
    hburst = 3'd0;
    hprot = 4'b0011;
    hmastlock = 1'b0;
    write_reg(CMP_CONFIG, LOAD_SHIFT_RESET);

    // offer address phases that must not be taken
    /*verilator unroll_disable*/
    for (int k = 0; k < 4; k++) begin
      at_hclk();
      hsel = (k != 0);
      htrans = (k == 1) ? 2'b00 : (k == 2) ? 2'b01 : 2'b10;
      hready_hold = (k == 3);
      haddr = IRQ_ENABLE;
      hwrite = 1'b1;
      at_hclk();
      hsel = 1'b0;
      htrans = 2'b00;
      hwrite = 1'b0;
      haddr = '0;
      hwdata = 32'h1;
      hready_hold = 1'b0;
      at_hclk();
      hwdata = '0;
      expect_reg(IRQ_ENABLE, 32'h1, 32'h0, $sformatf("ignored address phase %0d", k));
    end
    note("registers: transfer kinds done");

    // write and read back the store
    /*verilator unroll_disable*/
    for (int w = 0; w < 256; w++) write_reg(PREAMBLE_WINDOW + 12'(4 * w), {16'hABCD, 16'(w * 40503 + 4660)});
    /*verilator unroll_disable*/
    for (int w = 0; w < 256; w++)
      expect_reg(PREAMBLE_WINDOW + 12'(4 * w), 32'hFFFF_FFFF, {16'h0, 16'(w * 40503 + 4660)}, "store read-back");
    note("registers: preamble store written and read back");

    // check desc_ready and the time counter
    void'(add_descriptor(0, 1000000, make_descriptor(200, 0, 0, 6, 100, 40, 0), -1));
    expect_retired(desc_fields[0], BAD_FIELD, REQUIRED, "modulation 6");
    desc_enable = 1'b1;
    write_reg(CAP_CTRL, 32'd1);
    desc_ready_banned = 1'b1;
    repeat (100) @(posedge clk_cap);
    if (desc_taken[0] >= 0) fail("descriptor taken before desc_time_sync");
    expect_reg(CAP_STATUS, 32'h1, 32'h0, "time not valid before desc_time_sync");
    sync_request = 1'b1;
    while (sync_request) @(posedge clk_cap);
    desc_ready_banned = 1'b0;
    expect_reg(CAP_STATUS, 32'h1, 32'h1, "time valid after desc_time_sync");
    read_reg(CAP_TIME, value);
    if ((int'(value[15:0]) - (period - sync_period)) > 1 || (int'(value[15:0]) - (period - sync_period)) < -1)
      fail($sformatf("CAP_TIME %0d, the bench counts %0d symbol periods since the sync", value[15:0], period - sync_period));
    if (value[31:16] != 0) fail($sformatf("CAP_TIME reads 0x%08h", value));

    // take one report with the interrupt off, then on
    slot = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 200; i++) begin
      repeat (5) at_hclk();
      read_reg(SLOT_READY, value);
      if (value[3:0] != 0) break;
    end
    if (value[3:0] != 4'b0001) fail($sformatf("SLOT_READY 0x%0h, slot 0 expected", value[3:0]));
    if (last_irq !== 1'b0 || irq !== 1'b0) fail("irq high with IRQ_ENABLE clear");
    expect_reg(CMP_STATUS, 32'h0000_0F00, 32'h0000_0100, "CMP_STATUS slot_ready");
    expect_reg(CMP_REPORTS, 32'hFFFF_FFFF, 32'h1, "CMP_REPORTS");
    write_reg(SLOT_RELEASE, 32'h2);
    expect_reg(SLOT_RELEASE, 32'hF, 32'h0, "release of a slot that is not ready");
    write_reg(IRQ_ENABLE, 32'd1);
    irq_enabled = 1'b1;
    @(negedge hclk);
    if (irq !== 1'b1) fail("irq low in the cycle after IRQ_ENABLE was set");
    read_one_report(done);
    @(negedge hclk);
    if (irq !== 1'b0) fail("irq high in the cycle after the release of the last ready slot");
    expect_reg(SLOT_READY, 32'hF, 32'h0, "after the release");
    /*verilator unroll_disable*/
    for (int i = 0; i < 20; i++) begin
      read_reg(SLOT_RELEASE, value);
      if (value[3:0] == 0) break;
    end
    if (value[3:0] != 0) fail($sformatf("SLOT_RELEASE stays 0x%0h", value[3:0]));
    note("registers: interrupt and release of one slot done");

    // fill all four slots and hold a fifth report back
    /*verilator unroll_disable*/
    for (int i = 0; i < 5; i++) begin
      index = add_descriptor(period + 1, 1000000, make_descriptor(201 + i, i, i % 2, 6 + i % 2, 100, 40, 0), -1);
      expect_retired(desc_fields[index], BAD_FIELD, REQUIRED, "fills the report slots");
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 200; i++) begin
      repeat (10) at_hclk();
      read_reg(SLOT_READY, value);
      if (value[3:0] == 4'hF) break;
    end
    if (value[3:0] != 4'hF) fail($sformatf("SLOT_READY 0x%0h with five reports waiting", value[3:0]));
    #20000;
    expect_reg(SLOT_READY, 32'hF, 32'hF, "slots full");
    expect_reg(CMP_REPORTS, 32'hFFFF_FFFF, 32'd5, "fifth report waits for its slot");
    /*verilator unroll_disable*/
    for (int i = 0; i < 5; i++) read_one_report(done);
    expect_reg(CMP_REPORTS, 32'hFFFF_FFFF, 32'd6, "all reports written");
    wait_reports(100.0, "registers");
    check_counters(6, 0, 0, 0, 6, 6, "registers");
    test_mode_step();
  endtask

  // test mode at the ports

  // A capture raises scan_en only while scan_clk is held low, and scan_clk
  // runs only while scan_en is low, so no flop is ever clocked in shift. On
  // the scan netlist such an edge would shift the chains, and this step must
  // pass there as on the RTL.
  localparam real SCAN_HIGH_NS = 50.0;
  localparam real WINDOW_NS    = 120.0;

  bit          test_bus_checks = 1'b0;
  bit          in_capture      = 1'b0;
  longint      cap_rise_ps     = -1;
  int          cap_rises       = 0;
  logic [96:0] cap_edge_bus    = '0;
  int          capture_pulses  = 0;
  int          pulse_rise [2];
  logic [96:0] first_pulse_bus = '0;
  int          test_captures   = 0;

  always @(posedge clk_cap) begin
    cap_rises++;
    cap_rise_ps = now_ps();
    cap_edge_bus = bus_in;
  end

  // count clk_cap pulses at bus_out
  always @(bus_out) begin
    if (test_bus_checks) begin
      if (!in_capture) begin
        fail("bus_out changed in test mode outside a capture");
      end else if (now_ps() != cap_rise_ps) begin
        fail("bus_out changed in a capture away from any clk_cap edge");
      end else begin
        if (capture_pulses < 2) pulse_rise[capture_pulses] = cap_rises;
        if (capture_pulses == 0) first_pulse_bus = cap_edge_bus;
        capture_pulses++;
      end
    end
  end

  // run one capture, starting in a low phase of scan_clk
  task automatic test_capture(input logic [1:0] enables);
    int expected;
    test_occ_en = enables;
    scan_run = 1'b0;
    #2.0;
    scan_en = 1'b1;
    #(SCAN_HIGH_NS);
    capture_pulses = 0;
    in_capture = 1'b1;
    scan_en = 1'b0;
    #(WINDOW_NS);
    in_capture = 1'b0;
    test_captures++;
    scan_run = 1'b1;

    // check the clk_cap pulses
    expected = enables[1] ? 2 : 0;
    if (capture_pulses != expected)
      fail($sformatf("capture %0d, test_occ_en %b: %0d clk_cap pulses at bus_out, expected %0d", test_captures,
                     enables, capture_pulses, expected));
    else if (expected == 2 && pulse_rise[1] != pulse_rise[0] + 1)
      fail($sformatf("capture %0d: clk_cap pulses %0d periods apart", test_captures, pulse_rise[1] - pulse_rise[0]));
    else if (expected == 2 && bus_out !== first_pulse_bus)
      fail($sformatf("capture %0d: bus_out 0x%025h, bus_in at the first pulse 0x%025h", test_captures, bus_out,
                     first_pulse_bus));
  endtask

  // read a register in test mode
  // The host domain runs on scan_clk and stands still in each capture, so a
  // far register is reached only through the pulses of the enabled domain.
  // Eight scan_clk cycles pass between captures, which lets the host half
  // finish each of its own steps before the next pulses.
  task automatic test_read(input logic [11:0] address, input logic [1:0] enables, output logic [31:0] rdata,
                           output int captures);
    bit error;
    int waits;

    // address phase
    @(posedge scan_clk);
    #1;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize = 3'd2;
    @(negedge scan_clk);
    if (!hreadyout) fail($sformatf("test mode 0x%03h: hreadyout low in the address phase", address));
    @(posedge scan_clk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = '0;

    // data phase
    waits = 0;
    captures = 0;
    forever begin
      @(negedge scan_clk);
      if (hreadyout) break;
      waits++;
      if (waits > 60) begin
        fail($sformatf("test mode 0x%03h: no response after 60 wait cycles and %0d captures", address, captures));
        break;
      end
      if (enables != 2'b00 && waits % 8 == 0) begin
        test_capture(enables);
        captures++;
      end
    end
    rdata = hrdata;
    error = hresp;
    @(posedge scan_clk);
    #1;
    if (error) fail($sformatf("test mode 0x%03h: ERROR response", address));
  endtask

  // A bridge's far half answers a read on its fifth edge after the request
  // rises: two synchronizer edges, one to present the access, one for the
  // register's reply and one for the acknowledge. Two pulses per capture
  // therefore take exactly three captures. A controller that passes its
  // clock through the whole window needs one, and one with a single pulse
  // needs five. Every far read here starts with its bridge idle.
  localparam int FAR_READ_CAPTURES = 3;

  task automatic test_expect(input logic [11:0] address, input logic [1:0] enables, input logic [31:0] value,
                             input string what);
    logic [31:0] rdata;
    int captures;
    test_read(address, enables, rdata, captures);
    if (rdata !== value) fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, rdata, value));
    if (enables != 2'b00 && captures != FAR_READ_CAPTURES)
      fail($sformatf("%s: 0x%03h read after %0d captures, expected %0d", what, address, captures,
                     FAR_READ_CAPTURES));
    note($sformatf("%s: 0x%03h reads 0x%08h after %0d captures", what, address, rdata, captures));
  endtask

  task automatic test_mode_step();
    // leave registers away from their reset values
    write_reg(IRQ_ENABLE, 32'd1);
    write_reg(CMP_CONFIG, 32'd5);
    write_reg(CAP_CTRL, 32'd1);
    port_checks = 1'b0;

    // enter test mode with hclk and scan_clk low
    @(negedge hclk);
    hclk_run = 1'b0;
    @(negedge scan_clk);
    #2.0;
    test_mode = 1'b1;
    test_bus_checks = 1'b1;
    note("test mode: entered with scan_en low, hclk stopped");
    test_expect(HOST_ID, 2'b00, ID_VALUE, "test mode, host domain on scan_clk");

    // count clk_cap pulses
    @(negedge scan_clk);
    test_capture(2'b10);
    @(negedge scan_clk);
    #5.0;
    test_capture(2'b10);
    @(negedge scan_clk);
    test_capture(2'b01);
    @(negedge scan_clk);
    test_capture(2'b00);
    note($sformatf("test mode: %0d captures, clk_cap pulses counted at bus_out", test_captures));

    // count clk_cmp pulses through a compute read
    test_expect(CMP_CONFIG, 2'b01, 32'd5, "test mode, two clk_cmp pulses per capture");

    // reset every domain
    // In test mode the reset pins drive the flops directly, without a clock.
    @(negedge scan_clk);
    #2.0;
    rst_cmp_n = 1'b0;
    rst_cap_n = 1'b0;
    hresetn = 1'b0;
    #(RESET_NS);
    @(negedge scan_clk);
    #2.0;
    rst_cmp_n = 1'b1;
    rst_cap_n = 1'b1;
    hresetn = 1'b1;
    note("test mode: all three resets pulsed");
    test_expect(IRQ_ENABLE, 2'b00, 32'd0, "test mode, after the host reset");
    test_expect(HOST_STATUS, 2'b00, 32'd3, "test mode, after the resets");

    // let both far halves of the bridges leave reset
    repeat (2) begin
      @(negedge scan_clk);
      test_capture(2'b01);
    end
    repeat (2) begin
      @(negedge scan_clk);
      test_capture(2'b10);
    end
    test_expect(CMP_CONFIG, 2'b01, LOAD_SHIFT_RESET, "test mode, after the compute reset");
    test_expect(CAP_CTRL, 2'b10, 32'd0, "test mode, after the capture reset");

    // leave test mode with hclk and scan_clk low
    @(negedge scan_clk);
    #2.0;
    test_bus_checks = 1'b0;
    test_mode = 1'b0;
    test_occ_en = 2'b00;
    #5.0;
    hclk_run = 1'b1;
    note($sformatf("test mode: left after %0d captures, hclk running", test_captures));

    // reset every domain in functional mode
    at_hclk();
    fork
      pulse_resets(1'b1, 1'b1, 1'b1, RESET_NS);
      begin
        repeat (2) @(posedge clk_cap);
        port_checks = 1'b1;
      end
    join
    repeat (6) at_hclk();
    check_reset_values("after test mode");
  endtask

  // run selection

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    note($sformatf("run %s, seed %0d", test_name, seed));

    case (test_name)
      "workload":       begin watchdog_us = 1500.0; test_workload(); end
      "modulations":    begin watchdog_us = 1200.0; play_cases("modulations", "fitfail", "lowlevel"); end
      "lags":           begin watchdog_us = 1000.0; play_cases("lags", "", ""); end
      "long_preamble":  begin watchdog_us = 1200.0; play_cases("overflow", "multipath", ""); end
      "descriptors":    begin watchdog_us = 1000.0; test_descriptors(); end
      "busy":           begin watchdog_us = 1000.0; test_busy(); end
      "reset_alone":    begin watchdog_us = 1500.0; test_reset_alone(); end
      "reset_together": begin watchdog_us = 1500.0; test_reset_together(); end
      "reset_bridge":   begin watchdog_us = 1500.0; test_reset_bridge(); end
      "reset_handoff":  begin watchdog_us = 2500.0; test_reset_handoff(); end
      "reset_release":  begin watchdog_us = 2500.0; test_reset_release(); end
      "reset_window":   begin watchdog_us = 1000.0; test_reset_window(); end
      "registers":      begin watchdog_us = 1000.0; test_registers(); end
      default:          fail($sformatf("unknown run %s", test_name));
    endcase

    note($sformatf("bus_out compared in %0d clk_cap cycles, %0d of them in a capture reset", bus_checked,
                   bus_checked_reset));
    if (hrdata_faults > 3) note($sformatf("%0d accesses with hrdata not 0, counted as errors", hrdata_faults));
    note($sformatf("%0d reports read, %0d compared, %0d errors", reports_read, reports_checked, errors));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
