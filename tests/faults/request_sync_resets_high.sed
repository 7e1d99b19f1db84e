# Reset the core's configuration request synchronizer to 1
s/^    cda_sync u_cfg_req_sync (/    cda_sync #(.RESET_VALUE (1'b1)) u_cfg_req_sync (/
