module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];
  logic [63:0] last_read;
  logic        read_edge;

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // a write to the row being read at the same edge returns the old word
  always_ff @(posedge rclk) begin
    read_edge <= ren_in;
    if (ren_in) begin
      last_read <= memory[raddr_in];
    end
  end

  // after a cycle without a read the output is deliberately wrong, so no design can rely on it holding
  assign rdata_out = read_edge ? last_read : ~last_read;

endmodule
