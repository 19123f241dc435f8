# one head copy of the W ring is reset to the second entry
s/^        w_head_q\[copy\] <= W_DEPTH'(1);$/        w_head_q[copy] <= W_DEPTH'(copy == 15 ? 2 : 1);/
