`timescale 1ns/1ps

// reset pin against the top's core reset and the four slice resets
module scw_reset_tb;
  import scw_pkg::*;

  localparam real CORE_HALF = 0.4685;
  localparam real SETTLE = 0.05;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic scan_mode = 1'b0;
  int   errors = 0;

  always #(CORE_HALF) core_clk = !core_clk;
  always #1.25 fabric_clk = !fabric_clk;

  logic [4:0] scan_out;
  logic contrib0_ready;
  logic contrib1_ready;
  logic axi_awvalid;
  logic [39:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic axi_awuser;
  logic axi_wvalid;
  logic [ACC_LINE_W-1:0] axi_wdata;
  logic axi_wlast;
  logic axi_bready;
  logic seq_done_ready;
  logic seq_flush_done;
  logic seq_idle;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  scw_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .scan_en       (1'b0),
    .scan_mode     (scan_mode),
    .scan_in       (5'b0),
    .scan_out      (scan_out),
    .contrib0_valid(1'b0),
    .contrib0_ready(contrib0_ready),
    .contrib0_key  ('0),
    .contrib0_psum ('0),
    .contrib1_valid(1'b0),
    .contrib1_ready(contrib1_ready),
    .contrib1_key  ('0),
    .contrib1_psum ('0),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (1'b1),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awuser    (axi_awuser),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (1'b1),
    .axi_wdata     (axi_wdata),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (1'b0),
    .axi_bready    (axi_bready),
    .axi_bresp     (2'b00),
    .seq_done_valid(1'b0),
    .seq_done_ready(seq_done_ready),
    .seq_flush_done(seq_flush_done),
    .seq_idle      (seq_idle),
    .ahb_hsel      (1'b0),
    .ahb_hready    (1'b1),
    .ahb_hwrite    (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    (2'b00),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    ('0),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  logic [3:0] slice_reset;
  logic       top_reset;

  assign slice_reset = {dut.u_slice3.core_rst, dut.u_slice2.core_rst, dut.u_slice1.core_rst, dut.u_slice0.core_rst};
  assign top_reset = !dut.core_rst_n_sync;

  task automatic fail(input string text);
    errors++;
    $display("FAIL %s at %0t", text, $time);
  endtask

  // functional mode: every reset is asserted from the pin's low level and still held at the next edge,
  // and the slices leave reset one edge after the top
  task automatic short_pulse(input real width);
    @(posedge core_clk);
    #(0.2);
    core_rst_n = 1'b0;
    #(width);
    core_rst_n = 1'b1;
    #(SETTLE);
    if (top_reset !== 1'b1 || slice_reset !== 4'hF)
      fail($sformatf("a %.2f ns pulse left top reset %b and slice resets %b", width, top_reset, slice_reset));
    @(posedge core_clk);
    #(SETTLE);
    if (top_reset !== 1'b1 || slice_reset !== 4'hF)
      fail($sformatf("after a %.2f ns pulse, top reset %b and slice resets %b at the next edge", width, top_reset, slice_reset));
    wait (top_reset === 1'b0);
    if (slice_reset !== 4'hF)
      fail($sformatf("slice resets %b released with the top's", slice_reset));
    @(posedge core_clk);
    #(SETTLE);
    if (slice_reset !== 4'h0)
      fail($sformatf("slice resets %b one edge after the top's release", slice_reset));
  endtask

  // scan mode: each reset follows the pin, with no edge between
  task automatic scan_toggle(input real low, input real high);
    core_rst_n = 1'b0;
    #(SETTLE);
    if (top_reset !== 1'b1 || slice_reset !== 4'hF)
      fail($sformatf("scan mode, pin low: top reset %b, slice resets %b", top_reset, slice_reset));
    #(low - SETTLE);
    core_rst_n = 1'b1;
    #(SETTLE);
    if (top_reset !== 1'b0 || slice_reset !== 4'h0)
      fail($sformatf("scan mode, pin high: top reset %b, slice resets %b", top_reset, slice_reset));
    #(high - SETTLE);
  endtask

  initial begin
    #(3.1);
    fabric_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    short_pulse(0.4);
    repeat (3) @(posedge core_clk);
    short_pulse(2.3);
    scan_mode = 1'b1;
    #(1.0);
    scan_toggle(0.33, 1.7);
    scan_toggle(2.9, 0.61);
    scan_mode = 1'b0;
    repeat (3) @(posedge core_clk);
    if (errors == 0)
      $display("RESET PASS");
    else
      $display("RESET FAIL");
    $finish;
  end

endmodule
