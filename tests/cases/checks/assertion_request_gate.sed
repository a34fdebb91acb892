s/lane_req_valid <= lane_valid & {4{run}};/lane_req_valid <= lane_valid;/
