module scw_slice_chains
  import scw_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst,
  input  logic                  local_credit,
  input  logic [NUM_SLICES-1:0] east_credit,
  output logic [NUM_SLICES-1:0] west_credit,
  input  logic                  local_busy,
  input  logic                  east_busy,
  output logic                  west_busy,
  input  logic                  west_spill_hold,
  output logic                  east_spill_hold,
  output logic                  spill_hold,
  input  logic [NUM_SLICES-1:0] west_drain_req_target,
  input  logic [SET_W-1:0]      west_drain_req_set,
  input  logic                  west_drain_req_way,
  output logic [NUM_SLICES-1:0] east_drain_req_target,
  output logic [SET_W-1:0]      east_drain_req_set,
  output logic                  east_drain_req_way,
  output logic                  drain_req_valid,
  output logic [SET_W-1:0]      drain_req_set,
  output logic                  drain_req_way
);

  // the eastmost credit bit falls off the end of the chain
  /* verilator lint_off UNUSEDSIGNAL */
  logic                  credit_dropped;
  assign credit_dropped = east_credit[NUM_SLICES-1];
  /* verilator lint_on UNUSEDSIGNAL */

  logic [NUM_SLICES-1:0] credit_q;
  logic                  busy_q;
  logic                  spill_hold_q;
  logic [NUM_SLICES-1:0] drain_target_q;
  logic [SET_W-1:0]      drain_set_q;
  logic                  drain_way_q;

  // westward credit and busy
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      credit_q <= '0;
      busy_q <= 1'b0;
    end else begin
      credit_q <= {east_credit[NUM_SLICES-2:0], local_credit};
      busy_q <= east_busy || local_busy;
    end
  end

  assign west_credit = credit_q;
  assign west_busy = busy_q;

  // eastward spill hold
  always_ff @(posedge core_clk) begin
    if (core_rst)
      spill_hold_q <= 1'b0;
    else
      spill_hold_q <= west_spill_hold;
  end

  assign spill_hold = spill_hold_q;
  assign east_spill_hold = spill_hold_q;

  // eastward drain requests
  always_ff @(posedge core_clk) begin
    if (core_rst)
      drain_target_q <= '0;
    else
      drain_target_q <= west_drain_req_target;
  end

  always_ff @(posedge core_clk) begin
    drain_set_q <= west_drain_req_set;
    drain_way_q <= west_drain_req_way;
  end

  assign east_drain_req_target = {1'b0, drain_target_q[NUM_SLICES-1:1]};
  assign east_drain_req_set = drain_set_q;
  assign east_drain_req_way = drain_way_q;
  assign drain_req_valid = drain_target_q[0];
  assign drain_req_set = drain_set_q;
  assign drain_req_way = drain_way_q;

endmodule
