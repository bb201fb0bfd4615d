source $::env(FLOW_ROOT)/flow/scripts/common.tcl
source $root/flow/scripts/corners.tcl
# The tree stage's leaf balance runs before the trunks and the SRAM clocks go
# on, which moved the spine's mean from 397.8 to 462.8 ps at SS and not
# evenly (eleventh run): its setup repair then met 1,927 endpoints, led by
# paths from the channel enables, about 520 ps, into the dispatch flags'
# counters, about 435 ps. The balance runs again here on the whole tree.
open_stage_corners cts_tree {slow}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
source $root/flow/scripts/cwa_pool/clock_report.tcl
source $root/flow/scripts/cwa_pool/clock_balance.tcl

balance_spine_tree $build/reports/cts_clock_balance.txt cts
detailed_placement
estimate_parasitics -placement
report_pool_clocks $build/reports/cts_balanced_clock_tree.txt

save_stage cts_balanced
