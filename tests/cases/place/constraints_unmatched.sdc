# Lane constraints naming a port that the lane lacks
source constraints/zone_lane.sdc

set_false_path -hold -to [get_ports res_hit]
