// Report writer

module report_writer #(
  parameter int READY_DELAY = 66
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // analysis report from the sequencer
  input  logic              report_step,
  input  logic              result_valid,
  output logic              result_taken,
  input  logic [2:0]        result_status,
  input  logic [54:9]       result_record,
  input  logic [15:0]       result_mer,
  input  logic [15:0]       result_exponent,
  input  logic [15:0]       result_cycles,
  input  logic [31:0]       result_signal,
  input  logic [31:0]       result_error,
  output logic [4:0]        tap_index,
  input  logic [31:0]       tap_value,
  output logic [3:0]        delay_index,
  input  logic [15:0]       delay_value,

  // retired descriptors, request already synchronized
  input  logic              retire_req,
  input  logic [17:0]       retire_record,
  output logic              retire_ack,

  // report event, release already synchronized
  output logic [3:0]        slot_ready,
  input  logic [3:0]        slot_release,

  // host reads of the report window
  input  logic              host_read,
  input  logic [7:0]        host_addr,
  output logic              host_grant,

  // report buffer port
  output logic              rpt_men,
  output logic              rpt_wen,
  output logic [7:0]        rpt_addr,
  output logic [31:0]       rpt_din,

  output logic [31:0]       report_count
);

  typedef enum logic [1:0] {
    IDLE,
    WRITE,
    RAISE
  } state_t;

  state_t      state;
  logic        writing_result;
  logic [5:0]  word;
  logic [1:0]  slot;
  logic [31:0] header;
  logic [17:0] retire_held;
  logic [15:0] cycles_held;
  logic        retire_pending;
  logic        slot_free;
  logic [1:0]  next_slot;

  // find the next slot free, ready low and release dropped
  assign slot_free = !slot_ready[next_slot] && !slot_release[next_slot];

  // hand the report back with the edge that raises ready
  assign result_taken = (state == RAISE) && writing_result;

  // hold a retire request until its report is written
  assign retire_pending = retire_req && !retire_ack;

  // clock the writer while it writes, and when a report or a retire waits
  // The slot and retire state below stay on clk, because they load from
  // synchronized levels at any time.
  logic report_clock_en;
  logic gated_clk;
  logic raised;

  assign report_clock_en = !rst_n || state != IDLE || raised || retire_req || report_step;

  clock_gate u_clock_gate (
    .clk     (clk),
    .en      (report_clock_en),
    .test_en (scan_en),
    .gclk    (gated_clk)
  );

  // write 64 words, then raise ready
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      writing_result <= 1'b0;
      word           <= 6'd0;
      slot           <= 2'd0;
      next_slot      <= 2'd0;
      cycles_held    <= 16'd0;
      report_count   <= 32'd0;
      raised         <= 1'b0;
    end else begin
      raised <= 1'b0;
      case (state)
        IDLE: begin
          word <= 6'd0;
          slot <= next_slot;
          if (slot_free && result_valid) begin
            state          <= WRITE;
            writing_result <= 1'b1;
            cycles_held    <= result_cycles + 16'(READY_DELAY);
          end else if (slot_free && retire_pending) begin
            state          <= WRITE;
            writing_result <= 1'b0;
          end
        end
        WRITE: begin
          word <= word + 6'd1;
          if (word == 6'd63) begin
            state <= RAISE;
          end
        end
        default: begin
          state        <= IDLE;
          next_slot    <= slot + 2'd1;
          report_count <= report_count + 32'd1;
          raised       <= 1'b1;
        end
      endcase
    end
  end

  // acknowledge a retire request and keep its record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_ack  <= 1'b0;
      retire_held <= 18'd0;
    end else begin
      if (!retire_req) begin
        retire_ack <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (slot_free && !result_valid && retire_pending) begin
            retire_held <= retire_record;
          end
        end
        WRITE: ;
        default: begin
          if (!writing_result) begin
            retire_ack <= 1'b1;
          end
        end
      endcase
    end
  end

  // drive the slot ready levels
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_ready <= 4'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (state == RAISE && slot == 2'(s)) begin
          slot_ready[s] <= 1'b1;
        end else if (slot_release[s]) begin
          slot_ready[s] <= 1'b0;
        end
      end
    end
  end

  // assemble the report words
  logic [31:0] content;

  always_comb begin
    if (writing_result) begin
      header = {report_count[7:0], result_record[39:32], 5'd0, result_record[42:40],
                1'b0, result_record[31], result_record[30:28], result_status};
    end else begin
      header = {report_count[7:0], retire_held[7:0], 5'd0, retire_held[10:8],
                1'b0, retire_held[14], retire_held[13:11], retire_held[17:15]};
    end
    content = 32'd0;
    if (word == 6'd0) begin
      content = header;
    end else if (writing_result) begin
      case (word)
        6'd1:    content = {3'd0, result_record[54:50], 1'b0, result_record[49:43], 16'd0};
        6'd2:    content = {7'd0, result_record[27:19], 6'd0, result_record[18:9]};
        6'd3:    content = {result_exponent, result_mer};
        6'd4:    content = {16'd0, cycles_held};
        6'd5:    content = result_signal;
        6'd6:    content = result_error;
        default: begin
          if (word >= 6'd8 && word < 6'd32) begin
            content = tap_value;
          end else if (word >= 6'd32 && word < 6'd48) begin
            content = {16'd0, delay_value};
          end
        end
      endcase
    end
  end

  assign tap_index   = 5'(word - 6'd8);
  assign delay_index = 4'(word - 6'd32);

  // share the report buffer port, writer first
  assign host_grant = (state != WRITE) && host_read;

  // register the port's enable and address on clk
  // They also load host reads, which the register bridge starts at any time.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_men  <= 1'b0;
      rpt_addr <= 8'd0;
    end else begin
      rpt_men <= (state == WRITE) || host_read;
      if (state == WRITE) begin
        rpt_addr <= {slot, word};
      end else if (host_read) begin
        rpt_addr <= host_addr;
      end
    end
  end

  // register the write
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_wen <= 1'b0;
      rpt_din <= 32'd0;
    end else begin
      rpt_wen <= (state == WRITE);
      if (state == WRITE) begin
        rpt_din <= content;
      end
    end
  end

`ifndef SYNTHESIS
  // check that a closed gate drops no change
  always @(posedge clk) begin
    if (!report_clock_en) begin
      report_idle: assert (state == IDLE && !raised && word == 6'd0 && slot == next_slot && !rpt_wen
                           && !(slot_free && (result_valid || retire_pending)));
    end
  end
`endif

endmodule
