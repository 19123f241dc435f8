module tag_table_equivalence
  import scw_pkg::*;
(
  input  logic                   core_rst,
  input  logic                   scan_en,
  input  logic                   in_valid,
  input  logic [KEY_W-1:0]       in_key,
  input  logic [PSUM_LINE_W-1:0] in_psum,
  input  logic                   out_ready,
  input  logic                   spill_room,
  input  logic                   drain_req_valid,
  input  logic [SET_W-1:0]       drain_req_set,
  input  logic                   drain_req_way,
  output logic                   mismatch
);

  logic core_clk;

  step_clock u_clock (
    .clock(core_clk)
  );

  typedef struct packed {
    logic                   in_take;
    logic                   out_valid;
    logic [SET_W-1:0]       out_set;
    logic                   out_way;
    logic                   out_new_slot;
    logic [PSUM_LINE_W-1:0] out_psum;
    logic                   spill_push;
    logic [TAG_W-1:0]       spill_tag;
    logic [SET_W-1:0]       spill_set;
    logic [PSUM_LINE_W-1:0] spill_psum;
    logic                   drain_hit;
    logic [63:0]            tag_read_data;
    logic                   occupied;
    logic [63:0]            held_tag_word;
  } tag_outputs_t;

  tag_outputs_t original;
  tag_outputs_t mutant;

  // one port list for both copies; COPY names the struct that takes the copy's outputs
  `define TAG_TABLE_PORTS(COPY) \
    .core_clk       (core_clk), \
    .core_rst       (core_rst), \
    .scan_en        (scan_en), \
    .in_valid       (in_valid), \
    .in_key         (in_key), \
    .in_psum        (in_psum), \
    .in_take        (COPY.in_take), \
    .out_valid      (COPY.out_valid), \
    .out_set        (COPY.out_set), \
    .out_way        (COPY.out_way), \
    .out_new_slot   (COPY.out_new_slot), \
    .out_psum       (COPY.out_psum), \
    .out_ready      (out_ready), \
    .spill_push     (COPY.spill_push), \
    .spill_tag      (COPY.spill_tag), \
    .spill_set      (COPY.spill_set), \
    .spill_psum     (COPY.spill_psum), \
    .spill_room     (spill_room), \
    .drain_req_valid(drain_req_valid), \
    .drain_req_set  (drain_req_set), \
    .drain_req_way  (drain_req_way), \
    .drain_hit      (COPY.drain_hit), \
    .tag_read_data  (COPY.tag_read_data), \
    .occupied       (COPY.occupied)

  scw_tag_table u_original (`TAG_TABLE_PORTS(original));
  scw_tag_table_mutant u_mutant (`TAG_TABLE_PORTS(mutant));

  `undef TAG_TABLE_PORTS

  // outputs count from the first reset on, because the design is never used before one
  logic reset_done_q;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      reset_done_q <= 1'b1;
  end

  // The slice's drain takes the tag word only in the cycle after a drain request, as its response register,
  // and the read stage takes the way and the new-slot flag only with out_valid.
  logic response_q;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      response_q <= 1'b0;
    else
      response_q <= drain_req_valid;
  end

  tag_outputs_t original_seen;
  tag_outputs_t mutant_seen;

  // The tag word is also compared while the stage holds a contribution, which the proof needs to close.
  assign original.held_tag_word = original.occupied ? original.tag_read_data : '0;
  assign mutant.held_tag_word = mutant.occupied ? mutant.tag_read_data : '0;

  // Invariants, proved with the outputs: both copies hold the same stage, valid bits, bypass and tag
  // words, a tag word that is used comes from a read in the cycle before, and such a read gave both
  // copies the same word.
  logic invariants_hold;

  always_comb begin
    invariants_hold = 1'b1;
    if (u_original.stage_valid_q != u_mutant.stage_valid_q || u_original.stage_set_q != u_mutant.stage_set_q
        || u_original.stage_tag_q != u_mutant.stage_tag_q || u_original.stage_psum_q != u_mutant.stage_psum_q
        || u_original.stage_ways_q != u_mutant.stage_ways_q || u_original.valid_q != u_mutant.valid_q)
      invariants_hold = 1'b0;
    if (u_original.bypass_valid_q != u_mutant.bypass_valid_q || u_original.bypass_set_q != u_mutant.bypass_set_q
        || u_original.bypass_way_q != u_mutant.bypass_way_q || u_original.bypass_tag_q != u_mutant.bypass_tag_q)
      invariants_hold = 1'b0;
    if (u_original.u_tags.u_macro.memory != u_mutant.u_tags.u_macro.memory)
      invariants_hold = 1'b0;
    if ((original.occupied || response_q) && !u_original.u_tags.u_macro.read_edge)
      invariants_hold = 1'b0;
    if (u_original.u_tags.u_macro.read_edge
        && u_original.u_tags.u_macro.last_read != u_mutant.u_tags.u_macro.last_read)
      invariants_hold = 1'b0;
    if (u_original.u_tags.u_macro.read_edge && !u_mutant.u_tags.u_macro.read_edge)
      invariants_hold = 1'b0;
  end

  always_comb begin
    original_seen = original;
    mutant_seen = mutant;
    if (!response_q) begin
      original_seen.tag_read_data = '0;
      mutant_seen.tag_read_data = '0;
    end
    if (!original.out_valid) begin
      original_seen.out_way = 1'b0;
      original_seen.out_new_slot = 1'b0;
    end
    if (!mutant.out_valid) begin
      mutant_seen.out_way = 1'b0;
      mutant_seen.out_new_slot = 1'b0;
    end
  end

  assign mismatch = (reset_done_q && original_seen != mutant_seen) || !invariants_hold;

endmodule
