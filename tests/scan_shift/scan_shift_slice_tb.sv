`timescale 1ns/1ps

module scan_shift_slice_tb;

  localparam int CHAINS = 8;
  localparam int WINDOW = 1024;

  logic       core_clk = 1'b0;
  logic [3:0] west_scan_in;
  logic [3:0] east_scan_ret_in;
  wire  [3:0] east_scan_out;
  wire  [3:0] west_scan_ret_out;

  int                scan_flops;
  int                limit;
  logic [CHAINS-1:0] finished;
  logic [CHAINS-1:0] passed;
  int                length [CHAINS];

  // shift clock, 100 MHz
  always #5 core_clk = ~core_clk;

  // functional inputs held at 0
  scw_slice dut (
    .core_clk               (core_clk),
    .core_rst               (1'b0),
    .scan_en                (1'b1),
    .scan_mode              (1'b1),
    .west_scan_in           (west_scan_in),
    .east_scan_out          (east_scan_out),
    .east_scan_ret_in       (east_scan_ret_in),
    .west_scan_ret_out      (west_scan_ret_out),
    .west_lane0_target      ('0),
    .west_lane0_key         ('0),
    .west_lane0_psum        ('0),
    .west_lane1_target      ('0),
    .west_lane1_key         ('0),
    .west_lane1_psum        ('0),
    .east_lane0_target      (),
    .east_lane0_key         (),
    .east_lane0_psum        (),
    .east_lane1_target      (),
    .east_lane1_key         (),
    .east_lane1_psum        (),
    .east_credit            ('0),
    .west_credit            (),
    .east_busy              (1'b0),
    .west_busy              (),
    .west_spill_hold        (1'b0),
    .east_spill_hold        (),
    .west_drain_req_target  ('0),
    .west_drain_req_set     ('0),
    .west_drain_req_way     (1'b0),
    .east_drain_req_target  (),
    .east_drain_req_set     (),
    .east_drain_req_way     (),
    .east_drain_valid       (1'b0),
    .east_drain_spill       (1'b0),
    .east_drain_hit         (1'b0),
    .east_drain_origin      ('0),
    .east_drain_tag         ('0),
    .east_drain_set         ('0),
    .east_drain_line        ('0),
    .west_drain_valid       (),
    .west_drain_spill       (),
    .west_drain_hit         (),
    .west_drain_origin      (),
    .west_drain_tag         (),
    .west_drain_set         (),
    .west_drain_line        ()
  );

  // eastward segments, then the return segments
  for (genvar i = 0; i < 4; i++) begin : g_segment
    scan_chain_check #(.SEED(i + 1), .WINDOW(WINDOW)) u_east (
      .clk      (core_clk),
      .limit    (limit),
      .scan_in  (west_scan_in[i]),
      .scan_out (east_scan_out[i]),
      .finished (finished[i]),
      .passed   (passed[i]),
      .length   (length[i])
    );

    scan_chain_check #(.SEED(i + 5), .WINDOW(WINDOW)) u_return (
      .clk      (core_clk),
      .limit    (limit),
      .scan_in  (east_scan_ret_in[i]),
      .scan_out (west_scan_ret_out[i]),
      .finished (finished[i + 4]),
      .passed   (passed[i + 4]),
      .length   (length[i + 4])
    );
  end

  initial begin
    int total;
    string name;

    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $fatal(1, "no +scan_flops=N given");
    end
    limit = scan_flops + WINDOW;

    wait (&finished);
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = chain < 4 ? $sformatf("west_scan_in[%0d] -> east_scan_out[%0d]", chain, chain)
                       : $sformatf("east_scan_ret_in[%0d] -> west_scan_ret_out[%0d]", chain - 4, chain - 4);
      $display("chain %s: %s, %0d flops", name, passed[chain] ? "intact" : "broken", length[chain]);
      total += passed[chain] ? length[chain] : 0;
    end
    $display("scan flops on the chains: %0d of %0d in the netlist", total, scan_flops);
    if (&passed && total == scan_flops) begin
      $display("SCAN PASS");
    end else begin
      if (&passed) begin
        $error("the chains hold %0d flops, the netlist %0d", total, scan_flops);
      end
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
