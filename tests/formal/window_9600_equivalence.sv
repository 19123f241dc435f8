module window_9600_equivalence
  import scw_pkg::*;
(
  input  logic                       core_rst,
  input  logic                       scan_en,
  input  logic                       push,
  input  logic [SET_W:0]             push_slot,
  input  logic [ACC_LINE_W-1:0]      push_line,
  input  logic                       pending,
  input  logic [SET_W:0]             pending_slot,
  input  logic [SET_W:0]             query_slot,
  input  logic                       write_grant,
  input  logic [LANES*FWD_DEPTH-1:0] forward_select,
  input  logic [SET_W:0]             tracked_choice,
  output logic                       mismatch
);

  logic core_clk;

  step_clock u_clock (
    .clock(core_clk)
  );

  typedef struct packed {
    logic [FWD_DEPTH-1:0]  held_select;
    logic                  held_any;
    logic                  unwritten_match;
    logic                  lost_update;
    logic                  full;
    logic                  write_valid;
    logic [SET_W:0]        write_slot;
    logic [ACC_LINE_W-1:0] write_line;
    logic [ACC_LINE_W-1:0] forward_line;
    logic                  unwritten_any;
  } window_outputs_t;

  logic [FWD_DEPTH-1:0] forward_lanes [LANES];
  window_outputs_t      original;
  window_outputs_t      mutant;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign forward_lanes[lane] = forward_select[lane*FWD_DEPTH +: FWD_DEPTH];
  end

  `define WINDOW_PORTS(COPY) \
    .core_clk       (core_clk), \
    .core_rst       (core_rst), \
    .scan_en        (scan_en), \
    .push           (push), \
    .push_slot      (push_slot), \
    .push_line      (push_line), \
    .pending        (pending), \
    .pending_slot   (pending_slot), \
    .query_slot     (query_slot), \
    .held_select    (COPY.held_select), \
    .held_any       (COPY.held_any), \
    .unwritten_match(COPY.unwritten_match), \
    .lost_update    (COPY.lost_update), \
    .full           (COPY.full), \
    .write_valid    (COPY.write_valid), \
    .write_slot     (COPY.write_slot), \
    .write_line     (COPY.write_line), \
    .write_grant    (write_grant), \
    .forward_select (forward_lanes), \
    .forward_line   (COPY.forward_line), \
    .unwritten_any  (COPY.unwritten_any)

  scw_window u_original (`WINDOW_PORTS(original));
  scw_window_mutant u_mutant (`WINDOW_PORTS(mutant));

  `undef WINDOW_PORTS

  // outputs count from the first reset on
  logic reset_done_q;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      reset_done_q <= 1'b1;
  end

  // one slot, free until the first reset, stands for every slot
  logic [SET_W:0] tracked_q;
  logic           tracked_pushed_q;
  logic           shown;

  always_ff @(posedge core_clk) begin
    if (!reset_done_q)
      tracked_q <= tracked_choice;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst)
      tracked_pushed_q <= 1'b0;
    else if (push && push_slot == tracked_q)
      tracked_pushed_q <= 1'b1;
  end

  // The data stage's contribution (pending) counts as an update of its slot, because it was allocated
  // before it left the read stage and is pushed in the next cycle.
  assign shown = query_slot == tracked_q
      && (tracked_pushed_q || (push && push_slot == tracked_q) || (pending && pending_slot == tracked_q));

  // Invariants of the original from the pushes since the reset, proved with the outputs, so that the
  // proof closes: the extra valid entries of a mutant lie past every pushed entry, and one that holds
  // the tracked slot has a pushed copy beside it.
  localparam int PUSHES_W = $clog2(FWD_DEPTH + 1);

  logic [PUSHES_W-1:0] pushes_q;
  logic                tracked_held;
  logic                invariants_hold;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      pushes_q <= '0;
    else if (push && pushes_q != PUSHES_W'(FWD_DEPTH))
      pushes_q <= pushes_q + 1'b1;
  end

  always_comb begin
    tracked_held = 1'b0;
    for (int i = 0; i < FWD_DEPTH; i++)
      if (PUSHES_W'(i) < pushes_q && u_original.slot_q[i] == tracked_q)
        tracked_held = 1'b1;
  end

  always_comb begin
    invariants_hold = 1'b1;
    if (int'(u_original.newest_q) >= FWD_DEPTH)
      invariants_hold = 1'b0;
    for (int i = 0; i < FWD_DEPTH; i++)
      if (!reset_done_q && u_original.valid_q[i] != u_mutant.valid_q[i])
        invariants_hold = 1'b0;
    if (reset_done_q && tracked_pushed_q && pushes_q == '0)
      invariants_hold = 1'b0;
    if (reset_done_q && pushes_q != PUSHES_W'(FWD_DEPTH)) begin
      if (int'(u_original.newest_q) != (pushes_q == '0 ? FWD_DEPTH - 1 : int'(pushes_q) - 1))
        invariants_hold = 1'b0;
      if (int'(u_original.unwritten_q) > int'(pushes_q))
        invariants_hold = 1'b0;
    end
    for (int i = 0; i < FWD_DEPTH && reset_done_q; i++) begin
      if (u_original.valid_q[i] != (pushes_q == PUSHES_W'(FWD_DEPTH) || PUSHES_W'(i) < pushes_q))
        invariants_hold = 1'b0;
      if (u_original.valid_q[i] && !u_mutant.valid_q[i])
        invariants_hold = 1'b0;
      if (u_mutant.valid_q[i] && !u_original.valid_q[i] && tracked_pushed_q && u_original.slot_q[i] == tracked_q
          && !tracked_held)
        invariants_hold = 1'b0;
    end
  end

  // the held match counts only for a slot updated since the reset
  window_outputs_t original_seen;
  window_outputs_t mutant_seen;

  always_comb begin
    original_seen = original;
    mutant_seen = mutant;
    if (!shown) begin
      original_seen.held_select = '0;
      original_seen.held_any = 1'b0;
      mutant_seen.held_select = '0;
      mutant_seen.held_any = 1'b0;
    end
  end

  assign mismatch = (reset_done_q && original_seen != mutant_seen) || !invariants_hold;

endmodule
