# entry 2's match reads entry 0's valid bit (sign-off mutant at scw_window.sv:63, constant bit 1 of the read address)
s/assign match\[i\] = valid_q\[i\] &&/assign match[i] = valid_q[(i == 2) ? 0 : i] \&\&/
