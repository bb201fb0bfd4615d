# HOLD BUFFERS THAT COST SETUP AT SS
# Hold is repaired at FF in a session with FF alone (repair_corner.tcl), so
# the repair cannot see setup at SS. Where the paths that miss hold at FF
# share their first net with long paths, it puts the delay cell on that net
# and the long paths pay for it at SS. In the twelfth pool run the AXI
# registers' outputs into the core took such cells (ch_enable[*], 1,627 of
# the setup misses at SS, -107.5 ps, against -43.7 ps before the hold
# repair): the AXI clock passes the divider's flop, inverter and test mux,
# which slow down about twice as much as the buffer line of the core clock
# from FF to SS, so the AXI registers stand some 90 ps before the core
# registers at FF and some 65 ps after them at SS.
# This session, with SS alone loaded, removes every hold cell (hold*) that
# lies on a path missing setup at SS, repairs setup again and routes the
# nets globally again. The hold misses it gives back are left to the hold
# ECO on the routed database (eco_hold.tcl), which puts its delay cells at
# the missing pin, where setup at SS has room for them.
# The stage runs in two sessions. The first (FLOW_HOLD_SETUP_STEP = find)
# times the global route and writes the list of cells; the second removes
# them as the database is read, before the global router holds any net,
# and repairs. remove_buffers on a database whose global route was loaded
# stopped with signal 11 in the global router's removeNet (twelfth run).
#   FLOW_REPAIR_FROM   the stage read (with its global route)
#   FLOW_REPAIR_TO     the stage written
source $::env(FLOW_ROOT)/flow/scripts/common.tcl
source $root/flow/scripts/corners.tcl
set from $::env(FLOW_REPAIR_FROM)
set to $::env(FLOW_REPAIR_TO)
set step [expr {[info exists ::env(FLOW_HOLD_SETUP_STEP)] ? $::env(FLOW_HOLD_SETUP_STEP) : "repair"}]
if {$step ni {find repair}} {
  error "hold_setup: FLOW_HOLD_SETUP_STEP is $step, not find or repair"
}
set list_file $build/reports/${to}_removed.txt
open_stage_corners $from slow
set ::clock_tree_built 1
set block [ord::get_db_block]
set ::block $block

if {$step eq "repair"} {
  # The list's first line counts the misses, each further line names a cell.
  if {![file exists $list_file]} {
    error "hold_setup: no list $list_file; the find session runs first"
  }
  set file [open $list_file]
  set removed [lrange [split [string trim [read $file]] "\n"] 1 end]
  close $file
  puts "hold cells to remove: [llength $removed]"
  # remove_buffers takes names as its arguments and, given none, removes
  # every buffer of the design; the count is checked after it.
  if {[llength $removed]} {
    set before [llength [$block getInsts]]
    remove_buffers {*}$removed
    set gone [expr {$before - [llength [$block getInsts]]}]
    if {$gone != [llength $removed]} {
      error "hold_setup: remove_buffers took $gone cells, not the [llength $removed] listed"
    }
  }
}

# Clock buffers without a load stop detailed routing (clock_balance.tcl);
# a database balanced before that sweep was written still holds them.
if {[file exists $root/flow/scripts/$level/clock_balance.tcl]} {
  source $root/flow/scripts/$level/clock_balance.tcl
  puts "unloaded clock buffers removed: [sweep_unloaded_clock_buffers]"
}

read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
if {$step eq "find"} {
estimate_parasitics -global_routing
# The port budgets count from the register nearest the mean as the wires
# put it (repair_corner.tcl).
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_corner_slacks $build/reports/${to}_before.txt

# The hold cells on paths that miss setup at SS, each endpoint's worst path.
set hold_cells [dict create]
set misses 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
  incr misses
  foreach point [get_property $path points] {
    # Ports have no instance; the repair's cells sit at the top, named hold*.
    if {[regexp {^(hold[0-9]+)/} [get_full_name [get_property $point pin]] -> name]} {
      dict set hold_cells $name 1
    }
  }
}
set removed [dict keys $hold_cells]
set file [open $list_file w]
puts $file [format "setup misses at SS: %d endpoints; hold cells on their worst paths: %d" $misses [llength $removed]]
foreach name [lsort $removed] {
  puts $file $name
}
close $file
puts [format "setup misses at SS: %d endpoints; hold cells to remove: %d" $misses [llength $removed]]
exit
}

# SETUP REPAIR
# The nets are routed globally again first, those that the removal joined
# among them.
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
global_route -allow_congestion -congestion_iterations $congestion_iterations_route \
  -congestion_report_file $build/reports/${to}_congestion_removed.rpt -verbose
estimate_parasitics -global_routing
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_corner_slacks $build/reports/${to}_removed_slack.txt
if {[sta::worst_slack -max] < 0} {
  repair_electrical
  repair_timing -setup -setup_margin $groute_setup_margin {*}$setup_repair_options -max_utilization $repair_max_utilization
  repair_electrical
  detailed_placement -max_displacement $repair_max_displacement
  optimize_mirroring
  check_placement -verbose
  global_route -allow_congestion -congestion_iterations $congestion_iterations_route \
    -congestion_report_file $build/reports/${to}_congestion.rpt -verbose
  estimate_parasitics -global_routing
}
report_corner_slacks $build/reports/${to}_after.txt
save_stage $to
if {[file exists $root/flow/scripts/$level/clock_report.tcl]} {
  source $root/flow/scripts/$level/clock_report.tcl
  report_pool_clocks $build/reports/${to}_clock_tree.txt
}
