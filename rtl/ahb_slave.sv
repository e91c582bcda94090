// AHB-Lite host slave

module ahb_slave (
  input  logic        hclk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */

  // AHB-Lite
  // haddr[1:0], htrans[0], hburst, hprot and hmastlock are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  // far domains' reset state
  input  logic        cmp_alive,
  input  logic        cap_alive,

  // register bridge
  output logic        reg_valid,
  output logic        reg_write,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic        reg_error,
  input  logic [31:0] reg_rdata,

  // configuration bridge
  output logic        cfg_valid,
  output logic        cfg_write,
  output logic [9:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_done,
  input  logic        cfg_error,
  input  logic [31:0] cfg_rdata,

  // report event
  input  logic [3:0]  slot_ready,
  output logic [3:0]  slot_release
);

  localparam logic [31:0] ID_VALUE = 32'h5055_4241;

  localparam logic [5:0] ADDR_ID           = 6'h00;
  localparam logic [5:0] ADDR_STATUS       = 6'h01;
  localparam logic [5:0] ADDR_SLOT_READY   = 6'h02;
  localparam logic [5:0] ADDR_SLOT_RELEASE = 6'h03;
  localparam logic [5:0] ADDR_IRQ_ENABLE   = 6'h04;

  // decode the address phase
  logic take;
  logic to_host;
  logic to_reg;
  logic to_cfg;
  logic bad_access;

  assign take = hsel & hready & htrans[1];

  always_comb begin
    to_host = 1'b0;
    to_reg  = 1'b0;
    to_cfg  = 1'b0;
    case (haddr[11:8])
      4'h0:                         to_host = 1'b1;
      4'h1, 4'h8, 4'h9, 4'hA, 4'hB: to_reg  = 1'b1;
      4'h2, 4'h4, 4'h5, 4'h6, 4'h7: to_cfg  = 1'b1;
      default:                      ;
    endcase
  end

  assign bad_access = (hsize != 3'b010) | ~(to_host | to_reg | to_cfg);

  // capture the address phase
  // These flops have no reset and also load while the slave is in reset,
  // because the slave leaves reset two edges after hresetn rises and the
  // master can start a transfer before that. An address phase taken on
  // either edge is held with hreadyout low and served after the reset.
  logic       dp_valid;
  logic       dp_bad;
  logic       dp_host;
  logic       dp_cfg;
  logic       dp_write;
  logic [9:0] dp_addr;
  logic       took;

  always_ff @(posedge hclk) begin
    if (hreadyout) begin
      dp_bad   <= bad_access;
      dp_host  <= to_host;
      dp_cfg   <= to_cfg;
      dp_write <= hwrite;
      dp_addr  <= haddr[11:2];
    end
  end

  // track the data phase
  // In reset, dp_valid keeps an address phase for exactly one stalled cycle,
  // and only one taken after the reset began. The terms through took and
  // reset_seen also clear an unknown power-up value within two edges, which
  // a hold on hreadyout alone would keep forever.
  logic reset_seen;

  always_ff @(posedge hclk) begin
    took       <= take;
    reset_seen <= ~rst_n;
    if (!rst_n) begin
      dp_valid <= take | (dp_valid & took & reset_seen);
    end else if (hreadyout) begin
      dp_valid <= take;
    end
  end

  // sequence the data phase
  typedef enum logic [1:0] {
    PHASE_FIRST,
    PHASE_WAIT,
    PHASE_ERROR
  } phase_t;

  phase_t      phase;
  logic        first;
  logic        host_complete;
  logic        bridge_done;
  logic        bridge_error;
  logic [31:0] bridge_rdata;

  assign first         = (phase == PHASE_FIRST) & dp_valid;
  assign host_complete = first & dp_host & ~dp_bad & rst_n;

  assign bridge_done  = dp_cfg ? cfg_done  : reg_done;
  assign bridge_error = dp_cfg ? cfg_error : reg_error;
  assign bridge_rdata = dp_cfg ? cfg_rdata : reg_rdata;

  always_comb begin
    case (phase)
      PHASE_WAIT: begin
        hreadyout = bridge_done & ~bridge_error;
        hresp     = bridge_done & bridge_error;
      end
      PHASE_ERROR: begin
        hreadyout = 1'b1;
        hresp     = 1'b1;
      end
      default: begin
        hreadyout = ~dp_valid | host_complete | ~(rst_n | reset_seen);
        hresp     = first & dp_bad & rst_n;
      end
    endcase
  end

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_FIRST;
    end else begin
      case (phase)
        PHASE_WAIT: begin
          if (bridge_done && bridge_error) begin
            phase <= PHASE_ERROR;
          end else if (bridge_done) begin
            phase <= PHASE_FIRST;
          end
        end
        PHASE_ERROR: begin
          phase <= PHASE_FIRST;
        end
        default: begin
          if (first && dp_bad) begin
            phase <= PHASE_ERROR;
          end else if (first && !dp_host) begin
            phase <= PHASE_WAIT;
          end
        end
      endcase
    end
  end

  // drive the bridge requests
  // Write data goes straight from hwdata in the first data-phase cycle.
  logic issue;

  assign issue = first & ~dp_bad & ~dp_host;

  assign reg_valid = issue & ~dp_cfg;
  assign reg_write = dp_write;
  assign reg_addr  = dp_addr;
  assign reg_wdata = hwdata;

  assign cfg_valid = issue & dp_cfg;
  assign cfg_write = dp_write;
  assign cfg_addr  = dp_addr;
  assign cfg_wdata = hwdata;

  // synchronize the report event
  logic [3:0] ready_sync;
  logic [3:0] ready_held;
  logic       irq_enable;
  logic       host_write;

  for (genvar slot = 0; slot < 4; slot++) begin : g_ready_sync
    sync_2ff #(
      .RESET_VALUE (1'b0)
    ) u_ready_sync (
      .clk   (hclk),
      .rst_n (rst_n),
      .d     (slot_ready[slot]),
      .q     (ready_sync[slot])
    );
  end

  assign ready_held = ready_sync & ~slot_release;
  assign host_write = host_complete & dp_write;

  // release slots
  // A release is taken only for a ready slot, and it drops by itself once
  // the compute side has lowered that slot's ready level.
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      slot_release <= 4'b0000;
    end else if (host_write && dp_addr[5:0] == ADDR_SLOT_RELEASE) begin
      slot_release <= ready_sync & (slot_release | hwdata[3:0]);
    end else begin
      slot_release <= ready_sync & slot_release;
    end
  end

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= 1'b0;
    end else if (host_write && dp_addr[5:0] == ADDR_IRQ_ENABLE) begin
      irq_enable <= hwdata[0];
    end
  end

  assign irq = irq_enable & (|ready_held);

  // register the reset states, which fall asynchronously
  // Like the bridges' copies, these flops have no reset, so a status read
  // and a bridged access taken on the same edge see the same value.
  logic [1:0] alive_q;

  always_ff @(posedge hclk) begin
    alive_q <= {cap_alive, cmp_alive};
  end

  // select the read data
  logic [31:0] host_rdata;

  always_comb begin
    host_rdata = '0;
    case (dp_addr[5:0])
      ADDR_ID:           host_rdata = ID_VALUE;
      ADDR_STATUS:       host_rdata[1:0] = alive_q;
      ADDR_SLOT_READY:   host_rdata[3:0] = ready_held;
      ADDR_SLOT_RELEASE: host_rdata[3:0] = slot_release;
      ADDR_IRQ_ENABLE:   host_rdata[0] = irq_enable;
      default:           ;
    endcase
  end

  always_comb begin
    if (phase == PHASE_WAIT && bridge_done && !bridge_error && !dp_write) begin
      hrdata = bridge_rdata;
    end else if (host_complete && !dp_write) begin
      hrdata = host_rdata;
    end else begin
      hrdata = '0;
    end
  end

endmodule
