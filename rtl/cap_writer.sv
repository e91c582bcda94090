// Capture buffer writer

module cap_writer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        claim,
  input  logic [2:0]  claim_channel,
  input  logic [7:0]  claim_tag,
  input  logic        claim_power,
  input  logic [2:0]  claim_modulation,
  input  logic [9:0]  claim_length,
  input  logic [8:0]  claim_preamble_length,
  input  logic [10:0] claim_preamble_offset,
  input  logic        release_claim,

  output logic        free,
  output logic        capturing,
  output logic [2:0]  channel,
  output logic [10:0] preamble_offset,
  output logic [15:0] history,

  input  logic        sample_hit,
  input  logic [1:0]  sample_signs,

  input  logic        start,
  input  logic        done,
  input  logic [4:0]  done_lag,
  input  logic [6:0]  done_peak,

  output logic        fetch_request,
  output logic [7:0]  fetch_address,
  input  logic        fetch_grant,
  input  logic        fetch_valid,
  input  logic [15:0] fetch_data,

  output logic        port_enable,
  output logic [8:0]  port_address,
  output logic        port_reference_write,
  output logic [2:0]  port_reference,

  input  logic        held,
  output logic        full,
  output logic [63:0] record,
  output logic        captured
);

  localparam logic [1:0] IDLE      = 2'd0;
  localparam logic [1:0] PREROLL   = 2'd1;
  localparam logic [1:0] CORRELATE = 2'd2;
  localparam logic [1:0] FINISH    = 2'd3;

  logic [1:0] state;

  // burst fields, which are the record while the buffer is full
  logic [7:0] tag;
  logic       power;
  logic [2:0] modulation;
  logic [9:0] length;
  logic [8:0] preamble_length;
  logic [8:0] p_address;
  logic [6:0] peak;
  logic [4:0] lag;

  // ring position and progress from P
  logic [8:0] ring;
  logic [9:0] count;
  logic [9:0] fill;

  // reference word for the back-fill
  logic [15:0] word;
  logic        word_valid;
  logic        fetch_pending;

  logic        sample_write;
  logic        reference_write;
  logic        in_preamble;
  logic [10:0] pointer;
  logic [8:0]  lagged_p;
  logic        finished;

  assign sample_write = sample_hit && ((state == PREROLL) || (state == CORRELATE)
                                       || ((state == FINISH) && (count < length)));

  assign pointer         = preamble_offset + {2'b00, fill[8:0]};
  assign in_preamble     = fill < {1'b0, preamble_length};
  assign reference_write = (state == FINISH) && (fill < length) && !sample_write
                        && (word_valid || !in_preamble);

  assign fetch_request = (state == FINISH) && in_preamble && !word_valid && !fetch_pending;
  assign fetch_address = pointer[10:3];

  assign lagged_p = p_address + {{4{done_lag[4]}}, done_lag};

  // Hand over only after the last write has left the port register.
  assign finished = (state == FINISH) && (count >= length) && (fill >= length)
                 && !port_enable && !fetch_pending;

  // step through the burst
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:      if (claim) state <= PREROLL;
        PREROLL:   if (release_claim) state <= IDLE;
                   else if (start) state <= CORRELATE;
        CORRELATE: if (done) state <= FINISH;
        default:   if (finished) state <= IDLE;
      endcase
    end
  end

  // hand the buffer over
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= 1'b0;
    end else if (finished) begin
      full <= 1'b1;
    end else if (held) begin
      full <= 1'b0;
    end
  end

  assign free      = (state == IDLE) && !full && !held;
  assign capturing = state != IDLE;
  assign captured  = finished;

  assign record = {9'd0, lag, peak, channel, tag, power, modulation,
                   preamble_length, length, p_address};

  // load the fields and advance the ring
  always_ff @(posedge clk) begin
    if (claim) begin
      channel         <= claim_channel;
      tag             <= claim_tag;
      power           <= claim_power;
      modulation      <= claim_modulation;
      length          <= claim_length;
      preamble_length <= claim_preamble_length;
      preamble_offset <= claim_preamble_offset;
      ring            <= '0;
    end else if (sample_write) begin
      ring <= ring + 9'd1;
    end

    if (sample_write) begin
      history <= {sample_signs, history[15:2]};
    end

    // The flag sample is written at the current ring address.
    if (start) begin
      p_address <= ring;
    end else if (done) begin
      p_address <= lagged_p;
      lag       <= done_lag;
      peak      <= done_peak;
    end

    if (done) begin
      count <= {1'b0, ring - lagged_p} + {9'd0, sample_write};
      fill  <= '0;
    end else begin
      if (sample_write) begin
        count <= count + 10'd1;
      end
      if (reference_write) begin
        fill <= fill + 10'd1;
      end
    end
  end

  // fetch the reference word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid    <= 1'b0;
      fetch_pending <= 1'b0;
    end else begin
      if (fetch_grant) begin
        fetch_pending <= 1'b1;
      end else if (fetch_valid) begin
        fetch_pending <= 1'b0;
      end
      if (done) begin
        word_valid <= 1'b0;
      end else if (fetch_valid) begin
        word_valid <= 1'b1;
      end else if (reference_write && in_preamble && (pointer[2:0] == 3'd7)) begin
        word_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      word <= fetch_data;
    end
  end

  // register the buffer port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable          <= 1'b0;
      port_reference_write <= 1'b0;
    end else begin
      port_enable          <= sample_write || reference_write;
      port_reference_write <= !sample_write;
    end
  end

  always_ff @(posedge clk) begin
    port_address   <= sample_write ? ring : p_address + fill[8:0];
    port_reference <= in_preamble ? {1'b1, word[2 * pointer[2:0] +: 2]} : 3'b000;
  end

endmodule
