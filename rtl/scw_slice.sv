module scw_slice
  import scw_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst,
  input  logic                   scan_en,
  input  logic                   scan_mode,

  input  logic [SCAN_CHAINS-1:0] west_scan_in,
  output logic [SCAN_CHAINS-1:0] east_scan_out,
  input  logic [SCAN_CHAINS-1:0] east_scan_ret_in,
  output logic [SCAN_CHAINS-1:0] west_scan_ret_out,

  input  logic [NUM_SLICES-1:0]  west_lane0_target,
  input  logic [KEY_W-1:0]       west_lane0_key,
  input  logic [PSUM_LINE_W-1:0] west_lane0_psum,
  input  logic [NUM_SLICES-1:0]  west_lane1_target,
  input  logic [KEY_W-1:0]       west_lane1_key,
  input  logic [PSUM_LINE_W-1:0] west_lane1_psum,
  output logic [NUM_SLICES-1:0]  east_lane0_target,
  output logic [KEY_W-1:0]       east_lane0_key,
  output logic [PSUM_LINE_W-1:0] east_lane0_psum,
  output logic [NUM_SLICES-1:0]  east_lane1_target,
  output logic [KEY_W-1:0]       east_lane1_key,
  output logic [PSUM_LINE_W-1:0] east_lane1_psum,

  input  logic [NUM_SLICES-1:0]  east_credit,
  output logic [NUM_SLICES-1:0]  west_credit,
  input  logic                   east_busy,
  output logic                   west_busy,
  input  logic                   west_spill_hold,
  output logic                   east_spill_hold,

  input  logic [NUM_SLICES-1:0]  west_drain_req_target,
  input  logic [SET_W-1:0]       west_drain_req_set,
  input  logic                   west_drain_req_way,
  output logic [NUM_SLICES-1:0]  east_drain_req_target,
  output logic [SET_W-1:0]       east_drain_req_set,
  output logic                   east_drain_req_way,

  input  logic                   east_drain_valid,
  input  logic                   east_drain_spill,
  input  logic                   east_drain_hit,
  input  logic [NUM_SLICES-1:0]  east_drain_origin,
  input  logic [TAG_W-1:0]       east_drain_tag,
  input  logic [SET_W-1:0]       east_drain_set,
  input  logic [ACC_LINE_W-1:0]  east_drain_line,
  output logic                   west_drain_valid,
  output logic                   west_drain_spill,
  output logic                   west_drain_hit,
  output logic [NUM_SLICES-1:0]  west_drain_origin,
  output logic [TAG_W-1:0]       west_drain_tag,
  output logic [SET_W-1:0]       west_drain_set,
  output logic [ACC_LINE_W-1:0]  west_drain_line
);

  // scan chains are stitched in the layout, so the ports stand unused in the rtl
  /* verilator lint_off UNUSEDSIGNAL */
  logic scan_unused;
  assign scan_unused = scan_mode ^ (^west_scan_in) ^ (^east_scan_ret_in);
  /* verilator lint_on UNUSEDSIGNAL */

  assign east_scan_out = '0;
  assign west_scan_ret_out = '0;

  // lane hops
  logic                   lane0_valid;
  logic                   lane1_valid;
  logic                   lane0_occupied;
  logic                   lane1_occupied;

  scw_lane_hop u_lane0 (
    .core_clk   (core_clk),
    .core_rst   (core_rst),
    .west_target(west_lane0_target),
    .west_key   (west_lane0_key),
    .west_psum  (west_lane0_psum),
    .east_target(east_lane0_target),
    .east_key   (east_lane0_key),
    .east_psum  (east_lane0_psum),
    .local_valid(lane0_valid),
    .occupied   (lane0_occupied)
  );

  scw_lane_hop u_lane1 (
    .core_clk   (core_clk),
    .core_rst   (core_rst),
    .west_target(west_lane1_target),
    .west_key   (west_lane1_key),
    .west_psum  (west_lane1_psum),
    .east_target(east_lane1_target),
    .east_key   (east_lane1_key),
    .east_psum  (east_lane1_psum),
    .local_valid(lane1_valid),
    .occupied   (lane1_occupied)
  );

  // the router sends at most one contribution a cycle to a slice, so lane 0 simply goes first
  logic                   arrival_valid;
  logic [KEY_W-1:0]       arrival_key;
  logic [PSUM_LINE_W-1:0] arrival_psum;

  assign arrival_valid = lane0_valid || lane1_valid;
  assign arrival_key = lane0_valid ? east_lane0_key : east_lane1_key;
  assign arrival_psum = lane0_valid ? east_lane0_psum : east_lane1_psum;

  assert property (@(posedge core_clk) disable iff (core_rst) !(lane0_valid && lane1_valid));

  // input queue
  logic                   queue_valid;
  logic [KEY_W-1:0]       queue_key;
  logic [PSUM_LINE_W-1:0] queue_psum;
  logic                   queue_take;
  logic                   local_credit;
  logic                   queue_occupied;

  scw_input_queue u_queue (
    .core_clk (core_clk),
    .core_rst (core_rst),
    .scan_en  (scan_en),
    .in_valid (arrival_valid),
    .in_key   (arrival_key),
    .in_psum  (arrival_psum),
    .take     (queue_take),
    .out_valid(queue_valid),
    .out_key  (queue_key),
    .out_psum (queue_psum),
    .credit   (local_credit),
    .occupied (queue_occupied)
  );

  // chain hops
  logic                   local_busy;
  logic                   spill_hold;
  logic                   drain_req_valid;
  logic [SET_W-1:0]       drain_req_set;
  logic                   drain_req_way;

  scw_slice_chains u_chains (
    .core_clk             (core_clk),
    .core_rst             (core_rst),
    .local_credit         (local_credit),
    .east_credit          (east_credit),
    .west_credit          (west_credit),
    .local_busy           (local_busy),
    .east_busy            (east_busy),
    .west_busy            (west_busy),
    .west_spill_hold      (west_spill_hold),
    .east_spill_hold      (east_spill_hold),
    .spill_hold           (spill_hold),
    .west_drain_req_target(west_drain_req_target),
    .west_drain_req_set   (west_drain_req_set),
    .west_drain_req_way   (west_drain_req_way),
    .east_drain_req_target(east_drain_req_target),
    .east_drain_req_set   (east_drain_req_set),
    .east_drain_req_way   (east_drain_req_way),
    .drain_req_valid      (drain_req_valid),
    .drain_req_set        (drain_req_set),
    .drain_req_way        (drain_req_way)
  );

  // tag table
  logic                   lookup_valid;
  logic [SET_W-1:0]       lookup_set;
  logic                   lookup_way;
  logic                   lookup_new_slot;
  logic [PSUM_LINE_W-1:0] lookup_psum;
  logic                   lookup_ready;
  logic                   spill_push;
  logic [TAG_W-1:0]       spill_tag;
  logic [SET_W-1:0]       spill_set;
  logic [PSUM_LINE_W-1:0] spill_psum;
  logic                   spill_room;
  logic                   spill_pending;
  logic                   drain_hit;
  logic [63:0]            tag_read_data;
  logic                   tag_occupied;

  scw_tag_table u_tags (
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .in_valid       (queue_valid),
    .in_key         (queue_key),
    .in_psum        (queue_psum),
    .in_take        (queue_take),
    .out_valid      (lookup_valid),
    .out_set        (lookup_set),
    .out_way        (lookup_way),
    .out_new_slot   (lookup_new_slot),
    .out_psum       (lookup_psum),
    .out_ready      (lookup_ready),
    .spill_push     (spill_push),
    .spill_tag      (spill_tag),
    .spill_set      (spill_set),
    .spill_psum     (spill_psum),
    .spill_room     (spill_room),
    .drain_req_valid(drain_req_valid),
    .drain_req_set  (drain_req_set),
    .drain_req_way  (drain_req_way),
    .drain_hit      (drain_hit),
    .tag_read_data  (tag_read_data),
    .occupied       (tag_occupied)
  );

  // accumulators
  logic [ACC_LINE_W-1:0]  bank0_read_data;
  logic [ACC_LINE_W-1:0]  bank1_read_data;
  logic                   accumulate_occupied;

  scw_accumulate u_accumulate (
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .in_valid       (lookup_valid),
    .in_set         (lookup_set),
    .in_way         (lookup_way),
    .in_new_slot    (lookup_new_slot),
    .in_psum        (lookup_psum),
    .in_ready       (lookup_ready),
    .drain_req_valid(drain_req_valid),
    .drain_req_set  (drain_req_set),
    .drain_req_way  (drain_req_way),
    .bank0_read_data(bank0_read_data),
    .bank1_read_data(bank1_read_data),
    .occupied       (accumulate_occupied)
  );

  // drain responses and spills
  scw_slice_drain u_drain (
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .drain_req_valid  (drain_req_valid),
    .drain_req_set    (drain_req_set),
    .drain_req_way    (drain_req_way),
    .drain_hit        (drain_hit),
    .tag_read_data    (tag_read_data),
    .bank0_read_data  (bank0_read_data),
    .bank1_read_data  (bank1_read_data),
    .spill_push       (spill_push),
    .spill_tag        (spill_tag),
    .spill_set        (spill_set),
    .spill_psum       (spill_psum),
    .spill_room       (spill_room),
    .spill_pending    (spill_pending),
    .spill_hold       (spill_hold),
    .east_drain_valid (east_drain_valid),
    .east_drain_spill (east_drain_spill),
    .east_drain_hit   (east_drain_hit),
    .east_drain_origin(east_drain_origin),
    .east_drain_tag   (east_drain_tag),
    .east_drain_set   (east_drain_set),
    .east_drain_line  (east_drain_line),
    .west_drain_valid (west_drain_valid),
    .west_drain_spill (west_drain_spill),
    .west_drain_hit   (west_drain_hit),
    .west_drain_origin(west_drain_origin),
    .west_drain_tag   (west_drain_tag),
    .west_drain_set   (west_drain_set),
    .west_drain_line  (west_drain_line)
  );

  // local busy, from registers only
  assign local_busy = lane0_occupied || lane1_occupied || queue_occupied || tag_occupied || accumulate_occupied || spill_pending;

endmodule
