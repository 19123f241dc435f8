module axi_writer_equivalence
  import scw_pkg::*;
(
  input  logic                  reset_request,
  input  logic                  aw_request,
  input  logic [33:0]           aw_line,
  input  logic [1:0]            aw_len,
  input  logic                  aw_spill,
  input  logic                  w_request,
  input  logic [ACC_LINE_W-1:0] w_data,
  input  logic                  w_last,
  input  logic                  w_spill,
  input  logic                  axi_awready,
  input  logic                  axi_wready,
  input  logic                  axi_bvalid,
  input  logic [1:0]            axi_bresp,
  output logic                  mismatch
);

  logic core_clk;

  step_clock u_clock (
    .clock(core_clk)
  );

  // a reset is held for at least two cycles, as the core's reset synchronizer gives it
  logic reset_request_q;
  logic core_rst;

  always_ff @(posedge core_clk) begin
    reset_request_q <= reset_request;
  end

  assign core_rst = reset_request || reset_request_q;

  typedef struct packed {
    logic                  aw_room;
    logic                  w_room;
    logic                  writer_idle;
    logic                  line_written;
    logic                  spill_written;
    logic                  axi_error;
    logic                  axi_awvalid;
    logic [39:0]           axi_awaddr;
    logic [7:0]            axi_awlen;
    logic                  axi_awuser;
    logic                  axi_wvalid;
    logic [ACC_LINE_W-1:0] axi_wdata;
    logic                  axi_wlast;
    logic                  axi_bready;
  } writer_outputs_t;

  writer_outputs_t original;
  writer_outputs_t mutant;

  // the flush pushes only into room that the writer shows
  logic aw_push;
  logic w_push;

  assign aw_push = aw_request && original.aw_room;
  assign w_push = w_request && original.w_room;

  `define WRITER_PORTS(COPY) \
    .core_clk       (core_clk), \
    .core_rst       (core_rst), \
    .core_rst_n_sync(!core_rst), \
    .aw_push        (aw_push), \
    .aw_line        (aw_line), \
    .aw_len         (aw_len), \
    .aw_spill       (aw_spill), \
    .aw_room        (COPY.aw_room), \
    .w_push         (w_push), \
    .w_data         (w_data), \
    .w_last         (w_last), \
    .w_spill        (w_spill), \
    .w_room         (COPY.w_room), \
    .writer_idle    (COPY.writer_idle), \
    .line_written   (COPY.line_written), \
    .spill_written  (COPY.spill_written), \
    .axi_error      (COPY.axi_error), \
    .axi_awvalid    (COPY.axi_awvalid), \
    .axi_awready    (axi_awready), \
    .axi_awaddr     (COPY.axi_awaddr), \
    .axi_awlen      (COPY.axi_awlen), \
    .axi_awuser     (COPY.axi_awuser), \
    .axi_wvalid     (COPY.axi_wvalid), \
    .axi_wready     (axi_wready), \
    .axi_wdata      (COPY.axi_wdata), \
    .axi_wlast      (COPY.axi_wlast), \
    .axi_bvalid     (axi_bvalid), \
    .axi_bready     (COPY.axi_bready), \
    .axi_bresp      (axi_bresp)

  scw_axi_writer u_original (`WRITER_PORTS(original));
  scw_axi_writer_mutant u_mutant (`WRITER_PORTS(mutant));

  `undef WRITER_PORTS

  // outputs count from the first reset on
  logic reset_done_q;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      reset_done_q <= 1'b1;
  end

  // the write data counts only with its valid, as an AXI slave reads it
  writer_outputs_t original_seen;
  writer_outputs_t mutant_seen;

  always_comb begin
    original_seen = original;
    mutant_seen = mutant;
    if (!original.axi_wvalid) begin
      original_seen.axi_wdata = '0;
      mutant_seen.axi_wdata = '0;
    end
  end

  assign mismatch = reset_done_q && original_seen != mutant_seen;

endmodule
