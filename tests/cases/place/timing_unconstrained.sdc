# Lane constraints without the zone read-back delays
source constraints/zone_lane.sdc

unset_output_delay -clock clk_smp [get_ports {zone_rvalid zone_rdata[*]}]
