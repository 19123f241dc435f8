module scw_router
  import scw_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst,
  input  logic                  port0_valid,
  input  logic [KEY_W-1:0]      port0_key,
  input  logic                  port1_valid,
  input  logic [KEY_W-1:0]      port1_key,
  output logic                  port0_send,
  output logic                  port1_send,
  output logic [NUM_SLICES-1:0] lane0_target,
  output logic [NUM_SLICES-1:0] lane1_target,
  input  logic [NUM_SLICES-1:0] credit_return,
  output logic                  credits_full,
  output logic                  transit_busy
);

  localparam int CREDIT_W = $clog2(IN_DEPTH + 1);
  localparam int TRANSIT_W = $clog2(2 * NUM_SLICES);

  logic [1:0]            slice0;
  logic [1:0]            slice1;
  logic [NUM_SLICES-1:0] onehot0;
  logic [NUM_SLICES-1:0] onehot1;
  logic [NUM_SLICES-1:0] available;
  logic [CREDIT_W-1:0]   credit_count [NUM_SLICES];
  logic [NUM_SLICES-1:0] slice_full;

  // hash
  assign slice0 = hash_slice(hash_key(port0_key));
  assign slice1 = hash_slice(hash_key(port1_key));
  assign onehot0 = NUM_SLICES'(1) << slice0;
  assign onehot1 = NUM_SLICES'(1) << slice1;

  // credit check and fixed priority
  for (genvar j = 0; j < NUM_SLICES; j++) begin : g_available
    assign available[j] = (credit_count[j] != '0) || credit_return[j];
  end

  assign port0_send = port0_valid && available[slice0];
  assign port1_send = port1_valid && available[slice1] && !(port0_send && slice0 == slice1);
  assign lane0_target = port0_send ? onehot0 : '0;
  assign lane1_target = port1_send ? onehot1 : '0;

  // credits, usable in the cycle they return
  for (genvar j = 0; j < NUM_SLICES; j++) begin : g_credit
    logic spent;

    assign spent = lane0_target[j] || lane1_target[j];

    always_ff @(posedge core_clk) begin
      if (core_rst)
        credit_count[j] <= CREDIT_W'(IN_DEPTH);
      else if (credit_return[j] && !spent)
        credit_count[j] <= credit_count[j] + 1'b1;
      else if (spent && !credit_return[j])
        credit_count[j] <= credit_count[j] - 1'b1;
    end

    assign slice_full[j] = credit_count[j] == CREDIT_W'(IN_DEPTH);
  end

  assign credits_full = &slice_full;

  // a contribution to slice k travels east while busy travels west, so u_slice0's busy output shows it
  // only from 2k+2 cycles after the send. the router covers those cycles, or seq_idle would rise early
  logic [TRANSIT_W-1:0] transit_count;
  logic [TRANSIT_W-1:0] transit_decay;
  logic [TRANSIT_W-1:0] reach0;
  logic [TRANSIT_W-1:0] reach1;
  logic [TRANSIT_W-1:0] reach;

  assign transit_decay = (transit_count == '0) ? '0 : transit_count - 1'b1;
  assign reach0 = port0_send ? {slice0, 1'b1} : '0;
  assign reach1 = port1_send ? {slice1, 1'b1} : '0;
  assign reach = (reach0 > reach1) ? reach0 : reach1;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      transit_count <= '0;
    else if (reach > transit_decay)
      transit_count <= reach;
    else
      transit_count <= transit_decay;
  end

  assign transit_busy = transit_count != '0;

endmodule
