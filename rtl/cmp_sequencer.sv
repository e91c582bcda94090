// Compute sequencer

module cmp_sequencer #(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // buffer handoff, full levels already synchronized
  input  logic [1:0]             buf_full,
  // record bits 63 to 55 are zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0][63:0]       buf_record,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]             buf_held,

  // configuration
  input  logic [3:0]             load_shift,

  // buffer reads, issue cycle
  output logic                   buf_read,
  output logic                   buf_select,
  output logic [8:0]             buf_addr,
  output logic                   buf_first,

  // lane micro-ops, issue cycle
  output logic [LANES-1:0]       op_valid,
  output logic [LANES-1:0]       op_read,
  output logic [LANES-1:0][7:0]  op_read_addr,
  output logic [LANES-1:0][5:0]  op_read_shift,
  output logic [LANES-1:0]       op_read_load,
  output logic [LANES-1:0][1:0]  op_a_sel,
  output logic [LANES-1:0][1:0]  op_b_sel,
  output logic [LANES-1:0]       op_conj_a,
  output logic [LANES-1:0]       op_conj_b,
  output logic [LANES-1:0][2:0]  op_acc,
  output logic [LANES-1:0]       op_acc_sel,
  output logic [LANES-1:0]       op_negate,
  output logic [LANES-1:0]       op_init_short,
  output logic [LANES-1:0]       op_run,
  output logic [LANES-1:0]       op_pivot_save,
  output logic [LANES-1:0][1:0]  op_corr,
  output logic [LANES-1:0]       op_corr_hold,
  output logic [LANES-1:0]       op_snap,
  output logic [LANES-1:0]       op_snap_src,
  output logic [LANES-1:0]       op_wb,
  output logic [LANES-1:0][2:0]  op_wb_format,
  output logic [LANES-1:0][2:0]  op_wb_bank,
  output logic [LANES-1:0][7:0]  op_wb_addr,

  // external operand selection, issue cycle
  output logic [LANES-1:0][2:0]  ext_a_src,
  output logic [LANES-1:0][4:0]  ext_a_index,
  output logic [LANES-1:0][2:0]  ext_b_src,
  output logic [LANES-1:0][4:0]  ext_b_index,

  // datapath events, issue cycle
  output logic                   fill_valid,
  output logic                   sum_valid,
  output logic [LANES-1:0]       sum_mask,
  output logic [1:0]             sum_kind,
  output logic [4:0]             sum_index,

  // block exponent and loading
  input  logic [31:0]            corner,
  output logic signed [5:0]      shift_a,
  output logic signed [15:0]     delta,
  output logic [2:0]             column_lane,
  output logic [4:0]             column,
  output logic                   factor_turning,

  // scalar unit requests of the Cholesky step
  output logic                   pivot_start,
  output logic [2:0]             pivot_lane,

  // measurement unit
  output logic                   meas_steps,
  output logic                   meas_clear,
  output logic [2:0]             modulation,
  output logic                   mer_start,
  output logic [3:0]             frequency,

  // report
  output logic                   report_step,
  output logic                   result_valid,
  input  logic                   result_taken,
  output logic [54:9]            report_fields,
  output logic [15:0]            elapsed,
  output logic                   failed,
  input  logic                   fit_fail,

  // status
  output logic                   busy,
  output logic                   current_buffer,
  output logic [3:0]             step_code,
  output logic [15:0]            last_cycles,
  output logic                   last_failed
);

  localparam int G      = (24 + LANES - 1) / LANES;
  localparam int ROW_B  = 24;
  localparam int PERIOD = (G + 2 > 17) ? G + 2 : 17;
  localparam int MER_CYCLES = 64;
  localparam int T_RSQRT = 20;

  // operand sources
  localparam logic [1:0] SEL_EXT  = 2'd0;
  localparam logic [1:0] SEL_BANK = 2'd1;
  localparam logic [1:0] SEL_SNAP = 2'd2;

  localparam logic [2:0] ACC_NONE  = 3'd0;
  localparam logic [2:0] ACC_LOAD  = 3'd1;
  localparam logic [2:0] ACC_ADD   = 3'd2;
  localparam logic [2:0] ACC_INIT  = 3'd3;
  localparam logic [2:0] ACC_PIVOT = 3'd4;

  localparam logic [1:0] CORR_NONE = 2'd0;
  localparam logic [1:0] CORR_LOAD = 2'd1;
  localparam logic [1:0] CORR_ADD  = 2'd2;

  localparam logic [2:0] WB_HALF   = 3'd0;
  localparam logic [2:0] WB_RESULT = 3'd2;
  localparam logic [2:0] WB_CORR   = 3'd3;

  // external operand sources, shared with cmp_core
  localparam logic [2:0] EXT_ZERO    = 3'd0;
  localparam logic [2:0] EXT_NEWEST  = 3'd1;
  localparam logic [2:0] EXT_WINDOW  = 3'd2;
  localparam logic [2:0] EXT_FACTOR  = 3'd3;
  localparam logic [2:0] EXT_NUMER   = 3'd4;
  localparam logic [2:0] EXT_RECIP   = 3'd5;
  localparam logic [2:0] EXT_TAP     = 3'd6;
  localparam logic [2:0] EXT_SPECIAL = 3'd7;

  // lane-sum kinds
  localparam logic [1:0] SUM_BACK  = 2'd0;
  localparam logic [1:0] SUM_EQUAL = 2'd1;
  localparam logic [1:0] SUM_DELAY = 2'd2;

  // issue-cycle values, registered at the outputs
  logic                        pivot_start_next;
  logic                        meas_clear_next;
  logic                        mer_start_next;
  logic                        buf_read_next;
  logic                        buf_select_next;
  logic [8:0]                  buf_addr_next;
  logic                        buf_first_next;
  logic [LANES-1:0]            op_valid_next;
  logic [LANES-1:0]            op_read_next;
  logic [LANES-1:0][7:0]       op_read_addr_next;
  logic [LANES-1:0][5:0]       op_read_shift_next;
  logic [LANES-1:0]            op_read_load_next;
  logic [LANES-1:0][1:0]       op_a_sel_next;
  logic [LANES-1:0][1:0]       op_b_sel_next;
  logic [LANES-1:0]            op_conj_a_next;
  logic [LANES-1:0]            op_conj_b_next;
  logic [LANES-1:0][2:0]       op_acc_next;
  logic [LANES-1:0]            op_acc_sel_next;
  logic [LANES-1:0]            op_negate_next;
  logic [LANES-1:0]            op_init_short_next;
  logic [LANES-1:0]            op_run_next;
  logic [LANES-1:0]            op_pivot_save_next;
  logic [LANES-1:0][1:0]       op_corr_next;
  logic [LANES-1:0]            op_corr_hold_next;
  logic [LANES-1:0]            op_snap_next;
  logic [LANES-1:0]            op_snap_src_next;
  logic [LANES-1:0]            op_wb_next;
  logic [LANES-1:0][2:0]       op_wb_format_next;
  logic [LANES-1:0][2:0]       op_wb_bank_next;
  logic [LANES-1:0][7:0]       op_wb_addr_next;
  logic [LANES-1:0][2:0]       ext_a_src_next;
  logic [LANES-1:0][4:0]       ext_a_index_next;
  logic [LANES-1:0][2:0]       ext_b_src_next;
  logic [LANES-1:0][4:0]       ext_b_index_next;
  logic                        fill_valid_next;
  logic                        sum_valid_next;
  logic [LANES-1:0]            sum_mask_next;
  logic [1:0]                  sum_kind_next;
  logic [4:0]                  sum_index_next;

  typedef enum logic [3:0] {
    S_IDLE,
    S_ACCEPT,
    S_NORMAL,
    S_EXPONENT,
    S_FACTOR,
    S_BACK,
    S_EQUALIZE,
    S_MER,
    S_DELAY,
    S_REPORT
  } step_t;

  // row arithmetic
  function automatic logic [2:0] bank_of(input logic [4:0] row);
    bank_of = 3'(row % 5'(LANES));
  endfunction

  // last group of rows of a lane in its bank, rows up to 24
  function automatic logic [3:0] last_group(input int lane);
    last_group = 4'((24 - lane) / LANES);
  endfunction

  localparam logic [2:0] ROW_B_BANK  = 3'(24 % LANES);
  localparam logic [3:0] ROW_B_GROUP = 4'(24 / LANES);
  localparam logic [7:0] ROW_B_BASE  = 8'(24 * (24 / LANES));
  localparam logic [2:0] ROW_23_BANK = 3'(23 % LANES);
  localparam logic [7:0] ROW_23_BASE = 8'(24 * (23 / LANES));

  logic signed [5:0] shift_b;

  step_t       step;
  logic [15:0] tick;
  logic [15:0] step_end;

  // burst fields
  logic [54:0] record;
  logic [8:0]  p_addr;
  logic [9:0]  length;
  logic [8:0]  preamble;
  logic [3:0]  load_held;

  assign p_addr        = record[8:0];
  assign length        = record[18:9];
  assign preamble      = record[27:19];
  assign modulation    = record[30:28];
  assign report_fields = record[54:9];

  // size the variable steps
  logic [15:0] normal_cycles;
  logic [15:0] equalize_cycles;

  assign normal_cycles   = 16'(G) * (16'(preamble) + 16'd2) + 16'(LANES) + 16'd8;
  assign equalize_cycles = 16'(length) * 16'(G) + 16'd20;

  // take and return the buffers
  logic       last_taken;
  logic [1:0] release_pending;
  logic       pick;
  logic       can_accept;

  always_comb begin
    can_accept = 1'b0;
    pick       = 1'b0;
    if (buf_full[0] && !buf_held[0] && buf_full[1] && !buf_held[1]) begin
      can_accept = 1'b1;
      pick       = !last_taken;
    end else if (buf_full[0] && !buf_held[0]) begin
      can_accept = 1'b1;
      pick       = 1'b0;
    end else if (buf_full[1] && !buf_held[1]) begin
      can_accept = 1'b1;
      pick       = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_held        <= 2'b00;
      release_pending <= 2'b00;
      last_taken      <= 1'b1;
      current_buffer  <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (release_pending[b] && !buf_full[b]) begin
          buf_held[b]        <= 1'b0;
          release_pending[b] <= 1'b0;
        end
      end
      if (step == S_IDLE && can_accept) begin
        buf_held[pick] <= 1'b1;
        last_taken     <= pick;
        current_buffer <= pick;
      end
      if (step == S_EQUALIZE && tick == step_end) begin
        release_pending[current_buffer] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step == S_IDLE && can_accept) begin
      record    <= pick ? buf_record[1][54:0] : buf_record[0][54:0];
      load_held <= load_shift;
    end
  end

  // step through the analysis
  logic factor_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step        <= S_IDLE;
      tick        <= 16'd0;
      step_end    <= 16'd0;
      elapsed     <= 16'd0;
      last_cycles <= 16'd0;
      last_failed <= 1'b0;
    end else begin
      tick    <= tick + 16'd1;
      elapsed <= elapsed + 16'd1;
      case (step)
        S_IDLE: begin
          tick    <= 16'd0;
          elapsed <= 16'd0;
          if (can_accept) begin
            step     <= S_ACCEPT;
            step_end <= 16'd1;
          end
        end
        S_ACCEPT: begin
          if (tick == step_end) begin
            step     <= S_NORMAL;
            tick     <= 16'd0;
            step_end <= normal_cycles - 16'd1;
          end
        end
        S_NORMAL: begin
          if (tick == step_end) begin
            step     <= S_EXPONENT;
            tick     <= 16'd0;
            step_end <= 16'd3;
          end
        end
        S_EXPONENT: begin
          if (tick == step_end) begin
            step <= S_FACTOR;
            tick <= 16'd0;
          end
        end
        S_FACTOR: begin
          if (factor_done) begin
            step     <= S_BACK;
            tick     <= 16'd0;
            step_end <= 16'd315;
          end
        end
        S_BACK: begin
          if (tick == step_end) begin
            step     <= S_EQUALIZE;
            tick     <= 16'd0;
            step_end <= equalize_cycles - 16'd1;
          end
        end
        S_EQUALIZE: begin
          if (tick == step_end) begin
            step     <= S_MER;
            tick     <= 16'd0;
            step_end <= 16'(MER_CYCLES - 1);
          end
        end
        S_MER: begin
          if (tick == step_end) begin
            step     <= S_DELAY;
            tick     <= 16'd0;
            step_end <= 16'(15 * PERIOD + G + 33);
          end
        end
        S_DELAY: begin
          if (tick == step_end) begin
            step <= S_REPORT;
            tick <= 16'd0;
          end
        end
        S_REPORT: begin
          if (result_taken) begin
            step        <= S_IDLE;
            last_cycles <= elapsed + 16'd1;
            last_failed <= failed;
          end
        end
        default: step <= S_IDLE;
      endcase
    end
  end

  // flag the steps of the measurement unit and the report writer
  // Each flag is high a cycle after its step, when the step's registered
  // outputs act. The measurement flag also rises as a burst is taken,
  // because the unit's level register follows the new modulation at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meas_steps  <= 1'b0;
      report_step <= 1'b0;
    end else begin
      meas_steps  <= (step == S_IDLE && can_accept) || step == S_ACCEPT || step == S_EQUALIZE
                  || step == S_MER || step == S_DELAY;
      report_step <= (step == S_REPORT);
    end
  end

  assign busy            = (step != S_IDLE);
  assign result_valid    = (step == S_REPORT) && (tick >= 16'd2);
  assign meas_clear_next = (step == S_ACCEPT);
  assign mer_start_next  = (step == S_MER) && (tick == 16'd0);

  always_comb begin
    case (step)
      S_ACCEPT, S_NORMAL: step_code = 4'd1;
      S_EXPONENT:         step_code = 4'd2;
      S_FACTOR:           step_code = 4'd3;
      S_BACK:             step_code = 4'd4;
      S_EQUALIZE:         step_code = 4'd5;
      S_MER:              step_code = 4'd6;
      S_DELAY:            step_code = 4'd7;
      S_REPORT:           step_code = 4'd8;
      default:            step_code = 4'd0;
    endcase
  end

  // note a failed fit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      failed <= 1'b0;
    end else if (step == S_ACCEPT) begin
      failed <= 1'b0;
    end else if (fit_fail) begin
      failed <= 1'b1;
    end
  end

  // derive the even block exponent from the bit length of A'[0][0]
  logic [5:0]         corner_length;
  logic signed [6:0]  exponent_raw;

  always_comb begin
    corner_length = 6'd0;
    for (int i = 0; i < 32; i++) begin
      if (corner[i]) corner_length = 6'(i + 1);
    end
    exponent_raw = 7'sd2 * ((7'(corner_length) - 7'sd13) >>> 1);
    if (exponent_raw > 7'sd18) exponent_raw = 7'sd18;
    if (exponent_raw < -7'sd12) exponent_raw = -7'sd12;
  end

  // round the corner entry for the loading over two cycles
  // A'[0][0] >> sA lies below 2^14 by the choice of sA, so it never saturates.
  logic [31:0] corner_part;
  logic        corner_right;
  logic [15:0] corner_rounded;

  assign corner_rounded = corner_right ? 16'((corner_part + 32'd1) >> 1) : corner_part[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_a      <= 6'sd0;
      shift_b      <= 6'sd0;
      delta        <= 16'sd0;
      corner_part  <= 32'd0;
      corner_right <= 1'b0;
    end else if (step == S_EXPONENT) begin
      if (tick == 16'd0) begin
        shift_a <= 6'(exponent_raw);
        shift_b <= 6'(exponent_raw >>> 1) - 6'sd1;
      end
      if (tick == 16'd1) begin
        corner_right <= (shift_a > 6'sd0);
        if (shift_a > 6'sd0) begin
          corner_part <= corner >> 5'(shift_a - 6'sd1);
        end else begin
          corner_part <= corner << 5'(-shift_a);
        end
      end
      if (tick == 16'd2) begin
        delta <= 16'(corner_rounded >> load_held);
      end
    end
  end

  // count passes of Lp reads and two idle cycles
  logic [3:0] pass;
  logic [9:0] position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass     <= 4'd0;
      position <= 10'd0;
    end else if (step != S_NORMAL) begin
      pass     <= 4'd0;
      position <= 10'd0;
    end else if (position == 10'(preamble) + 10'd1) begin
      pass     <= pass + 4'd1;
      position <= 10'd0;
    end else begin
      position <= position + 10'd1;
    end
  end

  // Cholesky factorization
  typedef enum logic [2:0] {
    F_PROLOGUE,
    F_NUMER,
    F_WAIT,
    F_SCALE,
    F_DONE
  } factor_t;

  typedef enum logic [1:0] {
    SEG_FILL,
    SEG_PIVOT,
    SEG_ROWS,
    SEG_IDLE
  } segment_t;

  factor_t               phase;
  logic [4:0]            col;
  logic [2:0]            col_bank;
  logic [3:0]            col_group;
  logic [4:0]            col_first;
  logic [7:0]            col_base;
  logic [15:0]           phase_tick;
  logic                  recip_ready;
  segment_t [LANES-1:0]  segment;
  logic [LANES-1:0][4:0] lane_m;
  logic [LANES-1:0][4:0] lane_row;
  logic [4:0]            scale_last;

  // step to the next column: bank, group, first row and word of its group
  logic [2:0] next_bank;
  logic [3:0] next_group;
  logic [4:0] next_first;
  logic [7:0] next_base;
  logic       col_wrap;

  assign col_wrap   = (col_bank == 3'(LANES - 1));
  assign next_bank  = col_wrap ? 3'd0 : col_bank + 3'd1;
  assign next_group = col_wrap ? col_group + 4'd1 : col_group;
  assign next_first = col_wrap ? col_first + 5'(LANES) : col_first;
  assign next_base  = col_wrap ? col_base + 8'd24 : col_base;

  // find the last scale slot of the column
  function automatic logic [4:0] scale_slots(input logic [4:0] c);
    logic [4:0] rows;
    logic [4:0] worst;
    begin
      worst = 5'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        rows = 5'd0;
        for (int i = 1; i <= ROW_B; i++) begin
          if (5'(i) > c && (i % LANES) == lane) rows = rows + 5'd1;
        end
        if (rows != 5'd0) begin
          if (c < 5'd23 && 32'(bank_of(c + 5'd1)) == lane && rows >= 5'd6) begin
            rows = rows + 5'd1;
          end
          if (rows - 5'd1 > worst) worst = rows - 5'd1;
        end
      end
      scale_slots = worst;
    end
  endfunction

  // start RSQRT of the next pivot 13 cycles into phase S, which can outlast the phase
  logic [3:0] pivot_wait;
  logic       pivot_armed;
  logic [2:0] pivot_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pivot_wait  <= 4'd0;
      pivot_armed <= 1'b0;
      pivot_next  <= 3'd0;
    end else if (step != S_FACTOR) begin
      pivot_armed <= 1'b0;
      pivot_next  <= 3'd0;
    end else if (phase == F_WAIT && phase_tick >= 16'd6 && recip_ready && col != 5'd23) begin
      pivot_wait  <= 4'd13;
      pivot_armed <= 1'b1;
      pivot_next  <= next_bank;
    end else if (pivot_armed) begin
      pivot_wait <= pivot_wait - 4'd1;
      if (pivot_wait == 4'd0) begin
        pivot_armed <= 1'b0;
      end
    end
  end

  assign pivot_start_next = (step == S_FACTOR)
                    && ((col == 5'd0 && phase != F_SCALE && tick == 16'd8)
                        || (pivot_armed && pivot_wait == 4'd0));

  // count down to a valid R, from the start of the current column's RSQRT
  logic [4:0] recip_wait;
  logic       recip_started;

  assign recip_ready = recip_started && (recip_wait == 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recip_wait    <= 5'd0;
      recip_started <= 1'b0;
    end else if (pivot_start_next) begin
      recip_wait    <= 5'(T_RSQRT - 2);
      recip_started <= 1'b1;
    end else begin
      if (recip_wait != 5'd0) begin
        recip_wait <= recip_wait - 5'd1;
      end
      if (step != S_FACTOR || (phase == F_WAIT && phase_tick >= 16'd6 && recip_ready)) begin
        recip_started <= 1'b0;
      end
    end
  end

  // sequence the phases of a column
  logic numer_done;

  assign factor_done = (phase == F_SCALE) && (col == 5'd23)
                    && (phase_tick == 16'(scale_last) + 16'd8);

  assign numer_done = (segment == {LANES{SEG_IDLE}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase       <= F_PROLOGUE;
      col         <= 5'd0;
      col_bank    <= 3'd0;
      col_group   <= 4'd0;
      col_first   <= 5'd0;
      col_base    <= 8'd0;
      phase_tick  <= 16'd0;
      scale_last  <= 5'd0;
    end else if (step != S_FACTOR) begin
      phase       <= F_PROLOGUE;
      col         <= 5'd0;
      col_bank    <= 3'd0;
      col_group   <= 4'd0;
      col_first   <= 5'd0;
      col_base    <= 8'd0;
      phase_tick  <= 16'd0;
    end else begin
      phase_tick  <= phase_tick + 16'd1;
      case (phase)
        F_PROLOGUE: begin
          phase      <= F_NUMER;
          phase_tick <= 16'd0;
        end
        F_NUMER: begin
          if (numer_done) begin
            phase      <= F_WAIT;
            phase_tick <= 16'd0;
          end
        end
        F_WAIT: begin
          if (phase_tick >= 16'd6 && recip_ready) begin
            phase      <= F_SCALE;
            phase_tick <= 16'd0;
            scale_last <= scale_slots(col);
          end
        end
        F_SCALE: begin
          if (phase_tick == 16'(scale_last) + 16'd8) begin
            phase_tick <= 16'd0;
            if (col == 5'd23) begin
              phase <= F_DONE;
            end else begin
              phase     <= F_NUMER;
              col       <= col + 5'd1;
              col_bank  <= next_bank;
              col_group <= next_group;
              col_first <= next_first;
              col_base  <= next_base;
            end
          end
        end
        default: ;
      endcase
    end
  end

  // start the streams of a column, column 0 from the prologue
  logic [4:0] init_col;
  logic [2:0] init_bank;
  logic [4:0] init_first;
  logic [7:0] init_base;
  logic       init_last;
  logic       stream_start;

  assign init_col     = (phase == F_PROLOGUE) ? 5'd0 : col + 5'd1;
  assign init_bank    = (phase == F_PROLOGUE) ? 3'd0 : next_bank;
  assign init_first   = (phase == F_PROLOGUE) ? 5'd0 : next_first;
  assign init_base    = (phase == F_PROLOGUE) ? 8'd0 : next_base;
  assign init_last    = (init_bank == 3'(LANES - 1));
  assign stream_start = (phase == F_PROLOGUE)
                     || (phase == F_SCALE && phase_tick == 16'(scale_last) + 16'd8 && col != 5'd23);

  // run the numerator streams, one per lane
  logic [LANES-1:0][7:0] lane_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment   <= {LANES{SEG_IDLE}};
      lane_m    <= '0;
      lane_row  <= '0;
      lane_base <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (step != S_FACTOR) begin
          segment[lane] <= SEG_IDLE;
        end else if (stream_start) begin
          lane_m[lane] <= 5'd0;
          if (3'(lane) > init_bank) begin
            lane_row[lane]  <= init_first + 5'(lane);
            lane_base[lane] <= init_base;
          end else begin
            lane_row[lane]  <= init_first + 5'(lane + LANES);
            lane_base[lane] <= init_base + 8'd24;
          end
          if (3'(lane) == init_bank && init_col != 5'd0) begin
            segment[lane] <= SEG_FILL;
          end else if (3'(lane) == (init_last ? 3'd0 : init_bank + 3'd1) && init_col != 5'd23) begin
            segment[lane] <= SEG_PIVOT;
          end else if ((3'(lane) > init_bank ? init_first + 5'(lane) : init_first + 5'(lane + LANES))
                       <= 5'(ROW_B)) begin
            segment[lane] <= SEG_ROWS;
          end else begin
            segment[lane] <= SEG_IDLE;
          end
        end else if (phase == F_NUMER) begin
          case (segment[lane])
            SEG_FILL: begin
              if (lane_m[lane] == col - 5'd1) begin
                lane_m[lane] <= 5'd0;
                segment[lane] <= (lane_row[lane] <= 5'(ROW_B)) ? SEG_ROWS : SEG_IDLE;
              end else begin
                lane_m[lane] <= lane_m[lane] + 5'd1;
              end
            end
            SEG_PIVOT: begin
              if (lane_m[lane] == col) begin
                lane_m[lane] <= 5'd0;
                segment[lane] <= (lane_row[lane] <= 5'(ROW_B)) ? SEG_ROWS : SEG_IDLE;
              end else begin
                lane_m[lane] <= lane_m[lane] + 5'd1;
              end
            end
            SEG_ROWS: begin
              if (lane_m[lane] == col) begin
                lane_m[lane]    <= 5'd0;
                lane_row[lane]  <= lane_row[lane] + 5'(LANES);
                lane_base[lane] <= lane_base[lane] + 8'd24;
                if (lane_row[lane] + 5'(LANES) > 5'(ROW_B)) begin
                  segment[lane] <= SEG_IDLE;
                end
              end else begin
                lane_m[lane] <= lane_m[lane] + 5'd1;
              end
            end
            default: ;
          endcase
        end
      end
    end
  end

  // run the scale streams, one row a slot
  logic [LANES-1:0][5:0] scale_row;
  logic [LANES-1:0][3:0] scale_group;
  logic [LANES-1:0][7:0] scale_base;
  logic [LANES-1:0]      scale_issue;
  logic [LANES-1:0]      scale_pivot;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_scale
    assign scale_pivot[lane] = (3'(lane) == next_bank) && (col != 5'd23);
    assign scale_issue[lane] = (phase == F_SCALE) && (scale_row[lane] <= 6'(ROW_B))
                            && !(scale_pivot[lane] && phase_tick == 16'd5);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_row   <= '0;
      scale_group <= '0;
      scale_base  <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (phase == F_WAIT) begin
          if (3'(lane) > col_bank) begin
            scale_row[lane]   <= 6'(col_first) + 6'(lane);
            scale_group[lane] <= col_group;
            scale_base[lane]  <= col_base;
          end else begin
            scale_row[lane]   <= 6'(col_first) + 6'(lane + LANES);
            scale_group[lane] <= col_group + 4'd1;
            scale_base[lane]  <= col_base + 8'd24;
          end
        end else if (scale_issue[lane]) begin
          scale_row[lane]   <= scale_row[lane] + 6'(LANES);
          scale_group[lane] <= scale_group[lane] + 4'd1;
          scale_base[lane]  <= scale_base[lane] + 8'd24;
        end
      end
    end
  end

  // end column j of the back substitution in cycle 13 (23 - j)
  logic [4:0] back_col;
  logic [4:0] back_next;
  logic [2:0] back_bank;
  logic [3:0] back_low;
  logic [3:0] back_slot;
  logic [3:0] back_rank;
  logic       back_rank_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      back_col  <= 5'd23;
      back_next <= 5'd24;
      back_bank <= ROW_B_BANK;
      back_low  <= ROW_B_GROUP;
      back_slot <= 4'd12;
    end else if (step != S_BACK) begin
      back_col  <= 5'd23;
      back_next <= 5'd24;
      back_bank <= ROW_B_BANK;
      back_low  <= ROW_B_GROUP;
      back_slot <= 4'd12;
    end else if (back_slot == 4'd12) begin
      back_col  <= back_col - 5'd1;
      back_next <= back_next - 5'd1;
      back_bank <= (back_bank == 3'd0) ? 3'(LANES - 1) : back_bank - 3'd1;
      back_low  <= (back_bank == 3'd0) ? back_low - 4'd1 : back_low;
      back_slot <= 4'd0;
    end else begin
      back_slot <= back_slot + 4'd1;
    end
  end

  // map slots to groups from the top, the lowest in slot 12, slot 6 kept for scaling
  always_comb begin
    back_rank_ok = (back_slot != 4'd6);
    if (back_slot > 4'd6) begin
      back_rank = 4'd12 - back_slot;
    end else begin
      back_rank = 4'd11 - back_slot;
    end
  end

  // count outputs and frequencies
  logic [9:0] out_index;
  logic [3:0] out_group;
  logic [9:0] read_index;
  logic [3:0] read_group;
  logic [4:0] freq;
  logic [4:0] freq_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_index  <= 10'd0;
      out_group  <= 4'd0;
      read_index <= 10'd0;
      read_group <= 4'd0;
    end else if (step != S_EQUALIZE) begin
      out_index  <= 10'd0;
      out_group  <= 4'd0;
      read_index <= 10'd0;
      read_group <= 4'd0;
    end else begin
      if (read_group == 4'(G - 1)) begin
        read_group <= 4'd0;
        read_index <= read_index + 10'd1;
      end else begin
        read_group <= read_group + 4'd1;
      end
      if (tick != 16'd0) begin
        if (out_group == 4'(G - 1)) begin
          out_group <= 4'd0;
          out_index <= out_index + 10'd1;
        end else begin
          out_group <= out_group + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq      <= 5'd0;
      freq_slot <= 5'd0;
    end else if (step != S_DELAY) begin
      freq      <= 5'd0;
      freq_slot <= 5'd0;
    end else if (freq_slot == 5'(PERIOD - 1)) begin
      freq      <= freq + 5'd1;
      freq_slot <= 5'd0;
    end else begin
      freq_slot <= freq_slot + 5'd1;
    end
  end


  // read the buffer
  always_comb begin
    buf_read_next   = 1'b0;
    buf_select_next = current_buffer;
    buf_addr_next   = 9'd0;
    buf_first_next  = 1'b0;
    if (step == S_NORMAL && pass < 4'(G) && position < 10'(preamble)) begin
      buf_read_next  = 1'b1;
      buf_addr_next  = p_addr + 9'(position);
      buf_first_next = (position == 10'd0);
    end
    if (step == S_EQUALIZE && read_index < length && read_group == 4'd0) begin
      buf_read_next  = 1'b1;
      buf_addr_next  = p_addr + 9'(read_index);
      buf_first_next = (read_index == 10'd0);
    end
  end

  // index rows and groups
  logic [9:0]            ne_n;
  logic [9:0]            ne_rest;
  logic [LANES-1:0][4:0] ne_lag;
  logic [3:0]            back_group;
  logic [7:0]            back_base;
  logic [3:0]            delay_group;

  assign ne_n        = position - 10'd1;
  assign ne_rest     = 10'(preamble) - position;
  assign back_group  = back_low + back_rank;
  assign back_base   = {back_group, 4'd0} + {1'b0, back_group, 3'd0};
  assign delay_group = 4'(G - 1) - 4'(freq_slot);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_index
    assign ne_lag[lane] = 5'(32'(pass) * LANES + lane);
  end

  // count down the bank and word of each lane's row from row 23
  logic [LANES-1:0][2:0] ne_bank;
  logic [LANES-1:0][7:0] ne_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ne_bank <= '0;
      ne_base <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (ne_rest + 10'(ne_lag[lane]) == 10'd24) begin
          ne_bank[lane] <= ROW_23_BANK;
          ne_base[lane] <= ROW_23_BASE;
        end else if (ne_bank[lane] == 3'd0) begin
          ne_bank[lane] <= 3'(LANES - 1);
          ne_base[lane] <= ne_base[lane] - 8'd24;
        end else begin
          ne_bank[lane] <= ne_bank[lane] - 3'd1;
        end
      end
    end
  end

  // form the lane micro-ops
  always_comb begin
    fill_valid_next = 1'b0;
    sum_valid_next  = 1'b0;
    sum_mask_next   = '0;
    sum_kind_next   = SUM_BACK;
    sum_index_next  = 5'd0;

    for (int lane = 0; lane < LANES; lane++) begin
      op_valid_next[lane]      = 1'b0;
      op_read_next[lane]       = 1'b0;
      op_read_addr_next[lane]  = 8'd0;
      op_read_shift_next[lane] = 6'd0;
      op_read_load_next[lane]  = 1'b0;
      op_a_sel_next[lane]      = SEL_EXT;
      op_b_sel_next[lane]      = SEL_EXT;
      op_conj_a_next[lane]     = 1'b0;
      op_conj_b_next[lane]     = 1'b0;
      op_acc_next[lane]        = ACC_NONE;
      op_acc_sel_next[lane]    = 1'b0;
      op_negate_next[lane]     = 1'b0;
      op_init_short_next[lane] = 1'b0;
      op_run_next[lane]        = 1'b0;
      op_pivot_save_next[lane] = 1'b0;
      op_corr_next[lane]       = CORR_NONE;
      op_corr_hold_next[lane]  = 1'b0;
      op_snap_next[lane]       = 1'b0;
      op_snap_src_next[lane]   = 1'b0;
      op_wb_next[lane]         = 1'b0;
      op_wb_format_next[lane]  = WB_HALF;
      op_wb_bank_next[lane]    = 3'd0;
      op_wb_addr_next[lane]    = 8'd0;
      ext_a_src_next[lane]     = EXT_ZERO;
      ext_a_index_next[lane]   = 5'd0;
      ext_b_src_next[lane]     = EXT_ZERO;
      ext_b_index_next[lane]   = 5'd0;

      case (step)
        // running sums y[n] conj(y[n-d]) and y[n-d] conj(d[n])
        S_NORMAL: begin
          if (pass < 4'(G) && position >= 10'd1 && position <= 10'(preamble) && ne_lag[lane] <= 5'd23) begin
            op_valid_next[lane]    = 1'b1;
            op_conj_b_next[lane]   = 1'b1;
            op_acc_next[lane]      = (ne_n == 10'd0) ? ACC_LOAD : ACC_ADD;
            op_corr_next[lane]     = (ne_n == 10'd0) ? CORR_LOAD : CORR_ADD;
            op_corr_hold_next[lane] = (ne_n == 10'(preamble) - 10'd1);
            ext_a_src_next[lane]   = EXT_NEWEST;
            ext_b_src_next[lane]   = EXT_WINDOW;
            ext_b_index_next[lane] = 5'(pass);
            if (ne_rest <= 10'(5'd23 - ne_lag[lane])) begin
              op_wb_next[lane]        = 1'b1;
              op_wb_format_next[lane] = WB_HALF;
              op_wb_bank_next[lane]   = ne_bank[lane];
              op_wb_addr_next[lane]   = ne_base[lane] + 8'(ne_rest[4:0]);
            end
          end
          // cross-correlation of the previous pass, written in the first cycles of this one
          if (pass >= 4'd1 && position == 10'(lane + 1)) begin
            op_valid_next[lane]     = 1'b1;
            op_wb_next[lane]        = 1'b1;
            op_wb_format_next[lane] = WB_CORR;
            op_wb_bank_next[lane]   = ROW_B_BANK;
            op_wb_addr_next[lane]   = ROW_B_BASE + 8'(32'(pass - 4'd1) * LANES + lane);
            if (32'(pass - 4'd1) * LANES + lane > 23) begin
              op_wb_next[lane] = 1'b0;
            end
          end
        end

        // Cholesky: prologue, numerators, scaling
        S_FACTOR: begin
          if (phase == F_PROLOGUE && lane == 0) begin
            op_valid_next[lane]      = 1'b1;
            op_read_next[lane]       = 1'b1;
            op_read_addr_next[lane]  = 8'd0;
            op_read_shift_next[lane] = shift_a;
            op_read_load_next[lane]  = 1'b1;
            op_a_sel_next[lane]      = SEL_BANK;
            op_acc_next[lane]        = ACC_INIT;
            op_pivot_save_next[lane] = 1'b1;
          end
          if (phase == F_NUMER) begin
            case (segment[lane])
              SEG_FILL: begin
                op_valid_next[lane]     = 1'b1;
                op_read_next[lane]      = 1'b1;
                op_read_addr_next[lane] = col_base + 8'(lane_m[lane]);
                if (lane_m[lane] <= col - 5'd1) begin
                  fill_valid_next = 1'b1;
                end
              end
              SEG_PIVOT: begin
                op_valid_next[lane] = 1'b1;
                op_read_next[lane]  = 1'b1;
                if (lane_m[lane] == 5'd0) begin
                  op_read_addr_next[lane]  = next_base + 8'(col) + 8'd1;
                  op_read_shift_next[lane] = shift_a;
                  op_read_load_next[lane]  = 1'b1;
                  op_a_sel_next[lane]      = SEL_BANK;
                  op_acc_next[lane]        = ACC_INIT;
                end else begin
                  op_read_addr_next[lane] = next_base + 8'(lane_m[lane]) - 8'd1;
                  op_a_sel_next[lane]     = SEL_BANK;
                  op_b_sel_next[lane]     = SEL_BANK;
                  op_conj_b_next[lane]    = 1'b1;
                  op_negate_next[lane]    = 1'b1;
                  op_acc_next[lane]       = ACC_ADD;
                end
                op_pivot_save_next[lane] = (lane_m[lane] == col);
              end
              SEG_ROWS: begin
                op_valid_next[lane] = 1'b1;
                op_read_next[lane]  = 1'b1;
                if (lane_m[lane] == 5'd0) begin
                  op_read_addr_next[lane]  = lane_base[lane] + 8'(col);
                  op_read_shift_next[lane] = (lane_row[lane] == 5'(ROW_B)) ? shift_b : shift_a;
                  op_a_sel_next[lane]      = SEL_BANK;
                  op_acc_next[lane]        = ACC_INIT;
                end else begin
                  op_read_addr_next[lane] = lane_base[lane] + 8'(lane_m[lane]) - 8'd1;
                  op_a_sel_next[lane]     = SEL_BANK;
                  op_conj_b_next[lane]    = 1'b1;
                  op_negate_next[lane]    = 1'b1;
                  op_acc_next[lane]       = ACC_ADD;
                  ext_b_src_next[lane]    = EXT_FACTOR;
                  ext_b_index_next[lane]  = lane_m[lane] - 5'd1;
                end
                if (lane_m[lane] == col) begin
                  op_snap_next[lane]    = 1'b1;
                  op_wb_addr_next[lane] = 8'(lane_row[lane]);
                end
              end
              default: ;
            endcase
          end
          if (phase == F_SCALE) begin
            if (scale_pivot[lane] && phase_tick == 16'd5) begin
              op_valid_next[lane]      = 1'b1;
              op_a_sel_next[lane]      = SEL_SNAP;
              op_b_sel_next[lane]      = SEL_SNAP;
              op_conj_b_next[lane]     = 1'b1;
              op_negate_next[lane]     = 1'b1;
              op_acc_next[lane]        = ACC_PIVOT;
              op_pivot_save_next[lane] = 1'b1;
            end else if (scale_issue[lane]) begin
              op_valid_next[lane]     = 1'b1;
              op_acc_next[lane]       = ACC_LOAD;
              op_acc_sel_next[lane]   = 1'b1;
              op_wb_next[lane]        = 1'b1;
              op_wb_format_next[lane] = WB_RESULT;
              op_wb_bank_next[lane]   = 3'(lane);
              op_wb_addr_next[lane]   = scale_base[lane] + 8'(col);
              op_snap_next[lane]      = scale_pivot[lane] && (phase_tick == 16'd0);
              op_snap_src_next[lane]  = 1'b1;
              ext_a_src_next[lane]    = EXT_NUMER;
              ext_a_index_next[lane]  = 5'(scale_group[lane]);
              ext_b_src_next[lane]    = EXT_RECIP;
              ext_b_index_next[lane]  = col;
            end
          end
        end

        // back substitution
        S_BACK: begin
          if (back_rank_ok && back_col != 5'd31 && back_group <= last_group(lane)
              && (back_rank != 4'd0 || 3'(lane) >= back_bank)) begin
            op_valid_next[lane]     = 1'b1;
            op_read_next[lane]      = 1'b1;
            op_read_addr_next[lane] = back_base + 8'(back_col);
            if (3'(lane) == ROW_B_BANK && back_group == ROW_B_GROUP) begin
              op_a_sel_next[lane]      = SEL_BANK;
              op_conj_a_next[lane]     = 1'b1;
              op_acc_next[lane]        = ACC_INIT;
              op_init_short_next[lane] = 1'b1;
            end else begin
              op_b_sel_next[lane]    = SEL_BANK;
              op_conj_b_next[lane]   = 1'b1;
              op_negate_next[lane]   = 1'b1;
              op_acc_next[lane]      = (back_group == last_group(lane)) ? ACC_LOAD : ACC_ADD;
              ext_a_src_next[lane]   = EXT_TAP;
              ext_a_index_next[lane] = 5'(back_group);
            end
          end
          // scale the column that ended seven cycles earlier, in lane 0
          if (lane == 0 && back_slot == 4'd6 && tick >= 16'd7) begin
            op_valid_next[lane]    = 1'b1;
            op_acc_next[lane]      = ACC_LOAD;
            op_acc_sel_next[lane]  = 1'b1;
            op_snap_next[lane]     = 1'b1;
            op_snap_src_next[lane] = 1'b1;
            op_wb_addr_next[lane]  = 8'(back_next);
            ext_a_src_next[lane]   = EXT_SPECIAL;
            ext_b_src_next[lane]   = EXT_RECIP;
            ext_b_index_next[lane] = back_next;
          end
        end

        // equalization, taps j = m L + l
        S_EQUALIZE: begin
          if (tick != 16'd0 && out_index < length) begin
            op_valid_next[lane]    = 1'b1;
            op_acc_next[lane]      = (out_group == 4'd0) ? ACC_LOAD : ACC_ADD;
            ext_a_src_next[lane]   = EXT_TAP;
            ext_a_index_next[lane] = 5'(out_group);
            ext_b_src_next[lane]   = EXT_WINDOW;
            ext_b_index_next[lane] = 5'(out_group);
          end
        end

        // group delay, taps n = m L + l with m from G-1 down to 0
        S_DELAY: begin
          if (freq < 5'd16 && freq_slot < 5'(G)) begin
            op_valid_next[lane]    = 1'b1;
            op_run_next[lane]      = 1'b1;
            op_acc_next[lane]      = (freq_slot == 5'd0) ? ACC_LOAD : ACC_ADD;
            ext_a_src_next[lane]   = EXT_TAP;
            ext_a_index_next[lane] = 5'(delay_group);
            ext_b_src_next[lane]   = EXT_SPECIAL;
            ext_b_index_next[lane] = 5'(32'(delay_group) * LANES + lane);
          end
        end

        default: ;
      endcase
    end

    // request the lane sums
    if (step == S_BACK && back_slot == 4'd12 && back_col != 5'd31) begin
      sum_valid_next = 1'b1;
      sum_kind_next  = SUM_BACK;
      sum_index_next = back_col;
      for (int lane = 0; lane < LANES; lane++) begin
        sum_mask_next[lane] = (last_group(lane) > back_low)
                           || (last_group(lane) == back_low && 3'(lane) >= back_bank);
      end
    end
    if (step == S_EQUALIZE && tick != 16'd0 && out_index < length && out_group == 4'(G - 1)) begin
      sum_valid_next = 1'b1;
      sum_kind_next  = SUM_EQUAL;
      sum_mask_next  = '1;
    end
    if (step == S_DELAY && freq < 5'd16 && freq_slot == 5'(G - 1)) begin
      sum_valid_next = 1'b1;
      sum_kind_next  = SUM_DELAY;
      sum_index_next = 5'(freq);
      sum_mask_next  = '1;
    end
  end

  // register the outputs, so that the lanes and the buffer ports get their
  // micro-ops from flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_read       <= '0;
      buf_select     <= '0;
      buf_addr       <= '0;
      buf_first      <= '0;
      op_valid       <= '0;
      op_read        <= '0;
      op_read_addr   <= '0;
      op_read_shift  <= '0;
      op_read_load   <= '0;
      op_a_sel       <= '0;
      op_b_sel       <= '0;
      op_conj_a      <= '0;
      op_conj_b      <= '0;
      op_acc         <= '0;
      op_acc_sel     <= '0;
      op_negate      <= '0;
      op_init_short  <= '0;
      op_run         <= '0;
      op_pivot_save  <= '0;
      op_corr        <= '0;
      op_corr_hold   <= '0;
      op_snap        <= '0;
      op_snap_src    <= '0;
      op_wb          <= '0;
      op_wb_format   <= '0;
      op_wb_bank     <= '0;
      op_wb_addr     <= '0;
      ext_a_src      <= '0;
      ext_a_index    <= '0;
      ext_b_src      <= '0;
      ext_b_index    <= '0;
      fill_valid     <= '0;
      sum_valid      <= '0;
      sum_mask       <= '0;
      sum_kind       <= '0;
      sum_index      <= '0;
      pivot_start    <= 1'b0;
      pivot_lane     <= 3'd0;
      meas_clear     <= 1'b0;
      mer_start      <= 1'b0;
      frequency      <= 4'd0;
      column         <= 5'd0;
      column_lane    <= 3'd0;
      factor_turning <= 1'b0;
    end else begin
      pivot_start    <= pivot_start_next;
      pivot_lane     <= pivot_next;
      meas_clear     <= meas_clear_next;
      mer_start      <= mer_start_next;
      frequency      <= freq[3:0];
      column         <= col;
      column_lane    <= col_bank;
      factor_turning <= (col != 5'd0);
      buf_read       <= buf_read_next;
      buf_select     <= buf_select_next;
      buf_addr       <= buf_addr_next;
      buf_first      <= buf_first_next;
      op_valid       <= op_valid_next;
      op_read        <= op_read_next;
      op_read_addr   <= op_read_addr_next;
      op_read_shift  <= op_read_shift_next;
      op_read_load   <= op_read_load_next;
      op_a_sel       <= op_a_sel_next;
      op_b_sel       <= op_b_sel_next;
      op_conj_a      <= op_conj_a_next;
      op_conj_b      <= op_conj_b_next;
      op_acc         <= op_acc_next;
      op_acc_sel     <= op_acc_sel_next;
      op_negate      <= op_negate_next;
      op_init_short  <= op_init_short_next;
      op_run         <= op_run_next;
      op_pivot_save  <= op_pivot_save_next;
      op_corr        <= op_corr_next;
      op_corr_hold   <= op_corr_hold_next;
      op_snap        <= op_snap_next;
      op_snap_src    <= op_snap_src_next;
      op_wb          <= op_wb_next;
      op_wb_format   <= op_wb_format_next;
      op_wb_bank     <= op_wb_bank_next;
      op_wb_addr     <= op_wb_addr_next;
      ext_a_src      <= ext_a_src_next;
      ext_a_index    <= ext_a_index_next;
      ext_b_src      <= ext_b_src_next;
      ext_b_index    <= ext_b_index_next;
      fill_valid     <= fill_valid_next;
      sum_valid      <= sum_valid_next;
      sum_mask       <= sum_mask_next;
      sum_kind       <= sum_kind_next;
      sum_index      <= sum_index_next;
    end
  end

endmodule
