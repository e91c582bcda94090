// PARSLEY-UBA test-mode capture testbench

`timescale 1ns/1ps

module parsley_uba_capture_tb;

  localparam logic [11:0] HOST_ID     = 12'h000;
  localparam logic [11:0] HOST_STATUS = 12'h004;
  localparam logic [11:0] IRQ_ENABLE  = 12'h010;
  localparam logic [11:0] CMP_CONFIG  = 12'h104;
  localparam logic [11:0] CAP_CTRL    = 12'h200;

  localparam logic [31:0] ID_VALUE         = 32'h5055_4241;
  localparam logic [31:0] LOAD_SHIFT_RESET = 32'd12;
  localparam real         RESET_NS         = 400.0;
  localparam real         WINDOW_NS        = 120.0;

  // clocks and resets
  logic clk_cmp   = 1'b0;
  logic clk_cap   = 1'b0;
  logic hclk_free = 1'b0;
  logic hclk_run  = 1'b1;
  logic hclk;
  logic scan_free = 1'b0;
  logic scan_run  = 1'b1;
  logic scan_clk;
  logic rst_cmp_n = 1'b1;
  logic rst_cap_n = 1'b1;
  logic hresetn   = 1'b1;

  real cmp_period_ns = 8.695;
  localparam real CAP_PERIOD_NS  = 12.207;
  localparam real HCLK_PERIOD_NS = 20.0;
  localparam real SCAN_PERIOD_NS = 40.0;

  // ports in use
  logic [96:0] bus_in;
  logic [96:0] bus_out;

  logic        hsel   = 1'b0;
  logic [11:0] haddr  = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  logic        scan_en     = 1'b0;
  logic        test_mode   = 1'b0;
  logic [1:0]  test_occ_en = 2'b00;

  assign hclk     = hclk_free & hclk_run;
  assign scan_clk = scan_free & scan_run;

  // tie off the idle interfaces
  parsley_uba dut (
    .s_axis_tdata   ('0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (),
    .desc_data      ('0),
    .desc_valid     (1'b0),
    .desc_ready     (),
    .desc_time_sync (1'b0),
    .hsize          (3'd2),
    .hburst         (3'd0),
    .hprot          (4'b0011),
    .hmastlock      (1'b0),
    .hready         (hreadyout),
    .irq            (),
    .scan_in        ('0),
    .scan_out       (),
    .*
  );

  // generate the clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", cmp_period_ns)) cmp_period_ns = 8.695;
    fork
      #0.9 forever #(cmp_period_ns / 2.0) clk_cmp = ~clk_cmp;
      #1.7 forever #(CAP_PERIOD_NS / 2.0) clk_cap = ~clk_cap;
      #2.3 forever #(HCLK_PERIOD_NS / 2.0) hclk_free = ~hclk_free;
      #3.1 forever #(SCAN_PERIOD_NS / 2.0) scan_free = ~scan_free;
    join_none
  end

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  // messages
  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 40) $display("[%7.3f us] ERROR %s", $realtime / 1000.0, text);
    if (errors == 41) $display("[%7.3f us] ERROR further errors are counted only", $realtime / 1000.0);
  endfunction

  function automatic void note(input string text);
    $display("[%7.3f us] %s", $realtime / 1000.0, text);
  endfunction

  // stop a hung run
  initial begin
    #60000;
    fail("watchdog: the run did not finish within 60 us");
    $display("BENCH FAIL");
    $finish;
  end

  // phases of a pattern
  bit shifting;
  bit capturing;

  assign shifting  = test_mode & scan_en;
  assign capturing = test_mode & ~scan_en;

  // drive the bus
  // In shift the bus changes after each falling scan_clk edge, otherwise
  // after each falling clk_cap edge, so every edge that clocks the stages
  // takes a fresh word.
  function automatic logic [96:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  logic [96:0] cap_word  = '0;
  logic [96:0] scan_word = '0;

  always @(negedge clk_cap) cap_word <= random_word();
  always @(negedge scan_clk) scan_word <= random_word();

  assign bus_in = shifting ? scan_word : cap_word;

  // model the two bus stages
  // Functional and shift edges are known in advance. A capture pulse is
  // inferred from a change of bus_out at a clk_cap edge, and the pulses are
  // then counted and their values checked.
  logic [96:0] model_stage = '0;
  logic [96:0] model_out   = '0;
  int          model_edges = 0;
  bit          bus_checks  = 1'b0;
  longint      pipe_edge_ps = -1;
  longint      cap_rise_ps  = -1;
  int          cap_rises    = 0;
  int          pulses       = 0;
  int          pulse_rise [2];
  int          bus_compared = 0;

  task automatic model_edge();
    model_out   = model_stage;
    model_stage = bus_in;
    if (model_edges < 2) model_edges++;
  endtask

  always @(posedge clk_cap) begin
    cap_rises++;
    cap_rise_ps = now_ps();
    if (!test_mode) begin
      pipe_edge_ps = now_ps();
      model_edge();
    end
  end

  always @(posedge scan_clk) begin
    if (shifting) begin
      pipe_edge_ps = now_ps();
      model_edge();
    end
  end

  always @(bus_out) begin
    if (bus_checks && capturing) begin
      if (now_ps() != cap_rise_ps) begin
        fail("bus_out changed in a capture away from any clk_cap edge");
      end else begin
        if (pulses < 2) pulse_rise[pulses] = cap_rises;
        pulses++;
        model_edge();
      end
    end else if (bus_checks && now_ps() != pipe_edge_ps) begin
      fail($sformatf("bus_out changed away from any edge of the %s clock", test_mode ? "scan" : "capture"));
    end
  end

  // compare the bus between edges
  task automatic check_bus();
    if (bus_checks && model_edges == 2) begin
      bus_compared++;
      if (bus_out !== model_out) begin
        fail($sformatf("bus_out 0x%h, expected 0x%h (%s)", bus_out, model_out,
                       capturing ? "capture" : shifting ? "shift" : "functional"));
      end
    end
  endtask

  always @(negedge clk_cap) begin
    if (!test_mode) check_bus();
  end

  always @(negedge scan_clk) begin
    if (test_mode) check_bus();
  end

  // AHB-Lite transfers
  // The host domain runs on hclk in functional mode and on scan_clk in test
  // mode, where hclk is held low.
  logic host_clock;

  assign host_clock = test_mode ? scan_clk : hclk;

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit error);
    int waits;

    // address phase
    @(posedge host_clock);
    #1;
    hsel   = 1'b1;
    haddr  = address;
    htrans = 2'b10;
    hwrite = write;
    do @(posedge host_clock); while (!hreadyout);
    #1;
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = wdata;

    // data phase
    waits = 0;
    do begin
      @(posedge host_clock);
      waits++;
    end while (!hreadyout && waits < 100);
    rdata = hrdata;
    error = hresp;
    if (!hreadyout) fail($sformatf("access to 0x%03h: no response in 100 cycles", address));
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data, input string what);
    logic [31:0] rdata;
    bit          error;
    transfer(1'b1, address, data, rdata, error);
    if (error) fail($sformatf("%s: write of 0x%03h got ERROR", what, address));
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    bit          error;
    transfer(1'b0, address, '0, data, error);
    if (error) fail($sformatf("%s: read of 0x%03h got ERROR", what, address));
    else if (data !== value) fail($sformatf("%s: 0x%03h reads 0x%h, expected 0x%h", what, address, data, value));
  endtask

  task automatic wait_alive();
    logic [31:0] status;
    bit          error;
    int          tries;
    tries = 0;
    do begin
      transfer(1'b0, HOST_STATUS, '0, status, error);
      tries++;
    end while (status[1:0] != 2'b11 && tries < 20);
  endtask

  task automatic read_registers(input string what);
    expect_reg(HOST_ID, ID_VALUE, what);
    expect_reg(HOST_STATUS, 32'd3, what);
    expect_reg(IRQ_ENABLE, 32'd0, what);
    expect_reg(CMP_CONFIG, LOAD_SHIFT_RESET, what);
    expect_reg(CAP_CTRL, 32'd0, what);
    note($sformatf("%s: reset values of host, compute and capture registers read", what));
  endtask

  // wait for the low phase of scan_clk
  task automatic scan_low(input real offset_ns);
    @(negedge scan_clk);
    #(offset_ns);
  endtask

  // run one pattern with a capture
  // scan_en falls offset_ns after a falling scan_clk edge and rises a whole
  // number of scan periods later, so both changes fall in a low phase.
  int captures = 0;

  task automatic pattern(input logic [1:0] enables, input real offset_ns);
    int expected;
    test_occ_en = enables;
    repeat (4) @(posedge scan_clk);

    // capture
    scan_low(offset_ns);
    pulses  = 0;
    scan_en = 1'b0;
    #(WINDOW_NS);
    scan_en = 1'b1;

    // check the pulse count
    expected = enables[1] ? 2 : 0;
    captures++;
    if (pulses != expected) begin
      fail($sformatf("capture %0d, test_occ_en %b, scan_en fall at +%0.1f ns: %0d clk_cap pulses, expected %0d",
                     captures, enables, offset_ns, pulses, expected));
    end else if (expected == 2 && pulse_rise[1] != pulse_rise[0] + 1) begin
      fail($sformatf("capture %0d: the two clk_cap pulses are %0d periods apart", captures,
                     pulse_rise[1] - pulse_rise[0]));
    end
    note($sformatf("capture %0d, test_occ_en %b, scan_en fall at +%0.1f ns: %0d clk_cap pulses", captures,
                   enables, offset_ns, pulses));
  endtask

  // hold scan_clk low for a capture
  // With scan_clk standing still the host half of the register bridge waits,
  // and only the compute half can move, on clk_cmp's capture pulses.
  task automatic stopped_capture();
    @(negedge scan_free);
    scan_run = 1'b0;
    #5.0;
    pulses  = 0;
    scan_en = 1'b0;
    #(WINDOW_NS);
    scan_en = 1'b1;
    @(negedge scan_free);
    scan_run = 1'b1;
    if (pulses != 0) fail($sformatf("capture with scan_clk stopped, test_occ_en %b: %0d clk_cap pulses, expected 0",
                                    test_occ_en, pulses));
  endtask

  // read CMP_CONFIG with a capture after stop_edge cycles of the data phase
  task automatic bridged_read(input int stop_edge, input logic [1:0] enables, output int waits);
    bit          ready;
    bit          error;
    logic [31:0] data;
    test_occ_en = enables;
    repeat (4) @(posedge scan_clk);

    // address phase
    @(posedge scan_clk);
    #1;
    hsel   = 1'b1;
    haddr  = CMP_CONFIG;
    htrans = 2'b10;
    hwrite = 1'b0;
    do @(posedge scan_clk); while (!hreadyout);
    #1;
    hsel   = 1'b0;
    htrans = 2'b00;

    // data phase
    waits = 0;
    do begin
      @(posedge scan_clk);
      waits++;
      ready = hreadyout;
      error = hresp;
      data  = hrdata;
      if (!ready && waits == stop_edge) stopped_capture();
    end while (!ready && waits < 100);
    if (!ready) fail("read of CMP_CONFIG over a capture: no response in 100 cycles");
    else if (error) fail("read of CMP_CONFIG over a capture got ERROR");
    else if (data !== LOAD_SHIFT_RESET) fail($sformatf("read of CMP_CONFIG over a capture gave 0x%h", data));
  endtask

  // count clk_cmp's capture pulses through a compute register read
  // In shift both bridge halves run on scan_clk, so a capture with scan_clk
  // stopped can shorten the read by at most one cycle for each clk_cmp pulse.
  // The capture is swept over the read, and one position must save exactly
  // two cycles, which shows that the sweep reaches the compute half.
  task automatic bridge_sweep();
    int plain;
    int waits;
    int saved;
    int most;
    string savings;
    bridged_read(0, 2'b01, plain);
    most    = 0;
    savings = "";
    for (int stop_edge = 1; stop_edge < plain; stop_edge++) begin
      bridged_read(stop_edge, 2'b00, waits);
      if (waits != plain) begin
        fail($sformatf("read over a capture with test_occ_en 00 after cycle %0d: %0d wait cycles, %0d without capture",
                       stop_edge, waits, plain));
      end
      bridged_read(stop_edge, 2'b01, waits);
      saved = plain - waits;
      if (saved < 0 || saved > 2) begin
        fail($sformatf("read over a clk_cmp capture after cycle %0d: %0d wait cycles, %0d without capture",
                       stop_edge, waits, plain));
      end
      most    = (saved > most) ? saved : most;
      savings = {savings, $sformatf(" %0d", saved)};
    end
    note($sformatf("cycles saved by a clk_cmp capture after each cycle of the read:%s", savings));
    if (most != 2) fail($sformatf("clk_cmp captures saved up to %0d cycles of a compute read, expected exactly 2", most));
    note($sformatf("compute read of %0d wait cycles, clk_cmp captures over %0d positions save at most %0d",
                   plain, plain - 1, most));
  endtask

  initial begin
    void'($urandom(1));
    note($sformatf("clk_cmp %0.3f ns, clk_cap %0.3f ns, hclk %0.1f ns, scan_clk %0.1f ns, window %0.0f ns",
                   cmp_period_ns, CAP_PERIOD_NS, HCLK_PERIOD_NS, SCAN_PERIOD_NS, WINDOW_NS));

    // reset in functional mode
    #1;
    rst_cmp_n = 1'b0;
    rst_cap_n = 1'b0;
    hresetn   = 1'b0;
    repeat (3) @(posedge clk_cap);
    bus_checks = 1'b1;
    #(RESET_NS);
    @(posedge hclk);
    #1;
    rst_cmp_n = 1'b1;
    rst_cap_n = 1'b1;
    hresetn   = 1'b1;
    repeat (6) @(posedge hclk);
    wait_alive();
    read_registers("functional");

    // enter test mode in shift
    // hclk stops, because the host domain must take scan_clk from here on.
    @(negedge hclk_free);
    hclk_run = 1'b0;
    scan_low(2.0);
    test_occ_en = 2'b10;
    scan_en     = 1'b1;
    test_mode   = 1'b1;
    note("test mode entered in shift, hclk stopped");
    read_registers("shift");

    // capture at six phases of clk_cap
    for (int i = 0; i < 6; i++) pattern(2'b10, 2.0 + 3.0 * i);

    // capture on the other domain and with both disabled
    pattern(2'b01, 7.0);
    pattern(2'b00, 11.0);

    // count clk_cmp's pulses in the compute domain
    bridge_sweep();
    test_occ_en = 2'b10;

    // reset every domain in shift
    // In test mode the reset pins drive the flops directly, so each register
    // written here must be back at its reset value afterwards.
    write_reg(IRQ_ENABLE, 32'd1, "shift");
    write_reg(CMP_CONFIG, 32'd5, "shift");
    write_reg(CAP_CTRL, 32'd1, "shift");
    expect_reg(IRQ_ENABLE, 32'd1, "shift");
    expect_reg(CMP_CONFIG, 32'd5, "shift");
    expect_reg(CAP_CTRL, 32'd1, "shift");
    scan_low(2.0);
    rst_cmp_n = 1'b0;
    rst_cap_n = 1'b0;
    hresetn   = 1'b0;
    #(RESET_NS);
    scan_low(2.0);
    rst_cmp_n = 1'b1;
    rst_cap_n = 1'b1;
    hresetn   = 1'b1;
    note("all three resets pulsed in shift");
    repeat (4) @(posedge scan_clk);
    wait_alive();
    read_registers("shift after the resets");

    // leave test mode
    scan_low(2.0);
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    test_occ_en = 2'b00;
    @(negedge hclk_free);
    hclk_run = 1'b1;
    note("functional mode again, hclk running");
    read_registers("functional after test mode");
    repeat (4) @(posedge clk_cap);

    note($sformatf("%0d captures, bus_out compared at %0d edges, %0d errors", captures, bus_compared, errors));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
