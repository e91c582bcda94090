// Bus latency testbench

`timescale 1ns/1ps

module bus_latency_tb;

  localparam real CMP_PERIOD    = 8.695;
  localparam real CAP_PERIOD    = 12.207;
  localparam real HOST_PERIOD   = 20.0;
  localparam real SCAN_PERIOD   = 40.0;
  localparam real START         = 10.0;
  localparam real RESET_TIME    = 400.0;
  localparam real CAP_RESET     = 1000.0;
  localparam real MIN_WINDOW    = 120.0;
  localparam int  LATENCY       = 2;
  localparam int  DEPTH         = 4;
  localparam int  SHIFT_CYCLES  = 4;
  localparam int  WINDOW_CYCLES = 4;
  localparam int  MAX_REPORTS   = 5;

  // run settings
  int func_cycles;
  int captures;
  int seed;

  // inputs
  logic [31:0] s_axis_tdata   = '0;
  logic        s_axis_tvalid  = 1'b0;
  logic [63:0] desc_data      = '0;
  logic        desc_valid     = 1'b0;
  logic        desc_time_sync = 1'b0;
  logic [96:0] bus_in         = '0;
  logic        clk_cap        = 1'b0;
  logic        rst_cap_n      = 1'b0;
  logic        hsel           = 1'b0;
  logic [11:0] haddr          = '0;
  logic [1:0]  htrans         = '0;
  logic        hwrite         = 1'b0;
  logic [2:0]  hsize          = 3'b010;
  logic [2:0]  hburst         = '0;
  logic [3:0]  hprot          = 4'b0011;
  logic        hmastlock      = 1'b0;
  logic        hready         = 1'b1;
  logic [31:0] hwdata         = '0;
  logic        hclk           = 1'b0;
  logic        hresetn        = 1'b0;
  logic        clk_cmp        = 1'b0;
  logic        rst_cmp_n      = 1'b0;
  logic        scan_clk       = 1'b0;
  logic        scan_en        = 1'b0;
  logic        test_mode      = 1'b0;
  logic [1:0]  test_occ_en    = '0;
  logic [15:0] scan_in        = '0;

  // outputs
  logic        s_axis_tready;
  logic        desc_ready;
  logic [96:0] bus_out;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic [15:0] scan_out;

  // connect every port by name
  parsley_uba dut (.*);

  // run every clock at its period from START
  initial begin
    #(START);
    forever #(CMP_PERIOD / 2.0) clk_cmp = ~clk_cmp;
  end

  initial begin
    #(START);
    forever #(CAP_PERIOD / 2.0) clk_cap = ~clk_cap;
  end

  initial begin
    #(START);
    forever #(HOST_PERIOD / 2.0) hclk = ~hclk;
  end

  initial begin
    #(START);
    forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
  end

  // words taken by the pipeline, newest first
  // In the functional phase a word is recorded at every rising edge of the
  // clk_cap pin. In test mode it is recorded at every rising edge of the
  // controller's output, because only the pulses that it passes move the bus.
  logic [96:0] sampled [DEPTH];
  int          sampled_count = 0;
  bit          test_phase    = 1'b0;
  real         last_cap_rise = -1.0;

  task automatic record();
    for (int depth = DEPTH - 1; depth > 0; depth--) begin
      sampled[depth] = sampled[depth - 1];
    end
    sampled[0] = bus_in;
    sampled_count++;
  endtask

  always @(posedge clk_cap) begin
    last_cap_rise = $realtime;
    if (!test_phase) begin
      record();
    end
  end

  // count the pulses of each capture window
  bit  window_open    = 1'b0;
  int  window_pulses  = 0;
  int  stray_pulses   = 0;

  always @(posedge dut.clk_cap_root) begin
    if (test_phase) begin
      record();
      if (window_open) begin
        window_pulses++;
        if ($realtime != last_cap_rise) begin
          stray_pulses++;
          $display("bus_latency_tb: MISS capture pulse at %.3f ns is not on a clk_cap edge", $realtime);
        end
      end
    end
  end

  // latency that bus_out shows, 0 where it matches no recorded word
  // A latency of L means that bus_out carries the word taken L edges
  // before the next edge, which is the edge that samples bus_out.
  function automatic int observed_latency();
    for (int depth = 1; depth <= DEPTH; depth++) begin
      if (depth <= sampled_count && bus_out === sampled[depth - 1]) begin
        return depth;
      end
    end
    return 0;
  endfunction

  // compare bus_out with the recorded words
  // The first mismatch of each phase is printed in full.
  int mismatches      = 0;
  int phase_misses    = 0;
  int func_checked    = 0;
  int reset_checked   = 0;
  int capture_checked = 0;

  task automatic check(input string place);
    int latency;
    latency = observed_latency();
    if (latency == LATENCY) begin
      return;
    end
    mismatches++;
    phase_misses++;
    if (phase_misses == 1) begin
      $display("bus_latency_tb: first mismatch in %s at %.3f ns", place, $realtime);
      $display("bus_latency_tb:   bus_out for edge n   %025h", bus_out);
      for (int depth = 1; depth <= DEPTH; depth++) begin
        if (depth == LATENCY) begin
          $display("bus_latency_tb:   bus_in at edge n-%0d  %025h expected", depth, sampled[depth - 1]);
        end else begin
          $display("bus_latency_tb:   bus_in at edge n-%0d  %025h", depth, sampled[depth - 1]);
        end
      end
      $display("bus_latency_tb:   differing bits       %025h", bus_out ^ sampled[LATENCY - 1]);
    end
    if (phase_misses <= MAX_REPORTS) begin
      if (latency == 0) begin
        $display("bus_latency_tb: MISS %s at %.3f ns, bus_out matches none of the last %0d words",
                 place, $realtime, DEPTH);
      end else begin
        $display("bus_latency_tb: MISS %s at %.3f ns, latency %0d instead of %0d cycles",
                 place, $realtime, latency, LATENCY);
      end
    end
  endtask

  // check bus_out and load a fresh word at every falling clk_cap edge
  // A new word is held back by 1 ns where a scan_clk rise falls on the same
  // instant, because that rise clocks the bus during shift.
  bit func_checking = 1'b1;
  bit mid_reset     = 1'b0;

  function automatic bit near_scan_rise();
    real phase;
    phase = $realtime - START - SCAN_PERIOD / 2.0;
    phase = phase - SCAN_PERIOD * $floor(phase / SCAN_PERIOD);
    return phase < 0.5 || phase > SCAN_PERIOD - 0.5;
  endfunction

  always @(negedge clk_cap) begin
    if (func_checking && sampled_count > DEPTH) begin
      check("func");
      func_checked++;
      if (mid_reset) begin
        reset_checked++;
      end
    end
    if (near_scan_rise()) begin
      #1;
    end
    bus_in = {$random(seed), $random(seed), $random(seed), 1'($random(seed))};
  end

  // run the phases
  real reset_start;
  real reset_end;
  real window_start;
  int  reset_cycle;

  initial begin
    if (!$value$plusargs("func_cycles=%d", func_cycles)) begin
      func_cycles = 2000;
    end
    if (!$value$plusargs("captures=%d", captures)) begin
      captures = 60;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $display("bus_latency_tb: seed %0d, %0d functional cycles, %0d captures", seed, func_cycles, captures);

    // end a run that hangs
    fork
      begin
        #(START + RESET_TIME + CAP_RESET + 2.0 * CAP_PERIOD * func_cycles
          + 2.0 * SCAN_PERIOD * (SHIFT_CYCLES + WINDOW_CYCLES + 1) * (captures + 1));
        $display("bus_latency_tb: RESULT FAIL, watchdog at %.3f ns", $realtime);
        $finish;
      end
    join_none

    // release the resets after the minimum length
    $display("bus_latency_tb: func phase, test_mode 0, scan_en 0, bus compared from the fifth clk_cap cycle on");
    #(START + RESET_TIME);
    rst_cmp_n = 1'b1;
    rst_cap_n = 1'b1;
    hresetn   = 1'b1;
    $display("bus_latency_tb: resets released at %.3f ns", $realtime);

    // assert the capture reset alone in mid-run
    // Both edges of rst_cap_n come at a random point of the clk_cap cycle.
    reset_cycle = func_cycles / 2;
    wait (sampled_count >= reset_cycle);
    #(CAP_PERIOD * ($random(seed) % 1000 + 1000) / 2000.0);
    rst_cap_n   = 1'b0;
    mid_reset   = 1'b1;
    reset_start = $realtime;
    #(CAP_RESET + CAP_PERIOD * ($random(seed) % 1000 + 1000) / 2000.0);
    rst_cap_n = 1'b1;
    mid_reset = 1'b0;
    reset_end = $realtime;
    $display("bus_latency_tb: rst_cap_n low from %.3f to %.3f ns", reset_start, reset_end);
    wait (sampled_count >= func_cycles);
    @(negedge clk_cap);
    func_checking = 1'b0;
    $display("bus_latency_tb: func phase, %0d cycles compared, %0d of them in the capture reset, %0d mismatches",
             func_checked, reset_checked, phase_misses);
    phase_misses = 0;

    // enter shift with the clk_cap controller armed
    @(negedge scan_clk);
    #5;
    test_occ_en = 2'b10;
    scan_en     = 1'b1;
    test_mode   = 1'b1;
    test_phase  = 1'b1;
    $display("bus_latency_tb: capture phase, test_mode 1, test_occ_en 10, shift at %.3f ns", $realtime);
    repeat (SHIFT_CYCLES) @(negedge scan_clk);

    // run the captures
    // scan_en changes only while scan_clk is low, at a random point of the
    // low phase, so the window starts at every phase of clk_cap.
    for (int capture = 0; capture < captures; capture++) begin
      #(1.0 + ($random(seed) % 1700 + 1700) / 200.0);
      scan_en       = 1'b0;
      window_start  = $realtime;
      window_pulses = 0;
      window_open   = 1'b1;
      repeat (WINDOW_CYCLES) @(negedge scan_clk);
      #(1.0 + ($random(seed) % 1700 + 1700) / 200.0);
      window_open = 1'b0;
      if ($realtime - window_start < MIN_WINDOW) begin
        $display("bus_latency_tb: MISS capture %0d window of %.3f ns", capture, $realtime - window_start);
        mismatches++;
      end
      if (window_pulses != 2) begin
        mismatches++;
        phase_misses++;
        if (phase_misses <= MAX_REPORTS) begin
          $display("bus_latency_tb: MISS capture %0d from %.3f ns has %0d clk_cap pulses, not 2",
                   capture, window_start, window_pulses);
        end
      end else begin
        check($sformatf("capture %0d", capture));
      end
      capture_checked++;
      scan_en = 1'b1;
      repeat (SHIFT_CYCLES) @(negedge scan_clk);
    end
    $display("bus_latency_tb: capture phase, %0d captures compared, %0d stray pulses, %0d mismatches",
             capture_checked, stray_pulses, phase_misses);

    // judge
    if (mismatches > 0 || stray_pulses > 0) begin
      $display("bus_latency_tb: RESULT FAIL, %0d mismatches", mismatches + stray_pulses);
    end else if (func_checked < func_cycles - 2 * DEPTH || reset_checked < int'(CAP_RESET / CAP_PERIOD)
                 || capture_checked != captures) begin
      $display("bus_latency_tb: RESULT FAIL, too few comparisons (%0d func, %0d in reset, %0d captures)",
               func_checked, reset_checked, capture_checked);
    end else begin
      $display("bus_latency_tb: RESULT PASS");
    end
    $finish;
  end

endmodule
