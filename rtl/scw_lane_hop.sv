module scw_lane_hop
  import scw_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst,
  input  logic [NUM_SLICES-1:0]  west_target,
  input  logic [KEY_W-1:0]       west_key,
  input  logic [PSUM_LINE_W-1:0] west_psum,
  output logic [NUM_SLICES-1:0]  east_target,
  output logic [KEY_W-1:0]       east_key,
  output logic [PSUM_LINE_W-1:0] east_psum,
  output logic                   local_valid,
  output logic                   occupied
);

  logic [NUM_SLICES-1:0]  target_q;
  logic [KEY_W-1:0]       key_q;
  logic [PSUM_LINE_W-1:0] psum_q;
  always_ff @(posedge core_clk) begin
    if (core_rst)
      target_q <= '0;
    else
      target_q <= west_target;
  end

  // the data registers load every cycle: a clock gate enabled by the arriving target missed setup,
  // because the gate is clocked a subtree ahead of the registers whose mean arrival the port budget counts from
  always_ff @(posedge core_clk) begin
    key_q <= west_key;
    psum_q <= west_psum;
  end

  assign east_target = {1'b0, target_q[NUM_SLICES-1:1]};
  assign east_key = key_q;
  assign east_psum = psum_q;
  assign local_valid = target_q[0];
  assign occupied = |target_q;

endmodule
