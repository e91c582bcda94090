// Measurement unit

module meas_unit #(
  parameter int LANES = 3
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // steps that use the unit, a cycle late
  input  logic                    meas_steps,

  // burst setup
  input  logic                    clear,
  input  logic [2:0]              modulation,
  input  logic signed [7:0]       block_exp,

  // equalized samples
  input  logic                    z_valid,
  input  logic signed [39:0]      z_i,
  input  logic signed [39:0]      z_q,

  // MER and powers
  input  logic                    mer_start,
  output logic                    mer_done,
  output logic [15:0]             mer,
  output logic [31:0]             psig,
  output logic [31:0]             perr,

  // twiddles for the lanes
  input  logic [LANES-1:0][3:0]   tw_index,
  output logic [LANES-1:0][15:0]  tw_i,
  output logic [LANES-1:0][15:0]  tw_q,

  // group delay
  input  logic                    gd_valid,
  input  logic [3:0]              gd_k,
  input  logic signed [39:0]      gd_d_i,
  input  logic signed [39:0]      gd_d_q,
  input  logic signed [39:0]      gd_n_i,
  input  logic signed [39:0]      gd_n_q,
  output logic                    gd_done,
  output logic [3:0]              gd_done_k,
  output logic [15:0]             gd_tau,
  input  logic [3:0]              gd_read_k,
  output logic [15:0]             gd_read_tau,

  // scalar unit
  output logic                    sc_request,
  output logic                    sc_start,
  output logic [1:0]              sc_op,
  output logic [47:0]             sc_operand,
  input  logic [15:0]             sc_mantissa,
  input  logic [7:0]              sc_exponent,
  input  logic [21:0]             sc_logarithm
);

  localparam logic [1:0] OP_RECIP = 2'd1;
  localparam logic [1:0] OP_LOG2  = 2'd2;
  localparam int MER_CYCLES = 62;
  localparam int GD_CYCLES  = 24;

  // gated clock, enabled at the end of the module
  logic gated_clk;

  // twiddle table, {Q, I}
  function automatic logic [31:0] twiddle(input logic [3:0] index);
    case (index)
      4'd0:    twiddle = {16'sd0,      16'sd16384};
      4'd1:    twiddle = {-16'sd6270,  16'sd15137};
      4'd2:    twiddle = {-16'sd11585, 16'sd11585};
      4'd3:    twiddle = {-16'sd15137, 16'sd6270};
      4'd4:    twiddle = {-16'sd16384, 16'sd0};
      4'd5:    twiddle = {-16'sd15137, -16'sd6270};
      4'd6:    twiddle = {-16'sd11585, -16'sd11585};
      4'd7:    twiddle = {-16'sd6270,  -16'sd15137};
      4'd8:    twiddle = {16'sd0,      -16'sd16384};
      4'd9:    twiddle = {16'sd6270,   -16'sd15137};
      4'd10:   twiddle = {16'sd11585,  -16'sd11585};
      4'd11:   twiddle = {16'sd15137,  -16'sd6270};
      4'd12:   twiddle = {16'sd16384,  16'sd0};
      4'd13:   twiddle = {16'sd15137,  16'sd6270};
      4'd14:   twiddle = {16'sd11585,  16'sd11585};
      default: twiddle = {16'sd6270,   16'sd15137};
    endcase
  endfunction

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      {tw_q[lane], tw_i[lane]} = twiddle(tw_index[lane]);
    end
  end

  // bit length of a magnitude
  function automatic logic [5:0] bit_length(input logic [39:0] value);
    bit_length = 6'd0;
    for (int i = 0; i < 40; i++) begin
      if (value[i]) bit_length = 6'(i + 1);
    end
  endfunction

  function automatic logic [39:0] magnitude(input logic signed [39:0] value);
    magnitude = value[39] ? 40'(-value) : 40'(value);
  endfunction

  function automatic logic signed [15:0] saturate16(input logic signed [51:0] value);
    if (value > 52'sd32767) saturate16 = 16'sh7FFF;
    else if (value < -52'sd32768) saturate16 = -16'sh8000;
    else saturate16 = 16'(value);
  endfunction

  // Round half up by a right shift, then saturate. Shifting by one bit less
  // first keeps the rounding adder at 18 bits.
  function automatic logic signed [15:0] round16(input logic signed [45:0] value, input logic [5:0] shift);
    logic signed [45:0] partial;
    logic signed [17:0] rounded;
    if (shift == 6'd0) begin
      round16 = saturate16(52'(value));
    end else begin
      partial = value >>> (shift - 6'd1);
      rounded = 18'(partial) + 18'sd1;
      if (partial >= 46'sd65535) round16 = 16'sh7FFF;
      else if (partial <= -46'sd65538) round16 = -16'sh8000;
      else round16 = 16'(rounded >>> 1);
    end
  endfunction

  // shared multiplier, partial products then sum
  logic signed [16:0] mul_x, mul_y;
  logic signed [25:0] mul_high, mul_low;
  logic signed [33:0] mul_p;

  always_ff @(posedge gated_clk) begin
    mul_high <= mul_x * signed'(mul_y[16:8]);
    mul_low  <= mul_x * signed'({1'b0, mul_y[7:0]});
    mul_p    <= (34'(mul_high) <<< 8) + 34'(mul_low);
  end

  // slicer grid
  logic [4:0] top_i, top_q;
  logic [1:0] scale_code;
  logic       cross_32, cross_128;

  always_comb begin
    top_i      = 5'd1;
    top_q      = 5'd1;
    scale_code = 2'd0;
    cross_32   = 1'b0;
    cross_128  = 1'b0;
    case (modulation)
      3'd1: top_i = 5'd3;
      3'd2: begin top_i = 5'd3;  top_q = 5'd3;  scale_code = 2'd1; end
      3'd3: begin top_i = 5'd5;  top_q = 5'd5;  scale_code = 2'd1; cross_32 = 1'b1; end
      3'd4: begin top_i = 5'd7;  top_q = 5'd7;  scale_code = 2'd2; end
      3'd5: begin top_i = 5'd11; top_q = 5'd11; scale_code = 2'd2; cross_128 = 1'b1; end
      default: ;
    endcase
  end

  // scale to level units, I then Q through one path
  function automatic logic signed [42:0] times_scale(input logic signed [39:0] value, input logic [1:0] code);
    logic signed [42:0] first, second;
    first  = (code == 2'd2) ? 43'(value) <<< 3 : 43'(value);
    second = (code == 2'd1) ? 43'(value) <<< 1 : (code == 2'd2) ? ~43'(value) : 43'sd0;
    times_scale = first + second + ((code == 2'd2) ? 43'sd1 : 43'sd0);
  endfunction

  logic signed [39:0] z_q_hold;
  logic signed [42:0] level;
  logic signed [6:0]  level_shift;
  logic signed [15:0] level_x;
  logic signed [15:0] rounded;
  logic signed [15:0] x_i, x_q;
  logic               eq_valid1, eq_valid2, eq_valid3, eq_valid4, eq_valid5, eq_valid6, eq_valid7;

  assign level_shift = 7'(block_exp >>> 1) + 7'sd4;
  assign level_x = level_shift[6] ? saturate16(52'(level) <<< 2'(-level_shift)) : rounded;

  always_ff @(posedge gated_clk) begin
    if (z_valid) z_q_hold <= z_q;
    level <= times_scale(z_valid ? z_i : z_q_hold, scale_code);
    if (eq_valid1) x_i <= level_x;
    if (eq_valid2) x_q <= level_x;
  end

  // decisions and errors
  function automatic logic signed [5:0] decide(input logic signed [15:0] value, input logic [4:0] top);
    logic signed [5:0] step;
    step = 6'(value >>> 11) * 6'sd2 + 6'sd1;
    if (step > signed'({1'b0, top})) decide = signed'({1'b0, top});
    else if (step < -signed'({1'b0, top})) decide = -signed'({1'b0, top});
    else decide = step;
  endfunction

  logic signed [5:0]  raw_i, raw_q, dec_i, dec_q;
  logic [15:0]        abs_x_i, abs_x_q;
  logic signed [16:0] err_i, err_q;
  // Every decision is odd, so the sum of the two squares is 2 mod 4 and
  // only its bits [8:2] are stored.
  logic [8:2]         dec_power, dec_power_delay, dec_power_square;

  assign raw_i   = decide(x_i, top_i);
  assign raw_q   = decide(x_q, top_q);
  assign abs_x_i = x_i[15] ? 16'(-x_i) : 16'(x_i);
  assign abs_x_q = x_q[15] ? 16'(-x_q) : 16'(x_q);

  // move a removed corner decision inward
  always_comb begin
    logic corner;
    logic signed [5:0] inward;
    corner = (cross_32 && (raw_i == 6'sd5 || raw_i == -6'sd5) && (raw_q == 6'sd5 || raw_q == -6'sd5))
          || (cross_128 && (raw_i >= 6'sd9 || raw_i <= -6'sd9) && (raw_q >= 6'sd9 || raw_q <= -6'sd9));
    inward = cross_32 ? 6'sd3 : 6'sd7;
    dec_i  = raw_i;
    dec_q  = raw_q;
    if (corner) begin
      if (abs_x_i > abs_x_q) dec_q = raw_q[5] ? -inward : inward;
      else dec_i = raw_i[5] ? -inward : inward;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (eq_valid3) begin
      err_i     <= 17'(x_i) - (17'(dec_i) <<< 10);
      err_q     <= 17'(x_q) - (17'(dec_q) <<< 10);
      dec_power <= 7'((12'(dec_i) * 12'(dec_i) + 12'(dec_q) * 12'(dec_q)) >> 2);
    end
    dec_power_delay  <= dec_power;
    dec_power_square <= dec_power_delay;
  end

  // accumulate the squares, I then Q, from the shared multiplier
  // The error power is added in two halves with the carry taken a cycle
  // later, so no 44-bit carry chain sits in one cycle.
  logic [23:0] error_low;
  logic [19:0] error_high;
  logic        error_carry;
  logic [24:0] error_low_sum;
  logic        error_add;
  logic [43:0] error_power;
  logic [31:0] signal_power;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_valid1 <= 1'b0;
      eq_valid2 <= 1'b0;
      eq_valid3 <= 1'b0;
      eq_valid4 <= 1'b0;
      eq_valid5 <= 1'b0;
      eq_valid6 <= 1'b0;
      eq_valid7 <= 1'b0;
    end else begin
      eq_valid1 <= z_valid;
      eq_valid2 <= eq_valid1;
      eq_valid3 <= eq_valid2;
      eq_valid4 <= eq_valid3;
      eq_valid5 <= eq_valid4;
      eq_valid6 <= eq_valid5;
      eq_valid7 <= eq_valid6;
    end
  end

  assign error_add     = eq_valid6 || eq_valid7;
  assign error_low_sum = {1'b0, error_low} + (error_add ? {1'b0, mul_p[23:0]} : 25'd0);
  assign error_power   = {error_high, error_low};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_low    <= 24'd0;
      error_high   <= 20'd0;
      error_carry  <= 1'b0;
      signal_power <= 32'd0;
    end else if (clear) begin
      error_low    <= 24'd0;
      error_high   <= 20'd0;
      error_carry  <= 1'b0;
      signal_power <= 32'd0;
    end else begin
      error_low   <= error_low_sum[23:0];
      error_carry <= error_low_sum[24];
      error_high  <= error_high + (error_add ? 20'(mul_p[33:24]) : 20'd0) + 20'(error_carry);
      if (eq_valid6) signal_power <= signal_power + 32'({dec_power_square, 2'b10});
    end
  end

  assign psig = signal_power;
  assign perr = 32'(error_power >> 12);

  // group delay: capture, then one part a cycle through the rounding
  logic [4:0]         gd_cycle;
  logic               gd_busy;
  logic [3:0]         gd_k_hold;
  logic signed [39:0] d_i, d_q, n_i, n_q;
  logic signed [39:0] pick;
  logic [39:0]        pick_magnitude;
  logic [5:0]         pick_length, length_first, length_max;
  logic [5:0]         shift_d, shift_n;
  logic signed [15:0] d16_i, d16_q, n16_i, n16_q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      gd_busy  <= 1'b0;
      gd_cycle <= 5'd0;
    end else if (gd_valid) begin
      gd_busy  <= 1'b1;
      gd_cycle <= 5'd1;
    end else if (gd_busy) begin
      gd_cycle <= gd_cycle + 5'd1;
      if (gd_cycle == 5'd12) gd_busy <= 1'b0;
    end
  end

  // magnitudes in cycles 1 to 4, lengths 2 to 5, rounding 4 to 7
  always_comb begin
    case (gd_cycle)
      5'd1:    pick = d_i;
      5'd2:    pick = d_q;
      5'd3:    pick = n_i;
      default: pick = n_q;
    endcase
  end

  assign pick_length = bit_length(pick_magnitude);
  assign length_max  = (pick_length > length_first) ? pick_length : length_first;

  always_ff @(posedge gated_clk) begin
    if (gd_valid) begin
      gd_k_hold <= gd_k;
      d_i       <= gd_d_i;
      d_q       <= gd_d_q;
      n_i       <= gd_n_i;
      n_q       <= gd_n_q;
    end
    pick_magnitude <= magnitude(pick);
    if (gd_busy && (gd_cycle == 5'd2 || gd_cycle == 5'd4)) length_first <= pick_length;
    if (gd_busy && gd_cycle == 5'd3) shift_d <= (length_max > 6'd15) ? length_max - 6'd15 : 6'd0;
    if (gd_busy && gd_cycle == 5'd5) shift_n <= (length_max > 6'd15) ? length_max - 6'd15 : 6'd0;
    if (gd_busy && gd_cycle == 5'd4) d16_i <= rounded;
    if (gd_busy && gd_cycle == 5'd5) d16_q <= rounded;
    if (gd_busy && gd_cycle == 5'd6) n16_i <= rounded;
    if (gd_busy && gd_cycle == 5'd7) n16_q <= rounded;
  end

  // den and num
  logic [31:0]        den;
  logic signed [33:0] num;
  logic [33:0]        num_abs;
  logic [5:0]         num_length, num_shift;
  logic [5:0]         shift_f;

  assign num_abs    = num[33] ? 34'(-num) : 34'(num);
  assign num_length = bit_length(40'(num_abs));
  assign num_shift  = (num_length > 6'd15) ? num_length - 6'd15 : 6'd0;

  always_ff @(posedge gated_clk) begin
    if (gd_busy && gd_cycle == 5'd7) den <= 32'(mul_p);
    if (gd_busy && gd_cycle == 5'd8) den <= den + 32'(mul_p);
    if (gd_busy && gd_cycle == 5'd9) num <= mul_p;
    if (gd_busy && gd_cycle == 5'd10) num <= num + mul_p;
    if (gd_busy && gd_cycle == 5'd11) shift_f <= num_shift;
  end

  // share one rounding path between the slicer input, D, N and the numerator
  // The equalization and the group delay never overlap, and one frequency
  // uses the path in cycles 4 to 7 and 12 only.
  logic signed [45:0] round_value;
  logic [5:0]         round_shift;

  // decode the source of the rounding path a cycle ahead, from the next
  // state of the frequency counter, so that the selects leave flops
  logic               gd_busy_next;
  logic [4:0]         gd_cycle_next;
  logic               round_d_i, round_d_q, round_n_i, round_n_q, round_num, round_level;

  assign gd_busy_next  = gd_valid || (gd_busy && gd_cycle != 5'd12);
  assign gd_cycle_next = gd_valid ? 5'd1 : (gd_busy ? gd_cycle + 5'd1 : gd_cycle);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      round_d_i   <= 1'b0;
      round_d_q   <= 1'b0;
      round_n_i   <= 1'b0;
      round_n_q   <= 1'b0;
      round_num   <= 1'b0;
      round_level <= 1'b1;
    end else begin
      round_d_i   <= gd_busy_next && gd_cycle_next == 5'd4;
      round_d_q   <= gd_busy_next && gd_cycle_next == 5'd5;
      round_n_i   <= gd_busy_next && gd_cycle_next == 5'd6;
      round_n_q   <= gd_busy_next && gd_cycle_next == 5'd7;
      round_num   <= gd_busy_next && (gd_cycle_next < 5'd4 || gd_cycle_next > 5'd7);
      round_level <= !gd_busy_next;
    end
  end

  // The selects are one-hot, so an AND-OR replaces the priority chain.
  assign round_value = ({46{round_level}} & 46'(level))
                     | ({46{round_d_i}} & 46'(d_i))
                     | ({46{round_d_q}} & 46'(d_q))
                     | ({46{round_n_i}} & 46'(n_i))
                     | ({46{round_n_q}} & 46'(n_q))
                     | ({46{round_num}} & 46'(num));
  assign round_shift = ({6{round_level}} & {2'b00, level_shift[3:0]})
                     | ({6{round_d_i | round_d_q}} & {1'b0, shift_d[4:0]})
                     | ({6{round_n_i | round_n_q}} & {1'b0, shift_n[4:0]})
                     | ({6{round_num}} & {1'b0, shift_f[4:0]});

  assign rounded = round16(round_value, round_shift);

  // tail of a frequency, kept apart from the next one
  logic               tail_valid;
  logic [4:0]         tail_cycle;
  logic [3:0]         tail_k;
  logic signed [15:0] tail_num;
  logic signed [8:0]  tail_shift;
  logic               tail_zero;
  logic signed [7:0]  recip_e;
  logic signed [8:0]  final_shift;
  logic signed [15:0] tau_product;
  logic signed [15:0] tau;
  logic [15:0]        tau_table [16];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_valid <= 1'b0;
      tail_cycle <= 5'd0;
    end else if (gd_busy && gd_cycle == 5'd12) begin
      tail_valid <= 1'b1;
      tail_cycle <= 5'd13;
    end else if (tail_valid) begin
      tail_cycle <= tail_cycle + 5'd1;
      if (tail_cycle == 5'(GD_CYCLES)) tail_valid <= 1'b0;
    end
  end

  // A left shift of 17 or more saturates any nonzero product, and a right
  // shift of 35 or more rounds it to zero, so the shift is clamped there.
  assign final_shift = tail_shift + 9'(recip_e);
  assign tau_product = final_shift[8]
                     ? saturate16(52'(mul_p) <<< ((final_shift < -9'sd17) ? 5'd17 : 5'(-final_shift)))
                     : round16(46'(mul_p), (final_shift > 9'sd35) ? 6'd35 : 6'(final_shift));

  always_ff @(posedge gated_clk) begin
    if (gd_busy && gd_cycle == 5'd12) begin
      tail_k     <= gd_k_hold;
      tail_num   <= rounded;
      tail_shift <= 9'sd22 - 9'(shift_f) - 9'(shift_n) + 9'(shift_d);
      tail_zero  <= den == 32'd0;
    end
    if (tail_valid && tail_cycle == 5'd21) recip_e <= sc_exponent;
    if (tail_valid && tail_cycle == 5'd23) tau <= tail_zero ? 16'sd0 : tau_product;
    if (tail_valid && tail_cycle == 5'(GD_CYCLES)) tau_table[tail_k] <= tau;
  end

  assign gd_done     = tail_valid && tail_cycle == 5'(GD_CYCLES);
  assign gd_done_k   = tail_k;
  assign gd_tau      = tau;
  assign gd_read_tau = tau_table[gd_read_k];

  // MER sequence
  localparam logic [17:0] DB_PER_OCTAVE = 18'd197283;

  logic [5:0]         mer_cycle;
  logic               mer_busy;
  logic [21:0]        log_signal;
  logic signed [22:0] log_ratio;
  logic signed [41:0] mer_product;
  logic [4:0]         mer_bit;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      mer_busy  <= 1'b0;
      mer_cycle <= 6'd0;
    end else if (mer_start) begin
      mer_busy  <= 1'b1;
      mer_cycle <= 6'd1;
    end else if (mer_busy) begin
      mer_cycle <= mer_cycle + 6'd1;
      if (mer_cycle == 6'(MER_CYCLES)) mer_busy <= 1'b0;
    end
  end

  // multiply by 10 log10(2) 2^16 one bit a cycle, least significant first
  // Each bit shifted out is final, so the adder stays 24 bits wide.
  logic signed [23:0] mer_high;
  logic [17:0]        mer_low;
  logic signed [24:0] mer_step;

  assign mer_bit     = 5'(mer_cycle - 6'd42);
  assign mer_step    = 25'(mer_high) + (DB_PER_OCTAVE[mer_bit] ? 25'(log_ratio) : 25'sd0);
  assign mer_product = signed'({mer_high, mer_low});

  always_ff @(posedge gated_clk) begin
    if (mer_busy && mer_cycle == 6'd21) log_signal <= sc_logarithm;
    if (mer_busy && mer_cycle == 6'd41) begin
      log_ratio <= 23'(log_signal) - 23'(sc_logarithm);
      mer_high  <= 24'sd0;
      mer_low   <= 18'd0;
    end
    if (mer_busy && mer_cycle >= 6'd42 && mer_cycle <= 6'd59) begin
      mer_high <= 24'(mer_step >>> 1);
      mer_low  <= {mer_step[0], mer_low[17:1]};
    end
    if (mer_busy && mer_cycle == 6'd60) begin
      mer <= (error_power == 44'd0) ? 16'h7FFF : round16(46'(mer_product), 6'd24);
    end
  end

  assign mer_done = mer_busy && mer_cycle == 6'(MER_CYCLES);

  // scalar unit requests
  always_comb begin
    sc_start   = 1'b0;
    sc_op      = OP_LOG2;
    sc_operand = 48'd0;
    if (mer_busy && mer_cycle == 6'd1) begin
      sc_start   = 1'b1;
      sc_operand = {signal_power[27:0], 20'd0};
    end
    if (mer_busy && mer_cycle == 6'd21) begin
      sc_start   = 1'b1;
      sc_operand = 48'(error_power);
    end
    if (gd_busy && gd_cycle == 5'd9) begin
      sc_start   = 1'b1;
      sc_op      = OP_RECIP;
      sc_operand = 48'(den);
    end
  end

  // multiplier operand selects, registered a cycle ahead
  logic sel_d_i, sel_d_q, sel_n_i, sel_n_q, sel_tail;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_d_i  <= 1'b0;
      sel_d_q  <= 1'b0;
      sel_n_i  <= 1'b0;
      sel_n_q  <= 1'b0;
      sel_tail <= 1'b0;
    end else begin
      sel_d_i  <= gd_busy && gd_cycle == 5'd4;
      sel_d_q  <= gd_busy && gd_cycle == 5'd5;
      sel_n_i  <= gd_busy && gd_cycle == 5'd6;
      sel_n_q  <= gd_busy && gd_cycle == 5'd7;
      sel_tail <= tail_valid && tail_cycle == 5'd20;
    end
  end

  // At most one select is high, and a product is used only in the cycles
  // after one was, so an AND-OR replaces the priority chain. The errors
  // enter with eq_valid4 (I) and eq_valid5 (Q).
  assign mul_x = ({17{eq_valid4}} & err_i)
               | ({17{eq_valid5}} & err_q)
               | ({17{sel_d_i}} & 17'(d16_i))
               | ({17{sel_d_q}} & 17'(d16_q))
               | ({17{sel_n_i}} & 17'(n16_i))
               | ({17{sel_n_q}} & 17'(n16_q))
               | ({17{sel_tail}} & 17'(tail_num));
  assign mul_y = ({17{eq_valid4}} & err_i)
               | ({17{eq_valid5}} & err_q)
               | ({17{sel_d_i | sel_n_i}} & 17'(d16_i))
               | ({17{sel_d_q | sel_n_q}} & 17'(d16_q))
               | ({17{sel_tail}} & signed'({1'b0, sc_mantissa}));

  // clock the unit in its steps and while a frequency or the MER runs
  logic meas_clock_en;

  assign meas_clock_en = !rst_n || meas_steps || mer_busy || gd_busy || tail_valid;

  clock_gate u_clock_gate (
    .clk     (clk),
    .en      (meas_clock_en),
    .test_en (scan_en),
    .gclk    (gated_clk)
  );

  // tell the scalar unit when a request can come
  assign sc_request = mer_busy || gd_busy;

`ifndef SYNTHESIS
  // check that a closed gate drops no change
  // Registers that load in every cycle must already hold their next value.
  always @(posedge clk) begin
    if (!meas_clock_en) begin
      meas_idle: assert (!clear && !z_valid && !gd_valid && !mer_start
                         && !eq_valid1 && !eq_valid2 && !eq_valid3 && !eq_valid4
                         && !eq_valid5 && !eq_valid6 && !eq_valid7 && !error_carry
                         && !gd_busy && !tail_valid && !mer_busy
                         && !sel_d_i && !sel_d_q && !sel_n_i && !sel_n_q && !sel_tail
                         && !round_d_i && !round_d_q && !round_n_i && !round_n_q && !round_num
                         && round_level);
      meas_held: assert (mul_high === mul_x * signed'(mul_y[16:8])
                         && mul_low === mul_x * signed'({1'b0, mul_y[7:0]})
                         && mul_p === 34'((34'(mul_high) <<< 8) + 34'(mul_low))
                         && level === times_scale(z_q_hold, scale_code)
                         && dec_power_delay === dec_power && dec_power_square === dec_power_delay
                         && pick_magnitude === magnitude(pick));
    end
  end
`endif

endmodule
