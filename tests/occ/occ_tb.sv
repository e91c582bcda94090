// Clock-controller pulse testbench

`timescale 1ns/1fs

`ifdef ROUTED
`include "probes.vh"
`endif

module occ_tb;

  localparam real SCAN_PERIOD = 40.0;
  localparam real TOLERANCE   = 0.001;
  localparam int  MAX_PULSES  = 65536;
  localparam int  MAX_REPORTS = 20;

  typedef enum int {
    SEGMENT_FUNC,
    SEGMENT_SHIFT,
    SEGMENT_CAPTURE
  } segment_t;

  // run settings
  real   func_period;
  real   window;
  real   step;
  string clock_name;

  logic clk_func  = 1'b0;
  logic scan_clk  = 1'b0;
  logic scan_en   = 1'b0;
  logic test_mode = 1'b0;
  logic occ_en    = 1'b0;
  logic clk_out;

  // pulse grid at the observed pin
  real func_latency = 0.0;
  real scan_latency = 0.0;
  real func_width;
  real scan_width;

`ifdef ROUTED
  // The routed cut holds both controllers. The bench sweeps the clock of the
  // domain under test and runs the other at its own period with its
  // controller disabled, and watches one tree sink of each domain.
  real   other_period;
  string sdf_file;
  bit    is_cmp;
  logic  other_clock = 1'b0;
  logic  other_out;

  parsley_uba dut (
    .clk_cmp        (is_cmp ? clk_func : other_clock),
    .clk_cap        (is_cmp ? other_clock : clk_func),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .test_occ_en_0_ (is_cmp & occ_en),
    .test_occ_en_1_ (!is_cmp & occ_en)
  );

  assign clk_out   = is_cmp ? dut.`CMP_SINK : dut.`CAP_SINK;
  assign other_out = is_cmp ? dut.`CAP_SINK : dut.`CMP_SINK;

  initial begin
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("occ_tb: FAIL, no +sdf file given for the routed cut");
      $finish;
    end
    $sdf_annotate(sdf_file, dut);
  end

  // count pulses of the other domain inside the capture windows
  bit in_capture   = 1'b0;
  int other_pulses = 0;

  always @(posedge other_out) begin
    if (in_capture) begin
      other_pulses = other_pulses + 1;
    end
  end
`else
  clock_ctrl dut (
    .clk_func  (clk_func),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .occ_en    (occ_en),
    .clk_out   (clk_out)
  );
`endif

  // record every pulse on the controller output
  real rise_time [MAX_PULSES];
  real fall_time [MAX_PULSES];
  int  rise_count = 0;
  int  fall_count = 0;
  int  checked    = 0;
  bit  recording  = 1'b0;

  always @(posedge clk_out) begin
    if (recording) begin
      rise_time[rise_count] = $realtime;
      rise_count = rise_count + 1;
    end
  end

  always @(negedge clk_out) begin
    if (recording) begin
      fall_time[fall_count] = $realtime;
      fall_count = fall_count + 1;
    end
  end

  // misses
  int misses   = 0;
  int captures = 0;

  task automatic miss(input string text);
    misses = misses + 1;
    if (misses <= MAX_REPORTS) begin
      $display("occ_tb: MISS %s at %.3f ns: %s", clock_name, $realtime, text);
    end
  endtask

  function automatic bit near(input real value, input real target);
    return (value - target < TOLERANCE) && (target - value < TOLERANCE);
  endfunction

  function automatic bit on_grid(input real t, input real first, input real period);
    real cycles;
    cycles = (t - first) / period;
    return near((cycles - $floor(cycles + 0.5)) * period, 0.0);
  endfunction

  function automatic int grid_count(input real from, input real upto, input real first, input real period);
    return $rtoi($ceil((upto - first) / period - 1.0e-9)) - $rtoi($ceil((from - first) / period - 1.0e-9));
  endfunction

  // capture pulse figures
  real capture_width_min = 1.0e9;
  real capture_width_max = 0.0;
  real spacing_min       = 1.0e9;
  real spacing_max       = 0.0;

  // check the pulses that rose in one segment
  task automatic check_segment(input segment_t kind, input real from, input real upto, input int expected);
    int  count;
    real rise;
    real width;
    real last_rise;
    string label;
    count     = 0;
    last_rise = 0.0;
    label     = (kind == SEGMENT_SHIFT) ? "shift" : (kind == SEGMENT_CAPTURE) ? "capture" : "functional";
    while (checked < rise_count && rise_time[checked] < upto) begin
      rise = rise_time[checked];
      // A pulse that rose at a tree sink before the segment ended can still
      // be high, so its fall is awaited for up to one scan_clk period.
      for (int wait_step = 0; wait_step < 400 && checked >= fall_count; wait_step++) begin
        #0.1;
      end
      if (checked >= fall_count) begin
        miss($sformatf("%s pulse rising at %.3f ns has not fallen", label, rise));
      end else begin
        width = fall_time[checked] - rise;
        if (kind == SEGMENT_SHIFT) begin
          if (!on_grid(rise, SCAN_PERIOD / 2.0 + scan_latency, SCAN_PERIOD) || !near(width, scan_width)) begin
            miss($sformatf("shift pulse at %.3f ns, %.3f ns wide, is not a scan_clk pulse", rise, width));
          end
        end else begin
          if (!on_grid(rise, func_period / 2.0 + func_latency, func_period)) begin
            miss($sformatf("%s pulse at %.3f ns is off the functional clock", label, rise));
          end
          if (!near(width, func_width)) begin
            miss($sformatf("%s pulse at %.3f ns is %.3f ns wide", label, rise, width));
          end
          if (count > 0 && !near(rise - last_rise, func_period)) begin
            miss($sformatf("%s pulses at %.3f and %.3f ns are not one period apart", label, last_rise, rise));
          end
          if (kind == SEGMENT_CAPTURE) begin
            capture_width_min = (width < capture_width_min) ? width : capture_width_min;
            capture_width_max = (width > capture_width_max) ? width : capture_width_max;
            if (count > 0) begin
              spacing_min = (rise - last_rise < spacing_min) ? rise - last_rise : spacing_min;
              spacing_max = (rise - last_rise > spacing_max) ? rise - last_rise : spacing_max;
            end
          end
        end
      end
      last_rise = rise;
      count     = count + 1;
      checked   = checked + 1;
    end
    if (count != expected) begin
      miss($sformatf("%s segment %.3f to %.3f ns has %0d pulses, expected %0d", label, from, upto, count, expected));
    end
  endtask

  // measure the delay and width of a source clock's pulse at the sink
  task automatic measure_sink(input bit from_scan, output real latency, output real width);
    real start;
    if (from_scan) begin
      repeat (2) @(posedge scan_clk);
    end else begin
      repeat (4) @(posedge clk_func);
    end
    start = $realtime;
    @(posedge clk_out);
    latency = $realtime - start;
    start = $realtime;
    @(negedge clk_out);
    width = $realtime - start;
  endtask

  // run one capture with scan_en falling at a phase of the functional clock
  real shift_start;

  task automatic capture(input real phase, input bit enable);
    real base;
    real offset;
    real fall;
    real rise;
    occ_en = enable;

    // fall in the low phase after three shift pulses
    base   = SCAN_PERIOD * ($floor(shift_start / SCAN_PERIOD) + 3.0) + 2.0;
    offset = phase + func_period / 2.0 - (base - func_period * $floor(base / func_period));
    offset = offset - func_period * $floor(offset / func_period);
    fall   = base + offset;
    #(fall - $realtime);
    scan_en = 1'b0;
    check_segment(SEGMENT_SHIFT, shift_start, fall,
                  grid_count(shift_start, fall, SCAN_PERIOD / 2.0 + scan_latency, SCAN_PERIOD));
`ifdef ROUTED
    in_capture = 1'b1;
`endif

    // The window is a whole number of scan periods, so scan_en rises in a
    // scan_clk low phase as the protocol requires.
    #(fall + window - $realtime);
    scan_en = 1'b1;
    rise    = $realtime;
`ifdef ROUTED
    in_capture = 1'b0;
`endif
    #1.0;
    check_segment(SEGMENT_CAPTURE, fall, rise, enable ? 2 : 0);
    shift_start = rise;
    captures    = captures + 1;
  endtask

  int steps;
  real segment_start;

  initial begin
    if (!$value$plusargs("period=%f", func_period)) func_period = 8.695;
    if (!$value$plusargs("window=%f", window)) window = 120.0;
    if (!$value$plusargs("step=%f", step)) step = 0.1;
    if (!$value$plusargs("name=%s", clock_name)) clock_name = "clk_func";
    $display("occ_tb: %s period %.3f ns, scan_clk %.1f ns, window %.1f ns, step %.3f ns",
             clock_name, func_period, SCAN_PERIOD, window, step);
    func_width = func_period / 2.0;
    scan_width = SCAN_PERIOD / 2.0;

    // start the clocks
    fork
      forever #(func_period / 2.0) clk_func = ~clk_func;
      forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
    join_none
`ifdef ROUTED
    is_cmp = (clock_name == "clk_cmp");
    if (!$value$plusargs("other_period=%f", other_period)) other_period = is_cmp ? 12.207 : 8.695;
    fork
      forever #(other_period / 2.0) other_clock = ~other_clock;
    join_none
    if (is_cmp) begin
      $display("occ_tb: %s at %s, clk_cap at %.3f ns", clock_name, `CMP_SINK_NAME, other_period);
    end else begin
      $display("occ_tb: %s at %s, clk_cmp at %.3f ns", clock_name, `CAP_SINK_NAME, other_period);
    end

    // measure the functional clock at the sink
    // The insertion delay is taken as less than one period.
    measure_sink(1'b0, func_latency, func_width);
    $display("occ_tb: %s functional clock at the sink: insertion %.3f ns, width %.3f ns, duty %.1f%%",
             clock_name, func_latency, func_width, 100.0 * func_width / func_period);
    if (func_latency < 0.1) begin
      miss($sformatf("insertion delay %.3f ns, so the delays are not annotated", func_latency));
    end
    if (func_width < 0.4 * func_period || func_width > 0.6 * func_period) begin
      miss($sformatf("functional duty cycle %.1f%% outside 40%% to 60%%", 100.0 * func_width / func_period));
    end
`endif

    // check the functional mode with scan_en low and high
    @(negedge clk_out);
    #0.5;
    recording     = 1'b1;
    segment_start = $realtime;
    #(20.0 * func_period);
    check_segment(SEGMENT_FUNC, segment_start, $realtime, 20);
    scan_en       = 1'b1;
    segment_start = $realtime;
    #(20.0 * func_period);
    check_segment(SEGMENT_FUNC, segment_start, $realtime, 20);
    $display("occ_tb: %s functional mode done, %0d misses", clock_name, misses);

    // enter test mode in shift and drop the pulses of the switch
    // Entering test mode is a static setting, so its switch is not checked.
    test_mode = 1'b1;
`ifdef ROUTED
    measure_sink(1'b1, scan_latency, scan_width);
    $display("occ_tb: %s scan_clk at the sink: insertion %.3f ns, width %.3f ns",
             clock_name, scan_latency, scan_width);
`endif
    #(4.0 * SCAN_PERIOD - ($realtime - SCAN_PERIOD * $floor($realtime / SCAN_PERIOD)) + 1.0);
    checked     = rise_count;
    shift_start = $realtime;

    // sweep the scan_en fall through one functional period
    steps = $rtoi($ceil(func_period / step - 1.0e-9));
    for (int index = 0; index < steps; index++) begin
      capture(index * step, 1'b1);
      if ((index + 1) % 20 == 0 || index + 1 == steps) begin
        $display("occ_tb: %s %0d of %0d phases, %0d misses", clock_name, index + 1, steps, misses);
      end
    end

    // captures with the controller disabled pass no pulse
    for (int index = 0; index < 8; index++) begin
      capture(index * func_period / 8.0, 1'b0);
    end
    $display("occ_tb: %s 8 captures with occ_en low, %0d misses", clock_name, misses);

    // close the last shift segment
    #(3.0 * SCAN_PERIOD);
    scan_en = 1'b0;
    check_segment(SEGMENT_SHIFT, shift_start, $realtime,
                  grid_count(shift_start, $realtime, SCAN_PERIOD / 2.0 + scan_latency, SCAN_PERIOD));
`ifdef ROUTED
    if (other_pulses != 0) begin
      miss($sformatf("%0d pulses of the other domain inside capture windows", other_pulses));
    end
`endif
    $display("occ_tb: %s capture pulses %.3f to %.3f ns wide, %.3f to %.3f ns apart", clock_name,
             capture_width_min, capture_width_max, spacing_min, spacing_max);

    $display("occ_tb: %s %0d captures, %0d pulses checked, %0d misses", clock_name, captures, checked, misses);
    $display("occ_tb: RESULT %s %s", clock_name, (misses == 0) ? "PASS" : "FAIL");
    $finish;
  end

endmodule
