source $::env(FLOW_ROOT)/flow/scripts/common.tcl
source $root/flow/scripts/corners.tcl
open_stage_corners detail
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# SRAM CLOCKS OFF THE TREE
# The tree builder would give the SRAMs a macro tree of their own, clocked
# apart from the flops beside them. They are taken off and hung on the
# register tree once it is built.
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [masters_of fakeram7_64x256]]
set sram_clock_nets {}
foreach sram $srams {
  set iterm [$sram findITerm $sram_clock_pin]
  dict set sram_clock_nets [$sram getName] [[$iterm getNet] getName]
  $iterm disconnect
}

source $root/flow/scripts/clone_gates.tcl

# TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCKS BACK ON
# Candidates are the buffers below the SRAM's own net, so a gated SRAM clock
# stays gated. Of those that arrive early enough, the nearest one is taken.
proc tree_below {net_name} {
  set block [ord::get_db_block]
  set found [list [list [$block findNet $net_name] ""]]
  set queue [list [$block findNet $net_name]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      lappend found [list $output $inst]
      lappend queue $output
    }
  }
  return $found
}

proc late_arrival {pin_name} {
  set pin [get_pins $pin_name]
  return [get_property $pin arrival_max_rise]
}

set flop_arrivals {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    lappend flop_arrivals [expr {[dict get $corners slow] * 1e12}]
  }
}
set flop_mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
set target [expr {$flop_mean - $sram_clock_lead}]
puts [format "flop mean latency at SS %.1f ps, SRAM target %.1f ps" $flop_mean $target]

foreach sram $srams {
  set iterm [$sram findITerm $sram_clock_pin]
  lassign [$iterm getAvgXY] - pin_x pin_y
  set best ""
  set best_cost 1e30
  foreach candidate [tree_below [dict get $sram_clock_nets [$sram getName]]] {
    lassign $candidate net driver
    if {$driver eq ""} {
      set arrival 0.0
      set distance 0.0
    } else {
      set arrival [late_arrival [$driver getName]/Y]
      lassign [[$driver findITerm Y] getAvgXY] - x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    }
    if {$arrival > $target} continue
    # A picosecond of lateness lost against the target weighs as a micron.
    set cost [expr {($target - $arrival) + $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  $iterm connect $best
  puts "[$sram getName]/$sram_clock_pin on [$best getName]"
}
estimate_parasitics -placement

report_clock_arrivals $build/reports/cts_clock.txt \
  [lmap sram $srams {string cat [$sram getName] / $sram_clock_pin}]
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast

# SCAN ORDER
source $root/flow/scripts/restitch.tcl
estimate_parasitics -placement

# REPAIR
# Setup at SS and hold at FF, against the tree's real latencies and the
# port budgets measured from them. The electrical repair lifts the case
# analysis on test_mode itself (repair_electrical).
repair_electrical
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization $repair_max_utilization

# HOLD
# The platform's *xp* pattern also bars the HB delay cells. Hold repair gets
# them back. With plain buffers it took 4,858, and global routing then
# overflowed by 10,000 over the first SRAM, against 124 without them.
set delay_cells [get_lib_cells */HB*_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
set_dont_use $delay_cells
# Hold buffers went in after the electrical repair and were never checked
# again: one BUFx2 drove 37 scan enables at 0.387 ns of slew.
repair_electrical
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORT
report_corner_slacks $build/reports/cts_slack.txt
report_clock_arrivals $build/reports/cts_clock.txt \
  [lmap sram $srams {string cat [$sram getName] / $sram_clock_pin}]
puts "hold buffers [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] hold*]]"

save_stage cts
