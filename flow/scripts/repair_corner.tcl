# REPAIR AT ONE CORNER
# Hold at FF or setup at SS, each in a session with that corner alone
# loaded, as sign-off times them: with both corners loaded a generated
# clock's latency mixes them (see corners.tcl).
#   FLOW_REPAIR        setup or hold
#   FLOW_REPAIR_FROM   the stage read
#   FLOW_REPAIR_TO     the stage written
#   FLOW_REPAIR_ROUTE  1: the parasitics come from the global route that the
#                      stage read carries, and the nets are routed globally
#                      again after the repair
#   FLOW_REPAIR_CORNER slow or fast, for hold at SS (default: setup at
#                      slow, hold at fast)
source $::env(FLOW_ROOT)/flow/scripts/common.tcl
source $root/flow/scripts/corners.tcl
set repair $::env(FLOW_REPAIR)
set from $::env(FLOW_REPAIR_FROM)
set to $::env(FLOW_REPAIR_TO)
set routed [expr {[info exists ::env(FLOW_REPAIR_ROUTE)] && $::env(FLOW_REPAIR_ROUTE)}]
if {$repair ni {setup hold}} {
  error "repair_corner: FLOW_REPAIR is $repair, not setup or hold"
}
set corner [expr {[info exists ::env(FLOW_REPAIR_CORNER)] ? $::env(FLOW_REPAIR_CORNER) : ($repair eq "setup" ? "slow" : "fast")}]
open_stage_corners $from $corner
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
if {$routed} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
# PORT BUDGETS
# The SDC counts each port budget from the register nearest the mean clock
# arrival, chosen as it is read. Read before the parasitics, it chose one
# about 15 ps ahead of the mean at FF once the wires counted (eleventh run),
# so it is read again with them, and the parasitics estimated again.
read_constraints
set_propagated_clock [all_clocks]
if {$routed} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
report_corner_slacks $build/reports/${to}_${repair}_before.txt

if {$repair eq "setup"} {
  repair_electrical
  repair_timing -setup -setup_margin [expr {$routed ? $groute_setup_margin : 0}] {*}$setup_repair_options \
    -max_utilization $repair_max_utilization
} else {
  # The HB delay cells, which the platform's list bars, serve hold repair.
  set delay_cells [get_lib_cells */HB*_ASAP7_75t_*]
  unset_dont_use $delay_cells
  set margin [expr {$corner eq "slow" && [info exists hold_margin_slow] ? $hold_margin_slow : $hold_margin}]
  repair_timing -hold -hold_margin $margin -max_utilization $repair_max_utilization
  set_dont_use $delay_cells
  # Hold buffers are checked for slew and capacitance too.
  repair_electrical
}
detailed_placement -max_displacement $repair_max_displacement
optimize_mirroring
check_placement -verbose

if {$routed} {
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
  dict for {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion -congestion_iterations $congestion_iterations_route \
    -congestion_report_file $build/reports/${to}_congestion.rpt -verbose
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
report_corner_slacks $build/reports/${to}_${repair}_after.txt
set count 0
set area 0.0
foreach inst [$block getInsts] {
  if {[regexp {^(eco_)?hold} [$inst getName]]} {
    incr count
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
puts [format "hold buffers %d, %.1f um2" $count $area]
save_stage $to
if {[llength [info procs report_pool_clocks]] || [file exists $root/flow/scripts/$level/clock_report.tcl]} {
  source $root/flow/scripts/$level/clock_report.tcl
  report_pool_clocks $build/reports/${to}_clock_tree.txt
}
