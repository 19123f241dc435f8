module scw_core_regs
  import scw_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_rst,

  input  logic             access,
  input  logic             access_write,
  input  logic [3:0]       access_index,
  input  logic [31:0]      access_wdata,
  output logic [31:0]      access_rdata,

  input  logic             tile_active,
  input  logic             flush_active,
  input  logic             axi_error,
  input  logic [1:0]       contrib_accepted,
  input  logic             line_written,
  input  logic             spill_written,

  output logic [33:0]      tile_base,
  output logic [KEY_W-1:0] tile_origin,
  output logic [25:0]      tile_y_stride,
  output logic [25:0]      tile_z_stride
);

  localparam logic [3:0] STATUS = 4'd1;
  localparam logic [3:0] TILE_BASE_LO = 4'd2;
  localparam logic [3:0] TILE_BASE_HI = 4'd3;
  localparam logic [3:0] TILE_ORIGIN = 4'd4;
  localparam logic [3:0] Y_STRIDE = 4'd5;
  localparam logic [3:0] Z_STRIDE = 4'd6;
  localparam logic [3:0] CONTRIB_COUNT = 4'd8;
  localparam logic [3:0] SPILL_COUNT = 4'd9;
  localparam logic [3:0] LINE_COUNT = 4'd10;

  logic        write;

  assign write = access && access_write;

  // pending tile registers
  logic [25:0]      pending_base_low;
  logic [7:0]       pending_base_high;
  logic [KEY_W-1:0] pending_origin;
  logic [25:0]      pending_y_stride;
  logic [25:0]      pending_z_stride;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      pending_base_low <= '0;
      pending_base_high <= '0;
      pending_origin <= '0;
      pending_y_stride <= '0;
      pending_z_stride <= '0;
    end else if (write) begin
      if (access_index == TILE_BASE_LO)
        pending_base_low <= access_wdata[31:6];
      if (access_index == TILE_BASE_HI)
        pending_base_high <= access_wdata[7:0];
      if (access_index == TILE_ORIGIN)
        pending_origin <= access_wdata;
      if (access_index == Y_STRIDE)
        pending_y_stride <= access_wdata[31:6];
      if (access_index == Z_STRIDE)
        pending_z_stride <= access_wdata[31:6];
    end
  end

  // active tile registers follow the pending ones until a tile begins, then hold until its flush is done
  logic [33:0]      active_base;
  logic [KEY_W-1:0] active_origin;
  logic [25:0]      active_y_stride;
  logic [25:0]      active_z_stride;

  always_ff @(posedge core_clk) begin
    if (!tile_active) begin
      active_base <= {pending_base_high, pending_base_low};
      active_origin <= pending_origin;
      active_y_stride <= pending_y_stride;
      active_z_stride <= pending_z_stride;
    end
  end

  assign tile_base = active_base;
  assign tile_origin = active_origin;
  assign tile_y_stride = active_y_stride;
  assign tile_z_stride = active_z_stride;

  // status, where a new error wins over a clear in the same cycle
  logic error_q;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      error_q <= 1'b0;
    else if (axi_error)
      error_q <= 1'b1;
    else if (write && access_index == STATUS && access_wdata[0])
      error_q <= 1'b0;
  end

  // counters
  logic [1:0]  accepted_q;
  logic [31:0] contrib_count;
  logic [31:0] spill_count;
  logic [31:0] line_count;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      accepted_q <= '0;
      contrib_count <= '0;
      spill_count <= '0;
      line_count <= '0;
    end else begin
      accepted_q <= contrib_accepted;
      contrib_count <= contrib_count + 32'(accepted_q[0]) + 32'(accepted_q[1]);
      spill_count <= spill_count + 32'(spill_written);
      line_count <= line_count + 32'(line_written);
    end
  end

  // read data
  always_comb begin
    case (access_index)
      STATUS: access_rdata = {29'b0, flush_active, tile_active, error_q};
      TILE_BASE_LO: access_rdata = {pending_base_low, 6'b0};
      TILE_BASE_HI: access_rdata = {24'b0, pending_base_high};
      TILE_ORIGIN: access_rdata = pending_origin;
      Y_STRIDE: access_rdata = {pending_y_stride, 6'b0};
      Z_STRIDE: access_rdata = {pending_z_stride, 6'b0};
      CONTRIB_COUNT: access_rdata = contrib_count;
      SPILL_COUNT: access_rdata = spill_count;
      LINE_COUNT: access_rdata = line_count;
      default: access_rdata = '0;
    endcase
  end

endmodule
