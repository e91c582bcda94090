// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS      = 16;
  localparam int  EXTRA       = 128;
  localparam int  MAX_LENGTH  = 4096;
  localparam int  MIN_COMPARE = 64;
  localparam real SCAN_PERIOD = 40.0;

  // expected chain lengths
  int    expected [CHAINS];
  string lengths_file;

  // ports
  logic [31:0] s_axis_tdata   = '0;
  logic        s_axis_tvalid  = 1'b0;
  logic [63:0] desc_data      = '0;
  logic        desc_valid     = 1'b0;
  logic        desc_time_sync = 1'b0;
  logic [96:0] bus_in         = '0;
  logic        clk_cap        = 1'b0;
  logic        rst_cap_n      = 1'b1;
  logic        hsel           = 1'b0;
  logic [11:0] haddr          = '0;
  logic [1:0]  htrans         = '0;
  logic        hwrite         = 1'b0;
  logic [2:0]  hsize          = '0;
  logic [2:0]  hburst         = '0;
  logic [3:0]  hprot          = '0;
  logic        hmastlock      = 1'b0;
  logic        hready         = 1'b1;
  logic [31:0] hwdata         = '0;
  logic        hclk           = 1'b0;
  logic        hresetn        = 1'b1;
  logic        clk_cmp        = 1'b0;
  logic        rst_cmp_n      = 1'b1;
  logic        scan_clk       = 1'b0;
  logic        scan_en        = 1'b1;
  logic        test_mode      = 1'b1;
  logic [1:0]  test_occ_en    = 2'b00;
  logic [15:0] scan_in        = '0;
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

  // pattern and response, one bit per shift cycle and chain
  bit pattern [CHAINS][MAX_LENGTH + EXTRA];
  bit response [CHAINS][MAX_LENGTH + EXTRA];
  int cycles;

  // fill the pattern from one xorshift generator per chain
  task automatic make_pattern();
    bit [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e3779b9 ^ (32'(chain + 1) * 32'h01000193);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][cycle] = state[0];
      end
    end
  endtask

  // find the delay at which the response repeats the pattern
  // Returns -1 when no delay matches over at least MIN_COMPARE cycles.
  function automatic int find_delay(input int chain, input bit invert);
    bit match;
    for (int delay = 0; delay <= cycles - MIN_COMPARE; delay++) begin
      match = 1'b1;
      for (int cycle = delay; cycle < cycles && match; cycle++) begin
        if (response[chain][cycle] != (pattern[chain][cycle - delay] ^ invert)) begin
          match = 1'b0;
        end
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    int longest;
    int found;
    int inverted;
    int failed;

    // read the expected lengths
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("scan_shift_tb: RESULT FAIL, no +lengths file given");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected[chain] = -1;
    end
    $readmemh(lengths_file, expected);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (expected[chain] < 1 || expected[chain] > MAX_LENGTH) begin
        $display("scan_shift_tb: RESULT FAIL, chain %0d has no usable expected length in %s", chain, lengths_file);
        $finish;
      end
      if (expected[chain] > longest) begin
        longest = expected[chain];
      end
    end
    cycles = longest + EXTRA;
    make_pattern();
    $display("scan_shift_tb: shift mode, %0d cycles of scan_clk at %.0f ns into %0d chains", cycles, SCAN_PERIOD, CHAINS);

    // shift, strobing scan_out and then driving scan_in while scan_clk is low
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(SCAN_PERIOD / 8.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
      #(SCAN_PERIOD * 3.0 / 8.0) scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0) scan_clk = 1'b0;
      if (cycle % 200 == 199) begin
        $display("scan_shift_tb: %0d cycles shifted", cycle + 1);
      end
    end

    // compare every chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      found = find_delay(chain, 1'b0);
      if (found == expected[chain]) begin
        $display("scan_shift_tb: chain %2d length %4d, expected %4d, PASS", chain, found, expected[chain]);
      end else if (found >= 0) begin
        $display("scan_shift_tb: chain %2d length %4d, expected %4d, FAIL", chain, found, expected[chain]);
        failed++;
      end else begin
        inverted = find_delay(chain, 1'b1);
        if (inverted >= 0) begin
          $display("scan_shift_tb: chain %2d length %4d inverted, expected %4d, FAIL", chain, inverted, expected[chain]);
        end else begin
          $display("scan_shift_tb: chain %2d pattern not found, expected %4d, FAIL", chain, expected[chain]);
        end
        failed++;
      end
    end
    if (failed == 0) begin
      $display("scan_shift_tb: RESULT PASS");
    end else begin
      $display("scan_shift_tb: RESULT FAIL, %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
