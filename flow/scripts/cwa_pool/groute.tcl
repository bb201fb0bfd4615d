source $::env(FLOW_ROOT)/flow/scripts/common.tcl
source $root/flow/scripts/corners.tcl
# Setup is judged and repaired at SS alone; hold follows at FF alone in
# repair_corner.tcl, which routes the nets globally again.
# The stage runs in two sessions. The first (FLOW_GROUTE_STEP = balance)
# routes the tree's database globally, balances the spine's tree on that
# estimate and saves groute_balanced; the second routes that again and
# repairs. In one session, the repair after the balance's new cells stopped
# with EST-0104 (inconsistent parasitics state, twelfth run), while the same
# repair on a database read afresh ran.
set groute_step [expr {[info exists ::env(FLOW_GROUTE_STEP)] ? $::env(FLOW_GROUTE_STEP) : "repair"}]
open_stage_corners [expr {$groute_step eq "balance" ? "cts" : "groute_balanced"}] {slow}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $root/flow/scripts/cwa_pool/clock_report.tcl
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer

# CLOCK RULES OFF
# On overflow the router drops the tree's double-spacing rule one net at a
# time and routes again in full. The rule is taken off every clock net
# before the first pass instead, as in the slice.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# GLOBAL ROUTE
# Congestion is allowed here, so that the overflow is reported and judged
# before detailed routing.
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations $congestion_iterations_route \
  -congestion_report_file $build/reports/groute_congestion.rpt -verbose
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# SPINE TREE
if {$groute_step eq "balance"} {
  report_pool_clocks $build/reports/groute_clock_before.txt
  source $root/flow/scripts/cwa_pool/clock_balance.tcl
  if {[balance_spine_tree $build/reports/groute_clock_balance.txt groute -global_routing] > 0} {
    detailed_placement -max_displacement $repair_max_displacement
  }
  save_stage groute_balanced
  exit
}
report_pool_clocks $build/reports/groute_clock_balanced.txt

# REPAIR
# As in the slice: outside incremental mode, then the route again in full.
# The SDC is read again on the routed estimate, so that the port budgets
# count from the register nearest the mean as the wires now put it
# (repair_corner.tcl).
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_corner_slacks $build/reports/groute_slack_before.txt
if {[sta::worst_slack -max] < 0} {
  repair_electrical
  repair_timing -setup -setup_margin $groute_setup_margin {*}$setup_repair_options -max_utilization $repair_max_utilization
  repair_electrical
  detailed_placement -max_displacement $repair_max_displacement
  global_route -allow_congestion -congestion_iterations $congestion_iterations_route \
    -congestion_report_file $build/reports/groute_congestion_repair.rpt -verbose
  estimate_parasitics -global_routing
}

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this is expected to find
# nothing.
check_antennas -report_file $build/reports/groute_antennas.txt

save_stage groute_setup

# REPORT
report_corner_slacks $build/reports/groute_slack.txt
report_pool_clocks $build/reports/groute_clock_tree.txt
