// Complex MAC lane

module mac_lane (
  input  logic               clk,
  input  logic               rst_n,

  // gated clock of the lane and its enable
  input  logic               gated_clk,
  input  logic               lane_clock_en,

  // bank port
  output logic               bank_men,
  output logic               bank_wen,
  output logic [7:0]         bank_addr,
  output logic [63:0]        bank_din,
  input  logic [63:0]        bank_dout,

  // micro-op, issue cycle
  input  logic               op_valid,
  input  logic               op_read,
  input  logic [7:0]         op_read_addr,
  input  logic signed [5:0]  op_read_shift,
  input  logic               op_read_load,
  input  logic [1:0]         op_a_sel,
  input  logic [1:0]         op_b_sel,
  input  logic               op_conj_a,
  input  logic               op_conj_b,
  input  logic [2:0]         op_acc,
  input  logic               op_acc_sel,
  input  logic               op_negate,
  input  logic               op_init_short,
  input  logic               op_run,
  input  logic               op_pivot_save,
  input  logic [1:0]         op_corr,
  input  logic               op_corr_hold,
  input  logic               op_snap,
  input  logic               op_snap_src,
  input  logic               op_wb,
  input  logic [2:0]         op_wb_format,
  input  logic [2:0]         op_wb_bank,
  input  logic [7:0]         op_wb_addr,

  // operands from outside the lane, sampled with the operand registers
  input  logic signed [15:0] ext_a_i,
  input  logic signed [15:0] ext_a_q,
  input  logic signed [15:0] ext_b_i,
  input  logic signed [15:0] ext_b_q,
  input  logic [1:0]         ext_ref,
  input  logic signed [15:0] diag_load,
  input  logic [4:0]         snap_shift,

  // write routed to this bank
  input  logic               bank_wr,
  input  logic [7:0]         bank_wr_addr,
  input  logic [63:0]        bank_wr_data,

  // write request of this lane, eight cycles after issue
  output logic               wb_valid,
  output logic [2:0]         wb_bank,
  output logic [7:0]         wb_addr,
  output logic [63:0]        wb_data,

  // results
  output logic signed [39:0] acc0_i,
  output logic signed [39:0] acc0_q,
  output logic signed [39:0] acc1_i,
  output logic signed [39:0] acc1_q,
  output logic signed [39:0] pivot,
  output logic [4:0]         pivot_shift,
  output logic               snap_valid,
  output logic [7:0]         snap_tag,
  output logic signed [15:0] snap_i,
  output logic signed [15:0] snap_q,
  output logic               numer_valid,
  output logic [4:0]         numer_tag,
  output logic signed [15:0] numer_i,
  output logic signed [15:0] numer_q,
  output logic signed [15:0] read_i,
  output logic signed [15:0] read_q,

  // snapshot and numerator of the next cycle, for the register-file gates
  output logic               snap_next_valid,
  output logic [4:0]         snap_next_tag,
  output logic               numer_next_valid,
  output logic [4:0]         numer_next_tag
);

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

  // saturate to 32 bits
  function automatic logic signed [31:0] clamp32(input logic signed [40:0] value);
    if (value[40:31] == {10{value[40]}}) begin
      clamp32 = value[31:0];
    end else begin
      clamp32 = value[40] ? 32'sh80000000 : 32'sh7fffffff;
    end
  endfunction

  // saturate to 16 bits
  function automatic logic signed [15:0] clamp16(input logic signed [39:0] value);
    if (value[39:15] == {25{value[39]}}) begin
      clamp16 = value[15:0];
    end else begin
      clamp16 = value[39] ? 16'sh8000 : 16'sh7fff;
    end
  endfunction

  // round a Q1.15 result by 14 bits
  function automatic logic signed [15:0] round_result(input logic signed [39:0] value);
    logic signed [26:0] part;
    begin
      part         = 27'(value >>> 13);
      round_result = clamp16(40'(part >>> 1) + $signed({39'd0, part[0]}));
    end
  endfunction

  // rnd(x, s) in two halves: the shift and the overflow test, then the
  // rounding increment and the saturation, {overflow, sign, round bit, floor}
  // The value is placed 13 bits up and shifted right by s + 12, which the
  // callers supply, so one shifter serves s from -12 to 19.
  function automatic logic [18:0] round_first(input logic signed [31:0] value,
                                              input logic [4:0] amount);
    logic signed [44:0] placed;
    logic signed [44:0] part;
    logic signed [43:0] floor;
    begin
      placed      = {value, 13'd0};
      part        = placed >>> amount;
      floor       = 44'(part >>> 1);
      round_first = {floor[43:15] != {29{floor[43]}}, floor[43], part[0], floor[15:0]};
    end
  endfunction

  // the same first half for the numerators, whose shift k + 16 is 1 to 20,
  // given as s - 1
  function automatic logic [18:0] round_numer(input logic signed [39:0] value,
                                              input logic [4:0] amount);
    logic signed [39:0] part;
    logic signed [39:0] floor;
    begin
      part        = value >>> amount;
      floor       = part >>> 1;
      round_numer = {floor[39:15] != {25{floor[39]}}, floor[39], part[0], floor[15:0]};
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

  // derive the numerator shift amount k + 15 from a pivot, k = 0 for P <= 0
  function automatic logic [4:0] rsqrt_shift(input logic signed [39:0] value);
    logic [5:0] length;
    begin
      length = 6'd0;
      for (int i = 0; i < 40; i++) begin
        if (value[i]) length = 6'(i + 1);
      end
      if (value <= 40'sd0) begin
        rsqrt_shift = 5'd15;
      end else begin
        rsqrt_shift = 5'(((signed'({1'b0, length}) - 7'sd31) >>> 1) + 7'sd15);
      end
    end
  endfunction

  // register the micro-op
  logic [4:0]         s1_read_shift;
  logic               s1_read_load;
  logic [1:0]         s1_a_sel;
  logic [1:0]         s1_b_sel;
  logic               s1_conj_a;
  logic               s1_conj_b;
  logic [2:0]         s1_acc;
  logic               s1_acc_sel;
  logic               s1_negate;
  logic               s1_init_short;
  logic               s1_run;
  logic               s1_pivot_save;
  logic [1:0]         s1_corr;
  logic               s1_corr_hold;
  logic               s1_snap;
  logic               s1_snap_src;
  logic               s1_wb;
  logic [2:0]         s1_wb_format;
  logic [2:0]         s1_wb_bank;
  logic [7:0]         s1_wb_addr;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_acc        <= ACC_NONE;
      s1_run        <= 1'b0;
      s1_pivot_save <= 1'b0;
      s1_corr       <= CORR_NONE;
      s1_corr_hold  <= 1'b0;
      s1_snap       <= 1'b0;
      s1_wb         <= 1'b0;
    end else begin
      s1_acc        <= op_valid ? op_acc : ACC_NONE;
      s1_run        <= op_valid & op_run;
      s1_pivot_save <= op_valid & op_pivot_save;
      s1_corr       <= op_valid ? op_corr : CORR_NONE;
      s1_corr_hold  <= op_valid & op_corr_hold;
      s1_snap       <= op_valid & op_snap;
      s1_wb         <= op_valid & op_wb;
    end
  end

  always_ff @(posedge gated_clk) begin
    s1_read_shift <= 5'(op_read_shift + 6'sd12);
    s1_read_load  <= op_read_load;
    s1_a_sel      <= op_a_sel;
    s1_b_sel      <= op_b_sel;
    s1_conj_a     <= op_conj_a;
    s1_conj_b     <= op_conj_b;
    s1_acc_sel    <= op_acc_sel;
    s1_negate     <= op_negate;
    s1_init_short <= op_init_short;
    s1_snap_src   <= op_snap_src;
    s1_wb_format  <= op_wb_format;
    s1_wb_bank    <= op_wb_bank;
    s1_wb_addr    <= op_wb_addr;
  end

  // register the bank port
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_men  <= 1'b0;
      bank_wen  <= 1'b0;
      bank_addr <= 8'd0;
      bank_din  <= 64'd0;
    end else begin
      bank_men <= (op_valid & op_read) | bank_wr;
      bank_wen <= bank_wr;
      if (bank_wr) begin
        bank_addr <= bank_wr_addr;
        bank_din  <= bank_wr_data;
      end else if (op_valid & op_read) begin
        bank_addr <= op_read_addr;
      end
    end
  end

  // carry the controls to the operand registers
  logic [4:0]         s2_read_shift;
  logic               s2_read_load;
  logic [1:0]         s2_a_sel;
  logic [1:0]         s2_b_sel;
  logic               s2_conj_a;
  logic               s2_conj_b;
  logic [2:0]         s2_acc;
  logic               s2_acc_sel;
  logic               s2_negate;
  logic               s2_init_short;
  logic               s2_run;
  logic               s2_pivot_save;
  logic [1:0]         s2_corr;
  logic               s2_corr_hold;
  logic               s2_snap;
  logic               s2_snap_src;
  logic               s2_wb;
  logic [2:0]         s2_wb_format;
  logic [2:0]         s2_wb_bank;
  logic [7:0]         s2_wb_addr;
  logic [4:0]         s3_read_shift;
  logic               s3_read_load;
  logic [1:0]         s3_a_sel;
  logic [1:0]         s3_b_sel;
  logic               s3_conj_a;
  logic               s3_conj_b;
  logic [2:0]         s3_acc;
  logic               s3_acc_sel;
  logic               s3_negate;
  logic               s3_init_short;
  logic               s3_run;
  logic               s3_pivot_save;
  logic [1:0]         s3_corr;
  logic               s3_corr_hold;
  logic               s3_snap;
  logic               s3_snap_src;
  logic               s3_wb;
  logic [2:0]         s3_wb_format;
  logic [2:0]         s3_wb_bank;
  logic [7:0]         s3_wb_addr;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_acc        <= ACC_NONE;
      s2_run        <= 1'b0;
      s2_pivot_save <= 1'b0;
      s2_corr       <= CORR_NONE;
      s2_corr_hold  <= 1'b0;
      s2_snap       <= 1'b0;
      s2_wb         <= 1'b0;
      s3_acc        <= ACC_NONE;
      s3_run        <= 1'b0;
      s3_pivot_save <= 1'b0;
      s3_corr       <= CORR_NONE;
      s3_corr_hold  <= 1'b0;
      s3_snap       <= 1'b0;
      s3_wb         <= 1'b0;
    end else begin
      s2_acc        <= s1_acc;
      s2_run        <= s1_run;
      s2_pivot_save <= s1_pivot_save;
      s2_corr       <= s1_corr;
      s2_corr_hold  <= s1_corr_hold;
      s2_snap       <= s1_snap;
      s2_wb         <= s1_wb;
      s3_acc        <= s2_acc;
      s3_run        <= s2_run;
      s3_pivot_save <= s2_pivot_save;
      s3_corr       <= s2_corr;
      s3_corr_hold  <= s2_corr_hold;
      s3_snap       <= s2_snap;
      s3_wb         <= s2_wb;
    end
  end

  always_ff @(posedge gated_clk) begin
    s2_read_shift <= s1_read_shift;
    s2_read_load  <= s1_read_load;
    s2_a_sel      <= s1_a_sel;
    s2_b_sel      <= s1_b_sel;
    s2_conj_a     <= s1_conj_a;
    s2_conj_b     <= s1_conj_b;
    s2_acc_sel    <= s1_acc_sel;
    s2_negate     <= s1_negate;
    s2_init_short <= s1_init_short;
    s2_snap_src   <= s1_snap_src;
    s2_wb_format  <= s1_wb_format;
    s2_wb_bank    <= s1_wb_bank;
    s2_wb_addr    <= s1_wb_addr;
    s3_read_shift <= s2_read_shift;
    s3_read_load  <= s2_read_load;
    s3_a_sel      <= s2_a_sel;
    s3_b_sel      <= s2_b_sel;
    s3_conj_a     <= s2_conj_a;
    s3_conj_b     <= s2_conj_b;
    s3_acc_sel    <= s2_acc_sel;
    s3_negate     <= s2_negate;
    s3_init_short <= s2_init_short;
    s3_snap_src   <= s2_snap_src;
    s3_wb_format  <= s2_wb_format;
    s3_wb_bank    <= s2_wb_bank;
    s3_wb_addr    <= s2_wb_addr;
  end

  // take factor entries as 16-bit values from their 32-bit fields
  assign read_i = bank_dout[15:0];
  assign read_q = bank_dout[47:32];

  // start the rounding of a raw entry for a load
  logic [18:0] raw_half_i;
  logic [18:0] raw_half_q;

  always_ff @(posedge gated_clk) begin
    raw_half_i <= round_first(signed'(bank_dout[31:0]), s3_read_shift);
    raw_half_q <= round_first(signed'(bank_dout[63:32]), s3_read_shift);
  end

  // select the operands
  logic signed [15:0] opa_i;
  logic signed [15:0] opa_q;
  logic signed [15:0] opb_i;
  logic signed [15:0] opb_q;
  logic [1:0]         s4_ref;
  logic               s4_raw;
  logic               s4_read_load;
  logic               s4_conj_a;
  logic [2:0]         s4_acc;
  logic               s4_acc_sel;
  logic               s4_negate;
  logic               s4_init_short;
  logic               s4_run;
  logic               s4_pivot_save;
  logic [1:0]         s4_corr;
  logic               s4_corr_hold;
  logic               s4_snap;
  logic               s4_snap_src;
  logic               s4_wb;
  logic [2:0]         s4_wb_format;
  logic [2:0]         s4_wb_bank;
  logic [7:0]         s4_wb_addr;

  logic signed [15:0] pick_a_i;
  logic signed [15:0] pick_a_q;
  logic signed [15:0] pick_b_i;
  logic signed [15:0] pick_b_q;
  logic signed [16:0] sign_a_q;
  logic signed [16:0] sign_b_q;

  always_comb begin
    case (s3_a_sel)
      SEL_BANK: begin
        pick_a_i = read_i;
        pick_a_q = read_q;
      end
      SEL_SNAP: begin
        pick_a_i = snap_i;
        pick_a_q = snap_q;
      end
      SEL_EXT: begin
        pick_a_i = ext_a_i;
        pick_a_q = ext_a_q;
      end
      default: begin
        pick_a_i = 16'sd0;
        pick_a_q = 16'sd0;
      end
    endcase
    case (s3_b_sel)
      SEL_BANK: begin
        pick_b_i = read_i;
        pick_b_q = read_q;
      end
      SEL_SNAP: begin
        pick_b_i = snap_i;
        pick_b_q = snap_q;
      end
      SEL_EXT: begin
        pick_b_i = ext_b_i;
        pick_b_q = ext_b_q;
      end
      default: begin
        pick_b_i = 16'sd0;
        pick_b_q = 16'sd0;
      end
    endcase
    sign_a_q = s3_conj_a ? -17'(pick_a_q) : 17'(pick_a_q);
    sign_b_q = s3_conj_b ? -17'(pick_b_q) : 17'(pick_b_q);
  end

  // form the sums of the three-multiplier product with the conjugations applied
  // a b = (k1 - k3) + j (k1 - k2), k1 = br (ar + aq'), k2 = ar (br - bq'),
  // k3 = aq' (br + bq'), where aq' and bq' carry the conjugation signs. Each
  // sum fits 17 bits signed for any 16-bit operands.
  logic signed [16:0] sum_a;
  logic signed [16:0] diff_b;
  logic signed [16:0] sum_b;

  always_ff @(posedge gated_clk) begin
    opa_i  <= pick_a_i;
    opa_q  <= pick_a_q;
    opb_i  <= pick_b_i;
    opb_q  <= pick_b_q;
    sum_a  <= 17'(pick_a_i) + sign_a_q;
    diff_b <= 17'(pick_b_i) - sign_b_q;
    sum_b  <= 17'(pick_b_i) + sign_b_q;
    s4_ref        <= ext_ref;
    s4_read_load  <= s3_read_load;
    s4_raw        <= (s3_a_sel == SEL_BANK);
    s4_conj_a     <= s3_conj_a;
    s4_acc_sel    <= s3_acc_sel;
    s4_negate     <= s3_negate;
    s4_init_short <= s3_init_short;
    s4_snap_src   <= s3_snap_src;
    s4_wb_format  <= s3_wb_format;
    s4_wb_bank    <= s3_wb_bank;
    s4_wb_addr    <= s3_wb_addr;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_acc        <= ACC_NONE;
      s4_run        <= 1'b0;
      s4_pivot_save <= 1'b0;
      s4_corr       <= CORR_NONE;
      s4_corr_hold  <= 1'b0;
      s4_snap       <= 1'b0;
      s4_wb         <= 1'b0;
    end else begin
      s4_acc        <= s3_acc;
      s4_run        <= s3_run;
      s4_pivot_save <= s3_pivot_save;
      s4_corr       <= s3_corr;
      s4_corr_hold  <= s3_corr_hold;
      s4_snap       <= s3_snap;
      s4_wb         <= s3_wb;
    end
  end

  // form partial products, 17 x 8 each, and the add path terms
  logic signed [24:0] k1_high;
  logic signed [24:0] k1_low;
  logic signed [24:0] k2_high;
  logic signed [24:0] k2_low;
  logic signed [24:0] k3_high;
  logic signed [24:0] k3_low;
  logic signed [16:0] init_i;
  logic signed [16:0] init_q;
  logic signed [16:0] corr_i;
  logic signed [16:0] corr_q;
  logic               s5_conj_a;
  logic [2:0]         s5_acc;
  logic               s5_acc_sel;
  logic               s5_negate;
  logic               s5_init_short;
  logic               s5_run;
  logic               s5_pivot_save;
  logic [1:0]         s5_corr;
  logic               s5_corr_hold;
  logic               s5_snap;
  logic               s5_snap_src;
  logic               s5_wb;
  logic [2:0]         s5_wb_format;
  logic [2:0]         s5_wb_bank;
  logic [7:0]         s5_wb_addr;

  // finish the rounding of a raw entry for a load
  logic signed [15:0] init_part_i;
  logic signed [15:0] init_part_q;

  assign init_part_i = s4_raw ? round_second(raw_half_i) : opa_i;
  assign init_part_q = s4_raw ? round_second(raw_half_q) : opa_q;

  function automatic logic signed [24:0] times_high(input logic signed [16:0] x,
                                                    input logic signed [7:0] y_high);
    times_high = 25'(x) * 25'(y_high);
  endfunction

  function automatic logic signed [24:0] times_low(input logic signed [16:0] x,
                                                   input logic [7:0] y_low);
    times_low = 25'(x) * $signed({17'd0, y_low});
  endfunction

  always_ff @(posedge gated_clk) begin
    k1_high <= times_high(sum_a, opb_i[15:8]);
    k1_low  <= times_low(sum_a, opb_i[7:0]);
    k2_high <= times_high(diff_b, opa_i[15:8]);
    k2_low  <= times_low(diff_b, opa_i[7:0]);
    k3_high <= times_high(sum_b, opa_q[15:8]);
    k3_low  <= times_low(sum_b, opa_q[7:0]);

    init_i <= 17'(init_part_i) + (s4_read_load ? 17'(diag_load) : 17'sd0);
    init_q <= s4_conj_a ? -17'(init_part_q) : 17'(init_part_q);

    // b * conj(d), d = (1 - 2 ref[0]) + j (1 - 2 ref[1])
    corr_i <= (s4_ref[0] ? -17'(opb_i) : 17'(opb_i)) + (s4_ref[1] ? -17'(opb_q) : 17'(opb_q));
    corr_q <= (s4_ref[0] ? -17'(opb_q) : 17'(opb_q)) - (s4_ref[1] ? -17'(opb_i) : 17'(opb_i));

    s5_conj_a     <= s4_conj_a;
    s5_acc_sel    <= s4_acc_sel;
    s5_negate     <= s4_negate;
    s5_init_short <= s4_init_short;
    s5_snap_src   <= s4_snap_src;
    s5_wb_format  <= s4_wb_format;
    s5_wb_bank    <= s4_wb_bank;
    s5_wb_addr    <= s4_wb_addr;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_acc        <= ACC_NONE;
      s5_run        <= 1'b0;
      s5_pivot_save <= 1'b0;
      s5_corr       <= CORR_NONE;
      s5_corr_hold  <= 1'b0;
      s5_snap       <= 1'b0;
      s5_wb         <= 1'b0;
    end else begin
      s5_acc        <= s4_acc;
      s5_run        <= s4_run;
      s5_pivot_save <= s4_pivot_save;
      s5_corr       <= s4_corr;
      s5_corr_hold  <= s4_corr_hold;
      s5_snap       <= s4_snap;
      s5_wb         <= s4_wb;
    end
  end

  // compress the complex product
  // Each product enters as its two halves, and a negated half as its complement
  // plus one. The stage ends in carry-save form, so that its only carry chain is
  // the accumulator's.
  logic               neg_k1;
  logic               neg_k2;
  logic               neg_k3;
  logic [39:0]        save_i;
  logic [39:0]        carry_i;
  logic [39:0]        save_q;
  logic [39:0]        carry_q;
  logic [39:0]        term_i;
  logic [39:0]        term_q;
  logic [39:0]        term_carry_i;
  logic [39:0]        term_carry_q;
  logic signed [17:0] corr_term_i;
  logic signed [17:0] corr_term_q;
  logic [2:0]         s6_acc;
  logic               s6_acc_sel;
  logic               s6_run;
  logic               s6_pivot_save;
  logic [1:0]         s6_corr;
  logic               s6_corr_hold;
  logic               s6_snap;
  logic               s6_snap_src;
  logic               s6_wb;
  logic [2:0]         s6_wb_format;
  logic [2:0]         s6_wb_bank;
  logic [7:0]         s6_wb_addr;

  function automatic logic [39:0] flip(input logic signed [24:0] value,
                                       input logic high,
                                       input logic negate);
    logic [39:0] wide;
    begin
      wide = high ? 40'(value) << 8 : 40'(value);
      flip = negate ? ~wide : wide;
    end
  endfunction

  // add six numbers into a sum and a carry word, modulo 2^40
  function automatic logic [79:0] compress(input logic [39:0] a, input logic [39:0] b,
                                           input logic [39:0] c, input logic [39:0] d,
                                           input logic [39:0] e);
    logic [39:0] s1;
    logic [39:0] c1;
    logic [39:0] s2;
    logic [39:0] c2;
    logic [39:0] s3;
    logic [39:0] c3;
    begin
      s1 = a ^ b ^ c;
      c1 = ((a & b) | (a & c) | (b & c)) << 1;
      s2 = s1 ^ c1 ^ d;
      c2 = ((s1 & c1) | (s1 & d) | (c1 & d)) << 1;
      s3 = s2 ^ c2 ^ e;
      c3 = ((s2 & c2) | (s2 & e) | (c2 & e)) << 1;
      compress = {c3, s3};
    end
  endfunction

  // k3 enters the real part with the sign of aq', so it is negated unless
  // exactly one of the conjugation and the negation applies.
  always_comb begin
    neg_k1 = s5_negate;
    neg_k2 = !s5_negate;
    neg_k3 = !(s5_negate ^ s5_conj_a);
    {carry_i, save_i} = compress(flip(k1_high, 1'b1, neg_k1), flip(k1_low, 1'b0, neg_k1),
                                 flip(k3_high, 1'b1, neg_k3), flip(k3_low, 1'b0, neg_k3),
                                 40'({neg_k1, 1'b0}) + 40'({neg_k3, 1'b0}));
    {carry_q, save_q} = compress(flip(k1_high, 1'b1, neg_k1), flip(k1_low, 1'b0, neg_k1),
                                 flip(k2_high, 1'b1, neg_k2), flip(k2_low, 1'b0, neg_k2),
                                 40'({neg_k1, 1'b0}) + 40'({neg_k2, 1'b0}));
  end

  always_ff @(posedge gated_clk) begin
    if (s5_acc == ACC_INIT) begin
      term_i       <= s5_init_short ? 40'(init_i) <<< 12 : 40'(init_i) <<< 15;
      term_q       <= s5_init_short ? 40'(init_q) <<< 12 : 40'(init_q) <<< 15;
      term_carry_i <= 40'd0;
      term_carry_q <= 40'd0;
    end else begin
      term_i       <= save_i;
      term_q       <= save_q;
      term_carry_i <= carry_i;
      term_carry_q <= carry_q;
    end
    corr_term_i   <= 18'(corr_i);
    corr_term_q   <= 18'(corr_q);
    s6_acc_sel    <= s5_acc_sel;
    s6_snap_src   <= s5_snap_src;
    s6_wb_format  <= s5_wb_format;
    s6_wb_bank    <= s5_wb_bank;
    s6_wb_addr    <= s5_wb_addr;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_acc        <= ACC_NONE;
      s6_run        <= 1'b0;
      s6_pivot_save <= 1'b0;
      s6_corr       <= CORR_NONE;
      s6_corr_hold  <= 1'b0;
      s6_snap       <= 1'b0;
      s6_wb         <= 1'b0;
    end else begin
      s6_acc        <= s5_acc;
      s6_run        <= s5_run;
      s6_pivot_save <= s5_pivot_save;
      s6_corr       <= s5_corr;
      s6_corr_hold  <= s5_corr_hold;
      s6_snap       <= s5_snap;
      s6_wb         <= s5_wb;
    end
  end

  // accumulate through one adder a part, onto acc0, the pivot or zero
  // The base is registered a cycle ahead with the value that acc0 or the
  // pivot takes at the same edge, so that the adder starts from flops and not
  // from a select that fans out to every bit.
  logic signed [23:0] accb_i;
  logic signed [23:0] accb_q;
  logic signed [39:0] base_i;
  logic signed [39:0] base_q;
  logic signed [39:0] sum_i;
  logic signed [39:0] sum_q;
  logic signed [39:0] acc0_next_i;
  logic signed [39:0] acc0_next_q;
  logic signed [39:0] pivot_next;
  logic               s7_pivot_save;

  assign sum_i = base_i + signed'(term_i) + signed'(term_carry_i);
  assign sum_q = base_q + signed'(term_q) + signed'(term_carry_q);

  always_comb begin
    acc0_next_i = acc0_i;
    acc0_next_q = acc0_q;
    if (!s6_acc_sel || s6_run) begin
      case (s6_acc)
        ACC_ADD, ACC_LOAD, ACC_INIT: begin
          acc0_next_i = sum_i;
          acc0_next_q = sum_q;
        end
        ACC_PIVOT: begin
          acc0_next_i = sum_i;
          acc0_next_q = 40'sd0;
        end
        default: ;
      endcase
    end
  end

  assign pivot_next = s7_pivot_save ? acc0_i : pivot;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      base_i <= 40'sd0;
      base_q <= 40'sd0;
    end else begin
      case (s5_acc)
        ACC_ADD: begin
          base_i <= acc0_next_i;
          base_q <= acc0_next_q;
        end
        ACC_PIVOT: begin
          base_i <= pivot_next;
          base_q <= 40'sd0;
        end
        default: begin
          base_i <= 40'sd0;
          base_q <= 40'sd0;
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc0_i <= 40'sd0;
      acc0_q <= 40'sd0;
      acc1_i <= 40'sd0;
      acc1_q <= 40'sd0;
      accb_i <= 24'sd0;
      accb_q <= 24'sd0;
    end else begin
      if (s6_run) begin
        acc1_i <= (s6_acc == ACC_ADD) ? acc1_i + acc0_i : 40'sd0;
        acc1_q <= (s6_acc == ACC_ADD) ? acc1_q + acc0_q : 40'sd0;
      end
      acc0_i <= acc0_next_i;
      acc0_q <= acc0_next_q;
      if (s6_acc_sel && !s6_run && s6_acc == ACC_LOAD) begin
        acc1_i <= sum_i;
        acc1_q <= sum_q;
      end
      if (s6_corr == CORR_LOAD) begin
        accb_i <= 24'(corr_term_i);
        accb_q <= 24'(corr_term_q);
      end else if (s6_corr == CORR_ADD) begin
        accb_i <= accb_i + 24'(corr_term_i);
        accb_q <= accb_q + 24'(corr_term_q);
      end
    end
  end

  // carry the controls past the accumulators
  logic               s7_corr_hold;
  logic               s7_snap;
  logic               s7_snap_src;
  logic               s7_wb;
  logic [2:0]         s7_wb_format;
  logic [2:0]         s7_wb_bank;
  logic [7:0]         s7_wb_addr;
  logic signed [23:0] hold_i;
  logic signed [23:0] hold_q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      s7_pivot_save <= 1'b0;
      s7_corr_hold  <= 1'b0;
      s7_snap       <= 1'b0;
      s7_wb         <= 1'b0;
    end else begin
      s7_pivot_save <= s6_pivot_save;
      s7_corr_hold  <= s6_corr_hold;
      s7_snap       <= s6_snap;
      s7_wb         <= s6_wb;
    end
  end

  always_ff @(posedge gated_clk) begin
    s7_snap_src   <= s6_snap_src;
    s7_wb_format  <= s6_wb_format;
    s7_wb_bank    <= s6_wb_bank;
    s7_wb_addr    <= s6_wb_addr;
  end

  // keep the pivot, the cross-correlation sum and the result snapshot
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_valid  <= 1'b0;
      snap_tag    <= 8'd0;
      pivot       <= 40'sd0;
      pivot_shift <= 5'd15;
      hold_i <= 24'sd0;
      hold_q <= 24'sd0;
      snap_i <= 16'sd0;
      snap_q <= 16'sd0;
    end else begin
      snap_valid <= s7_snap && s7_snap_src;
      if (s7_snap && s7_snap_src) begin
        snap_tag <= s7_wb_addr;
      end
      if (s7_pivot_save) begin
        pivot       <= acc0_i;
        pivot_shift <= rsqrt_shift(acc0_i);
      end
      if (s7_corr_hold) begin
        hold_i <= accb_i;
        hold_q <= accb_q;
      end
      if (s7_snap && s7_snap_src) begin
        snap_i <= round_result(acc1_i);
        snap_q <= round_result(acc1_q);
      end
    end
  end

  // round the numerators of acc0 by k + 16 over two cycles
  logic        numer_half_valid;
  logic [4:0]  numer_half_tag;
  logic [18:0] numer_half_i;
  logic [18:0] numer_half_q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      numer_half_valid <= 1'b0;
      numer_valid      <= 1'b0;
    end else begin
      numer_half_valid <= s7_snap && !s7_snap_src;
      numer_valid      <= numer_half_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (s7_snap && !s7_snap_src) begin
      numer_half_tag <= s7_wb_addr[4:0];
      numer_half_i   <= round_numer(acc0_i, snap_shift);
      numer_half_q   <= round_numer(acc0_q, snap_shift);
    end
    if (numer_half_valid) begin
      numer_tag <= numer_half_tag;
      numer_i   <= round_second(numer_half_i);
      numer_q   <= round_second(numer_half_q);
    end
  end

  // form the write request
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      wb_bank  <= 3'd0;
      wb_addr  <= 8'd0;
      wb_data  <= 64'd0;
    end else begin
      wb_valid <= s7_wb;
      if (s7_wb) begin
        wb_bank <= s7_wb_bank;
        wb_addr <= s7_wb_addr;
        case (s7_wb_format)
          WB_RESULT: wb_data <= {32'(round_result(acc1_q)), 32'(round_result(acc1_i))};
          WB_CORR: wb_data <= {32'(hold_q), 32'(hold_i)};
          WB_HALF: wb_data <= {clamp32(41'(acc0_q) >>> 1), clamp32(41'(acc0_i) >>> 1)};
          default: wb_data <= 64'd0;
        endcase
      end
    end
  end

  // pass the next cycle's snapshot and numerator to the register-file gates
  assign snap_next_valid  = s7_snap && s7_snap_src;
  assign snap_next_tag    = s7_wb_addr[4:0];
  assign numer_next_valid = numer_half_valid;
  assign numer_next_tag   = numer_half_tag;

`ifndef SYNTHESIS
  // check that a routed write and a read never share a cycle
  // Icarus takes no concurrent assertion, so the check is an immediate one.
  always @(posedge clk) begin
    port_conflict: assert (!(bank_wr && op_valid && op_read));
  end

  // check that a closed lane gate drops no change
  // With the gate closed, no operation may enter or be in flight, and every
  // register that loads in every cycle must already hold its next value.
  // Registers fed only by lane registers are compared in the first closed
  // cycle, since their inputs then keep still, and the others in every
  // closed cycle.
  logic        lane_was_open;
  logic [63:0] bank_dout_seen;

  always @(posedge clk) begin
    lane_was_open  <= lane_clock_en;
    bank_dout_seen <= bank_dout;
    if (!lane_clock_en) begin
      lane_idle: assert (!op_valid && !bank_wr && !bank_men && !bank_wen
                         && s1_acc == ACC_NONE && !s1_run && !s1_pivot_save && s1_corr == CORR_NONE
                         && !s1_corr_hold && !s1_snap && !s1_wb
                         && s2_acc == ACC_NONE && !s2_run && !s2_pivot_save && s2_corr == CORR_NONE
                         && !s2_corr_hold && !s2_snap && !s2_wb
                         && s3_acc == ACC_NONE && !s3_run && !s3_pivot_save && s3_corr == CORR_NONE
                         && !s3_corr_hold && !s3_snap && !s3_wb
                         && s4_acc == ACC_NONE && !s4_run && !s4_pivot_save && s4_corr == CORR_NONE
                         && !s4_corr_hold && !s4_snap && !s4_wb
                         && s5_acc == ACC_NONE && !s5_run && !s5_pivot_save && s5_corr == CORR_NONE
                         && !s5_corr_hold && !s5_snap && !s5_wb
                         && s6_acc == ACC_NONE && !s6_run && !s6_pivot_save && s6_corr == CORR_NONE
                         && !s6_corr_hold && !s6_snap && !s6_wb
                         && !s7_pivot_save && !s7_corr_hold && !s7_snap && !s7_wb
                         && base_i == 40'sd0 && base_q == 40'sd0
                         && !snap_valid && !numer_half_valid && !numer_valid && !wb_valid);
      inputs_held: assert (s1_read_shift === 5'(op_read_shift + 6'sd12) && s1_read_load === op_read_load
                           && s1_a_sel === op_a_sel && s1_b_sel === op_b_sel
                           && s1_conj_a === op_conj_a && s1_conj_b === op_conj_b
                           && s1_acc_sel === op_acc_sel && s1_negate === op_negate
                           && s1_init_short === op_init_short && s1_snap_src === op_snap_src
                           && s1_wb_format === op_wb_format && s1_wb_bank === op_wb_bank
                           && s1_wb_addr === op_wb_addr
                           && opa_i === pick_a_i && opa_q === pick_a_q
                           && opb_i === pick_b_i && opb_q === pick_b_q
                           && sum_a === 17'(17'(pick_a_i) + sign_a_q)
                           && diff_b === 17'(17'(pick_b_i) - sign_b_q)
                           && sum_b === 17'(17'(pick_b_i) + sign_b_q)
                           && s4_ref === ext_ref
                           && init_i === 17'(17'(init_part_i) + (s4_read_load ? 17'(diag_load) : 17'sd0)));
      if (lane_was_open) begin
        stages_held: assert (s2_read_shift === s1_read_shift && s2_read_load === s1_read_load
                             && s2_a_sel === s1_a_sel && s2_b_sel === s1_b_sel
                             && s2_conj_a === s1_conj_a && s2_conj_b === s1_conj_b
                             && s2_acc_sel === s1_acc_sel && s2_negate === s1_negate
                             && s2_init_short === s1_init_short && s2_snap_src === s1_snap_src
                             && s2_wb_format === s1_wb_format && s2_wb_bank === s1_wb_bank
                             && s2_wb_addr === s1_wb_addr
                             && s3_read_shift === s2_read_shift && s3_read_load === s2_read_load
                             && s3_a_sel === s2_a_sel && s3_b_sel === s2_b_sel
                             && s3_conj_a === s2_conj_a && s3_conj_b === s2_conj_b
                             && s3_acc_sel === s2_acc_sel && s3_negate === s2_negate
                             && s3_init_short === s2_init_short && s3_snap_src === s2_snap_src
                             && s3_wb_format === s2_wb_format && s3_wb_bank === s2_wb_bank
                             && s3_wb_addr === s2_wb_addr
                             && raw_half_i === round_first(signed'(bank_dout[31:0]), s3_read_shift)
                             && raw_half_q === round_first(signed'(bank_dout[63:32]), s3_read_shift)
                             && s4_read_load === s3_read_load
                             && s4_raw === (s3_a_sel == SEL_BANK) && s4_conj_a === s3_conj_a
                             && s4_acc_sel === s3_acc_sel && s4_negate === s3_negate
                             && s4_init_short === s3_init_short && s4_snap_src === s3_snap_src
                             && s4_wb_format === s3_wb_format && s4_wb_bank === s3_wb_bank
                             && s4_wb_addr === s3_wb_addr);
        products_held: assert (k1_high === times_high(sum_a, opb_i[15:8]) && k1_low === times_low(sum_a, opb_i[7:0])
                               && k2_high === times_high(diff_b, opa_i[15:8]) && k2_low === times_low(diff_b, opa_i[7:0])
                               && k3_high === times_high(sum_b, opa_q[15:8]) && k3_low === times_low(sum_b, opa_q[7:0])
                               && init_q === 17'(s4_conj_a ? -17'(init_part_q) : 17'(init_part_q))
                               && corr_i === 17'((s4_ref[0] ? -17'(opb_i) : 17'(opb_i))
                                                 + (s4_ref[1] ? -17'(opb_q) : 17'(opb_q)))
                               && corr_q === 17'((s4_ref[0] ? -17'(opb_q) : 17'(opb_q))
                                                 - (s4_ref[1] ? -17'(opb_i) : 17'(opb_i)))
                               && s5_conj_a === s4_conj_a && s5_acc_sel === s4_acc_sel
                               && s5_negate === s4_negate && s5_init_short === s4_init_short
                               && s5_snap_src === s4_snap_src && s5_wb_format === s4_wb_format
                               && s5_wb_bank === s4_wb_bank && s5_wb_addr === s4_wb_addr
                               && term_i === save_i && term_q === save_q
                               && term_carry_i === carry_i && term_carry_q === carry_q
                               && corr_term_i === 18'(corr_i) && corr_term_q === 18'(corr_q)
                               && s6_acc_sel === s5_acc_sel && s6_snap_src === s5_snap_src
                               && s6_wb_format === s5_wb_format && s6_wb_bank === s5_wb_bank
                               && s6_wb_addr === s5_wb_addr
                               && s7_snap_src === s6_snap_src && s7_wb_format === s6_wb_format
                               && s7_wb_bank === s6_wb_bank && s7_wb_addr === s6_wb_addr);
      end else begin
        bank_read_held: assert (bank_dout === bank_dout_seen);
      end
    end
  end
`endif

endmodule
