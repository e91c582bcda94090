// Lockstep stimulus testbench

`timescale 1ns/1ps

module lockstep_tb;

  // registers
  localparam logic [11:0] HOST_ID         = 12'h000;
  localparam logic [11:0] HOST_STATUS     = 12'h004;
  localparam logic [11:0] SLOT_READY      = 12'h008;
  localparam logic [11:0] SLOT_RELEASE    = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE      = 12'h010;
  localparam logic [11:0] CMP_STATUS      = 12'h100;
  localparam logic [11:0] CMP_REPORTS     = 12'h10C;
  localparam logic [11:0] CAP_CTRL        = 12'h200;
  localparam logic [11:0] CAP_BAD_FIELD   = 12'h21C;
  localparam logic [11:0] PREAMBLE_WINDOW = 12'h400;
  localparam logic [11:0] REPORT_WINDOW   = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'h5055_4241;
  localparam real         RESET_NS = 400.0;

  // CMP_STATUS step codes
  localparam int STEP_IDLE     = 0;
  localparam int STEP_NORMAL   = 1;
  localparam int STEP_EXPONENT = 2;
  localparam int STEP_FACTOR   = 3;
  localparam int STEP_BACK     = 4;
  localparam int STEP_EQUALIZE = 5;
  localparam int STEP_MER      = 6;
  localparam int STEP_DELAY    = 7;
  localparam int STEP_REPORT   = 8;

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

  // ports
  logic [31:0] s_axis_tdata   = '0;
  logic        s_axis_tvalid  = 1'b0;
  logic        s_axis_tready;
  logic [63:0] desc_data      = '0;
  logic        desc_valid     = 1'b0;
  logic        desc_ready;
  logic        desc_time_sync = 1'b0;
  logic [96:0] bus_in         = '0;
  logic [96:0] bus_out;
  logic        hsel           = 1'b0;
  logic [11:0] haddr          = '0;
  logic [1:0]  htrans         = 2'b00;
  logic        hwrite         = 1'b0;
  logic [2:0]  hsize          = 3'd2;
  logic [31:0] hwdata         = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic [15:0] scan_out;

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
    .hburst         (3'd0),
    .hprot          (4'b0011),
    .hmastlock      (1'b0),
    .hready         (hreadyout),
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
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .test_occ_en    (2'b00),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // generate the clocks with the phases of the top-level testbench
  initial begin
    if (!$value$plusargs("period_ns=%f", cmp_period_ns)) cmp_period_ns = 8.695;
    #0.9;
    forever #(cmp_period_ns / 2.0) clk_cmp = ~clk_cmp;
  end

  initial begin
    #1.7;
    forever #(CAP_PERIOD_NS / 2.0) clk_cap = ~clk_cap;
  end

  initial begin
    #2.3;
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  initial begin
    #3.1;
    forever #(SCAN_PERIOD_NS / 2.0) scan_clk = ~scan_clk;
  end

  // messages
  int    errors = 0;
  string test_name = "";

  function automatic void fail(input string text);
    errors++;
    $display("[%9.3f us] ERROR %s", $realtime / 1000.0, text);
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
  // Transfers start 1 ns after a rising hclk edge, one at a time.
  bit bus_busy = 1'b0;

  task automatic bus_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int waits;
    while (bus_busy) @(posedge hclk);
    bus_busy = 1'b1;
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    do @(negedge hclk); while (!hreadyout);
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = '0;
    hwrite = 1'b0;
    hwdata = write ? wdata : '0;
    waits = 0;
    do begin
      @(negedge hclk);
      waits++;
    end while (!hreadyout && waits < 100);
    if (!hreadyout) fail($sformatf("AHB 0x%03h: no response after 100 wait states", address));
    rdata = hrdata;
    error = hresp;
    @(posedge hclk);
    #1;
    hwdata = '0;
    bus_busy = 1'b0;
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bus_access(1'b0, address, '0, data, error);
    if (error) fail($sformatf("read 0x%03h: ERROR response", address));
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bus_access(1'b1, address, data, unused, error);
    if (error) fail($sformatf("write 0x%03h: ERROR response", address));
  endtask

  // case files from the reference model
  localparam int STREAM_WORDS = 16384;
  localparam int CASE_BURSTS  = 8;

  logic [31:0] case_size   [0:3];
  logic [31:0] case_stream [0:STREAM_WORDS-1];
  logic [79:0] case_desc   [0:CASE_BURSTS-1];
  logic [15:0] case_pre    [0:255];
  int          case_periods = 0;
  int          case_bursts  = 0;

  task automatic load_case(input string name);
    $readmemh({"tests/cases/", name, ".size.hex"}, case_size);
    $readmemh({"tests/cases/", name, ".stream.hex"}, case_stream);
    $readmemh({"tests/cases/", name, ".desc.hex"}, case_desc);
    $readmemh({"tests/cases/", name, ".pre.hex"}, case_pre);
    if (case_size[0] == 0 || case_size[0] > STREAM_WORDS || case_size[0] % 8 != 0 || case_size[1] == 0 ||
        case_size[1] > CASE_BURSTS) begin
      fail($sformatf("case %s: cannot use its files", name));
      return;
    end
    case_periods = case_size[0] / 8;
    case_bursts = case_size[1];
    note($sformatf("case %s: %0d symbol periods, %0d bursts", name, case_periods, case_bursts));
  endtask

  // capture-side stimulus
  int cap_cycle     = 0;
  int period        = 0;
  int sync_period   = 0;
  bit sync_request  = 1'b0;
  int play_base     = -1;
  int play_loops    = 0;

  localparam int DESC_MAX = 64;
  int          desc_total = 0;
  int          desc_sent  = 0;
  bit          desc_enable = 1'b0;
  int          desc_offer  [DESC_MAX];
  int          desc_flag   [DESC_MAX];
  logic [63:0] desc_fields [DESC_MAX];
  bit          desc_ready_seen = 1'b0;

  // Descriptors must be added in order of offer.
  function automatic void add_descriptor(input int offer, input int flag, input logic [63:0] fields);
    if (desc_total >= DESC_MAX) begin
      fail("descriptor list full");
      return;
    end
    desc_offer[desc_total] = offer;
    desc_flag[desc_total] = flag;
    desc_fields[desc_total] = fields;
    desc_total++;
  endfunction

  // name burst index of loop pass of the played case, with a tag of its own
  function automatic void name_burst(input int pass, input int index);
    logic [63:0] fields;
    int shift;
    shift = play_base + pass * case_periods;
    fields = case_desc[index][63:0];
    fields[23:16] = fields[23:16] ^ 8'(pass << 4);
    add_descriptor(shift + int'(case_desc[index][79:64]), shift + int'(case_desc[index][15:0]), fields);
  endfunction

  function automatic logic [31:0] noise_word(input int channel);
    logic [31:0] word;
    word = $urandom;
    word[11:0] = {{9{word[2]}}, word[2:0]};
    word[23:12] = {{9{word[14]}}, word[14:12]};
    word[26:24] = channel[2:0];
    word[27] = 1'b0;
    return word;
  endfunction

  function automatic logic [31:0] stream_word(input int channel, input int symbol);
    int k;
    logic [31:0] word;
    k = symbol - play_base;
    if (play_base < 0 || k < 0 || k >= case_periods * play_loops) return noise_word(channel);
    word = case_stream[8 * (k % case_periods) + channel];
    word[31:28] = $urandom;
    return word;
  endfunction

  always @(negedge clk_cap) desc_ready_seen = desc_ready;

  initial forever begin
    @(posedge clk_cap);
    if (desc_valid && desc_ready_seen) begin
      desc_sent++;
      desc_valid = 1'b0;
    end
    #1;
    cap_cycle++;
    period = cap_cycle / 16;

    // pulse the time sync at a period start
    desc_time_sync = 1'b0;
    if (cap_cycle % 16 == 0 && sync_request) begin
      desc_time_sync = 1'b1;
      sync_request = 1'b0;
      sync_period = period;
    end

    // send one word every two cycles, channel c in cycle 2c
    if (cap_cycle % 2 == 0) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = stream_word((cap_cycle % 16) / 2, period);
    end else begin
      s_axis_tvalid = 1'b0;
      s_axis_tdata = $urandom;
    end

    // offer the next descriptor, start time on the time counter
    if (!desc_valid) begin
      desc_data = {$urandom, $urandom};
      if (desc_enable && desc_sent < desc_total && period >= desc_offer[desc_sent]) begin
        desc_valid = 1'b1;
        desc_data = desc_fields[desc_sent];
        desc_data[15:0] = 16'(desc_flag[desc_sent] - sync_period);
      end
    end

    bus_in = {$urandom, $urandom, $urandom, 1'($urandom)};
  end

  task automatic wait_period(input int target);
    while (period < target) @(posedge clk_cap);
  endtask

  // bring-up and capture start
  task automatic bring_up();
    logic [31:0] value;
    #1;
    rst_cmp_n = 1'b0;
    rst_cap_n = 1'b0;
    hresetn = 1'b0;
    #(RESET_NS + 100.0);
    @(posedge hclk);
    #1;
    rst_cmp_n = 1'b1;
    rst_cap_n = 1'b1;
    hresetn = 1'b1;
    repeat (6) @(posedge hclk);
    read_reg(HOST_ID, value);
    if (value != ID_VALUE) fail($sformatf("HOST_ID reads 0x%08h", value));
    do read_reg(HOST_STATUS, value); while (value[1:0] != 2'b11);
    note("bring-up done");
  endtask

  task automatic start_case(input string name, input int loops);
    load_case(name);
    /*verilator unroll_disable*/
    for (int w = 0; w < 256; w++) write_reg(PREAMBLE_WINDOW + 12'(4 * w), {16'd0, case_pre[w]});
    write_reg(IRQ_ENABLE, 32'd1);
    write_reg(CAP_CTRL, 32'd1);
    sync_request = 1'b1;
    while (sync_request) @(posedge clk_cap);
    desc_enable = 1'b1;
    play_base = period + 2;
    play_loops = loops;
    note($sformatf("case %s played %0d times from symbol period %0d", name, loops, play_base));
  endtask

  // report reading
  int reports_read = 0;
  int next_slot    = 0;

  // Read the 64 words of a slot and release it. A compute reset in between
  // gives ERROR responses, and the slot is then left as it is.
  task automatic read_slot(input int slot, output bit done);
    logic [31:0] word;
    bit error;
    done = 1'b0;
    /*verilator unroll_disable*/
    for (int w = 0; w < 64; w++) begin
      bus_access(1'b0, REPORT_WINDOW + 12'(256 * slot + 4 * w), '0, word, error);
      if (error) return;
      if (w == 0) note($sformatf("report in slot %0d: status %0d, tag %0d, sequence %0d", slot, word[2:0],
                                 word[23:16], word[31:24]));
    end
    bus_access(1'b1, SLOT_RELEASE, 32'(1 << slot), word, error);
    if (error) fail("SLOT_RELEASE: ERROR response");
    reports_read++;
    next_slot = (slot + 1) % 4;
    done = 1'b1;
  endtask

  bit reader_on = 1'b0;

  initial forever begin
    logic [31:0] ready;
    bit error;
    bit done;
    int slot;
    if (!reader_on) begin
      @(posedge hclk);
    end else begin
      bus_access(1'b0, SLOT_READY, '0, ready, error);
      if (!error && ready[3:0] != 0) begin
        slot = next_slot;
        while (!ready[slot]) slot = (slot + 1) % 4;
        read_slot(slot, done);
      end else begin
        repeat (50) @(posedge hclk);
      end
    end
  end

  task automatic wait_slots(input logic [3:0] pattern, input real timeout_us, input string what);
    logic [31:0] ready;
    real deadline;
    deadline = $realtime + timeout_us * 1000.0;
    do begin
      read_reg(SLOT_READY, ready);
      if (ready[3:0] != pattern) #1000;
    end while (ready[3:0] != pattern && $realtime < deadline);
    if (ready[3:0] != pattern) fail($sformatf("%s: SLOT_READY stays 0x%0h, 0x%0h expected", what, ready[3:0], pattern));
  endtask

  task automatic wait_step(input int step, input real timeout_us, input string what);
    logic [31:0] status;
    real deadline;
    deadline = $realtime + timeout_us * 1000.0;
    do begin
      read_reg(CMP_STATUS, status);
      if (int'(status[7:4]) != step) #1000;
    end while (int'(status[7:4]) != step && $realtime < deadline);
    if (int'(status[7:4]) != step) fail($sformatf("%s: CMP_STATUS step stays %0d, %0d expected", what, status[7:4], step));
  endtask

  task automatic wait_reports(input int count, input real timeout_us, input string what);
    real deadline;
    deadline = $realtime + timeout_us * 1000.0;
    while (reports_read < count && $realtime < deadline) #1000;
    if (reports_read < count) fail($sformatf("%s: %0d reports read, %0d expected", what, reports_read, count));
    else note($sformatf("%s: %0d reports read", what, reports_read));
  endtask

  task automatic expect_count(input logic [11:0] address, input int count, input string what);
    logic [31:0] value;
    read_reg(address, value);
    if (int'(value) != count) fail($sformatf("%s reads %0d, %0d expected", what, value, count));
  endtask

  // release slots one by one while compute idles
  task automatic test_release_idle();
    logic [31:0] status;
    logic [31:0] ready;
    bit done;
    bring_up();
    start_case("modulations", 2);
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) name_burst(0, i);
    /*verilator unroll_disable*/
    for (int i = 0; i < case_bursts; i++) name_burst(1, i);

    wait_slots(4'b0111, 500.0, "three reports");
    wait_step(STEP_IDLE, 100.0, "analyses done");
    note("release_idle: three slots ready, compute idle");
    /*verilator unroll_disable*/
    for (int slot = 0; slot < 3; slot++) begin
      #5000;
      read_slot(slot, done);
      read_reg(SLOT_READY, ready);
      read_reg(CMP_STATUS, status);
      if (ready[slot]) fail($sformatf("slot %0d still ready after its release", slot));
      if (status[0]) fail($sformatf("compute left idle during the release of slot %0d", slot));
      note($sformatf("release_idle: slot %0d released while compute idles, SLOT_READY 0x%0h", slot, ready[3:0]));
    end

    // the second pass refills the released slots
    if (period >= play_base + case_periods) fail("release_idle: releases not done before the second pass");
    reader_on = 1'b1;
    wait_period(play_base + 2 * case_periods);
    wait_reports(3 + case_bursts, 300.0, "release_idle");
    expect_count(CMP_REPORTS, 3 + case_bursts, "CMP_REPORTS");
  endtask

  // free a slot while all four are full and a report waits
  task automatic test_slots_full();
    logic [63:0] fields;
    bit done;
    bring_up();
    start_case("modulations", 1);
    /*verilator unroll_disable*/
    for (int i = 0; i < case_bursts; i++) name_burst(0, i);

    wait_slots(4'b1111, 500.0, "four reports");
    wait_step(STEP_REPORT, 200.0, "fifth report waiting");
    #5000;
    wait_step(STEP_REPORT, 1.0, "fifth report still waiting");
    note("slots_full: four slots full, the fifth analysis waits in its report step");

    // queue a retirement behind it, length 0 being a bad field
    fields = '0;
    fields[23:16] = 8'd200;
    fields[26:24] = 3'd4;
    fields[50:42] = 9'd48;
    add_descriptor(period + 1, period + 100, fields);
    #5000;
    expect_count(CAP_BAD_FIELD, 1, "CAP_BAD_FIELD");
    note("slots_full: a bad-field retirement waits as well");

    read_slot(0, done);
    wait_slots(4'b1111, 20.0, "slot 0 refilled");
    note("slots_full: slot 0 freed and refilled");

    wait_step(STEP_REPORT, 200.0, "sixth report waiting");
    #5000;
    wait_step(STEP_REPORT, 1.0, "sixth report still waiting");
    note("slots_full: the sixth analysis and the retirement wait");
    read_slot(1, done);
    wait_slots(4'b1111, 20.0, "slot 1 refilled");
    read_slot(2, done);
    wait_slots(4'b1111, 20.0, "slot 2 refilled");
    note("slots_full: slots 1 and 2 freed and refilled");

    next_slot = 3;
    reader_on = 1'b1;
    wait_reports(case_bursts + 1, 300.0, "slots_full");
    expect_count(CMP_REPORTS, case_bursts + 1, "CMP_REPORTS");
  endtask

  // step of the released copy's sequencer, cycle by cycle
  // The bench reads it to place each reset. Both copies run in lockstep, so
  // the working copy is in the same step.
  int step_now     = 0;
  int step_cycle   = 0;
  int step_length  [9];
  int analyses     = 0;

  initial begin
    /*verilator unroll_disable*/
    for (int s = 0; s < 9; s++) step_length[s] = 0;
  end

  always @(negedge clk_cmp) begin
    int code;
    code = int'(dut.u_release.u_cmp.step_code);
    if (!rst_cmp_n) begin
      step_now = STEP_IDLE;
      step_cycle = 0;
    end else if (code == step_now) begin
      step_cycle++;
    end else begin
      step_length[step_now] = step_cycle + 1;
      if (step_now == STEP_REPORT) analyses++;
      step_now = code;
      step_cycle = 0;
    end
  end

  function automatic string step_name(input int step);
    case (step)
      STEP_IDLE:     return "idle";
      STEP_NORMAL:   return "normalization";
      STEP_EXPONENT: return "exponent";
      STEP_FACTOR:   return "Cholesky";
      STEP_BACK:     return "back substitution";
      STEP_EQUALIZE: return "equalization";
      STEP_MER:      return "MER";
      STEP_DELAY:    return "group delay";
      STEP_REPORT:   return "report";
      default:       return "unknown";
    endcase
  endfunction

  // assert the compute reset in one cycle of a step
  // The reset falls half a nanosecond after the falling clk_cmp edge, in the
  // low phase of the chosen cycle.
  int resets_made = 0;

  // An idle cycle counts only after a finished analysis, not after a reset.
  task automatic reset_in_step(input int step, input int cycle, input string position);
    real deadline;
    int analyses_before;
    bit hit;
    deadline = $realtime + 400_000.0;
    analyses_before = analyses;
    hit = 1'b0;
    while (!hit && $realtime < deadline) begin
      @(negedge clk_cmp);
      #0.5;
      hit = rst_cmp_n && step_now == step && step_cycle == cycle && (step != STEP_IDLE || analyses > analyses_before);
    end
    if (!hit) begin
      fail($sformatf("compute reset in step %s, cycle %0d not reached", step_name(step), cycle));
      return;
    end
    rst_cmp_n = 1'b0;
    resets_made++;
    if (step == STEP_IDLE)
      note($sformatf("compute reset %0d in step idle (%s), cycle %0d after a report", resets_made, position, cycle));
    else
      note($sformatf("compute reset %0d in step %s (%s), cycle %0d of %0d", resets_made, step_name(step), position,
                     cycle, step_length[step]));
    #(RESET_NS);
    rst_cmp_n = 1'b1;
  endtask

  // reset compute in every step: first, middle and last cycle
  task automatic test_compute_resets();
    int steps [8];
    int length;
    int reports_before;
    steps = '{STEP_NORMAL, STEP_EXPONENT, STEP_FACTOR, STEP_BACK, STEP_EQUALIZE, STEP_MER, STEP_DELAY, STEP_REPORT};
    watchdog_us = 8000.0;
    bring_up();
    start_case("modulations", 6);
    /*verilator unroll_disable*/
    for (int pass = 0; pass < 6; pass++) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < case_bursts; i++) name_burst(pass, i);
    end
    reader_on = 1'b1;

    // measure the steps of the first analysis
    while (analyses == 0) @(negedge clk_cmp);
    note($sformatf("compute_resets: step lengths in clk_cmp cycles: normalization %0d, exponent %0d, Cholesky %0d, back substitution %0d, equalization %0d, MER %0d, group delay %0d, report %0d",
                   step_length[1], step_length[2], step_length[3], step_length[4], step_length[5],
                   step_length[6], step_length[7], step_length[8]));

    // idle just after a report, then 100 cycles into another idle
    reset_in_step(STEP_IDLE, 0, "first");
    reset_in_step(STEP_IDLE, 100, "middle");

    /*verilator unroll_disable*/
    foreach (steps[s]) begin
      length = step_length[steps[s]];
      reset_in_step(steps[s], 0, "first");
      if (length > 2) reset_in_step(steps[s], length / 2, "middle");
      if (length > 1) reset_in_step(steps[s], length - 1, "last");
    end

    // analyses must go on after the last reset
    reports_before = reports_read;
    wait_period(play_base + 6 * case_periods);
    #300_000;
    if (reports_read - reports_before < 2)
      fail($sformatf("compute_resets: %0d reports after the last reset", reports_read - reports_before));
    note($sformatf("compute_resets: %0d resets, %0d reports read, %0d of them after the last reset", resets_made,
                   reports_read, reports_read - reports_before));
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    void'($urandom(1));
    note($sformatf("run %s", test_name));
    case (test_name)
      "release_idle":   test_release_idle();
      "slots_full":     test_slots_full();
      "compute_resets": test_compute_resets();
      default:          fail($sformatf("unknown run %s", test_name));
    endcase
    note($sformatf("%0d errors", errors));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
