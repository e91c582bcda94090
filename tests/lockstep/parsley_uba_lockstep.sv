// Lockstep pair of the released and the working RTL

`timescale 1ns/1ps

module parsley_uba (
  input  logic [31:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [63:0]  desc_data,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic         desc_time_sync,
  input  logic [96:0]  bus_in,
  output logic [96:0]  bus_out,
  input  logic         clk_cap,
  input  logic         rst_cap_n,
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
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         clk_cmp,
  input  logic         rst_cmp_n,
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   test_occ_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // released copy
  logic        release_s_axis_tready;
  logic        release_desc_ready;
  logic [96:0] release_bus_out;
  logic [31:0] release_hrdata;
  logic        release_hreadyout;
  logic        release_hresp;
  logic        release_irq;
  logic [15:0] release_scan_out;

  release_parsley_uba u_release (
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (release_s_axis_tready),
    .desc_data      (desc_data),
    .desc_valid     (desc_valid),
    .desc_ready     (release_desc_ready),
    .desc_time_sync (desc_time_sync),
    .bus_in         (bus_in),
    .bus_out        (release_bus_out),
    .clk_cap        (clk_cap),
    .rst_cap_n      (rst_cap_n),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hburst         (hburst),
    .hprot          (hprot),
    .hmastlock      (hmastlock),
    .hready         (hready),
    .hwdata         (hwdata),
    .hrdata         (release_hrdata),
    .hreadyout      (release_hreadyout),
    .hresp          (release_hresp),
    .irq            (release_irq),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .clk_cmp        (clk_cmp),
    .rst_cmp_n      (rst_cmp_n),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .test_occ_en    (test_occ_en),
    .scan_in        (scan_in),
    .scan_out       (release_scan_out)
  );

  // working copy, which drives the ports
  working_parsley_uba u_working (
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .desc_data      (desc_data),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_time_sync (desc_time_sync),
    .bus_in         (bus_in),
    .bus_out        (bus_out),
    .clk_cap        (clk_cap),
    .rst_cap_n      (rst_cap_n),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hburst         (hburst),
    .hprot          (hprot),
    .hmastlock      (hmastlock),
    .hready         (hready),
    .hwdata         (hwdata),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .irq            (irq),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .clk_cmp        (clk_cmp),
    .rst_cmp_n      (rst_cmp_n),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .test_occ_en    (test_occ_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // arm the comparison once every domain has been reset
  // Registers without a reset power up alike in both copies only under a
  // zero initial state, so the script builds with --x-initial 0 as well.
  bit cmp_reset_seen  = 1'b0;
  bit cap_reset_seen  = 1'b0;
  bit host_reset_seen = 1'b0;
  bit armed;

  always @(negedge rst_cmp_n) cmp_reset_seen = 1'b1;
  always @(negedge rst_cap_n) cap_reset_seen = 1'b1;
  always @(negedge hresetn) host_reset_seen = 1'b1;

  assign armed = cmp_reset_seen && cap_reset_seen && host_reset_seen;

  // compare every output
  longint edges_compared = 0;
  bit     mismatch_seen  = 1'b0;

  function automatic void compare_port(input string port, input string edge_name, input logic [96:0] released,
                                       input logic [96:0] working);
    if (released !== working && !mismatch_seen) begin
      mismatch_seen = 1'b1;
      $display("lockstep: MISMATCH %s at %0.3f ns, before %s: release 1.0 0x%0h, working tree 0x%0h", port,
               $realtime, edge_name, released, working);
      $fatal(1, "lockstep: outputs differ");
    end
  endfunction

  // Each clock edge reads the outputs as they were just before it, because
  // no register behind them has taken the edge yet.
  function automatic void compare_outputs(input string edge_name);
    if (!armed) return;
    edges_compared++;
    compare_port("s_axis_tready", edge_name, 97'(release_s_axis_tready), 97'(s_axis_tready));
    compare_port("desc_ready", edge_name, 97'(release_desc_ready), 97'(desc_ready));
    compare_port("bus_out", edge_name, release_bus_out, bus_out);
    compare_port("hrdata", edge_name, 97'(release_hrdata), 97'(hrdata));
    compare_port("hreadyout", edge_name, 97'(release_hreadyout), 97'(hreadyout));
    compare_port("hresp", edge_name, 97'(release_hresp), 97'(hresp));
    compare_port("irq", edge_name, 97'(release_irq), 97'(irq));
    compare_port("scan_out", edge_name, 97'(release_scan_out), 97'(scan_out));
  endfunction

  always @(posedge clk_cmp) compare_outputs("a rising clk_cmp edge");
  always @(negedge clk_cmp) compare_outputs("a falling clk_cmp edge");
  always @(posedge clk_cap) compare_outputs("a rising clk_cap edge");
  always @(negedge clk_cap) compare_outputs("a falling clk_cap edge");
  always @(posedge hclk) compare_outputs("a rising hclk edge");
  always @(negedge hclk) compare_outputs("a falling hclk edge");
  always @(posedge scan_clk) compare_outputs("a rising scan_clk edge");
  always @(negedge scan_clk) compare_outputs("a falling scan_clk edge");

  final begin
    $display("lockstep: %0d clock edges compared, %0s", edges_compared,
             mismatch_seen ? "outputs differ" : "outputs equal at every one");
  end

endmodule
