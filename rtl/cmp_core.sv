// Compute core

module cmp_core #(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // burst buffer read ports
  output logic [1:0]             bufb_men,
  output logic [1:0][8:0]        bufb_addr,
  input  logic [1:0][31:0]       bufb_dout,

  // buffer handoff
  input  logic [1:0]             buf_full,
  input  logic [1:0][63:0]       buf_record,
  output logic [1:0]             buf_held,

  // retired descriptors
  input  logic                   retire_req,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]            retire_record,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   retire_ack,

  // lane banks
  output logic [LANES-1:0]       bank_men,
  output logic [LANES-1:0]       bank_wen,
  output logic [LANES-1:0][7:0]  bank_addr,
  output logic [LANES-1:0][63:0] bank_din,
  input  logic [LANES-1:0][63:0] bank_dout,

  // report buffer
  output logic                   rpt_men,
  output logic                   rpt_wen,
  output logic [7:0]             rpt_addr,
  output logic [31:0]            rpt_din,
  input  logic [31:0]            rpt_dout,

  // register bridge, far half
  input  logic                   reg_valid,
  input  logic                   reg_write,
  input  logic [9:0]             reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]            reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   reg_ready,
  output logic [31:0]            reg_rdata,

  // report event
  output logic [3:0]             slot_ready,
  input  logic [3:0]             slot_release
);

  localparam int DEPTH = 24;

  localparam logic [2:0] EXT_NEWEST  = 3'd1;
  localparam logic [2:0] EXT_WINDOW  = 3'd2;
  localparam logic [2:0] EXT_FACTOR  = 3'd3;
  localparam logic [2:0] EXT_NUMER   = 3'd4;
  localparam logic [2:0] EXT_RECIP   = 3'd5;
  localparam logic [2:0] EXT_TAP     = 3'd6;
  localparam logic [2:0] EXT_SPECIAL = 3'd7;

  localparam logic [1:0] SUM_EQUAL = 2'd1;
  localparam logic [1:0] SUM_DELAY = 2'd2;

  localparam logic [1:0] OP_RSQRT = 2'd0;

  // rnd(x, s) for s from 1 to 20 in two halves: the shift by s - 1 and the
  // overflow test, then the increment and the saturation
  function automatic logic [18:0] round_first(input logic signed [39:0] value,
                                              input logic [4:0] amount);
    logic signed [39:0] part;
    logic signed [39:0] floor;
    begin
      part        = value >>> amount;
      floor       = part >>> 1;
      round_first = {floor[39:15] != {25{floor[39]}}, floor[39], part[0], floor[15:0]};
    end
  endfunction

  function automatic logic signed [15:0] round_second(input logic [18:0] half);
    logic signed [16:0] sum;
    begin
      sum = 17'(signed'(half[15:0])) + 17'(half[16]);
      if (half[18]) begin
        round_second = half[17] ? 16'sh8000 : 16'sh7fff;
      end else if (sum == 17'sd32768) begin
        round_second = 16'sh7fff;
      end else begin
        round_second = sum[15:0];
      end
    end
  endfunction

  // synchronize the incoming levels
  logic [1:0] full_sync;
  logic       retire_sync;
  logic [3:0] release_sync;

  for (genvar b = 0; b < 2; b++) begin : g_full_sync
    sync_2ff #(.RESET_VALUE(1'b0)) u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (buf_full[b]),
      .q     (full_sync[b])
    );
  end

  sync_2ff #(.RESET_VALUE(1'b0)) u_retire_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (retire_req),
    .q     (retire_sync)
  );

  for (genvar s = 0; s < 4; s++) begin : g_release_sync
    sync_2ff #(.RESET_VALUE(1'b1)) u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (slot_release[s]),
      .q     (release_sync[s])
    );
  end

  // compute registers
  logic [3:0]  load_shift;
  logic [31:0] report_count;

  // sequencer
  logic                   buf_read;
  logic                   buf_select;
  logic [8:0]             buf_addr;
  logic                   buf_first;
  logic [LANES-1:0]       op_valid;
  logic [LANES-1:0]       op_read;
  logic [LANES-1:0][7:0]  op_read_addr;
  logic [LANES-1:0][5:0]  op_read_shift;
  logic [LANES-1:0]       op_read_load;
  logic [LANES-1:0][1:0]  op_a_sel;
  logic [LANES-1:0][1:0]  op_b_sel;
  logic [LANES-1:0]       op_conj_a;
  logic [LANES-1:0]       op_conj_b;
  logic [LANES-1:0][2:0]  op_acc;
  logic [LANES-1:0]       op_acc_sel;
  logic [LANES-1:0]       op_negate;
  logic [LANES-1:0]       op_init_short;
  logic [LANES-1:0]       op_run;
  logic [LANES-1:0]       op_pivot_save;
  logic [LANES-1:0][1:0]  op_corr;
  logic [LANES-1:0]       op_corr_hold;
  logic [LANES-1:0]       op_snap;
  logic [LANES-1:0]       op_snap_src;
  logic [LANES-1:0]       op_wb;
  logic [LANES-1:0][2:0]  op_wb_format;
  logic [LANES-1:0][2:0]  op_wb_bank;
  logic [LANES-1:0][7:0]  op_wb_addr;
  logic [LANES-1:0][2:0]  ext_a_src;
  logic [LANES-1:0][4:0]  ext_a_index;
  logic [LANES-1:0][2:0]  ext_b_src;
  logic [LANES-1:0][4:0]  ext_b_index;
  logic                   fill_valid;
  logic                   sum_valid;
  logic [LANES-1:0]       sum_mask;
  logic [1:0]             sum_kind;
  logic [4:0]             sum_index;
  logic [31:0]            corner;
  logic signed [5:0]      shift_a;
  logic signed [15:0]     delta;
  logic [2:0]             column_lane;
  logic [4:0]             column;
  logic                   factor_turning;
  logic                   pivot_start;
  logic [2:0]             pivot_lane;
  logic                   meas_steps;
  logic                   meas_clear;
  logic [2:0]             modulation;
  logic                   mer_start;
  logic [3:0]             frequency;
  logic                   report_step;
  logic                   result_valid;
  logic                   result_taken;
  logic [54:9]            record;
  logic [15:0]            elapsed;
  logic                   failed;
  logic                   fit_fail;
  logic                   busy;
  logic                   current_buffer;
  logic [3:0]             step_code;
  logic [15:0]            last_cycles;
  logic                   last_failed;

  cmp_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk            (clk),
    .rst_n          (rst_n),
    .buf_full       (full_sync),
    .buf_record     (buf_record),
    .buf_held       (buf_held),
    .load_shift     (load_shift),
    .buf_read       (buf_read),
    .buf_select     (buf_select),
    .buf_addr       (buf_addr),
    .buf_first      (buf_first),
    .op_valid       (op_valid),
    .op_read        (op_read),
    .op_read_addr   (op_read_addr),
    .op_read_shift  (op_read_shift),
    .op_read_load   (op_read_load),
    .op_a_sel       (op_a_sel),
    .op_b_sel       (op_b_sel),
    .op_conj_a      (op_conj_a),
    .op_conj_b      (op_conj_b),
    .op_acc         (op_acc),
    .op_acc_sel     (op_acc_sel),
    .op_negate      (op_negate),
    .op_init_short  (op_init_short),
    .op_run         (op_run),
    .op_pivot_save  (op_pivot_save),
    .op_corr        (op_corr),
    .op_corr_hold   (op_corr_hold),
    .op_snap        (op_snap),
    .op_snap_src    (op_snap_src),
    .op_wb          (op_wb),
    .op_wb_format   (op_wb_format),
    .op_wb_bank     (op_wb_bank),
    .op_wb_addr     (op_wb_addr),
    .ext_a_src      (ext_a_src),
    .ext_a_index    (ext_a_index),
    .ext_b_src      (ext_b_src),
    .ext_b_index    (ext_b_index),
    .fill_valid     (fill_valid),
    .sum_valid      (sum_valid),
    .sum_mask       (sum_mask),
    .sum_kind       (sum_kind),
    .sum_index      (sum_index),
    .corner         (corner),
    .shift_a        (shift_a),
    .delta          (delta),
    .column_lane    (column_lane),
    .column         (column),
    .factor_turning (factor_turning),
    .pivot_start    (pivot_start),
    .pivot_lane     (pivot_lane),
    .meas_steps     (meas_steps),
    .meas_clear     (meas_clear),
    .modulation     (modulation),
    .mer_start      (mer_start),
    .frequency      (frequency),
    .report_step    (report_step),
    .result_valid   (result_valid),
    .result_taken   (result_taken),
    .report_fields  (record),
    .elapsed        (elapsed),
    .failed         (failed),
    .fit_fail       (fit_fail),
    .busy           (busy),
    .current_buffer (current_buffer),
    .step_code      (step_code),
    .last_cycles    (last_cycles),
    .last_failed    (last_failed)
  );

  // register the buffer read ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bufb_men  <= 2'b00;
      bufb_addr <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        bufb_men[b] <= buf_read && (buf_select == 1'(b));
        if (buf_read && (buf_select == 1'(b))) begin
          bufb_addr[b] <= buf_addr;
        end
      end
    end
  end

  // follow the buffer data to the window, three cycles after the read
  logic [2:0] sample_pipe;
  logic [2:0] first_pipe;
  logic [2:0] select_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_pipe <= 3'd0;
      first_pipe  <= 3'd0;
      select_pipe <= 3'd0;
    end else begin
      sample_pipe <= {sample_pipe[1:0], buf_read};
      first_pipe  <= {first_pipe[1:0], buf_first};
      select_pipe <= {select_pipe[1:0], buf_select};
    end
  end

  logic [25:0] sample_word;

  assign sample_word = select_pipe[2] ? bufb_dout[1][25:0] : bufb_dout[0][25:0];

  // delay the operand selection to the operand registers
  logic [2:0][LANES-1:0][2:0] a_src_pipe;
  logic [1:0][LANES-1:0][4:0] a_index_pipe;
  logic [2:0][LANES-1:0][2:0] b_src_pipe;
  logic [2:0][LANES-1:0][4:0] b_index_pipe;
  logic [2:0]                 fill_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_src_pipe      <= '0;
      a_index_pipe    <= '0;
      b_src_pipe      <= '0;
      b_index_pipe    <= '0;
      fill_pipe       <= '0;
    end else begin
      a_src_pipe      <= {a_src_pipe[1:0], ext_a_src};
      a_index_pipe    <= {a_index_pipe[0], ext_a_index};
      b_src_pipe      <= {b_src_pipe[1:0], ext_b_src};
      b_index_pipe    <= {b_index_pipe[1:0], ext_b_index};
      fill_pipe       <= {fill_pipe[1:0], fill_valid};
    end
  end

  // sample window
  logic [11:0]            newest_i;
  logic [11:0]            newest_q;
  logic [1:0]             newest_ref;
  logic [LANES-1:0][11:0] window_i;
  logic [LANES-1:0][11:0] window_q;

  sample_window #(
    .LANES (LANES),
    .DEPTH (DEPTH)
  ) u_window (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .shift      (sample_pipe[2]),
    .clear      (first_pipe[2]),
    .in_i       (sample_word[11:0]),
    .in_q       (sample_word[23:12]),
    .in_ref     (sample_word[25:24]),
    .group      (4'(b_index_pipe[2][0])),
    .newest_i   (newest_i),
    .newest_q   (newest_q),
    .newest_ref (newest_ref),
    .lane_i     (window_i),
    .lane_q     (window_q)
  );

  // register files: factor row, numerators, reciprocals, taps
  logic [31:0]             factor_row [24];
  logic [31:0]             numerators [1:24];
  logic [15:0]             recips [24];
  logic [4:0]              back_amount [24];
  logic [31:0]             taps [24];

  // lane results
  logic [LANES-1:0][39:0]  acc0_i;
  logic [LANES-1:0][39:0]  acc0_q;
  logic [LANES-1:0][39:0]  acc1_i;
  logic [LANES-1:0][39:0]  acc1_q;
  logic [LANES-1:0][39:0]  pivot;
  logic [LANES-1:0][4:0]   pivot_shift;
  // The other lanes' snapshots serve only inside their lanes.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0]        snap_valid;
  logic [LANES-1:0][7:0]   snap_tag;
  logic [LANES-1:0][15:0]  snap_i;
  logic [LANES-1:0][15:0]  snap_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES-1:0]        numer_valid;
  logic [LANES-1:0][4:0]   numer_tag;
  logic [LANES-1:0][15:0]  numer_i;
  logic [LANES-1:0][15:0]  numer_q;
  logic [LANES-1:0][15:0]  read_i;
  logic [LANES-1:0][15:0]  read_q;
  logic [LANES-1:0]        wb_valid;
  logic [LANES-1:0][2:0]   wb_bank;
  logic [LANES-1:0][7:0]   wb_addr;
  logic [LANES-1:0][63:0]  wb_data;
  // Only lane 0's snapshot writes the taps.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0]        snap_next_valid;
  logic [LANES-1:0][4:0]   snap_next_tag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES-1:0]        numer_next_valid;
  logic [LANES-1:0][4:0]   numer_next_tag;

  // lane sums
  logic signed [39:0]      lane_sum_i;
  logic signed [39:0]      lane_sum_q;
  logic [3:0]              sum_tag;
  logic [4:0]              back_shift;
  logic signed [15:0]      back_round_i;
  logic signed [15:0]      back_round_q;

  // round the lane sum by k + 16 into a register for the scale operation
  always_ff @(posedge clk) begin
    back_round_i <= round_second(round_first(lane_sum_i, back_shift));
    back_round_q <= round_second(round_first(lane_sum_q, back_shift));
  end

  // index the twiddles by (k n) mod 16
  logic [LANES-1:0][3:0]   tw_index;
  logic [LANES-1:0][15:0]  tw_i;
  logic [LANES-1:0][15:0]  tw_q;

  // The index is registered a cycle ahead, because the frequency holds for
  // at least G + 2 cycles after the first operation of a frequency.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      tw_index[lane] <= 4'(frequency * b_index_pipe[1][lane]);
    end
  end

  // pick the reciprocal of the current column a cycle ahead
  // The step and the column never change between the two cycles of a scale
  // operation, and R is written many cycles before its first use.
  logic [4:0]  recip_index;
  logic [15:0] recip_now;

  assign recip_index = (step_code == 4'd4) ? b_index_pipe[1][0] : column;

  always_ff @(posedge clk) begin
    recip_now <= (recip_index <= 5'd23) ? recips[recip_index] : 16'd0;
  end

  // drive the external operands
  logic [LANES-1:0][15:0] ext_a_i;
  logic [LANES-1:0][15:0] ext_a_q;
  logic [LANES-1:0][15:0] ext_b_i;
  logic [LANES-1:0][15:0] ext_b_q;

  localparam int GROUPS = (25 + LANES - 1) / LANES;

  // clock each lane and its operand registers while the lane works
  // An operation changes lane registers for ten cycles after its issue, the
  // last of them when the operand register reads the numerator that the lane
  // wrote a cycle before. Three events change lane registers from outside
  // and open every lane: a write routed to a bank port, a snapshot of lane 0
  // (a tap that the operand registers pass on) and a window shift (the
  // reference bits of the add path). The count starts full at reset, so that
  // the pipeline also empties after a short reset.
  localparam logic [3:0] LANE_DRAIN = 4'd10;

  logic [LANES-1:0][3:0] lane_drain;
  logic                  window_shifted;
  logic [LANES-1:0]      lane_clock_en;
  logic [LANES-1:0]      gated_clk_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_drain     <= {LANES{LANE_DRAIN}};
      window_shifted <= 1'b0;
    end else begin
      window_shifted <= sample_pipe[2];
      for (int lane = 0; lane < LANES; lane++) begin
        if (op_valid[lane]) begin
          lane_drain[lane] <= LANE_DRAIN;
        end else if (lane_drain[lane] != 4'd0) begin
          lane_drain[lane] <= lane_drain[lane] - 4'd1;
        end
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_operand
    // the lane's own rows of the numerators and taps, group g at g L + lane
    logic [31:0] own_numer [GROUPS];
    logic [31:0] own_tap [GROUPS];
    logic [4:0]  a_index;
    logic [4:0]  tap_row;
    logic        tap_written;
    logic [31:0] numer_word;
    logic [31:0] tap_word;
    logic [31:0] factor_word;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      // Row 0 of the numerators is never filled, so it reads as zero.
      if (g * LANES + lane == 0) begin : g_first
        assign own_numer[g] = 32'd0;
        assign own_tap[g]   = taps[0];
      end else if (g * LANES + lane <= 23) begin : g_both
        assign own_numer[g] = numerators[g * LANES + lane];
        assign own_tap[g]   = taps[g * LANES + lane];
      end else if (g * LANES + lane == 24) begin : g_last
        assign own_numer[g] = numerators[24];
        assign own_tap[g]   = 32'd0;
      end else begin : g_none
        assign own_numer[g] = 32'd0;
        assign own_tap[g]   = 32'd0;
      end
    end

    // read the numerator and tap words a cycle ahead into registers
    // The back substitution reads a tap in the cycle after its write, so the
    // tap being written is passed on in place of the stored one.
    assign a_index     = a_index_pipe[1][lane];
    assign tap_row     = 5'(32'(a_index) * LANES + lane);
    assign tap_written = snap_valid[0] && step_code == 4'd4 && a_index < 5'(GROUPS)
                      && snap_tag[0][7:0] == {3'd0, tap_row} && tap_row <= 5'd23;
    assign factor_word = (3'(lane) == column_lane) ? factor_row[1] : factor_row[0];

    always_ff @(posedge gated_clk_lane[lane]) begin
      numer_word <= (a_index < 5'(GROUPS)) ? own_numer[a_index[$clog2(GROUPS)-1:0]] : 32'd0;
      if (tap_written) begin
        tap_word <= {snap_q[0], snap_i[0]};
      end else begin
        tap_word <= (a_index < 5'(GROUPS)) ? own_tap[a_index[$clog2(GROUPS)-1:0]] : 32'd0;
      end
    end

`ifndef SYNTHESIS
    // check that a closed lane gate leaves the operand registers as they are
    always @(posedge clk) begin
      if (!lane_clock_en[lane]) begin
        operand_held: assert (numer_word === ((a_index < 5'(GROUPS)) ? own_numer[a_index[$clog2(GROUPS)-1:0]] : 32'd0)
                              && tap_word === (tap_written ? {snap_q[0], snap_i[0]}
                                               : (a_index < 5'(GROUPS)) ? own_tap[a_index[$clog2(GROUPS)-1:0]] : 32'd0));
      end
    end
`endif

    always_comb begin
      ext_a_i[lane] = 16'd0;
      ext_a_q[lane] = 16'd0;
      ext_b_i[lane] = 16'd0;
      ext_b_q[lane] = 16'd0;
      case (a_src_pipe[2][lane])
        EXT_NEWEST: begin
          ext_a_i[lane] = 16'(signed'(newest_i));
          ext_a_q[lane] = 16'(signed'(newest_q));
        end
        EXT_NUMER: begin
          ext_a_i[lane] = numer_word[15:0];
          ext_a_q[lane] = numer_word[31:16];
        end
        EXT_TAP: begin
          ext_a_i[lane] = tap_word[15:0];
          ext_a_q[lane] = tap_word[31:16];
        end
        EXT_SPECIAL: begin
          ext_a_i[lane] = back_round_i;
          ext_a_q[lane] = back_round_q;
        end
        default: ;
      endcase
      case (b_src_pipe[2][lane])
        EXT_WINDOW: begin
          ext_b_i[lane] = 16'(signed'(window_i[lane]));
          ext_b_q[lane] = 16'(signed'(window_q[lane]));
        end
        EXT_FACTOR: begin
          ext_b_i[lane] = factor_word[15:0];
          ext_b_q[lane] = factor_word[31:16];
        end
        EXT_RECIP: begin
          ext_b_i[lane] = recip_now;
        end
        EXT_SPECIAL: begin
          ext_b_i[lane] = tw_i[lane];
          ext_b_q[lane] = tw_q[lane];
        end
        default: ;
      endcase
    end
  end

  // use the rounding k + 16 of the current column
  logic [4:0] snap_shift;

  // pick the fill lane's read data, its pivot and the pivot for RSQRT
  logic [4:0]  column_shift;
  logic [31:0] column_read;
  logic [39:0] start_pivot;

  always_comb begin
    column_shift = 5'd15;
    column_read  = 32'd0;
    start_pivot  = 40'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (column_lane == 3'(lane)) begin
        column_shift = pivot_shift[lane];
        column_read  = {read_q[lane], read_i[lane]};
      end
      if (pivot_lane == 3'(lane)) begin
        start_pivot = pivot[lane];
      end
    end
  end

  assign snap_shift = column_shift;

  // route the write requests to the banks
  logic [LANES-1:0]       route_wr;
  logic [LANES-1:0][7:0]  route_addr;
  logic [LANES-1:0][63:0] route_data;

  always_comb begin
    for (int bank = 0; bank < LANES; bank++) begin
      route_wr[bank]   = 1'b0;
      route_addr[bank] = 8'd0;
      route_data[bank] = 64'd0;
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (wb_valid[lane] && wb_bank[lane] == 3'(bank)) begin
          route_wr[bank]   = 1'b1;
          route_addr[bank] = wb_addr[lane];
          route_data[bank] = wb_data[lane];
        end
      end
    end
  end

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_clock_en[lane] = !rst_n || op_valid[lane] || lane_drain[lane] != 4'd0 || bank_men[lane]
                              || (|wb_valid) || snap_valid[0] || window_shifted;

    clock_gate u_clock_gate_lane (
      .clk     (clk),
      .en      (lane_clock_en[lane]),
      .test_en (scan_en),
      .gclk    (gated_clk_lane[lane])
    );

    mac_lane u_lane (
      .clk              (clk),
      .rst_n            (rst_n),
      .gated_clk        (gated_clk_lane[lane]),
      .lane_clock_en    (lane_clock_en[lane]),
      .bank_men         (bank_men[lane]),
      .bank_wen         (bank_wen[lane]),
      .bank_addr        (bank_addr[lane]),
      .bank_din         (bank_din[lane]),
      .bank_dout        (bank_dout[lane]),
      .op_valid         (op_valid[lane]),
      .op_read          (op_read[lane]),
      .op_read_addr     (op_read_addr[lane]),
      .op_read_shift    (op_read_shift[lane]),
      .op_read_load     (op_read_load[lane]),
      .op_a_sel         (op_a_sel[lane]),
      .op_b_sel         (op_b_sel[lane]),
      .op_conj_a        (op_conj_a[lane]),
      .op_conj_b        (op_conj_b[lane]),
      .op_acc           (op_acc[lane]),
      .op_acc_sel       (op_acc_sel[lane]),
      .op_negate        (op_negate[lane]),
      .op_init_short    (op_init_short[lane]),
      .op_run           (op_run[lane]),
      .op_pivot_save    (op_pivot_save[lane]),
      .op_corr          (op_corr[lane]),
      .op_corr_hold     (op_corr_hold[lane]),
      .op_snap          (op_snap[lane]),
      .op_snap_src      (op_snap_src[lane]),
      .op_wb            (op_wb[lane]),
      .op_wb_format     (op_wb_format[lane]),
      .op_wb_bank       (op_wb_bank[lane]),
      .op_wb_addr       (op_wb_addr[lane]),
      .ext_a_i          (ext_a_i[lane]),
      .ext_a_q          (ext_a_q[lane]),
      .ext_b_i          (ext_b_i[lane]),
      .ext_b_q          (ext_b_q[lane]),
      .ext_ref          (newest_ref),
      .diag_load        (delta),
      .snap_shift       (snap_shift),
      .bank_wr          (route_wr[lane]),
      .bank_wr_addr     (route_addr[lane]),
      .bank_wr_data     (route_data[lane]),
      .wb_valid         (wb_valid[lane]),
      .wb_bank          (wb_bank[lane]),
      .wb_addr          (wb_addr[lane]),
      .wb_data          (wb_data[lane]),
      .acc0_i           (acc0_i[lane]),
      .acc0_q           (acc0_q[lane]),
      .acc1_i           (acc1_i[lane]),
      .acc1_q           (acc1_q[lane]),
      .pivot            (pivot[lane]),
      .pivot_shift      (pivot_shift[lane]),
      .snap_valid       (snap_valid[lane]),
      .snap_tag         (snap_tag[lane]),
      .snap_i           (snap_i[lane]),
      .snap_q           (snap_q[lane]),
      .numer_valid      (numer_valid[lane]),
      .numer_tag        (numer_tag[lane]),
      .numer_i          (numer_i[lane]),
      .numer_q          (numer_q[lane]),
      .read_i           (read_i[lane]),
      .read_q           (read_q[lane]),
      .snap_next_valid  (snap_next_valid[lane]),
      .snap_next_tag    (snap_next_tag[lane]),
      .numer_next_valid (numer_next_valid[lane]),
      .numer_next_tag   (numer_next_tag[lane])
    );
  end

  // clock the corner entry only when lane 0 writes
  logic corner_clock_en;
  logic gated_clk_corner;

  assign corner_clock_en = !rst_n || wb_valid[0];

  clock_gate u_clock_gate_corner (
    .clk     (clk),
    .en      (corner_clock_en),
    .test_en (scan_en),
    .gclk    (gated_clk_corner)
  );

  // catch A'[0][0] on its way into bank 0
  always_ff @(posedge gated_clk_corner or negedge rst_n) begin
    if (!rst_n) begin
      corner <= 32'd0;
    end else if (step_code == 4'd1 && wb_valid[0] && wb_bank[0] == 3'd0 && wb_addr[0] == 8'd0) begin
      corner <= wb_data[0][31:0];
    end
  end

  // clock the factor row while it turns and until it comes to rest
  // Outside the ring, position 1 takes 22 shifts to reach position 23's value.
  localparam logic [4:0] FACTOR_SETTLE = 5'd22;

  logic [4:0] factor_settle;
  logic       factor_row_clock_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_settle <= FACTOR_SETTLE;
    end else if (factor_turning) begin
      factor_settle <= FACTOR_SETTLE;
    end else if (factor_settle != 5'd0) begin
      factor_settle <= factor_settle - 5'd1;
    end
  end

  assign factor_row_clock_en = !rst_n || factor_turning || fill_pipe[2] || factor_settle != 5'd0;

  // rotate the factor row through positions 0 to column, filling position 0
  // A lane meets entry m of the row in every slot m + 1 of its rows, so the row
  // turns once a row length and every lane reads a fixed position: the fill
  // lane position 1, since its rows start one slot later, and the others
  // position 0. Position 23 holds outside the ring, so the row comes to rest
  // between factorizations.
  for (genvar position = 0; position < 24; position++) begin : g_factor
    localparam int NEXT = (position < 23) ? position + 1 : position;

    logic        gated_clk;
    logic [31:0] entry;

    clock_gate u_clock_gate_factor (
      .clk     (clk),
      .en      (factor_row_clock_en),
      .test_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (position == 0 && fill_pipe[2]) begin
        entry <= column_read;
      end else if (5'(position) == column) begin
        entry <= factor_row[0];
      end else if (position < 23) begin
        entry <= factor_row[NEXT];
      end
    end

    assign factor_row[position] = entry;
  end

  // open a numerator or tap word's clock in the cycle that writes it
  // The enables are decoded a cycle ahead from the lanes' next snapshot and
  // numerator, so each gate takes its enable from a flop.
  logic [24:1] numer_write;
  logic [23:0] tap_write;
  logic [24:1] numer_clock_en;
  logic [23:0] tap_clock_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      numer_write <= '0;
      tap_write   <= '0;
    end else begin
      for (int row = 1; row <= 24; row++) begin
        numer_write[row] <= numer_next_valid[row % LANES] && numer_next_tag[row % LANES] == 5'(row);
      end
      for (int row = 0; row < 24; row++) begin
        tap_write[row] <= snap_next_valid[0] && snap_next_tag[0] == 5'(row);
      end
    end
  end

  // fill the numerators and taps
  for (genvar row = 1; row <= 24; row++) begin : g_numer
    logic        gated_clk;
    logic [31:0] numerator;

    assign numer_clock_en[row] = !rst_n || numer_write[row];

    clock_gate u_clock_gate_numer (
      .clk     (clk),
      .en      (numer_clock_en[row]),
      .test_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (numer_valid[row % LANES] && numer_tag[row % LANES] == 5'(row)) begin
        numerator <= {numer_q[row % LANES], numer_i[row % LANES]};
      end
    end

    assign numerators[row] = numerator;
  end

  for (genvar row = 0; row < 24; row++) begin : g_tap
    logic        gated_clk;
    logic [31:0] tap;

    assign tap_clock_en[row] = !rst_n || tap_write[row];

    clock_gate u_clock_gate_tap (
      .clk     (clk),
      .en      (tap_clock_en[row]),
      .test_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (snap_valid[0] && step_code == 4'd4 && snap_tag[0][4:0] == 5'(row)) begin
        tap <= {snap_q[0], snap_i[0]};
      end
    end

    assign taps[row] = tap;
  end

  // share the scalar unit with the measurement unit
  logic        sc_start;
  logic [1:0]  sc_op;
  logic [47:0] sc_operand;
  logic        meas_sc_start;
  logic [1:0]  meas_sc_op;
  logic [47:0] meas_sc_operand;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        sc_busy;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        sc_done;
  logic        sc_done_next;
  logic        meas_sc_request;
  logic [15:0] sc_mantissa;
  logic [7:0]  sc_exponent;
  logic        sc_fail;
  logic [21:0] sc_logarithm;

  assign sc_start   = pivot_start | meas_sc_start;
  assign sc_op      = pivot_start ? OP_RSQRT : meas_sc_op;
  assign sc_operand = pivot_start ? 48'(signed'(start_pivot)) : meas_sc_operand;

  scalar_unit u_scalar (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .request   (pivot_start || meas_sc_request),
    .start     (sc_start),
    .op        (sc_op),
    .operand   (sc_operand),
    .busy      (sc_busy),
    .done      (sc_done),
    .done_next (sc_done_next),
    .mantissa  (sc_mantissa),
    .exponent  (sc_exponent),
    .fail      (sc_fail),
    .logarithm (sc_logarithm)
  );

  // keep the reciprocal square roots of the factorization
  assign fit_fail = sc_done && sc_fail && (step_code == 4'd3);

  // open a column's clock in the cycle of its result
  // The column can step in the cycle before the result, so both columns
  // that it may name are opened.
  logic [23:0] recip_write;
  logic [23:0] recip_clock_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recip_write <= '0;
    end else begin
      for (int index = 0; index < 24; index++) begin
        recip_write[index] <= sc_done_next && (column == 5'(index) || column + 5'd1 == 5'(index));
      end
    end
  end

  for (genvar index = 0; index < 24; index++) begin : g_recip
    logic        gated_clk;
    logic [15:0] recip;
    logic [4:0]  amount;

    assign recip_clock_en[index] = !rst_n || recip_write[index];

    clock_gate u_clock_gate_recip (
      .clk     (clk),
      .en      (recip_clock_en[index]),
      .test_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (sc_done && step_code == 4'd3 && column == 5'(index)) begin
        recip  <= sc_mantissa;
        amount <= 5'(sc_exponent + 8'd15);
      end
    end

    assign recips[index]      = recip;
    assign back_amount[index] = amount;
  end

  // add the lanes over two cycles from eight cycles after the last issue
  logic [7:0]              sum_pipe;
  logic [7:0][1:0]         sum_kind_pipe;
  logic [7:0][4:0]         sum_index_pipe;
  logic [6:0][LANES-1:0]   sum_mask_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_pipe       <= '0;
      sum_kind_pipe  <= '0;
      sum_index_pipe <= '0;
      sum_mask_pipe  <= '0;
    end else begin
      sum_pipe       <= {sum_pipe[6:0], sum_valid};
      sum_kind_pipe  <= {sum_kind_pipe[6:0], sum_kind};
      sum_index_pipe <= {sum_index_pipe[6:0], sum_index};
      sum_mask_pipe  <= {sum_mask_pipe[5:0], sum_mask};
    end
  end

  // add three numbers into a sum and a carry word, modulo 2^40
  function automatic logic [79:0] add_three(input logic [39:0] a, input logic [39:0] b,
                                            input logic [39:0] c);
    add_three = {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // compress the lane results into carry-save pairs
  // N = L sum(acc1) + sum(l acc0) of the group delay, every lane active,
  // enters as one shifted copy of acc1 per set bit of L and of acc0 per set
  // bit of l.
  logic [39:0] total_save_i;
  logic [39:0] total_save_q;
  logic [39:0] total_carry_i;
  logic [39:0] total_carry_q;
  logic [39:0] weighted_save_i;
  logic [39:0] weighted_save_q;
  logic [39:0] weighted_carry_i;
  logic [39:0] weighted_carry_q;

  logic [39:0] total_next [4];
  logic [39:0] weighted_next [4];

  always_comb begin
    logic [39:0] save_i;
    logic [39:0] save_q;
    logic [39:0] carry_i;
    logic [39:0] carry_q;

    save_i  = 40'd0;
    save_q  = 40'd0;
    carry_i = 40'd0;
    carry_q = 40'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (sum_mask_pipe[6][lane]) begin
        {carry_i, save_i} = add_three(save_i, carry_i, acc0_i[lane]);
        {carry_q, save_q} = add_three(save_q, carry_q, acc0_q[lane]);
      end
    end
    total_next[0] = save_i;
    total_next[1] = carry_i;
    total_next[2] = save_q;
    total_next[3] = carry_q;

    save_i  = 40'd0;
    save_q  = 40'd0;
    carry_i = 40'd0;
    carry_q = 40'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bit_index = 0; bit_index < 3; bit_index++) begin
        if (((LANES >> bit_index) & 1) == 1) begin
          {carry_i, save_i} = add_three(save_i, carry_i, acc1_i[lane] << bit_index);
          {carry_q, save_q} = add_three(save_q, carry_q, acc1_q[lane] << bit_index);
        end
        if (((lane >> bit_index) & 1) == 1) begin
          {carry_i, save_i} = add_three(save_i, carry_i, acc0_i[lane] << bit_index);
          {carry_q, save_q} = add_three(save_q, carry_q, acc0_q[lane] << bit_index);
        end
      end
    end
    weighted_next[0] = save_i;
    weighted_next[1] = carry_i;
    weighted_next[2] = save_q;
    weighted_next[3] = carry_q;
  end

  always_ff @(posedge clk) begin
    total_save_i     <= total_next[0];
    total_carry_i    <= total_next[1];
    total_save_q     <= total_next[2];
    total_carry_q    <= total_next[3];
    weighted_save_i  <= weighted_next[0];
    weighted_carry_i <= weighted_next[1];
    weighted_save_q  <= weighted_next[2];
    weighted_carry_q <= weighted_next[3];
  end

  // resolve the pairs
  logic signed [39:0] total0_i;
  logic signed [39:0] total0_q;
  logic signed [39:0] weighted_i;
  logic signed [39:0] weighted_q;

  assign total0_i   = signed'(total_save_i + total_carry_i);
  assign total0_q   = signed'(total_save_q + total_carry_q);
  assign weighted_i = signed'(weighted_save_i + weighted_carry_i);
  assign weighted_q = signed'(weighted_save_q + weighted_carry_q);

  logic               z_valid;
  logic signed [39:0] z_i;
  logic signed [39:0] z_q;
  logic               gd_valid;
  logic signed [39:0] gd_d_i;
  logic signed [39:0] gd_d_q;
  logic signed [39:0] gd_n_i;
  logic signed [39:0] gd_n_q;
  logic [3:0]         gd_k;

  // register the lane sums every cycle
  // Every user takes a sum in the cycle after it is formed (the rounding of
  // the back substitution, the slicer with z_valid, the group delay with
  // gd_valid), so one register without an enable serves all of them.
  always_ff @(posedge clk) begin
    lane_sum_i <= total0_i;
    lane_sum_q <= total0_q;
    gd_n_i     <= weighted_i;
    gd_n_q     <= weighted_q;
    sum_tag    <= sum_index_pipe[7][3:0];
    back_shift <= back_amount[sum_index_pipe[7]];
  end

  assign z_i    = lane_sum_i;
  assign z_q    = lane_sum_q;
  assign gd_d_i = lane_sum_i;
  assign gd_d_q = lane_sum_q;
  assign gd_k   = sum_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_valid  <= 1'b0;
      gd_valid <= 1'b0;
    end else begin
      z_valid  <= sum_pipe[7] && sum_kind_pipe[7] == SUM_EQUAL;
      gd_valid <= sum_pipe[7] && sum_kind_pipe[7] == SUM_DELAY;
    end
  end

  // measurement unit
  // The fixed schedule needs no completion flag of the measurement unit.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        mer_done;
  logic        gd_done;
  logic [3:0]  gd_done_k;
  logic [15:0] gd_tau;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] mer;
  logic [31:0] psig;
  logic [31:0] perr;
  logic [3:0]  delay_index;
  logic [15:0] delay_value;

  meas_unit #(
    .LANES (LANES)
  ) u_meas (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .meas_steps   (meas_steps),
    .clear        (meas_clear),
    .modulation   (modulation),
    .block_exp    (8'(shift_a)),
    .z_valid      (z_valid),
    .z_i          (z_i),
    .z_q          (z_q),
    .mer_start    (mer_start),
    .mer_done     (mer_done),
    .mer          (mer),
    .psig         (psig),
    .perr         (perr),
    .tw_index     (tw_index),
    .tw_i         (tw_i),
    .tw_q         (tw_q),
    .gd_valid     (gd_valid),
    .gd_k         (gd_k),
    .gd_d_i       (gd_d_i),
    .gd_d_q       (gd_d_q),
    .gd_n_i       (gd_n_i),
    .gd_n_q       (gd_n_q),
    .gd_done      (gd_done),
    .gd_done_k    (gd_done_k),
    .gd_tau       (gd_tau),
    .gd_read_k    (delay_index),
    .gd_read_tau  (delay_value),
    .sc_request   (meas_sc_request),
    .sc_start     (meas_sc_start),
    .sc_op        (meas_sc_op),
    .sc_operand   (meas_sc_operand),
    .sc_mantissa  (sc_mantissa),
    .sc_exponent  (sc_exponent),
    .sc_logarithm (sc_logarithm)
  );

  // report writer
  logic [4:0]  tap_index;
  logic [31:0] tap_value;

  assign tap_value = (tap_index <= 5'd23) ? taps[tap_index] : 32'd0;

  logic        host_read;
  logic [7:0]  host_addr;
  logic        host_grant;

  report_writer u_report (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .report_step     (report_step),
    .result_valid    (result_valid),
    .result_taken    (result_taken),
    .result_status   (failed ? 3'd4 : 3'd0),
    .result_record   (record),
    .result_mer      (failed ? 16'd0 : mer),
    .result_exponent (16'(shift_a)),
    .result_cycles   (elapsed),
    .result_signal   (failed ? 32'd0 : psig),
    .result_error    (failed ? 32'd0 : perr),
    .tap_index       (tap_index),
    .tap_value       (failed ? 32'd0 : tap_value),
    .delay_index     (delay_index),
    .delay_value     (failed ? 16'd0 : delay_value),
    .retire_req      (retire_sync),
    .retire_record   (retire_record[17:0]),
    .retire_ack      (retire_ack),
    .slot_ready      (slot_ready),
    .slot_release    (release_sync),
    .host_read       (host_read),
    .host_addr       (host_addr),
    .host_grant      (host_grant),
    .rpt_men         (rpt_men),
    .rpt_wen         (rpt_wen),
    .rpt_addr        (rpt_addr),
    .rpt_din         (rpt_din),
    .report_count    (report_count)
  );

  // answer register and report window accesses
  typedef enum logic [2:0] {
    H_IDLE,
    H_REPLY,
    H_REQUEST,
    H_WAIT,
    H_DATA
  } host_t;

  host_t       host_state;
  logic [1:0]  host_wait;
  logic [31:0] reply;
  logic        compute_hit;
  logic        window_hit;

  assign compute_hit = (reg_addr[9:6] == 4'b0001);
  assign window_hit  = (reg_addr[9:8] == 2'b10);
  assign host_read   = (host_state == H_REQUEST);
  assign host_addr   = reg_addr[7:0];
  assign reg_ready   = (host_state == H_REPLY) || (host_state == H_DATA);
  assign reg_rdata   = (host_state == H_DATA) ? rpt_dout : reply;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_state <= H_IDLE;
      host_wait  <= 2'd0;
      reply      <= 32'd0;
      load_shift <= 4'd12;
    end else begin
      case (host_state)
        H_IDLE: begin
          if (reg_valid) begin
            reply <= 32'd0;
            if (window_hit && !reg_write) begin
              host_state <= H_REQUEST;
            end else begin
              host_state <= H_REPLY;
              if (compute_hit && reg_write && reg_addr[5:0] == 6'd1) begin
                load_shift <= reg_wdata[3:0];
              end
              if (compute_hit && !reg_write) begin
                case (reg_addr[5:0])
                  6'd0: reply <= {17'd0, 3'(LANES), slot_ready, step_code, 1'b0,
                                  last_failed, current_buffer, busy};
                  6'd1: reply <= {28'd0, load_shift};
                  6'd2: reply <= {16'd0, last_cycles};
                  6'd3: reply <= report_count;
                  default: reply <= 32'd0;
                endcase
              end
            end
          end
        end
        H_REQUEST: begin
          if (host_grant) begin
            host_state <= H_WAIT;
            host_wait  <= 2'd0;
          end
        end
        H_WAIT: begin
          host_wait <= host_wait + 2'd1;
          if (host_wait == 2'd1) begin
            host_state <= H_DATA;
          end
        end
        default: host_state <= H_IDLE;
      endcase
    end
  end

`ifndef SYNTHESIS
  // check that the register-file gates drop no write
  // The factor row loads in every cycle, so with its gate closed every
  // position must already hold its next value.
  always @(posedge clk) begin
    for (int row = 1; row <= 24; row++) begin
      if (!numer_clock_en[row]) begin
        numer_kept: assert (!(numer_valid[row % LANES] && numer_tag[row % LANES] == 5'(row)));
      end
    end
    for (int row = 0; row < 24; row++) begin
      if (!tap_clock_en[row]) begin
        tap_kept: assert (!(snap_valid[0] && step_code == 4'd4 && snap_tag[0][4:0] == 5'(row)));
      end
      if (!recip_clock_en[row]) begin
        recip_kept: assert (!(sc_done && step_code == 4'd3 && column == 5'(row)));
      end
    end
    if (!corner_clock_en) begin
      corner_kept: assert (!(step_code == 4'd1 && wb_valid[0] && wb_bank[0] == 3'd0 && wb_addr[0] == 8'd0));
    end
    if (!factor_row_clock_en) begin
      factor_row_still: assert (!fill_pipe[2] && column == 5'd0);
      for (int position = 1; position < 23; position++) begin
        factor_row_held: assert (factor_row[position] === factor_row[position + 1]);
      end
    end
  end
`endif

endmodule
