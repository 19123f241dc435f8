module scw_cfg_crossing (
  input  logic        fabric_clk,
  input  logic        fabric_end_rst,
  input  logic        core_clk,
  input  logic        core_end_rst,

  input  logic        request_start,
  input  logic        request_write,
  input  logic [3:0]  request_index,
  input  logic [31:0] request_wdata,
  output logic        request_idle,
  output logic        request_done,
  output logic [31:0] response_rdata,
  output logic        core_available,

  output logic        access,
  output logic        access_write,
  output logic [3:0]  access_index,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  // fabric end, holding the request level and its data until the acknowledge is seen
  logic        request_q;
  logic        write_q;
  logic [3:0]  index_q;
  logic [31:0] wdata_q;
  logic        acknowledge_seen;

  always_ff @(posedge fabric_clk) begin
    if (fabric_end_rst)
      request_q <= 1'b0;
    else if (request_start)
      request_q <= 1'b1;
    else if (acknowledge_seen)
      request_q <= 1'b0;
  end

  always_ff @(posedge fabric_clk) begin
    if (request_start) begin
      write_q <= request_write;
      index_q <= request_index;
      wdata_q <= request_wdata;
    end
  end

  // core end, one access for each rising request, then the acknowledge follows the request down
  logic        request_seen;
  logic        acknowledge_q;
  logic [31:0] rdata_q;

  scw_sync u_request_sync (
    .clk(core_clk),
    .rst(core_end_rst),
    .d  (request_q),
    .q  (request_seen)
  );

  assign access = request_seen && !acknowledge_q;
  assign access_write = write_q;
  assign access_index = index_q;
  assign access_wdata = wdata_q;

  always_ff @(posedge core_clk) begin
    if (core_end_rst)
      acknowledge_q <= 1'b0;
    else
      acknowledge_q <= request_seen;
  end

  always_ff @(posedge core_clk) begin
    if (access)
      rdata_q <= access_rdata;
  end

  scw_sync u_acknowledge_sync (
    .clk(fabric_clk),
    .rst(fabric_end_rst),
    .d  (acknowledge_q),
    .q  (acknowledge_seen)
  );

  // the fabric end learns that the core end is out of reset through a level of its own
  logic core_ready_q;

  always_ff @(posedge core_clk) begin
    if (core_end_rst)
      core_ready_q <= 1'b0;
    else
      core_ready_q <= 1'b1;
  end

  scw_sync u_ready_sync (
    .clk(fabric_clk),
    .rst(fabric_end_rst),
    .d  (core_ready_q),
    .q  (core_available)
  );

  assign request_idle = !request_q && !acknowledge_seen;
  assign request_done = request_q && acknowledge_seen;
  assign response_rdata = rdata_q;

endmodule
