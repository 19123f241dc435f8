`ifndef SCW_FWD_DEPTH
`define SCW_FWD_DEPTH 6
`endif

package scw_pkg;

  // constants and functions serve both levels, so each level leaves some unused
  /* verilator lint_off UNUSEDPARAM */
  /* verilator lint_off UNUSEDSIGNAL */

  // sizing
  localparam int FWD_DEPTH = `SCW_FWD_DEPTH;
  localparam int IN_DEPTH = 8;
  localparam int SPILL_HOLD_FREE = 16;

  // geometry
  localparam int NUM_SLICES = 4;
  localparam int SETS = 64;
  localparam int WAYS = 2;
  localparam int LANES = 16;
  localparam int PSUM_W = 24;
  localparam int ACC_W = 32;
  localparam int KEY_W = 32;
  localparam int TAG_W = 24;
  localparam int SET_W = 6;
  localparam int PSUM_LINE_W = LANES * PSUM_W;
  localparam int ACC_LINE_W = LANES * ACC_W;
  localparam int SCAN_CHAINS = 4;

  // key fields
  localparam logic [KEY_W-1:0] PADDING_KEY = 32'hFFFF_FFFF;

  // h = k ^ (k >> 10) ^ (k >> 20); each bit of h adds only higher key bits, so it is invertible
  function automatic logic [KEY_W-1:0] hash_key(input logic [KEY_W-1:0] key);
    hash_key = key ^ (key >> 10) ^ (key >> 20);
  endfunction

  // over GF(2) the inverse of (1 + S + S^2) is (1 + S + S^3), with S the shift by 10 and S^4 = 0
  function automatic logic [KEY_W-1:0] unhash_key(input logic [KEY_W-1:0] hashed);
    unhash_key = hashed ^ (hashed >> 10) ^ (hashed >> 30);
  endfunction

  function automatic logic [1:0] hash_slice(input logic [KEY_W-1:0] hashed);
    hash_slice = hashed[1:0];
  endfunction

  function automatic logic [SET_W-1:0] hash_set(input logic [KEY_W-1:0] hashed);
    hash_set = hashed[7:2];
  endfunction

  function automatic logic [TAG_W-1:0] hash_tag(input logic [KEY_W-1:0] hashed);
    hash_tag = hashed[31:8];
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_on UNUSEDPARAM */

endpackage
