module scw_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic stage1_qn;
  logic stage2_qn;

  // the kit's flops have only QN, so stage 1 is cleared and stage 2 is set by the reset;
  // stage2_qn is then low at once and rises on the second edge after release
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK   (clk),
    .D     (1'b1),
    .RESETN(rst_n_async),
    .SETN  (1'b1),
    .QN    (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK   (clk),
    .D     (stage1_qn),
    .RESETN(1'b1),
    .SETN  (rst_n_async),
    .QN    (stage2_qn)
  );

  // scan capture takes the reset straight from the pin
  assign rst_n_sync = scan_mode ? rst_n_async : stage2_qn;

endmodule
