# =====================================================================
# detail_route.tcl
# Detailed routing
# =====================================================================

source flow/open.tcl

set_routing_layers -signal $routing_layers -clock $clock_routing_layers
global_route
route_in_detail $build/$stage.drc.rpt $route_time_limit

check_routes
save_stage
