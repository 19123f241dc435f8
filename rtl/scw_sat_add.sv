module scw_sat_add
  import scw_pkg::*;
(
  input  logic [ACC_W-1:0]  old_value,
  input  logic [PSUM_W-1:0] partial_sum,
  output logic [ACC_W-1:0]  new_value
);

  localparam int HIGH_W = ACC_W - PSUM_W;

  logic [PSUM_W:0]   low_sum;
  logic              carry;
  logic              sign;
  logic [HIGH_W-1:0] high_old;
  logic [HIGH_W-1:0] high_up;
  logic [HIGH_W-1:0] high_down;
  logic [HIGH_W-1:0] high_sum;
  logic              overflow;
  logic [ACC_W-1:0]  limit;

  // low lanes of the sum, with their carry
  assign low_sum = {1'b0, old_value[PSUM_W-1:0]} + {1'b0, partial_sum};
  assign carry = low_sum[PSUM_W];
  assign sign = partial_sum[PSUM_W-1];

  // the addend's upper bits are all sign bits, so the upper sum is the old value, one up or one down, chosen by the carry
  assign high_old = old_value[ACC_W-1:PSUM_W];
  assign high_up = high_old + 1'b1;
  assign high_down = high_old - 1'b1;

  always_comb begin
    if (carry == sign)
      high_sum = high_old;
    else if (carry)
      high_sum = high_up;
    else
      high_sum = high_down;
  end

  // overflow only where the upper bits step across the sign boundary
  assign overflow = (carry && !sign && high_old == {1'b0, {(HIGH_W-1){1'b1}}}) || (!carry && sign && high_old == {1'b1, {(HIGH_W-1){1'b0}}});
  assign limit = {old_value[ACC_W-1], {(ACC_W-1){~old_value[ACC_W-1]}}};
  assign new_value = overflow ? limit : {high_sum, low_sum[PSUM_W-1:0]};

endmodule
