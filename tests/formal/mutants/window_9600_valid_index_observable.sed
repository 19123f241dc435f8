# entry 0's match reads entry 2's valid bit, which hides the first update after a reset
s/assign match\[i\] = valid_q\[i\] &&/assign match[i] = valid_q[(i == 0) ? 2 : i] \&\&/
