// Four-phase register bridge

module reg_bridge (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        far_alive,
  input  logic        h_valid,
  input  logic        h_write,
  input  logic [9:0]  h_addr,
  input  logic [31:0] h_wdata,
  output logic        h_done,
  output logic        h_error,
  output logic [31:0] h_rdata,
  input  logic        far_clk,
  input  logic        far_rst_n,
  output logic        f_valid,
  output logic        f_write,
  output logic [9:0]  f_addr,
  output logic [31:0] f_wdata,
  input  logic        f_ready,
  input  logic [31:0] f_rdata
);

  // levels between the halves
  logic        request;
  logic        acknowledge;
  logic        far_busy;
  logic [31:0] far_rdata;

  // host half
  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_PENDING,
    HOST_REQUEST
  } host_state_t;

  host_state_t host_state;
  logic        ack_sync;
  logic        busy_sync;
  logic [1:0]  alive_age;
  logic [1:0]  host_settle;
  logic        far_up;
  logic        far_open;

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (acknowledge),
    .q     (ack_sync)
  );

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_busy_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (far_busy),
    .q     (busy_sync)
  );

  // register the far reset state
  // far_alive falls asynchronously, so only alive_age[0] samples it and the
  // state machine sees the registered value. These flops have no reset and
  // keep sampling through a host reset, so an access right after that reset
  // is not refused.
  always_ff @(posedge hclk) begin
    alive_age <= {alive_age[0], far_alive};
  end

  assign far_up = alive_age[0];

  // wait after either reset before a request
  // far_alive can rise up to three clk_cap cycles before the far half takes
  // its first real sample of the request, and a request raised in that gap
  // would look stale to the far half and never be served. Two registered
  // samples of far_alive keep the request four hclk edges behind it. After a
  // host reset the synchronizer shows its reset value for two cycles, and
  // the acknowledge counts as low only once real samples arrive.
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      host_settle <= 2'b00;
    end else begin
      host_settle <= {host_settle[0], 1'b1};
    end
  end

  // A host reset does not stop a far half that has taken a request, and its
  // answer can take as long as the far logic holds f_ready low. The busy level
  // keeps the next request back until that old transfer has ended.
  assign far_open = ~ack_sync & ~busy_sync & host_settle[1] & alive_age[1] & alive_age[0];

  // issue one request at a time
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      host_state <= HOST_IDLE;
      request    <= 1'b0;
      h_done     <= 1'b0;
      h_error    <= 1'b0;
    end else begin
      h_done  <= 1'b0;
      h_error <= 1'b0;

      case (host_state)
        HOST_IDLE: begin
          if (h_valid && !far_up) begin
            h_done  <= 1'b1;
            h_error <= 1'b1;
          end else if (h_valid && far_open) begin
            request    <= 1'b1;
            host_state <= HOST_REQUEST;
          end else if (h_valid) begin
            host_state <= HOST_PENDING;
          end
        end

        HOST_PENDING: begin
          if (!far_up) begin
            h_done     <= 1'b1;
            h_error    <= 1'b1;
            host_state <= HOST_IDLE;
          end else if (far_open) begin
            request    <= 1'b1;
            host_state <= HOST_REQUEST;
          end
        end

        HOST_REQUEST: begin
          if (!far_up) begin
            h_done     <= 1'b1;
            h_error    <= 1'b1;
            request    <= 1'b0;
            host_state <= HOST_IDLE;
          end else if (ack_sync) begin
            h_done     <= 1'b1;
            request    <= 1'b0;
            host_state <= HOST_IDLE;
          end
        end

        default: begin
          host_state <= HOST_IDLE;
        end
      endcase
    end
  end

  // keep a waiting request
  logic        pending_write;
  logic [9:0]  pending_addr;
  logic [31:0] pending_wdata;

  always_ff @(posedge hclk) begin
    if (host_state == HOST_IDLE && h_valid) begin
      pending_write <= h_write;
      pending_addr  <= h_addr;
      pending_wdata <= h_wdata;
    end
  end

  // hold the request from request to acknowledge
  // The held fields load only as the request rises, so they never change
  // while a far half serves an older transfer.
  logic        held_write;
  logic [9:0]  held_addr;
  logic [31:0] held_wdata;

  always_ff @(posedge hclk) begin
    if (host_state == HOST_IDLE && h_valid && far_up && far_open) begin
      held_write <= h_write;
      held_addr  <= h_addr;
      held_wdata <= h_wdata;
    end else if (host_state == HOST_PENDING && far_up && far_open) begin
      held_write <= pending_write;
      held_addr  <= pending_addr;
      held_wdata <= pending_wdata;
    end
  end

  // take the read data
  always_ff @(posedge hclk) begin
    if (host_state == HOST_REQUEST && ack_sync) begin
      h_rdata <= far_rdata;
    end
  end

  // far half
  typedef enum logic [1:0] {
    FAR_WAIT_LOW,
    FAR_IDLE,
    FAR_BUSY,
    FAR_ACK
  } far_state_t;

  far_state_t far_state;
  logic       request_sync;
  logic [1:0] far_settle;

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (far_clk),
    .rst_n (far_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // serve one request at a time
  // A request counts only after a real low sample since the far reset, so
  // a request that was high across the reset is never replayed.
  always_ff @(posedge far_clk or negedge far_rst_n) begin
    if (!far_rst_n) begin
      far_state   <= FAR_WAIT_LOW;
      far_settle  <= 2'b00;
      acknowledge <= 1'b0;
      far_busy    <= 1'b0;
    end else begin
      far_settle <= {far_settle[0], 1'b1};

      case (far_state)
        FAR_WAIT_LOW: begin
          if (far_settle[1] && !request_sync) begin
            far_state <= FAR_IDLE;
          end
        end

        FAR_IDLE: begin
          if (request_sync) begin
            far_busy  <= 1'b1;
            far_state <= FAR_BUSY;
          end
        end

        FAR_BUSY: begin
          if (f_ready) begin
            acknowledge <= 1'b1;
            far_state   <= FAR_ACK;
          end
        end

        FAR_ACK: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            far_busy    <= 1'b0;
            far_state   <= FAR_IDLE;
          end
        end

        default: begin
          far_state <= FAR_WAIT_LOW;
        end
      endcase
    end
  end

  // present the held request
  assign f_valid = (far_state == FAR_BUSY);
  assign f_write = held_write;
  assign f_addr  = held_addr;
  assign f_wdata = held_wdata;

  // hold the read data until the next request
  always_ff @(posedge far_clk) begin
    if (f_valid && f_ready) begin
      far_rdata <= f_rdata;
    end
  end

endmodule
