// Four-state reset testbench

`timescale 1ns/1ps

module fourstate_tb;

  localparam real CMP_PERIOD  = 8.695;
  localparam real CAP_PERIOD  = 12.207;
  localparam real HOST_PERIOD = 20.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam real START       = 10.0;
  localparam real RESET_TIME  = 400.0;
  localparam int  OUTPUTS     = 6;
  localparam int  MAX_REPORTS = 3;
  localparam int  MAX_WAIT    = 64;

  // run settings
  real watch_time;

  // inputs, unknown until driven
  logic [31:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic [63:0] desc_data;
  logic        desc_valid;
  logic        desc_time_sync;
  logic [96:0] bus_in;
  logic        clk_cap;
  logic        rst_cap_n;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [2:0]  hburst;
  logic [3:0]  hprot;
  logic        hmastlock;
  logic        hready;
  logic [31:0] hwdata;
  logic        hclk;
  logic        hresetn;
  logic        clk_cmp;
  logic        rst_cmp_n;
  logic        scan_clk;
  logic        scan_en;
  logic        test_mode;
  logic [1:0]  test_occ_en;
  logic [15:0] scan_in;

  // outputs
  logic        s_axis_tready;
  logic        desc_ready;
  logic [96:0] bus_out;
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

  // run the clocks at their periods from START
  initial begin
    #(START) clk_cmp = 1'b0;
    forever #(CMP_PERIOD / 2.0) clk_cmp = ~clk_cmp;
  end

  initial begin
    #(START) clk_cap = 1'b0;
    forever #(CAP_PERIOD / 2.0) clk_cap = ~clk_cap;
  end

  initial begin
    #(START) hclk = 1'b0;
    forever #(HOST_PERIOD / 2.0) hclk = ~hclk;
  end

  initial begin
    #(START) scan_clk = 1'b0;
    forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
  end

  // control outputs under watch
  string output_name [OUTPUTS] = '{"s_axis_tready", "desc_ready", "hreadyout", "hresp", "irq", "scan_out"};
  int    unknown_count [OUTPUTS];
  real   first_unknown [OUTPUTS];
  int    change_count [OUTPUTS];
  bit    watching = 1'b0;

  function automatic logic [15:0] output_value(input int index);
    case (index)
      0: return {15'd0, s_axis_tready};
      1: return {15'd0, desc_ready};
      2: return {15'd0, hreadyout};
      3: return {15'd0, hresp};
      4: return {15'd0, irq};
      default: return scan_out;
    endcase
  endfunction

  task automatic sample(input int index);
    logic [15:0] value;
    value = output_value(index);
    if ($isunknown(value)) begin
      if (unknown_count[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown_count[index] = unknown_count[index] + 1;
      if (unknown_count[index] <= MAX_REPORTS) begin
        $display("fourstate_tb: MISS %s is %b at %.3f ns", output_name[index], value, $realtime);
      end
    end
  endtask

  // sample on every change and on every clock edge while watching
  always @(s_axis_tready) if (watching) begin change_count[0]++; sample(0); end
  always @(desc_ready)    if (watching) begin change_count[1]++; sample(1); end
  always @(hreadyout)     if (watching) begin change_count[2]++; sample(2); end
  always @(hresp)         if (watching) begin change_count[3]++; sample(3); end
  always @(irq)           if (watching) begin change_count[4]++; sample(4); end
  always @(scan_out)      if (watching) begin change_count[5]++; sample(5); end

  always @(clk_cmp or clk_cap or hclk) begin
    if (watching) begin
      for (int index = 0; index < OUTPUTS; index++) begin
        sample(index);
      end
    end
  end

  // follow hreadyout on hready, as on a single-slave bus
  bit follow_ready = 1'b0;

  always @(hreadyout) begin
    if (follow_ready) begin
      hready = hreadyout;
    end
  end

  // wait for hreadyout, at most MAX_WAIT cycles
  // A handshake that does not complete is counted as a miss.
  int stuck_handshakes = 0;

  task automatic wait_ready(input logic [11:0] address, input string phase);
    int cycles;
    cycles = 0;
    do begin
      @(posedge hclk);
      cycles = cycles + 1;
    end while (hreadyout !== 1'b1 && cycles < MAX_WAIT);
    if (hreadyout !== 1'b1) begin
      stuck_handshakes = stuck_handshakes + 1;
      $display("fourstate_tb: MISS %s phase at 0x%03h without hreadyout for %0d cycles", phase, address, MAX_WAIT);
    end
  endtask

  // drive one address phase, then wait out the data phase
  task automatic ahb_transfer(input logic [11:0] address, input logic write, input logic [31:0] data);
    @(posedge hclk);
    #1;
    hsel      = 1'b1;
    htrans    = 2'b10;
    haddr     = address;
    hwrite    = write;
    hsize     = 3'b010;
    hburst    = 3'b000;
    hprot     = 4'b0011;
    hmastlock = 1'b0;
    wait_ready(address, "address");
    #1;
    hsel      = 1'b0;
    htrans    = 2'bxx;
    haddr     = 'x;
    hwrite    = 1'bx;
    hsize     = 'x;
    hburst    = 'x;
    hprot     = 'x;
    hmastlock = 1'bx;
    hwdata    = write ? data : 'x;
    wait_ready(address, "data");
    $display("fourstate_tb: %s 0x%03h at %.3f ns, hresp %b, hrdata %h",
             write ? "write" : "read ", address, $realtime, hresp, hrdata);
    #1 hwdata = 'x;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    ahb_transfer(address, 1'b1, data);
  endtask

  task automatic ahb_read(input logic [11:0] address);
    ahb_transfer(address, 1'b0, 'x);
  endtask

  // stimulus
  initial begin
    if (!$value$plusargs("watch=%f", watch_time)) begin
      watch_time = 3000.0;
    end

    // hold every input unknown until the clocks start
    #(START);

    // assert the resets in functional mode
    test_mode      = 1'b0;
    scan_en        = 1'b0;
    test_occ_en    = 2'b00;
    rst_cmp_n      = 1'b0;
    rst_cap_n      = 1'b0;
    hresetn        = 1'b0;
    $display("fourstate_tb: resets asserted at %.3f ns, data inputs left unknown", $realtime);

    // idle the handshakes and leave the data unknown
    s_axis_tvalid  = 1'b0;
    desc_valid     = 1'b0;
    desc_time_sync = 1'b0;
    hsel           = 1'b0;
    hready         = 1'b1;

    // release every reset after the minimum length
    #(RESET_TIME);
    rst_cmp_n = 1'b1;
    rst_cap_n = 1'b1;
    hresetn   = 1'b1;
    watching  = 1'b1;
    $display("fourstate_tb: resets released at %.3f ns, watching for %.0f ns", $realtime, watch_time);
    for (int index = 0; index < OUTPUTS; index++) begin
      sample(index);
    end

    #(watch_time);
    $display("fourstate_tb: idle window ends at %.3f ns, starting host traffic", $realtime);

    // run host traffic
    follow_ready = 1'b1;
    hready       = hreadyout;
    ahb_write(12'h200, 32'h1);
    ahb_write(12'h010, 32'h1);
    ahb_read(12'h004);
    ahb_read(12'h208);

    // pulse desc_time_sync so that the queue takes descriptors
    @(posedge clk_cap);
    #1 desc_time_sync = 1'b1;
    @(posedge clk_cap);
    #1 desc_time_sync = 1'b0;
    $display("fourstate_tb: desc_time_sync pulsed at %.3f ns", $realtime);

    #(watch_time / 4.0);
    watching = 1'b0;
    if (desc_ready !== 1'b1) begin
      stuck_handshakes = stuck_handshakes + 1;
      $display("fourstate_tb: MISS desc_ready is %b after the time sync", desc_ready);
    end
    report();
    $finish;
  end

  // report each output
  task automatic report();
    int failed;
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] == 0) begin
        $display("fourstate_tb: %-13s known in every sample, final value %0h, %0d changes",
                 output_name[index], output_value(index), change_count[index]);
      end else begin
        $display("fourstate_tb: %-13s unknown in %0d samples, first at %.3f ns",
                 output_name[index], unknown_count[index], first_unknown[index]);
        failed = failed + 1;
      end
    end
    if (stuck_handshakes > 0) begin
      $display("fourstate_tb: %0d handshakes did not complete", stuck_handshakes);
    end
    if (failed == 0 && stuck_handshakes == 0) begin
      $display("fourstate_tb: RESULT PASS");
    end else begin
      $display("fourstate_tb: RESULT FAIL, %0d of %0d outputs unknown", failed, OUTPUTS);
    end
  endtask

endmodule
