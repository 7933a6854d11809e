# =====================================================================
# detail_route_top.tcl
# Top detailed routing
# =====================================================================

source flow/open_top.tcl

set_routing_layers -signal $routing_layers -clock $clock_routing_layers
global_route
detailed_route -output_drc $build/$stage.drc.rpt -droute_time_limit $route_time_limit

check_wiring
save_stage
