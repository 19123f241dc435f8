# a held contribution does not read its set again
s/assign tag_read_enable = drain_req_valid || stage_hold || stage_load;/assign tag_read_enable = drain_req_valid || stage_load;/
