module scw_skid #(
  parameter int WIDTH = 8
) (
  input  logic             core_clk,
  input  logic             core_rst,
  input  logic             in_enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             occupied
);

  logic             main_valid;
  logic             skid_valid;
  logic             ready_q;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             main_load;
  logic             skid_valid_next;

  assign accept = in_valid && ready_q;
  assign main_load = !main_valid || out_ready;
  assign skid_valid_next = !main_load && (skid_valid || accept);

  // control
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (main_load)
        main_valid <= skid_valid || accept;
      skid_valid <= skid_valid_next;
      ready_q <= !skid_valid_next && in_enable;
    end
  end

  // data, not reset
  always_ff @(posedge core_clk) begin
    if (main_load && skid_valid)
      main_data <= skid_data;
    else if (main_load && accept)
      main_data <= in_data;
  end

  always_ff @(posedge core_clk) begin
    if (!main_load && accept)
      skid_data <= in_data;
  end

  assign in_ready = ready_q;
  assign out_valid = main_valid;
  assign out_data = main_data;
  assign occupied = main_valid || skid_valid;

endmodule
