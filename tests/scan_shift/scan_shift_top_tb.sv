`timescale 1ns/1ps

module scan_shift_top_tb;

  localparam int CHAINS = 5;
  localparam int WINDOW = 1024;

  logic              shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  int                scan_flops;
  int                limit;
  logic [CHAINS-1:0] finished;
  logic [CHAINS-1:0] passed;
  int                length [CHAINS];

  // both clocks from one shift clock, 100 MHz
  always #5 shift_clk = ~shift_clk;

  // resets released, functional inputs held at 0
  scw_top dut (
    .core_clk       (shift_clk),
    .core_rst_n     (1'b1),
    .fabric_clk     (shift_clk),
    .fabric_rst_n   (1'b1),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .contrib0_valid (1'b0),
    .contrib0_ready (),
    .contrib0_key   ('0),
    .contrib0_psum  ('0),
    .contrib1_valid (1'b0),
    .contrib1_ready (),
    .contrib1_key   ('0),
    .contrib1_psum  ('0),
    .axi_awvalid    (),
    .axi_awready    (1'b0),
    .axi_awaddr     (),
    .axi_awlen      (),
    .axi_awuser     (),
    .axi_wvalid     (),
    .axi_wready     (1'b0),
    .axi_wdata      (),
    .axi_wlast      (),
    .axi_bvalid     (1'b0),
    .axi_bready     (),
    .axi_bresp      ('0),
    .seq_done_valid (1'b0),
    .seq_done_ready (),
    .seq_flush_done (),
    .seq_idle       (),
    .ahb_hsel       (1'b0),
    .ahb_hready     (1'b1),
    .ahb_hwrite     (1'b0),
    .ahb_haddr      ('0),
    .ahb_htrans     ('0),
    .ahb_hsize      ('0),
    .ahb_hwdata     ('0),
    .ahb_hreadyout  (),
    .ahb_hresp      (),
    .ahb_hrdata     ()
  );

  // chains 0 to 3 run east through the slices and back, chain 4 holds the fabric registers
  for (genvar i = 0; i < CHAINS; i++) begin : g_chain
    scan_chain_check #(.SEED(i + 1), .WINDOW(WINDOW)) u_check (
      .clk      (shift_clk),
      .limit    (limit),
      .scan_in  (scan_in[i]),
      .scan_out (scan_out[i]),
      .finished (finished[i]),
      .passed   (passed[i]),
      .length   (length[i])
    );
  end

  initial begin
    int total;

    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $fatal(1, "no +scan_flops=N given");
    end
    limit = scan_flops + WINDOW;

    wait (&finished);
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain scan_in[%0d] -> scan_out[%0d]: %s, %0d flops", chain, chain,
               passed[chain] ? "intact" : "broken", length[chain]);
      total += passed[chain] ? length[chain] : 0;
    end
    $display("scan flops on the chains: %0d of %0d in the netlists", total, scan_flops);
    if (&passed && total == scan_flops) begin
      $display("SCAN PASS");
    end else begin
      if (&passed) begin
        $error("the chains hold %0d flops, the netlists %0d", total, scan_flops);
      end
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
