module scw_slice_drain
  import scw_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst,
  input  logic                   scan_en,
  input  logic                   drain_req_valid,
  input  logic [SET_W-1:0]       drain_req_set,
  input  logic                   drain_req_way,
  input  logic                   drain_hit,
  input  logic [63:0]            tag_read_data,
  input  logic [ACC_LINE_W-1:0]  bank0_read_data,
  input  logic [ACC_LINE_W-1:0]  bank1_read_data,
  input  logic                   spill_push,
  input  logic [TAG_W-1:0]       spill_tag,
  input  logic [SET_W-1:0]       spill_set,
  input  logic [PSUM_LINE_W-1:0] spill_psum,
  output logic                   spill_room,
  output logic                   spill_pending,
  input  logic                   spill_hold,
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

  localparam int SPILL_DEPTH = 2;

  // drain response, one cycle after the request
  logic                  response_valid_q;
  logic                  response_hit_q;
  logic [SET_W-1:0]      response_set_q;
  logic                  response_way_q;
  logic [TAG_W-1:0]      response_tag;
  logic [ACC_LINE_W-1:0] response_line;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      response_valid_q <= 1'b0;
    else
      response_valid_q <= drain_req_valid;
  end

  always_ff @(posedge core_clk) begin
    response_hit_q <= drain_hit;
    response_set_q <= drain_req_set;
    response_way_q <= drain_req_way;
  end

  // the tag word leaves bits 31:24 and 63:56 unused, and the top origin bit falls off the chain
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_bits;
  assign unused_bits = (^tag_read_data[63:56]) ^ (^tag_read_data[31:24]) ^ east_drain_origin[NUM_SLICES-1];
  /* verilator lint_on UNUSEDSIGNAL */

  assign response_tag = response_way_q ? tag_read_data[32 +: TAG_W] : tag_read_data[0 +: TAG_W];
  assign response_line = response_set_q[0] ? bank1_read_data : bank0_read_data;

  // spill buffer
  logic [TAG_W-1:0]       spill_entry_tag [SPILL_DEPTH];
  logic [SET_W-1:0]       spill_entry_set [SPILL_DEPTH];
  logic [PSUM_LINE_W-1:0] spill_entry_psum [SPILL_DEPTH];
  logic                   spill_head;
  logic                   spill_tail;
  logic [1:0]             spill_count;
  logic                   spill_pop;
  logic [PSUM_LINE_W-1:0] spill_head_psum;
  logic [ACC_LINE_W-1:0]  spill_line;

  assign spill_room = spill_count != 2'(SPILL_DEPTH);
  assign spill_pending = spill_count != 2'd0;

  // a spill takes only an empty chain slot, never one that a drain response needs
  assign spill_pop = spill_pending && !spill_hold && !east_drain_valid && !response_valid_q;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      spill_head <= 1'b0;
      spill_tail <= 1'b0;
      spill_count <= 2'd0;
    end else begin
      if (spill_pop)
        spill_head <= !spill_head;
      if (spill_push)
        spill_tail <= !spill_tail;
      if (spill_push && !spill_pop)
        spill_count <= spill_count + 2'd1;
      else if (spill_pop && !spill_push)
        spill_count <= spill_count - 2'd1;
    end
  end

  for (genvar i = 0; i < SPILL_DEPTH; i++) begin : g_spill
    logic                   entry_enable;
    logic                   entry_clk;
    logic [TAG_W-1:0]       tag_q;
    logic [SET_W-1:0]       set_q;
    logic [PSUM_LINE_W-1:0] psum_q;

    assign entry_enable = spill_push && (spill_tail == 1'(i));

    scw_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (entry_enable),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tag_q <= spill_tag;
      set_q <= spill_set;
      psum_q <= spill_psum;
    end

    assign spill_entry_tag[i] = tag_q;
    assign spill_entry_set[i] = set_q;
    assign spill_entry_psum[i] = psum_q;
  end

  // spill line is the contribution widened to the accumulator lanes
  assign spill_head_psum = spill_entry_psum[spill_head];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_widen
    logic [PSUM_W-1:0] partial_sum;

    assign partial_sum = spill_head_psum[lane*PSUM_W +: PSUM_W];
    assign spill_line[lane*ACC_W +: ACC_W] = {{(ACC_W-PSUM_W){partial_sum[PSUM_W-1]}}, partial_sum};
  end

  // westward chain register
  logic                  insert;
  logic                  chain_valid_d;
  logic                  chain_clk;
  logic                  chain_valid_q;
  logic                  chain_spill_q;
  logic                  chain_hit_q;
  logic [NUM_SLICES-1:0] chain_origin_q;
  logic [TAG_W-1:0]      chain_tag_q;
  logic [SET_W-1:0]      chain_set_q;
  logic [ACC_LINE_W-1:0] chain_line_q;

  assign insert = response_valid_q || spill_pop;

  // the drain order keeps the next slice's entries out of the slot that a local response takes
  assert property (@(posedge core_clk) disable iff (core_rst) !(response_valid_q && east_drain_valid));
  assign chain_valid_d = east_drain_valid || insert;

  // the entry's flags and origin are reset with its valid bit, so no chain control output is unknown after reset
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      chain_valid_q <= 1'b0;
      chain_spill_q <= 1'b0;
      chain_hit_q <= 1'b0;
      chain_origin_q <= '0;
    end else begin
      chain_valid_q <= chain_valid_d;
      if (insert) begin
        chain_spill_q <= !response_valid_q;
        chain_hit_q <= response_valid_q ? response_hit_q : 1'b1;
        chain_origin_q <= NUM_SLICES'(1);
      end else if (east_drain_valid) begin
        chain_spill_q <= east_drain_spill;
        chain_hit_q <= east_drain_hit;
        chain_origin_q <= {east_drain_origin[NUM_SLICES-2:0], 1'b0};
      end
    end
  end

  scw_clock_gate u_chain_gate (
    .clk        (core_clk),
    .enable     (chain_valid_d),
    .test_enable(scan_en),
    .gated_clk  (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    if (response_valid_q) begin
      chain_tag_q <= response_tag;
      chain_set_q <= response_set_q;
      chain_line_q <= response_line;
    end else if (spill_pop) begin
      chain_tag_q <= spill_entry_tag[spill_head];
      chain_set_q <= spill_entry_set[spill_head];
      chain_line_q <= spill_line;
    end else begin
      chain_tag_q <= east_drain_tag;
      chain_set_q <= east_drain_set;
      chain_line_q <= east_drain_line;
    end
  end

  assign west_drain_valid = chain_valid_q;
  assign west_drain_spill = chain_spill_q;
  assign west_drain_hit = chain_hit_q;
  assign west_drain_origin = chain_origin_q;
  assign west_drain_tag = chain_tag_q;
  assign west_drain_set = chain_set_q;
  assign west_drain_line = chain_line_q;

endmodule
