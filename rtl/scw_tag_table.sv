module scw_tag_table
  import scw_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst,
  input  logic                   scan_en,
  input  logic                   in_valid,
  input  logic [KEY_W-1:0]       in_key,
  input  logic [PSUM_LINE_W-1:0] in_psum,
  output logic                   in_take,
  output logic                   out_valid,
  output logic [SET_W-1:0]       out_set,
  output logic                   out_way,
  output logic                   out_new_slot,
  output logic [PSUM_LINE_W-1:0] out_psum,
  input  logic                   out_ready,
  output logic                   spill_push,
  output logic [TAG_W-1:0]       spill_tag,
  output logic [SET_W-1:0]       spill_set,
  output logic [PSUM_LINE_W-1:0] spill_psum,
  input  logic                   spill_room,
  input  logic                   drain_req_valid,
  input  logic [SET_W-1:0]       drain_req_set,
  input  logic                   drain_req_way,
  output logic                   drain_hit,
  output logic [63:0]            tag_read_data,
  output logic                   occupied
);

  localparam int WAY1_LSB = 32;

  // hash of the contribution entering the tag stage
  logic [KEY_W-1:0] in_hashed;
  logic [SET_W-1:0] in_set;
  logic [TAG_W-1:0] in_tag;

  assign in_hashed = hash_key(in_key);
  assign in_set = hash_set(in_hashed);
  assign in_tag = hash_tag(in_hashed);

  // tag stage registers
  logic                   stage_valid_q;
  logic [SET_W-1:0]       stage_set_q;
  logic [TAG_W-1:0]       stage_tag_q;
  logic [PSUM_LINE_W-1:0] stage_psum_q;
  logic                   stage_advance;
  logic                   stage_load;
  logic                   stage_clk;

  assign in_take = !stage_valid_q || stage_advance;
  assign stage_load = in_take && in_valid;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      stage_valid_q <= 1'b0;
    else if (in_take)
      stage_valid_q <= in_valid;
  end

  scw_clock_gate u_stage_gate (
    .clk        (core_clk),
    .enable     (stage_load),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_set_q <= in_set;
    stage_tag_q <= in_tag;
    stage_psum_q <= in_psum;
  end

  // a held contribution reads its own set again, because the sram output is good for one cycle only
  logic             stage_hold;
  logic             tag_read_enable;
  logic [SET_W-1:0] tag_read_address;
  logic             tag_write_enable;
  logic [63:0]      tag_write_data;
  logic [63:0]      tag_write_mask;

  assign stage_hold = stage_valid_q && !stage_advance;
  assign tag_read_enable = drain_req_valid || stage_hold || stage_load;

  // the hold comes late from the compare, so it selects last. Drains never meet a held contribution.
  always_comb begin
    if (stage_hold)
      tag_read_address = stage_set_q;
    else if (drain_req_valid)
      tag_read_address = drain_req_set;
    else
      tag_read_address = in_set;
  end

  scw_sram_64x64_2p u_tags (
    .clk          (core_clk),
    .read_enable  (tag_read_enable),
    .read_address (tag_read_address),
    .read_data    (tag_read_data),
    .write_enable (tag_write_enable),
    .write_address(stage_set_q),
    .write_data   (tag_write_data),
    .write_mask   (tag_write_mask)
  );

  // valid bits are looked up with the tag read and registered beside it. A held contribution keeps its own, bypass included.
  logic [WAYS-1:0] valid_q [SETS];
  logic [WAYS-1:0] stage_ways_q;
  logic [WAYS-1:0] stage_valid_ways;
  logic [WAYS-1:0] bypass_ways;

  always_ff @(posedge core_clk) begin
    if (stage_hold)
      stage_ways_q <= stage_valid_ways;
    else
      stage_ways_q <= valid_q[in_set];
  end

  assign drain_hit = valid_q[drain_req_set][drain_req_way];

  // bypass of the allocation written at the edge of this stage's read
  logic             bypass_valid_q;
  logic [SET_W-1:0] bypass_set_q;
  logic             bypass_way_q;
  logic [TAG_W-1:0] bypass_tag_q;
  logic             bypass_match;
  logic             bypass_tag_equal;
  logic             way0_equal;
  logic             way1_equal;

  assign bypass_match = bypass_valid_q && bypass_set_q == stage_set_q;
  assign bypass_ways = bypass_match ? (bypass_way_q ? 2'b10 : 2'b01) : 2'b00;
  assign stage_valid_ways = stage_ways_q | bypass_ways;

  // the bypass picks a compare result, not a tag, to keep its select off the sram's compare path
  assign bypass_tag_equal = bypass_tag_q == stage_tag_q;
  assign way0_equal = (bypass_match && !bypass_way_q) ? bypass_tag_equal : tag_read_data[0 +: TAG_W] == stage_tag_q;
  assign way1_equal = (bypass_match && bypass_way_q) ? bypass_tag_equal : tag_read_data[WAY1_LSB +: TAG_W] == stage_tag_q;

  // compare, allocate the first invalid way, or spill
  logic hit0;
  logic hit1;
  logic hit;
  logic spill;
  logic allocate;
  logic way;

  assign hit0 = stage_valid_ways[0] && way0_equal;
  assign hit1 = stage_valid_ways[1] && way1_equal;
  assign hit = hit0 || hit1;
  assign spill = !hit && (&stage_valid_ways);
  assign allocate = !hit && !spill;
  assign way = hit ? hit1 : stage_valid_ways[0];

  assign stage_advance = stage_valid_q && (spill ? spill_room : out_ready);

  assign out_valid = stage_valid_q && !spill;
  assign out_set = stage_set_q;
  assign out_way = way;
  assign out_new_slot = allocate;
  assign out_psum = stage_psum_q;

  assign spill_push = stage_valid_q && spill && spill_room;
  assign spill_tag = stage_tag_q;
  assign spill_set = stage_set_q;
  assign spill_psum = stage_psum_q;

  assign occupied = stage_valid_q;

  // allocation takes effect as the contribution leaves the stage. Its way comes from the valid bits alone, to keep the compare off the write pins.
  logic allocation;
  logic allocation_way;

  assign allocation = stage_valid_q && allocate && out_ready;
  assign allocation_way = stage_valid_ways[0];
  assign tag_write_enable = allocation;
  assign tag_write_data = {{(WAY1_LSB-TAG_W){1'b0}}, stage_tag_q, {(WAY1_LSB-TAG_W){1'b0}}, stage_tag_q};
  assign tag_write_mask = allocation_way ? {{(WAY1_LSB-TAG_W){1'b0}}, {TAG_W{1'b1}}, {WAY1_LSB{1'b0}}} : {{WAY1_LSB{1'b0}}, {(WAY1_LSB-TAG_W){1'b0}}, {TAG_W{1'b1}}};

  // each set takes its own way 0 bit as the allocated way, which keeps the set's lookup off its update
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      for (int set = 0; set < SETS; set++)
        valid_q[set] <= '0;
    end else begin
      for (int set = 0; set < SETS; set++) begin
        if (allocation && stage_set_q == SET_W'(set))
          valid_q[set][valid_q[set][0]] <= 1'b1;
        if (drain_req_valid && drain_req_set == SET_W'(set))
          valid_q[set][drain_req_way] <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst)
      bypass_valid_q <= 1'b0;
    else
      bypass_valid_q <= allocation;
  end

  always_ff @(posedge core_clk) begin
    if (allocation) begin
      bypass_set_q <= stage_set_q;
      bypass_way_q <= allocation_way;
      bypass_tag_q <= stage_tag_q;
    end
  end

endmodule
