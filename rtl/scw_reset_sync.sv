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

  logic scan_mode_n;

  // scan capture takes the reset straight from the pin; the select is built from kit cells,
  // because synthesis would otherwise give it a consensus term that bypasses scan_mode
  INVx1_ASAP7_75t_R u_mode_n (
    .A(scan_mode),
    .Y(scan_mode_n)
  );

  AO22x1_ASAP7_75t_R u_select (
    .A1(scan_mode),
    .A2(rst_n_async),
    .B1(scan_mode_n),
    .B2(stage2_qn),
    .Y (rst_n_sync)
  );

endmodule
