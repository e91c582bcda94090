// Preamble sign correlator

module cap_correlator (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              start,
  input  logic              start_writer,
  input  logic [2:0]        start_channel,
  input  logic [10:0]       start_offset,
  input  logic [15:0]       start_history,
  input  logic [1:0]        start_signs,

  output logic              busy,
  output logic [2:0]        channel,

  input  logic              sample_hit,
  input  logic [1:0]        sample_signs,

  output logic              fetch_request,
  output logic [7:0]        fetch_address,
  input  logic              fetch_grant,
  input  logic              fetch_valid,
  input  logic [15:0]       fetch_data,

  output logic              done,
  output logic              done_writer,
  output logic [4:0]        done_lag,
  output logic [6:0]        done_peak
);

  localparam int LAGS = 17;

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] COLLECT = 2'd1;
  localparam logic [1:0] SCAN    = 2'd2;
  localparam logic [1:0] REPORT  = 2'd3;

  logic [1:0] state;
  logic [5:0] arrivals;
  logic [3:0] scan_pair;
  logic       writer;

  // Sign pairs {Q, I} of the samples s[k-8] .. s[k+8] around reference symbol k.
  // The history and the flag sample are loaded into the upper half, so that
  // the eighth sample after the flag completes the window for k = 0.
  logic [1:0] window [LAGS];
  logic [6:0] score  [LAGS];

  // reference words, current and next
  logic [15:0] current_word;
  logic [15:0] next_word;
  logic        current_valid;
  logic        next_valid;
  logic        fetch_pending;
  logic [2:0]  symbol;

  logic        arrival;
  logic        step;
  logic        last_step;
  logic [1:0]  reference;
  logic        consume;

  assign busy      = state != IDLE;
  assign arrival   = (state == COLLECT) && sample_hit;
  assign step      = arrival && (arrivals >= 6'd7);
  assign last_step = arrival && (arrivals == 6'd38);
  assign reference = current_word[2 * symbol +: 2];
  assign consume   = step && (symbol == 3'd7);

  // step through the correlation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:    if (start) state <= COLLECT;
        COLLECT: if (last_step) state <= SCAN;
        SCAN:    if (scan_pair == 4'd8) state <= REPORT;
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      writer   <= start_writer;
      channel  <= start_channel;
      arrivals <= '0;
      symbol   <= start_offset[2:0];
    end else if (arrival) begin
      arrivals <= arrivals + 6'd1;
    end
    if (step) begin
      symbol <= symbol + 3'd1;
    end
  end

  // shift the sample window
  always_ff @(posedge clk) begin
    if (start) begin
      for (int i = 0; i < 8; i++) begin
        window[8 + i] <= start_history[2 * i +: 2];
      end
      window[16] <= start_signs;
    end else if (arrival) begin
      for (int j = 0; j < LAGS - 1; j++) begin
        window[j] <= window[j + 1];
      end
      window[LAGS - 1] <= sample_signs;
    end
  end

  // count sign agreements, one reference symbol a step
  logic [1:0] shifted [LAGS];

  always_comb begin
    for (int j = 0; j < LAGS - 1; j++) begin
      shifted[j] = window[j + 1];
    end
    shifted[LAGS - 1] = sample_signs;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      for (int j = 0; j < LAGS; j++) begin
        score[j] <= '0;
      end
    end else if (step) begin
      for (int j = 0; j < LAGS; j++) begin
        score[j] <= score[j] + {6'd0, shifted[j][0] ~^ reference[0]}
                             + {6'd0, shifted[j][1] ~^ reference[1]};
      end
    end else if (state == SCAN) begin
      for (int j = 0; j < LAGS - 2; j++) begin
        score[j] <= score[j + 2];
      end
      score[LAGS - 2] <= score[LAGS - 1];
      score[LAGS - 1] <= '0;
    end
  end

  // fetch reference words one ahead
  assign fetch_request = (state == COLLECT) && !fetch_pending && !(current_valid && next_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pending <= 1'b0;
      current_valid <= 1'b0;
      next_valid    <= 1'b0;
    end else if (start) begin
      fetch_pending <= 1'b0;
      current_valid <= 1'b0;
      next_valid    <= 1'b0;
    end else begin
      if (fetch_grant) begin
        fetch_pending <= 1'b1;
      end else if (fetch_valid) begin
        fetch_pending <= 1'b0;
      end
      if (consume) begin
        current_valid <= next_valid || fetch_valid;
        next_valid    <= 1'b0;
      end else if (fetch_valid && !current_valid) begin
        current_valid <= 1'b1;
      end else if (fetch_valid) begin
        next_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      fetch_address <= start_offset[10:3];
    end else if (fetch_grant) begin
      fetch_address <= fetch_address + 8'd1;
    end
    if (consume) begin
      current_word <= next_valid ? next_word : fetch_data;
    end else if (fetch_valid && !current_valid) begin
      current_word <= fetch_data;
    end else if (fetch_valid) begin
      next_word <= fetch_data;
    end
  end

  // find the peak two lags a cycle, first maximum on ties
  logic       second_wins;
  logic [6:0] pair_score;
  logic [6:0] best_score;
  logic [4:0] best_lag;

  assign second_wins = score[1] > score[0];
  assign pair_score  = second_wins ? score[1] : score[0];

  always_ff @(posedge clk) begin
    if (state == SCAN) begin
      if ((scan_pair == 4'd0) || (pair_score > best_score)) begin
        best_score <= pair_score;
        best_lag   <= {scan_pair, second_wins};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == SCAN) begin
      scan_pair <= scan_pair + 4'd1;
    end else begin
      scan_pair <= '0;
    end
  end

  assign done        = state == REPORT;
  assign done_writer = writer;
  assign done_lag    = best_lag - 5'd8;
  assign done_peak   = best_score;

endmodule
