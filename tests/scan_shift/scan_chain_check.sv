// One chain: drives its scan input and checks its scan output.
// The pattern changes level about once in 16 bits, so the logic behind the chains stays mostly quiet.
// The chain's length is taken as the first cycle whose output is known, since every register
// starts unknown in four states; the output must then follow the input exactly from that cycle on.
module scan_chain_check #(
  parameter int SEED = 1,
  parameter int WINDOW = 1024
) (
  input  logic clk,
  input  int   limit,
  output logic scan_in,
  input  logic scan_out,
  output logic finished,
  output logic passed,
  output int   length
);

  localparam int HISTORY = 1 << 17;

  logic        pattern [HISTORY];
  logic [31:0] lfsr;
  int          cycle;
  int          checked;

  initial begin
    lfsr = 32'h1234_5678 ^ SEED;
    pattern[0] = 1'b0;
    scan_in = 1'b0;
    finished = 1'b0;
    passed = 1'b0;
    length = -1;
    cycle = 0;
    checked = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // sample and drive away from the rising edge
  always @(negedge clk) begin
    if (!finished) begin
      if (length < 0 && !$isunknown(scan_out)) begin
        length = cycle;
        if ((scan_out ^ pattern[0]) !== length[0]) begin
          $error("%m: the first bit comes out %s after %0d stages, against the parity of %0d inverting flops",
                 (scan_out ^ pattern[0]) ? "inverted" : "true", length, length);
          finished = 1'b1;
        end
      end

      if (length >= 0 && !finished) begin
        if (scan_out !== (pattern[cycle - length] ^ length[0])) begin
          $error("%m: bit %0d of the pattern comes out as %b after %0d stages, expected %b",
                 cycle - length, scan_out, length, pattern[cycle - length] ^ length[0]);
          finished = 1'b1;
        end else begin
          checked = checked + 1;
          if (checked == WINDOW) begin
            passed = 1'b1;
            finished = 1'b1;
          end
        end
      end

      if (!finished && cycle >= limit) begin
        $error("%m: no pattern at the scan output after %0d cycles (output %b)", cycle, scan_out);
        finished = 1'b1;
      end

      if (cycle + 1 >= HISTORY) begin
        $fatal(1, "%m: pattern history of %0d bits is too short", HISTORY);
      end

      // next input bit
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      pattern[cycle] = (lfsr[3:0] == 4'd0) ? !pattern[cycle - 1] : pattern[cycle - 1];
      scan_in = pattern[cycle];
    end
  end

endmodule
