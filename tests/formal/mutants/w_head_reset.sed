# one head copy of the W ring is left out of the reset (grade's sign-off mutant at scw_axi_writer.sv:91, copy 15)
s/^        w_head_q\[copy\] <= W_DEPTH'(1);$/        if (copy != 15) w_head_q[copy] <= W_DEPTH'(1);/
