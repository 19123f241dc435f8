module scw_slice_reset (
  input  logic clk,
  input  logic rst_n_async,
  input  logic rst_n_sync,
  input  logic scan_mode,
  output logic reset
);

  logic hold_qn;

  // cleared by the reset pin, so the slice is in reset from the pin's first low level,
  // and released one edge after the synchronizer; D is still low when the pin rises,
  // so the release of the clear never meets a changing D
  DFFASRHQNx1_ASAP7_75t_R u_stage (
    .CLK   (clk),
    .D     (rst_n_sync),
    .RESETN(rst_n_async),
    .SETN  (1'b1),
    .QN    (hold_qn)
  );

  logic scan_mode_n;
  logic pin_reset;

  // scan capture takes the reset straight from the pin, selected by kit cells as in the synchronizer
  INVx1_ASAP7_75t_R u_mode_n (
    .A(scan_mode),
    .Y(scan_mode_n)
  );

  INVx1_ASAP7_75t_R u_pin_n (
    .A(rst_n_async),
    .Y(pin_reset)
  );

  AO22x1_ASAP7_75t_R u_select (
    .A1(scan_mode),
    .A2(pin_reset),
    .B1(scan_mode_n),
    .B2(hold_qn),
    .Y (reset)
  );

endmodule
