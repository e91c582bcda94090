// Sequential scalar unit

module scalar_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request,
  input  logic        start,
  input  logic [1:0]  op,
  input  logic [47:0] operand,
  output logic        busy,
  output logic        done,
  output logic        done_next,
  output logic [15:0] mantissa,
  output logic [7:0]  exponent,
  output logic        fail,
  output logic [21:0] logarithm
);

  localparam logic [1:0] OP_RSQRT = 2'd0;
  localparam logic [1:0] OP_RECIP = 2'd1;
  localparam logic [1:0] OP_LOG2  = 2'd2;

  localparam int T_RSQRT = 20;
  localparam int T_RECIP = 12;
  localparam int T_LOG2  = 20;

  localparam logic [30:0] DIVIDEND = 31'h3FFF_FFFF;

  // log2(1 + 2^-i) in Q.16
  function automatic logic [16:0] log_entry(input logic [4:0] index);
    case (index)
      5'd1:    log_entry = 17'd38336;
      5'd2:    log_entry = 17'd21098;
      5'd3:    log_entry = 17'd11136;
      5'd4:    log_entry = 17'd5732;
      5'd5:    log_entry = 17'd2909;
      5'd6:    log_entry = 17'd1466;
      5'd7:    log_entry = 17'd736;
      5'd8:    log_entry = 17'd369;
      5'd9:    log_entry = 17'd184;
      5'd10:   log_entry = 17'd92;
      5'd11:   log_entry = 17'd46;
      5'd12:   log_entry = 17'd23;
      5'd13:   log_entry = 17'd12;
      5'd14:   log_entry = 17'd6;
      5'd15:   log_entry = 17'd3;
      5'd16:   log_entry = 17'd1;
      default: log_entry = 17'd0;
    endcase
  endfunction

  logic        active;
  logic [4:0]  cycle;
  logic [1:0]  op_q;
  logic [47:0] operand_q;
  logic [4:0]  finish;

  // clock the unit while an operation can start or runs
  // The request covers every cycle in which start can rise.
  logic scalar_clock_en;
  logic gated_clk;

  assign scalar_clock_en = !rst_n || request || active;

  clock_gate u_clock_gate (
    .clk     (clk),
    .en      (scalar_clock_en),
    .test_en (scan_en),
    .gclk    (gated_clk)
  );

  // operand and cycle count
  assign finish    = (op_q == OP_RSQRT) ? 5'(T_RSQRT) : (op_q == OP_RECIP) ? 5'(T_RECIP) : 5'(T_LOG2);
  assign busy      = active;
  assign done      = active && (cycle == finish);
  assign done_next = active && !start && (cycle == finish - 5'd1);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      cycle  <= 5'd0;
    end else if (start) begin
      active <= 1'b1;
      cycle  <= 5'd1;
    end else if (done) begin
      active <= 1'b0;
      cycle  <= 5'd0;
    end else if (active) begin
      cycle <= cycle + 5'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      op_q      <= op;
      operand_q <= operand;
    end
  end

  // leading one of the operand
  logic [5:0] length;

  always_comb begin
    length = 6'd0;
    for (int i = 0; i < 48; i++) begin
      if (operand_q[i]) length = 6'(i + 1);
    end
  end

  // normalization
  logic        negative;
  logic signed [7:0] rsqrt_k;
  logic signed [7:0] recip_e;
  logic [31:0] rsqrt_m;
  logic [15:0] recip_m;
  logic [20:0] log_m;
  logic [5:0]  rsqrt_shift;
  logic [5:0]  recip_shift;
  logic [5:0]  log_length;

  assign negative    = operand_q[47] || (length == 6'd0);
  assign rsqrt_k     = (8'(signed'({2'b00, length})) - 8'sd31) >>> 1;
  assign recip_e     = 8'(signed'({2'b00, length})) - 8'sd16;
  assign rsqrt_shift = 6'(8'sd30 + (rsqrt_k <<< 1));
  assign recip_shift = 6'(8'sd15 + recip_e);
  assign rsqrt_m     = 32'({operand_q[39:0], 30'd0} >> rsqrt_shift);
  assign recip_m     = 16'({operand_q[31:0], 15'd0} >> recip_shift);
  // LOG2 aligns its operand a cycle after the leading one is found, from the
  // registered length, because the search and the shift miss the period together.
  assign log_m       = 21'({operand_q, 20'd0} >> (log_length - 6'd1));

  // iteration state
  logic [31:0] radicand;
  logic [15:0] root;
  logic [18:0] root_rest;
  logic [15:0] divisor;
  logic [15:0] quotient;
  logic [15:0] div_rest;
  logic [30:0] dividend;
  logic [20:0] log_value;
  logic [16:0] log_sum;
  logic        zero_input;

  // two square-root digits
  logic [15:0] root_next;
  logic [18:0] rest_next;

  always_comb begin
    logic [18:0] rest;
    logic [18:0] trial;
    logic [15:0] value;
    rest  = root_rest;
    value = root;
    for (int step = 0; step < 2; step++) begin
      rest  = {rest[16:0], radicand[31 - 2 * step -: 2]};
      trial = {1'b0, value, 2'b01};
      value = {value[14:0], 1'b0};
      if (rest >= trial) begin
        rest  = rest - trial;
        value = value | 16'd1;
      end
    end
    root_next = value;
    rest_next = rest;
  end

  // two quotient digits at once, against d, 2d and 3d
  logic [17:0] divisor3;
  logic [15:0] quotient_next;
  logic [15:0] div_rest_next;

  always_ff @(posedge gated_clk) begin
    divisor3 <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
  end

  // A remainder is below the divisor, so bits [17:16] of a kept difference
  // are always zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] div_bits;
  logic [18:0] minus1, minus2, minus3;
  /* verilator lint_on UNUSEDSIGNAL */

  assign div_bits = {div_rest, dividend[30:29]};
  assign minus1   = {1'b0, div_bits} - {3'd0, divisor};
  assign minus2   = {1'b0, div_bits} - {2'd0, divisor, 1'b0};
  assign minus3   = {1'b0, div_bits} - {1'b0, divisor3};

  always_comb begin
    if (!minus3[18]) begin
      div_rest_next = minus3[15:0];
      quotient_next = {quotient[13:0], 2'd3};
    end else if (!minus2[18]) begin
      div_rest_next = minus2[15:0];
      quotient_next = {quotient[13:0], 2'd2};
    end else if (!minus1[18]) begin
      div_rest_next = minus1[15:0];
      quotient_next = {quotient[13:0], 2'd1};
    end else begin
      div_rest_next = div_bits[15:0];
      quotient_next = {quotient[13:0], 2'd0};
    end
  end

  // one log2 step, with the shift amount and table entry registered
  logic [4:0]  log_index;
  logic [16:0] log_term;
  logic [21:0] log_trial;

  assign log_trial = {1'b0, log_value} + 22'(log_value >> log_index);

  always_ff @(posedge gated_clk) begin
    if (active && cycle == 5'd2) begin
      log_index <= 5'd1;
      log_term  <= log_entry(5'd1);
    end else if (active) begin
      log_index <= log_index + 5'd1;
      log_term  <= log_entry((log_index >= 5'd16) ? 5'd16 : log_index + 5'd1);
    end
  end

  // sequence of one operation
  always_ff @(posedge gated_clk) begin
    if (active && cycle == 5'd1) begin
      radicand   <= rsqrt_m;
      root       <= 16'd0;
      root_rest  <= 19'd0;
      divisor    <= recip_m;
      quotient   <= 16'd0;
      div_rest   <= 16'(DIVIDEND >> 16);
      dividend   <= DIVIDEND << 15;
      log_sum    <= 17'd0;
      log_length <= length;
      zero_input <= negative;
      mantissa   <= 16'd0;
      exponent   <= 8'd0;
      fail       <= 1'b0;
      logarithm  <= 22'd0;
      if (op_q == OP_RSQRT) exponent <= negative ? 8'd0 : rsqrt_k;
      if (op_q == OP_RECIP) exponent <= (length == 6'd0) ? 8'd0 : recip_e;
      if (op_q == OP_RSQRT) fail <= negative;
      if (op_q != OP_RSQRT) zero_input <= length == 6'd0;
    end

    if (active && op_q == OP_RSQRT && cycle >= 5'd2 && cycle <= 5'd9) begin
      root      <= root_next;
      root_rest <= rest_next;
      radicand  <= radicand << 4;
      if (cycle == 5'd9) divisor <= root_next;
    end

    if (active && ((op_q == OP_RSQRT && cycle >= 5'd11 && cycle <= 5'd18)
                || (op_q == OP_RECIP && cycle >= 5'd3 && cycle <= 5'd10))) begin
      quotient <= quotient_next;
      div_rest <= div_rest_next;
      dividend <= dividend << 2;
    end

    if (active && op_q == OP_LOG2 && cycle == 5'd2) log_value <= log_m;

    if (active && op_q == OP_LOG2 && cycle >= 5'd3 && cycle <= 5'd18 && !log_trial[21]) begin
      log_value <= log_trial[20:0];
      log_sum   <= log_sum + log_term;
    end

    // results
    if (active && op_q == OP_RSQRT && cycle == 5'd19) mantissa <= zero_input ? 16'd0 : quotient;
    if (active && op_q == OP_RECIP && cycle == 5'd11) mantissa <= zero_input ? 16'd0 : quotient;
    if (active && op_q == OP_LOG2 && cycle == 5'd19) begin
      logarithm <= zero_input ? 22'd0 : ({16'd0, log_length} << 16) - 22'(log_sum);
    end
  end

`ifndef SYNTHESIS
  // check that a closed gate drops no change
  // The divisor's triple loads in every cycle, so it must already match.
  always @(posedge clk) begin
    if (!scalar_clock_en) begin
      scalar_idle: assert (!start && !active
                           && divisor3 === 18'({2'b00, divisor} + {1'b0, divisor, 1'b0}));
    end
  end
`endif

endmodule
