module scw_seq_port (
  input  logic core_clk,
  input  logic core_rst,
  input  logic core_rst_n_sync,
  input  logic seq_done_valid,
  output logic seq_done_ready,
  output logic seq_flush_done,
  output logic seq_idle,
  input  logic contrib_accept,
  input  logic flush_complete,
  input  logic slice_busy,
  input  logic top_busy,
  output logic flush_start,
  output logic flush_active,
  output logic flush_active_next,
  output logic tile_active
);

  logic done_ready_q;
  logic flush_start_q;
  logic flush_done_q;
  logic flush_active_q;
  logic tile_active_q;
  logic idle_q;
  logic done_accept;

  // the handshake outputs fall with the asynchronous reset, without a clock edge
  assign seq_done_ready = done_ready_q && core_rst_n_sync;
  assign seq_flush_done = flush_done_q && core_rst_n_sync;
  assign seq_idle = idle_q && core_rst_n_sync;

  assign done_accept = seq_done_valid && seq_done_ready;

  // tile-done handshake and flush
  assign flush_active_next = done_accept || (flush_active_q && !flush_complete);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      done_ready_q <= 1'b0;
      flush_start_q <= 1'b0;
      flush_done_q <= 1'b0;
      flush_active_q <= 1'b0;
    end else begin
      done_ready_q <= !flush_active_next;
      flush_start_q <= done_accept;
      flush_done_q <= flush_active_q && flush_complete;
      flush_active_q <= flush_active_next;
    end
  end

  // a tile begins with its first contribution, or with the tile-done handshake of an empty tile
  always_ff @(posedge core_clk) begin
    if (core_rst)
      tile_active_q <= 1'b0;
    else if (flush_active_q && flush_complete)
      tile_active_q <= 1'b0;
    else if (contrib_accept || done_accept)
      tile_active_q <= 1'b1;
  end

  // idle
  always_ff @(posedge core_clk) begin
    if (core_rst)
      idle_q <= 1'b0;
    else
      idle_q <= !(slice_busy || top_busy);
  end

  assign flush_start = flush_start_q;
  assign flush_active = flush_active_q;
  assign tile_active = tile_active_q;

endmodule
