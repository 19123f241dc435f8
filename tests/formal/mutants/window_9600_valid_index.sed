# entry 2's match reads entry 0's valid bit (grade's sign-off mutant at scw_window.sv:79, constant bit 1 of the read address)
s/assign match\[i\] = valid_q\[i\] &&/assign match[i] = valid_q[(i == 2) ? 0 : i] \&\&/
