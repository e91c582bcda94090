// PARSLEY-UBA top level

module parsley_uba #(
  parameter int LANES = 3
) (
  // sample stream
  input  logic [31:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // burst descriptor
  input  logic [63:0]  desc_data,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic         desc_time_sync,

  // spectrum-analyzer bus
  input  logic [96:0]  bus_in,
  output logic [96:0]  bus_out,

  // capture clock and reset
  input  logic         clk_cap,
  input  logic         rst_cap_n,

  // AHB-Lite slave
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic         hmastlock,
  input  logic         hready,
  input  logic [31:0]  hwdata,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic         irq,

  // host and compute clocks and resets
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         clk_cmp,
  input  logic         rst_cmp_n,

  // test
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   test_occ_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // clock roots
  logic clk_cmp_root;
  logic clk_cap_root;
  logic hclk_root;

  clock_ctrl u_occ_cmp (
    .clk_func  (clk_cmp),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .occ_en    (test_occ_en[0]),
    .clk_out   (clk_cmp_root)
  );

  clock_ctrl u_occ_cap (
    .clk_func  (clk_cap),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .occ_en    (test_occ_en[1]),
    .clk_out   (clk_cap_root)
  );

  clock_mux u_hclk_mux (
    .clk_a   (hclk),
    .clk_b   (scan_clk),
    .sel_b   (test_mode),
    .clk_out (hclk_root)
  );

  // domain resets
  logic rst_cmp_sync_n;
  logic rst_cap_sync_n;
  logic rst_host_sync_n;

  reset_sync u_rst_cmp (
    .clk       (clk_cmp_root),
    .rst_in_n  (rst_cmp_n),
    .test_mode (test_mode),
    .rst_out_n (rst_cmp_sync_n)
  );

  reset_sync u_rst_cap (
    .clk       (clk_cap_root),
    .rst_in_n  (rst_cap_n),
    .test_mode (test_mode),
    .rst_out_n (rst_cap_sync_n)
  );

  reset_sync u_rst_host (
    .clk       (hclk_root),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (rst_host_sync_n)
  );

  // far domains' reset state, seen from hclk
  logic cmp_alive_h;
  logic cap_alive_h;

  reset_sync u_cmp_state (
    .clk       (hclk_root),
    .rst_in_n  (rst_cmp_n),
    .test_mode (test_mode),
    .rst_out_n (cmp_alive_h)
  );

  reset_sync u_cap_state (
    .clk       (hclk_root),
    .rst_in_n  (rst_cap_n),
    .test_mode (test_mode),
    .rst_out_n (cap_alive_h)
  );

  // burst buffers, port A on clk_cap, port B on clk_cmp
  logic [1:0]       bufa_men;
  logic [1:0]       bufa_wen;
  logic [1:0][8:0]  bufa_addr;
  logic [1:0][31:0] bufa_din;
  logic [1:0][31:0] bufa_bm;
  logic [1:0]       bufb_men;
  logic [1:0][8:0]  bufb_addr;
  logic [1:0][31:0] bufb_dout;

  sram_2p_512x32 u_buf0 (
    .a_clk  (clk_cap_root),
    .a_men  (bufa_men[0]),
    .a_wen  (bufa_wen[0]),
    .a_addr (bufa_addr[0]),
    .a_din  (bufa_din[0]),
    .a_bm   (bufa_bm[0]),
    .b_clk  (clk_cmp_root),
    .b_men  (bufb_men[0]),
    .b_addr (bufb_addr[0]),
    .b_dout (bufb_dout[0])
  );

  sram_2p_512x32 u_buf1 (
    .a_clk  (clk_cap_root),
    .a_men  (bufa_men[1]),
    .a_wen  (bufa_wen[1]),
    .a_addr (bufa_addr[1]),
    .a_din  (bufa_din[1]),
    .a_bm   (bufa_bm[1]),
    .b_clk  (clk_cmp_root),
    .b_men  (bufb_men[1]),
    .b_addr (bufb_addr[1]),
    .b_dout (bufb_dout[1])
  );

  // preamble store
  logic        pre_men;
  logic        pre_wen;
  logic [7:0]  pre_addr;
  logic [15:0] pre_din;
  logic [15:0] pre_dout;

  sram_1p_256x16 u_pre (
    .clk  (clk_cap_root),
    .men  (pre_men),
    .wen  (pre_wen),
    .addr (pre_addr),
    .din  (pre_din),
    .dout (pre_dout)
  );

  // lane banks
  logic [LANES-1:0]       bank_men;
  logic [LANES-1:0]       bank_wen;
  logic [LANES-1:0][7:0]  bank_addr;
  logic [LANES-1:0][63:0] bank_din;
  logic [LANES-1:0][63:0] bank_dout;

  sram_1p_256x64 u_bank0 (
    .clk  (clk_cmp_root),
    .men  (bank_men[0]),
    .wen  (bank_wen[0]),
    .addr (bank_addr[0]),
    .din  (bank_din[0]),
    .dout (bank_dout[0])
  );

  sram_1p_256x64 u_bank1 (
    .clk  (clk_cmp_root),
    .men  (bank_men[1]),
    .wen  (bank_wen[1]),
    .addr (bank_addr[1]),
    .din  (bank_din[1]),
    .dout (bank_dout[1])
  );

  sram_1p_256x64 u_bank2 (
    .clk  (clk_cmp_root),
    .men  (bank_men[2]),
    .wen  (bank_wen[2]),
    .addr (bank_addr[2]),
    .din  (bank_din[2]),
    .dout (bank_dout[2])
  );

  // banks of a fourth and fifth lane
  for (genvar lane = 3; lane < LANES; lane++) begin : g_bank
    sram_1p_256x64 u_bank (
      .clk  (clk_cmp_root),
      .men  (bank_men[lane]),
      .wen  (bank_wen[lane]),
      .addr (bank_addr[lane]),
      .din  (bank_din[lane]),
      .dout (bank_dout[lane])
    );
  end

  // report buffer
  logic        rpt_men;
  logic        rpt_wen;
  logic [7:0]  rpt_addr;
  logic [31:0] rpt_din;
  logic [31:0] rpt_dout;

  sram_1p_256x32 u_rpt (
    .clk  (clk_cmp_root),
    .men  (rpt_men),
    .wen  (rpt_wen),
    .addr (rpt_addr),
    .din  (rpt_din),
    .dout (rpt_dout)
  );

  // crossings between capture and compute
  logic [1:0]       buf_full;
  logic [1:0]       buf_held;
  logic [1:0][63:0] buf_record;
  logic             retire_req;
  logic             retire_ack;
  logic [23:0]      retire_record;

  // crossings between host and compute
  logic [3:0] slot_ready;
  logic [3:0] slot_release;

  // host halves of the bridges
  logic        reg_h_valid;
  logic        reg_h_write;
  logic [9:0]  reg_h_addr;
  logic [31:0] reg_h_wdata;
  logic        reg_h_done;
  logic        reg_h_error;
  logic [31:0] reg_h_rdata;
  logic        cfg_h_valid;
  logic        cfg_h_write;
  logic [9:0]  cfg_h_addr;
  logic [31:0] cfg_h_wdata;
  logic        cfg_h_done;
  logic        cfg_h_error;
  logic [31:0] cfg_h_rdata;

  // far halves of the bridges
  logic        reg_f_valid;
  logic        reg_f_write;
  logic [9:0]  reg_f_addr;
  logic [31:0] reg_f_wdata;
  logic        reg_f_ready;
  logic [31:0] reg_f_rdata;
  logic        cfg_f_valid;
  logic        cfg_f_write;
  logic [9:0]  cfg_f_addr;
  logic [31:0] cfg_f_wdata;
  logic        cfg_f_ready;
  logic [31:0] cfg_f_rdata;

  // host side
  ahb_slave u_ahb (
    .hclk         (hclk_root),
    .rst_n        (rst_host_sync_n),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hburst       (hburst),
    .hprot        (hprot),
    .hmastlock    (hmastlock),
    .hready       (hready),
    .hwdata       (hwdata),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .irq          (irq),
    .cmp_alive    (cmp_alive_h),
    .cap_alive    (cap_alive_h),
    .reg_valid    (reg_h_valid),
    .reg_write    (reg_h_write),
    .reg_addr     (reg_h_addr),
    .reg_wdata    (reg_h_wdata),
    .reg_done     (reg_h_done),
    .reg_error    (reg_h_error),
    .reg_rdata    (reg_h_rdata),
    .cfg_valid    (cfg_h_valid),
    .cfg_write    (cfg_h_write),
    .cfg_addr     (cfg_h_addr),
    .cfg_wdata    (cfg_h_wdata),
    .cfg_done     (cfg_h_done),
    .cfg_error    (cfg_h_error),
    .cfg_rdata    (cfg_h_rdata),
    .slot_ready   (slot_ready),
    .slot_release (slot_release)
  );

  // register bridge into compute
  reg_bridge u_reg_bridge (
    .hclk      (hclk_root),
    .hrst_n    (rst_host_sync_n),
    .far_alive (cmp_alive_h),
    .h_valid   (reg_h_valid),
    .h_write   (reg_h_write),
    .h_addr    (reg_h_addr),
    .h_wdata   (reg_h_wdata),
    .h_done    (reg_h_done),
    .h_error   (reg_h_error),
    .h_rdata   (reg_h_rdata),
    .far_clk   (clk_cmp_root),
    .far_rst_n (rst_cmp_sync_n),
    .f_valid   (reg_f_valid),
    .f_write   (reg_f_write),
    .f_addr    (reg_f_addr),
    .f_wdata   (reg_f_wdata),
    .f_ready   (reg_f_ready),
    .f_rdata   (reg_f_rdata)
  );

  // configuration bridge into capture
  reg_bridge u_cfg_bridge (
    .hclk      (hclk_root),
    .hrst_n    (rst_host_sync_n),
    .far_alive (cap_alive_h),
    .h_valid   (cfg_h_valid),
    .h_write   (cfg_h_write),
    .h_addr    (cfg_h_addr),
    .h_wdata   (cfg_h_wdata),
    .h_done    (cfg_h_done),
    .h_error   (cfg_h_error),
    .h_rdata   (cfg_h_rdata),
    .far_clk   (clk_cap_root),
    .far_rst_n (rst_cap_sync_n),
    .f_valid   (cfg_f_valid),
    .f_write   (cfg_f_write),
    .f_addr    (cfg_f_addr),
    .f_wdata   (cfg_f_wdata),
    .f_ready   (cfg_f_ready),
    .f_rdata   (cfg_f_rdata)
  );

  // capture side
  cap_core u_cap (
    .clk            (clk_cap_root),
    .rst_n          (rst_cap_sync_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .desc_data      (desc_data),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_time_sync (desc_time_sync),
    .bufa_men       (bufa_men),
    .bufa_wen       (bufa_wen),
    .bufa_addr      (bufa_addr),
    .bufa_din       (bufa_din),
    .bufa_bm        (bufa_bm),
    .pre_men        (pre_men),
    .pre_wen        (pre_wen),
    .pre_addr       (pre_addr),
    .pre_din        (pre_din),
    .pre_dout       (pre_dout),
    .buf_full       (buf_full),
    .buf_record     (buf_record),
    .buf_held       (buf_held),
    .retire_req     (retire_req),
    .retire_record  (retire_record),
    .retire_ack     (retire_ack),
    .cfg_valid      (cfg_f_valid),
    .cfg_write      (cfg_f_write),
    .cfg_addr       (cfg_f_addr),
    .cfg_wdata      (cfg_f_wdata),
    .cfg_ready      (cfg_f_ready),
    .cfg_rdata      (cfg_f_rdata)
  );

  // compute side
  cmp_core #(
    .LANES (LANES)
  ) u_cmp (
    .clk           (clk_cmp_root),
    .rst_n         (rst_cmp_sync_n),
    .scan_en       (scan_en),
    .bufb_men      (bufb_men),
    .bufb_addr     (bufb_addr),
    .bufb_dout     (bufb_dout),
    .buf_full      (buf_full),
    .buf_record    (buf_record),
    .buf_held      (buf_held),
    .retire_req    (retire_req),
    .retire_record (retire_record),
    .retire_ack    (retire_ack),
    .bank_men      (bank_men),
    .bank_wen      (bank_wen),
    .bank_addr     (bank_addr),
    .bank_din      (bank_din),
    .bank_dout     (bank_dout),
    .rpt_men       (rpt_men),
    .rpt_wen       (rpt_wen),
    .rpt_addr      (rpt_addr),
    .rpt_din       (rpt_din),
    .rpt_dout      (rpt_dout),
    .reg_valid     (reg_f_valid),
    .reg_write     (reg_f_write),
    .reg_addr      (reg_f_addr),
    .reg_wdata     (reg_f_wdata),
    .reg_ready     (reg_f_ready),
    .reg_rdata     (reg_f_rdata),
    .slot_ready    (slot_ready),
    .slot_release  (slot_release)
  );

  // bus pipeline
  bus_pipe u_bus_pipe (
    .clk     (clk_cap_root),
    .bus_in  (bus_in),
    .bus_out (bus_out)
  );

  // scan outputs are rewired by the flow
  assign scan_out = '0;

endmodule
