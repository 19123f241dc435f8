# the tag read is enabled in every cycle (sign-off mutant at scw_tag_table.sv:82, stuck at 1)
s/assign tag_read_enable = drain_req_valid || stage_hold || stage_load;/assign tag_read_enable = 1'b1;/
