# Zone lane global route trial
source flow/common.tcl
source flow/zone_lane/setup.tcl
flow_open place
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

global_route -congestion_report_file $level_dir/reports/groute.congestion.rpt -verbose
flow_progress "global route"

estimate_parasitics -global_routing
flow_report_timing groute

# Fill the rows, so that the rule deck sees wells and rails as they will be
filler_placement $fill_cells
flow_save groute 1
