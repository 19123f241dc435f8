module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [64];
  logic [255:0] last_read;
  logic         read_edge;

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  always_ff @(posedge clk) begin
    read_edge <= ce_in && !we_in;
    if (ce_in && !we_in) begin
      last_read <= memory[addr_in];
    end
  end

  // after a cycle without a read the output is deliberately wrong, so no design can rely on it holding
  assign rd_out = read_edge ? last_read : ~last_read;

endmodule
