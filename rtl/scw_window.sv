module scw_window
  import scw_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst,
  input  logic                  scan_en,
  input  logic                  push,
  input  logic [SET_W:0]        push_slot,
  input  logic [ACC_LINE_W-1:0] push_line,
  input  logic [SET_W:0]        query_slot,
  output logic [FWD_DEPTH-1:0]  held_select,
  output logic                  held_any,
  output logic                  lost_update,
  output logic                  full,
  output logic                  write_valid,
  output logic [SET_W:0]        write_slot,
  output logic [ACC_LINE_W-1:0] write_line,
  input  logic                  write_grant,
  input  logic [FWD_DEPTH-1:0]  forward_select [LANES],
  output logic [ACC_LINE_W-1:0] forward_line,
  output logic                  unwritten_any
);

  localparam int INDEX_W = $clog2(FWD_DEPTH);
  localparam int COUNT_W = $clog2(FWD_DEPTH + 2);

  // entries stay in place and a push overwrites the oldest, so only one entry is clocked per update
  logic                  valid_q [FWD_DEPTH];
  logic [SET_W:0]        slot_q [FWD_DEPTH];
  logic [ACC_LINE_W-1:0] line_q [FWD_DEPTH];
  logic [INDEX_W-1:0]    newest_q;
  logic [INDEX_W-1:0]    oldest;
  logic [INDEX_W-1:0]    next_newest;

  assign oldest = (newest_q == INDEX_W'(FWD_DEPTH - 1)) ? '0 : newest_q + 1'b1;
  assign next_newest = push ? oldest : newest_q;

  // unwritten entries are the newest ones, because write-backs go in age order
  logic [COUNT_W-1:0] unwritten_q;
  logic [INDEX_W-1:0] write_index;
  logic               write_fire;

  assign unwritten_any = unwritten_q != '0;
  assign write_valid = unwritten_any;
  assign write_index = INDEX_W'((int'(newest_q) + FWD_DEPTH + 1 - int'(unwritten_q)) % FWD_DEPTH);
  assign write_slot = slot_q[write_index];
  assign write_line = line_q[write_index];
  assign write_fire = write_valid && write_grant;

  // a push drops the oldest entry, which is written this cycle only if no read takes its bank, so the read stage stalls
  assign full = push && unwritten_q == COUNT_W'(FWD_DEPTH);

  assert property (@(posedge core_clk) disable iff (core_rst) !(full && !write_fire));

  // where the query slot's updates stand next cycle, after this cycle's push
  logic [FWD_DEPTH-1:0] match;
  logic [FWD_DEPTH-1:0] next_match;
  logic                 incoming;

  assign incoming = push && push_slot == query_slot;

  for (genvar i = 0; i < FWD_DEPTH; i++) begin : g_match
    assign match[i] = valid_q[i] && slot_q[i] == query_slot;
    assign next_match[i] = (push && oldest == INDEX_W'(i)) ? incoming : match[i];
  end

  assign held_any = |next_match;

  // newest held match, searched from next cycle's newest entry backwards
  always_comb begin
    held_select = '0;
    for (int age = FWD_DEPTH - 1; age >= 0; age--) begin
      if (next_match[(int'(next_newest) + FWD_DEPTH - age) % FWD_DEPTH])
        held_select = FWD_DEPTH'(1) << ((int'(next_newest) + FWD_DEPTH - age) % FWD_DEPTH);
    end
  end

  // the newest update of the slot is dropped this cycle without having been written
  assign lost_update = push && match[oldest] && !held_any && unwritten_q == COUNT_W'(FWD_DEPTH);

  // forwarded old value for the add stage, one select copy a lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_forward
    always_comb begin
      forward_line[lane*ACC_W +: ACC_W] = '0;
      for (int i = 0; i < FWD_DEPTH; i++) begin
        if (forward_select[lane][i])
          forward_line[lane*ACC_W +: ACC_W] = forward_line[lane*ACC_W +: ACC_W] | line_q[i][lane*ACC_W +: ACC_W];
      end
    end
  end

  // age and write-back state
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      newest_q <= INDEX_W'(FWD_DEPTH - 1);
      unwritten_q <= '0;
      for (int i = 0; i < FWD_DEPTH; i++)
        valid_q[i] <= 1'b0;
    end else begin
      newest_q <= next_newest;
      if (push && !write_fire)
        unwritten_q <= unwritten_q + 1'b1;
      else if (write_fire && !push)
        unwritten_q <= unwritten_q - 1'b1;
      if (push)
        valid_q[oldest] <= 1'b1;
    end
  end

  // entry data
  for (genvar i = 0; i < FWD_DEPTH; i++) begin : g_entry
    logic                  entry_enable;
    logic                  entry_clk;
    logic [SET_W:0]        entry_slot_q;
    logic [ACC_LINE_W-1:0] entry_line_q;

    assign entry_enable = push && oldest == INDEX_W'(i);

    scw_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (entry_enable),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_slot_q <= push_slot;
      entry_line_q <= push_line;
    end

    assign slot_q[i] = entry_slot_q;
    assign line_q[i] = entry_line_q;
  end

endmodule
