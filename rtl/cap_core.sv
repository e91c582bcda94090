// Capture domain

module cap_core (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [31:0]      s_axis_tdata,
  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,

  input  logic [63:0]      desc_data,
  input  logic             desc_valid,
  output logic             desc_ready,
  input  logic             desc_time_sync,

  output logic [1:0]       bufa_men,
  output logic [1:0]       bufa_wen,
  output logic [1:0][8:0]  bufa_addr,
  output logic [1:0][31:0] bufa_din,
  output logic [1:0][31:0] bufa_bm,

  output logic             pre_men,
  output logic             pre_wen,
  output logic [7:0]       pre_addr,
  output logic [15:0]      pre_din,
  input  logic [15:0]      pre_dout,

  output logic [1:0]       buf_full,
  output logic [1:0][63:0] buf_record,
  input  logic [1:0]       buf_held,

  output logic             retire_req,
  output logic [23:0]      retire_record,
  input  logic             retire_ack,

  input  logic             cfg_valid,
  input  logic             cfg_write,
  input  logic [9:0]       cfg_addr,
  // Store writes take [15:0] and CAP_CTRL takes [0].
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             cfg_ready,
  output logic [31:0]      cfg_rdata
);

  // capture registers
  logic        enable;
  logic [15:0] accepted_count;
  logic [15:0] captured_count;
  logic [15:0] busy_count;
  logic [15:0] no_show_count;
  logic [15:0] bad_field_count;

  // register and filter the stream
  logic            sample_valid;
  logic [23:0]     sample_iq;
  logic [2:0]      sample_channel;
  logic            sample_flag;
  logic [1:0]      sample_signs;
  logic [1:0][2:0] writer_channel;
  logic [1:0]      writer_hit;
  logic [2:0]      correlator_channel;
  logic            correlator_hit;

  cap_stream u_stream (
    .clk                (clk),
    .rst_n              (rst_n),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .sample_valid       (sample_valid),
    .sample_iq          (sample_iq),
    .sample_channel     (sample_channel),
    .sample_flag        (sample_flag),
    .writer_channel     (writer_channel),
    .writer_hit         (writer_hit),
    .correlator_channel (correlator_channel),
    .correlator_hit     (correlator_hit)
  );

  assign sample_signs = {sample_iq[23], sample_iq[11]};

  // synchronize the retire acknowledge
  logic [1:0] held_sync;
  logic       retire_ack_sync;

  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (retire_ack),
    .q     (retire_ack_sync)
  );

  // queue the descriptors
  logic        claim_valid;
  logic        claim_writer;
  logic [2:0]  claim_channel;
  logic [7:0]  claim_tag;
  logic        claim_power;
  logic [2:0]  claim_modulation;
  logic [9:0]  claim_length;
  logic [8:0]  claim_preamble_length;
  logic [10:0] claim_preamble_offset;
  logic [1:0]  writer_release;
  logic [1:0]  writer_free;
  logic        correlator_busy;
  logic        start_valid;
  logic        start_writer;
  logic [15:0] time_count;
  logic        time_valid;
  logic [2:0]  occupancy;
  logic        accepted;
  logic [3:1]  retired;

  cap_desc_queue u_queue (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .desc_data             (desc_data),
    .desc_valid            (desc_valid),
    .desc_ready            (desc_ready),
    .desc_time_sync        (desc_time_sync),
    .enable                (enable),
    .sample_valid          (sample_valid),
    .sample_channel        (sample_channel),
    .sample_flag           (sample_flag),
    .writer_free           (writer_free),
    .claim_valid           (claim_valid),
    .claim_writer          (claim_writer),
    .claim_channel         (claim_channel),
    .claim_tag             (claim_tag),
    .claim_power           (claim_power),
    .claim_modulation      (claim_modulation),
    .claim_length          (claim_length),
    .claim_preamble_length (claim_preamble_length),
    .claim_preamble_offset (claim_preamble_offset),
    .writer_release        (writer_release),
    .correlator_busy       (correlator_busy),
    .start_valid           (start_valid),
    .start_writer          (start_writer),
    .retire_req            (retire_req),
    .retire_record         (retire_record),
    .retire_ack_sync       (retire_ack_sync),
    .time_count            (time_count),
    .time_valid            (time_valid),
    .occupancy             (occupancy),
    .accepted              (accepted),
    .retired               (retired)
  );

  // store requests, correlator first, host last
  logic       correlator_request;
  logic [7:0] correlator_address;
  logic [1:0] writer_request;
  logic [1:0][7:0] writer_address;
  logic       host_request;
  logic [3:0] grant;
  logic [3:0] issued;
  logic [2:0] returned;

  // correlate the preamble
  logic [1:0][10:0] writer_offset;
  logic [1:0][15:0] writer_history;
  logic             correlator_done;
  logic             correlator_writer;
  logic [4:0]       correlator_lag;
  logic [6:0]       correlator_peak;

  cap_correlator u_correlator (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start_valid),
    .start_writer  (start_writer),
    .start_channel (writer_channel[start_writer]),
    .start_offset  (writer_offset[start_writer]),
    .start_history (writer_history[start_writer]),
    .start_signs   (sample_signs),
    .busy          (correlator_busy),
    .channel       (correlator_channel),
    .sample_hit    (correlator_hit),
    .sample_signs  (sample_signs),
    .fetch_request (correlator_request),
    .fetch_address (correlator_address),
    .fetch_grant   (grant[0]),
    .fetch_valid   (returned[0]),
    .fetch_data    (pre_dout),
    .done          (correlator_done),
    .done_writer   (correlator_writer),
    .done_lag      (correlator_lag),
    .done_peak     (correlator_peak)
  );

  // Share one data register between both ports, since a sample goes to
  // every buffer that captures its channel in the same cycle.
  logic [23:0] write_iq;

  always_ff @(posedge clk) begin
    write_iq <= sample_iq;
  end

  // write each buffer
  logic [1:0]       writer_claim;
  logic [1:0]       writer_start;
  logic [1:0]       writer_done;
  logic [1:0]       writer_grant;
  logic [1:0]       writer_returned;
  logic [1:0]       writer_capturing;
  logic [1:0]       writer_captured;
  logic [1:0]       port_enable;
  logic [1:0]       port_reference_write;
  logic [1:0][2:0]  port_reference;

  assign writer_claim    = {claim_valid && claim_writer, claim_valid && !claim_writer};
  assign writer_start    = {start_valid && start_writer, start_valid && !start_writer};
  assign writer_done     = {correlator_done && correlator_writer, correlator_done && !correlator_writer};
  assign writer_grant    = grant[2:1];
  assign writer_returned = returned[2:1];

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    sync_2ff #(
      .RESET_VALUE (1'b1)
    ) u_held_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (buf_held[b]),
      .q     (held_sync[b])
    );

    cap_writer u_writer (
      .clk                   (clk),
      .rst_n                 (rst_n),
      .claim                 (writer_claim[b]),
      .claim_channel         (claim_channel),
      .claim_tag             (claim_tag),
      .claim_power           (claim_power),
      .claim_modulation      (claim_modulation),
      .claim_length          (claim_length),
      .claim_preamble_length (claim_preamble_length),
      .claim_preamble_offset (claim_preamble_offset),
      .release_claim         (writer_release[b]),
      .free                  (writer_free[b]),
      .capturing             (writer_capturing[b]),
      .channel               (writer_channel[b]),
      .preamble_offset       (writer_offset[b]),
      .history               (writer_history[b]),
      .sample_hit            (writer_hit[b]),
      .sample_signs          (sample_signs),
      .start                 (writer_start[b]),
      .done                  (writer_done[b]),
      .done_lag              (correlator_lag),
      .done_peak             (correlator_peak),
      .fetch_request         (writer_request[b]),
      .fetch_address         (writer_address[b]),
      .fetch_grant           (writer_grant[b]),
      .fetch_valid           (writer_returned[b]),
      .fetch_data            (pre_dout),
      .port_enable           (port_enable[b]),
      .port_address          (bufa_addr[b]),
      .port_reference_write  (port_reference_write[b]),
      .port_reference        (port_reference[b]),
      .held                  (held_sync[b]),
      .full                  (buf_full[b]),
      .record                (buf_record[b]),
      .captured              (writer_captured[b])
    );

    assign bufa_men[b] = port_enable[b];
    assign bufa_wen[b] = port_enable[b];
    assign bufa_din[b] = {5'd0, port_reference[b], write_iq};
    assign bufa_bm[b]  = port_reference_write[b] ? 32'h0700_0000 : 32'h00ff_ffff;
  end

  // decode the host address
  logic is_store;
  logic is_register;
  logic host_pending;
  logic register_access;

  assign is_store        = cfg_addr[9:8] == 2'b01;
  assign is_register     = cfg_addr[9:6] == 4'b0010;
  assign host_request    = cfg_valid && !cfg_ready && !host_pending && is_store;
  assign register_access = cfg_valid && !cfg_ready && !host_pending && !is_store;

  // grant the store
  assign grant[0] = correlator_request;
  assign grant[1] = writer_request[0] && !correlator_request;
  assign grant[2] = writer_request[1] && !correlator_request && !writer_request[0];
  assign grant[3] = host_request && !correlator_request && !(|writer_request);

  always_comb begin
    pre_men  = |grant;
    pre_wen  = grant[3] && cfg_write;
    pre_din  = cfg_wdata[15:0];
    pre_addr = cfg_addr[7:0];
    if (grant[0]) begin
      pre_addr = correlator_address;
    end else if (grant[1]) begin
      pre_addr = writer_address[0];
    end else if (grant[2]) begin
      pre_addr = writer_address[1];
    end
  end

  // Track who owns the read data, which is on pre_dout two cycles after the grant.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued   <= '0;
      returned <= '0;
    end else begin
      issued   <= {grant[3] && !cfg_write, grant[2:0]};
      returned <= issued[2:0];
    end
  end

  // answer the host
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ready    <= 1'b0;
      host_pending <= 1'b0;
    end else begin
      cfg_ready <= register_access || (grant[3] && cfg_write) || issued[3];
      if (grant[3] && !cfg_write) begin
        host_pending <= 1'b1;
      end else if (issued[3]) begin
        host_pending <= 1'b0;
      end
    end
  end

  // keep the capture registers
  localparam logic [5:0] CAP_CTRL      = 6'h00;
  localparam logic [5:0] CAP_STATUS    = 6'h01;
  localparam logic [5:0] CAP_TIME      = 6'h02;
  localparam logic [5:0] CAP_ACCEPTED  = 6'h03;
  localparam logic [5:0] CAP_CAPTURED  = 6'h04;
  localparam logic [5:0] CAP_BUSY      = 6'h05;
  localparam logic [5:0] CAP_NO_SHOW   = 6'h06;
  localparam logic [5:0] CAP_BAD_FIELD = 6'h07;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else if (register_access && cfg_write && is_register && (cfg_addr[5:0] == CAP_CTRL)) begin
      enable <= cfg_wdata[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_count  <= '0;
      captured_count  <= '0;
      busy_count      <= '0;
      no_show_count   <= '0;
      bad_field_count <= '0;
    end else begin
      accepted_count  <= accepted_count + {15'd0, accepted};
      captured_count  <= captured_count + {15'd0, writer_captured[0]} + {15'd0, writer_captured[1]};
      busy_count      <= busy_count + {15'd0, retired[1]};
      no_show_count   <= no_show_count + {15'd0, retired[2]};
      bad_field_count <= bad_field_count + {15'd0, retired[3]};
    end
  end

  logic [31:0] status_word;

  assign status_word = {17'd0,
                        held_sync[1], buf_full[1], writer_capturing[1], 1'b0,
                        held_sync[0], buf_full[0], writer_capturing[0], 1'b0,
                        occupancy, 1'b0,
                        retire_req, correlator_busy, time_valid};

  always_comb begin
    cfg_rdata = '0;
    if (is_store) begin
      cfg_rdata = {16'd0, pre_dout};
    end else if (is_register) begin
      case (cfg_addr[5:0])
        CAP_CTRL:      cfg_rdata = {31'd0, enable};
        CAP_STATUS:    cfg_rdata = status_word;
        CAP_TIME:      cfg_rdata = {16'd0, time_count};
        CAP_ACCEPTED:  cfg_rdata = {16'd0, accepted_count};
        CAP_CAPTURED:  cfg_rdata = {16'd0, captured_count};
        CAP_BUSY:      cfg_rdata = {16'd0, busy_count};
        CAP_NO_SHOW:   cfg_rdata = {16'd0, no_show_count};
        CAP_BAD_FIELD: cfg_rdata = {16'd0, bad_field_count};
        default:       cfg_rdata = '0;
      endcase
    end
  end

endmodule
