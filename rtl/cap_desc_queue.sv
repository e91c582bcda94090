// Capture descriptor queue

module cap_desc_queue (
  input  logic        clk,
  input  logic        rst_n,

  // bits [63:62] and [31] are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] desc_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic        desc_time_sync,
  input  logic        enable,

  input  logic        sample_valid,
  input  logic [2:0]  sample_channel,
  input  logic        sample_flag,

  input  logic [1:0]  writer_free,
  output logic        claim_valid,
  output logic        claim_writer,
  output logic [2:0]  claim_channel,
  output logic [7:0]  claim_tag,
  output logic        claim_power,
  output logic [2:0]  claim_modulation,
  output logic [9:0]  claim_length,
  output logic [8:0]  claim_preamble_length,
  output logic [10:0] claim_preamble_offset,
  output logic [1:0]  writer_release,

  input  logic        correlator_busy,
  output logic        start_valid,
  output logic        start_writer,

  output logic        retire_req,
  output logic [23:0] retire_record,
  input  logic        retire_ack_sync,

  output logic [15:0] time_count,
  output logic        time_valid,
  output logic [2:0]  occupancy,
  output logic        accepted,
  output logic [3:1]  retired
);

  localparam int ENTRIES = 4;

  // entry states
  localparam logic [2:0] FREE     = 3'd0;
  localparam logic [2:0] FRESH    = 3'd1;
  localparam logic [2:0] WAITING  = 3'd2;
  localparam logic [2:0] CLAIMING = 3'd3;
  localparam logic [2:0] OPEN     = 3'd4;
  localparam logic [2:0] RETIRING = 3'd5;

  // retirement status
  localparam logic [1:0] BUSY      = 2'd1;
  localparam logic [1:0] NO_SHOW   = 2'd2;
  localparam logic [1:0] BAD_FIELD = 2'd3;

  // Open the pre-roll 18 symbols ahead of the start time: 8 for the earliest
  // flag, 8 for the pre-roll itself and 2 for stream jitter.
  localparam logic signed [15:0] PREROLL_OPEN = -16'sd18;
  localparam logic signed [15:0] WINDOW_FIRST = -16'sd8;
  localparam logic signed [15:0] WINDOW_LAST  = 16'sd8;

  // count symbol periods
  logic [3:0]  phase;
  logic [15:0] time_next;

  assign time_next = desc_time_sync ? 16'd0
                   : (phase == 4'd15) ? time_count + 16'd1
                   : time_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= '0;
      time_count <= '0;
      time_valid <= 1'b0;
    end else begin
      phase      <= desc_time_sync ? 4'd0 : phase + 4'd1;
      time_count <= time_next;
      time_valid <= time_valid || desc_time_sync;
    end
  end

  // split the descriptor
  logic [15:0] desc_start;
  logic [7:0]  desc_tag;
  logic [2:0]  desc_channel;
  logic        desc_power;
  logic [2:0]  desc_modulation;
  logic [9:0]  desc_length;
  logic [8:0]  desc_preamble_length;
  logic [10:0] desc_preamble_offset;
  logic [11:0] desc_preamble_end;
  logic        desc_bad;

  assign desc_start           = desc_data[15:0];
  assign desc_tag             = desc_data[23:16];
  assign desc_channel         = desc_data[26:24];
  assign desc_power           = desc_data[27];
  assign desc_modulation      = desc_data[30:28];
  assign desc_length          = desc_data[41:32];
  assign desc_preamble_length = desc_data[50:42];
  assign desc_preamble_offset = desc_data[61:51];

  // check the fields
  assign desc_preamble_end = {1'b0, desc_preamble_offset} + {3'b000, desc_preamble_length};
  assign desc_bad = (desc_length == 10'd0)
                 || (desc_length > 10'd512)
                 || (desc_preamble_length < 9'd32)
                 || ({1'b0, desc_preamble_length} > desc_length)
                 || (desc_preamble_end > 12'd2048)
                 || (desc_modulation > 3'd5);

  // entries
  logic [ENTRIES-1:0][2:0]  state;
  logic [ENTRIES-1:0]       linked;
  logic [ENTRIES-1:0]       link;
  logic [ENTRIES-1:0][1:0]  status;
  logic [ENTRIES-1:0][15:0] start;
  logic [ENTRIES-1:0][7:0]  tag;
  logic [ENTRIES-1:0][2:0]  channel;
  logic [ENTRIES-1:0]       power;
  logic [ENTRIES-1:0][2:0]  modulation;
  logic [ENTRIES-1:0][9:0]  length;
  logic [ENTRIES-1:0][8:0]  preamble_length;
  logic [ENTRIES-1:0][10:0] preamble_offset;

  // age order: bit j of ahead[i] is set when entry j was accepted before entry i
  logic [ENTRIES-1:0] ahead [ENTRIES];

  // insert into the lowest free entry
  logic               accept;
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] insert_select;

  assign accept = desc_valid && desc_ready;

  always_comb begin
    insert_select = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      free[e] = state[e] == FREE;
      if (free[e]) begin
        insert_select = '0;
        insert_select[e] = accept;
      end
    end
  end

  // Compare each start time with the next counter value and register the
  // result, to keep the subtractors out of the match path.
  logic signed [15:0] distance [ENTRIES];
  logic [ENTRIES-1:0] early;
  logic [ENTRIES-1:0] in_window;
  logic [ENTRIES-1:0] expired;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      distance[e] = time_next - (insert_select[e] ? desc_start : start[e]);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      early[e]     <= distance[e] < PREROLL_OPEN;
      in_window[e] <= (distance[e] >= WINDOW_FIRST) && (distance[e] <= WINDOW_LAST);
      expired[e]   <= distance[e] > WINDOW_LAST;
    end
  end

  // match flags against open entries
  logic [ENTRIES-1:0] hit;
  logic [ENTRIES-1:0] match;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      hit[e] = sample_valid && sample_flag && (state[e] == OPEN)
            && (channel[e] == sample_channel) && in_window[e];
    end
  end

  always_comb begin
    start_valid  = 1'b0;
    start_writer = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (match[e] && linked[e]) begin
        start_valid  = !correlator_busy;
        start_writer = link[e];
      end
    end
  end

  // claim a buffer at pre-roll open
  logic [ENTRIES-1:0] claiming;
  logic [ENTRIES-1:0] claim_select;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      claiming[e] = (state[e] == CLAIMING) && !expired[e];
    end
  end

  assign claim_valid  = (|claim_select) && (|writer_free);
  assign claim_writer = !writer_free[0];

  always_comb begin
    claim_channel         = '0;
    claim_tag             = '0;
    claim_power           = 1'b0;
    claim_modulation      = '0;
    claim_length          = '0;
    claim_preamble_length = '0;
    claim_preamble_offset = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (claim_select[e]) begin
        claim_channel         = channel[e];
        claim_tag             = tag[e];
        claim_power           = power[e];
        claim_modulation      = modulation[e];
        claim_length          = length[e];
        claim_preamble_length = preamble_length[e];
        claim_preamble_offset = preamble_offset[e];
      end
    end
  end

  // pick retirements, one at a time
  logic [ENTRIES-1:0] retiring;
  logic [ENTRIES-1:0] retire_oldest;
  logic               retire_send;
  logic [ENTRIES-1:0] retire_select;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      retiring[e] = state[e] == RETIRING;
    end
  end

  assign retire_send   = !retire_req && !retire_ack_sync && (|retiring);
  assign retire_select = retire_oldest & {ENTRIES{retire_send}};

  // select the oldest candidate of each kind
  for (genvar i = 0; i < ENTRIES; i++) begin : g_order
    assign match[i]         = hit[i] && !(|(hit & ahead[i]));
    assign claim_select[i]  = claiming[i] && !(|(claiming & ahead[i]));
    assign retire_oldest[i] = retiring[i] && !(|(retiring & ahead[i]));
  end

  // advance each entry
  logic [ENTRIES-1:0][2:0] state_next;
  logic [ENTRIES-1:0]      linked_next;
  logic [ENTRIES-1:0]      link_next;
  logic [ENTRIES-1:0][1:0] status_next;

  always_comb begin
    writer_release = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      state_next[e]  = state[e];
      linked_next[e] = linked[e];
      link_next[e]   = link[e];
      status_next[e] = status[e];
      case (state[e])
        FREE: begin
          if (insert_select[e] && desc_bad) begin
            state_next[e]  = RETIRING;
            status_next[e] = BAD_FIELD;
          end else if (insert_select[e]) begin
            state_next[e] = FRESH;
          end
        end
        FRESH: begin
          if (expired[e]) begin
            state_next[e]  = RETIRING;
            status_next[e] = NO_SHOW;
          end else if (early[e]) begin
            state_next[e] = WAITING;
          end else begin
            state_next[e]  = OPEN;
            linked_next[e] = 1'b0;
          end
        end
        WAITING: begin
          if (expired[e]) begin
            state_next[e]  = RETIRING;
            status_next[e] = NO_SHOW;
          end else if (!early[e]) begin
            state_next[e] = CLAIMING;
          end
        end
        CLAIMING: begin
          if (expired[e]) begin
            state_next[e]  = RETIRING;
            status_next[e] = NO_SHOW;
          end else if (claim_select[e]) begin
            state_next[e]  = OPEN;
            linked_next[e] = |writer_free;
            link_next[e]   = claim_writer;
          end
        end
        OPEN: begin
          if (match[e]) begin
            if (linked[e] && !correlator_busy) begin
              state_next[e] = FREE;
            end else begin
              state_next[e]  = RETIRING;
              status_next[e] = BUSY;
              if (linked[e]) begin
                writer_release[link[e]] = 1'b1;
              end
            end
          end else if (expired[e]) begin
            state_next[e]  = RETIRING;
            status_next[e] = NO_SHOW;
            if (linked[e]) begin
              writer_release[link[e]] = 1'b1;
            end
          end
        end
        RETIRING: begin
          if (retire_select[e]) begin
            state_next[e] = FREE;
          end
        end
        default: begin
          state_next[e] = FREE;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state  <= '0;
      linked <= '0;
      link   <= '0;
      status <= '0;
      for (int e = 0; e < ENTRIES; e++) begin
        ahead[e] <= '0;
      end
    end else begin
      state  <= state_next;
      linked <= linked_next;
      link   <= link_next;
      status <= status_next;

      // A new entry is behind every other one.
      for (int e = 0; e < ENTRIES; e++) begin
        ahead[e] <= insert_select[e] ? ~insert_select : (ahead[e] & ~insert_select);
      end
    end
  end

  // load the entry fields
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (insert_select[e]) begin
        start[e]           <= desc_start;
        tag[e]             <= desc_tag;
        channel[e]         <= desc_channel;
        power[e]           <= desc_power;
        modulation[e]      <= desc_modulation;
        length[e]          <= desc_length;
        preamble_length[e] <= desc_preamble_length;
        preamble_offset[e] <= desc_preamble_offset;
      end
    end
  end

  // register desc_ready
  logic [ENTRIES-1:0] free_next;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      free_next[e] = state_next[e] == FREE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= enable && (time_valid || desc_time_sync) && (|free_next);
    end
  end

  // drive the retirement crossing
  logic [7:0] retire_tag;
  logic [2:0] retire_channel;
  logic [2:0] retire_modulation;
  logic       retire_power;
  logic [1:0] retire_status;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_req <= 1'b0;
    end else if (retire_send) begin
      retire_req <= 1'b1;
    end else if (retire_ack_sync) begin
      retire_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (retire_select[e]) begin
        retire_tag        <= tag[e];
        retire_channel    <= channel[e];
        retire_modulation <= modulation[e];
        retire_power      <= power[e];
        retire_status     <= status[e];
      end
    end
  end

  assign retire_record = {6'd0, 1'b0, retire_status, retire_power, retire_modulation,
                          retire_channel, retire_tag};

  // report status and events
  always_comb begin
    occupancy = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      occupancy = occupancy + {2'b00, !free[e]};
    end
    accepted = accept;
    retired  = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (retire_select[e]) begin
        retired[status[e]] = 1'b1;
      end
    end
  end

endmodule
