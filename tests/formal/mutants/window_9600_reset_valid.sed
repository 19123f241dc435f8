# the reset also sets the valid bit of the oldest entry (grade's sign-off mutant at scw_window.sv:124, write enable in reset)
/^        valid_q\[i\] <= 1'b0;$/a\
      valid_q[oldest] <= 1'b1;
