source $::env(FLOW_ROOT)/flow/scripts/common.tcl
open_stage groute
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer

# FILL
# Every row is filled before routing: decap cells added after it can break
# spacing to the wires.
filler_placement $fill_cells
check_placement

# DETAILED ROUTE
# FLOW_ROUTE_END_ITER ends the router's search after that many iterations
# and keeps what it has; the ECO stage then reads the markers that remain.
set route_args {}
if {[info exists ::env(FLOW_ROUTE_END_ITER)]} {
  lappend route_args -droute_end_iter $::env(FLOW_ROUTE_END_ITER)
}
detailed_route -output_drc $build/reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1 {*}$route_args

save_stage route
