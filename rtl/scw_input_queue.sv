module scw_input_queue
  import scw_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst,
  input  logic                   scan_en,
  input  logic                   in_valid,
  input  logic [KEY_W-1:0]       in_key,
  input  logic [PSUM_LINE_W-1:0] in_psum,
  input  logic                   take,
  output logic                   out_valid,
  output logic [KEY_W-1:0]       out_key,
  output logic [PSUM_LINE_W-1:0] out_psum,
  output logic                   credit,
  output logic                   occupied
);

  localparam int PTR_W = $clog2(IN_DEPTH);

  logic [KEY_W-1:0]       entry_key [IN_DEPTH];
  logic [PSUM_LINE_W-1:0] entry_psum [IN_DEPTH];
  logic [PTR_W-1:0]       head;
  logic [PTR_W-1:0]       tail;
  logic [PTR_W:0]         count;
  logic                   empty;
  logic                   push;
  logic                   pop;

  // bypass when empty
  assign empty = count == '0;
  assign out_valid = in_valid || !empty;
  assign out_key = empty ? in_key : entry_key[head];
  assign out_psum = empty ? in_psum : entry_psum[head];

  assign pop = !empty && take;
  assign push = in_valid && !(empty && take);
  assign credit = out_valid && take;
  assign occupied = !empty;

  // the router's credits keep the queue from overflowing
  assert property (@(posedge core_clk) disable iff (core_rst) !(push && !pop && count == (PTR_W+1)'(IN_DEPTH)));

  // pointers
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (pop)
        head <= (head == PTR_W'(IN_DEPTH - 1)) ? '0 : head + 1'b1;
      if (push)
        tail <= (tail == PTR_W'(IN_DEPTH - 1)) ? '0 : tail + 1'b1;
      if (push && !pop)
        count <= count + 1'b1;
      else if (pop && !push)
        count <= count - 1'b1;
    end
  end

  // entries
  for (genvar i = 0; i < IN_DEPTH; i++) begin : g_entry
    logic                   entry_enable;
    logic                   entry_clk;
    logic [KEY_W-1:0]       key_q;
    logic [PSUM_LINE_W-1:0] psum_q;

    assign entry_enable = push && (tail == PTR_W'(i));

    scw_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (entry_enable),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      key_q <= in_key;
      psum_q <= in_psum;
    end

    assign entry_key[i] = key_q;
    assign entry_psum[i] = psum_q;
  end

endmodule
