module scw_axi_writer
  import scw_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst,
  input  logic                  core_rst_n_sync,

  input  logic                  aw_push,
  input  logic [33:0]           aw_line,
  input  logic [1:0]            aw_len,
  input  logic                  aw_spill,
  output logic                  aw_room,
  input  logic                  w_push,
  input  logic [ACC_LINE_W-1:0] w_data,
  input  logic                  w_last,
  input  logic                  w_spill,
  output logic                  w_room,
  output logic                  writer_idle,

  output logic                  line_written,
  output logic                  spill_written,
  output logic                  axi_error,

  output logic                  axi_awvalid,
  input  logic                  axi_awready,
  output logic [39:0]           axi_awaddr,
  output logic [7:0]            axi_awlen,
  output logic                  axi_awuser,
  output logic                  axi_wvalid,
  input  logic                  axi_wready,
  output logic [ACC_LINE_W-1:0] axi_wdata,
  output logic                  axi_wlast,
  input  logic                  axi_bvalid,
  output logic                  axi_bready,
  // bresp[1] is set for SLVERR and DECERR alike, and EXOKAY is never asked for
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]            axi_bresp
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int AW_W = 34 + 2 + 1;
  localparam int W_W = ACC_LINE_W + 1 + 1;
  localparam int OUTSTANDING_W = 8;

  // address channel
  logic            aw_in_ready;
  logic            aw_out_valid;
  logic [AW_W-1:0] aw_out_data;
  logic            aw_occupied;

  scw_skid #(.WIDTH(AW_W)) u_aw_queue (
    .core_clk (core_clk),
    .core_rst (core_rst),
    .in_enable(1'b1),
    .in_valid (aw_push),
    .in_ready (aw_in_ready),
    .in_data  ({aw_line, aw_len, aw_spill}),
    .out_valid(aw_out_valid),
    .out_ready(axi_awready),
    .out_data (aw_out_data),
    .occupied (aw_occupied)
  );

  assign axi_awvalid = aw_out_valid && core_rst_n_sync;
  assign axi_awaddr = {aw_out_data[AW_W-1 -: 34], 6'b0};
  // length and user are forced low without a valid address, so they are never unknown
  assign axi_awlen = {6'b0, aw_out_data[2:1] & {2{aw_out_valid}}};
  assign axi_awuser = aw_out_data[0] && aw_out_valid;

  // data channel, three entries with the head at the pins. many slaves take W only after its AW, so a beat
  // pushed with its address waits a cycle, and the third entry keeps cut-through lines at one a cycle
  localparam int W_DEPTH = 3;

  logic [W_W-1:0] w_entry [W_DEPTH];
  logic [1:0]     w_count;
  logic           w_pop;
  logic [1:0]     w_slot;
  logic           w_out_valid;
  logic [W_W-1:0] w_out_data;

  assign w_out_valid = w_count != 2'd0;
  assign w_pop = w_out_valid && axi_wready;
  assign w_slot = w_count - 2'(w_pop);
  assign w_room = w_count != 2'(W_DEPTH);

  always_ff @(posedge core_clk) begin
    if (core_rst)
      w_count <= '0;
    else
      w_count <= w_count + 2'(w_push) - 2'(w_pop);
  end

  for (genvar i = 0; i < W_DEPTH; i++) begin : g_w_entry
    logic load;
    logic [W_W-1:0] next;

    if (i == W_DEPTH - 1) begin : g_last
      assign next = {w_data, w_last, w_spill};
    end else begin : g_inner
      assign next = (w_push && w_slot == 2'(i)) ? {w_data, w_last, w_spill} : w_entry[i+1];
    end

    assign load = (w_push && w_slot == 2'(i)) || w_pop;

    always_ff @(posedge core_clk) begin
      if (load)
        w_entry[i] <= next;
    end
  end

  assign w_out_data = w_entry[0];
  assign axi_wvalid = w_out_valid && core_rst_n_sync;
  assign axi_wdata = w_out_data[W_W-1 -: ACC_LINE_W];
  assign axi_wlast = w_out_data[1] && w_out_valid;

  // beats written, counted a cycle after the handshake
  logic beat_q;
  logic beat_spill_q;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      beat_q <= 1'b0;
    else
      beat_q <= axi_wvalid && axi_wready;
  end

  always_ff @(posedge core_clk) begin
    beat_spill_q <= w_out_data[0];
  end

  assign line_written = beat_q && !beat_spill_q;
  assign spill_written = beat_q && beat_spill_q;

  // write responses
  logic bready_q;
  logic response_q;
  logic response_error_q;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      bready_q <= 1'b0;
      response_q <= 1'b0;
      response_error_q <= 1'b0;
    end else begin
      bready_q <= 1'b1;
      response_q <= axi_bvalid && axi_bready;
      response_error_q <= axi_bvalid && axi_bready && axi_bresp[1];
    end
  end

  assign axi_bready = bready_q && core_rst_n_sync;
  assign axi_error = response_error_q;

  // bursts owed a response from their push on, capped so the count never wraps
  logic [OUTSTANDING_W-1:0] outstanding;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      outstanding <= '0;
    else if (aw_push && !response_q)
      outstanding <= outstanding + 1'b1;
    else if (response_q && !aw_push)
      outstanding <= outstanding - 1'b1;
  end

  assign aw_room = aw_in_ready && (outstanding != '1);
  assign writer_idle = !aw_occupied && !w_out_valid && (outstanding == '0);

endmodule
