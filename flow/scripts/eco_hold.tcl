# HOLD BY DELAY CELLS, ONE CORNER AND ONE MODE A SESSION
# Chooses delay cells for the hold misses that the slow-corner ECO rounds
# leave; eco_apply.tcl inserts and routes them. Sign-off times one corner a
# session, and so does this script: with both corners loaded the AXI clock
# takes one latency for both (corners.tcl). Three sessions, named by
# FLOW_ECO_HOLD_STEP:
#   shift  FF, shift SDC: misses at scan inputs (SI), which only shift
#          times, so a delay cell there costs no functional setup;
#   fast   FF, function SDC: the misses and the delay each needs, written
#          for the next session;
#   slow   SS, function SDC: the misses at SS joined with those of FF, each
#          kept only where setup at SS has room for the cells, and the list
#          for eco_apply.tcl written.
# The tenth pool run's sign-off read the hold misses that these sessions
# take: scan links at FF in shift from the AXI registers, which test mode
# clocks through the divider's mux some 190 ps before the core registers
# (-80.4 ps), and slice 0's mig_data into its port registers at SS in
# function (-31.2 ps), which stand beside the slice since the tenth run.
source $::env(FLOW_ROOT)/flow/scripts/common.tcl
source $root/flow/scripts/corners.tcl
set step $::env(FLOW_ECO_HOLD_STEP)
set eco_corner [dict get {shift fast fast fast slow slow} $step]
# FLOW_ECO_SOURCE names another database, for a trial.
set eco_source [expr {[info exists ::env(FLOW_ECO_SOURCE)] ? $::env(FLOW_ECO_SOURCE) : "eco"}]
open_stage_corners $eco_source $eco_corner
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
# FLOW_ECO_HOLD_PARASITICS = global_route chooses the cells on a database
# before its detailed route, from the global route's estimates, so that
# they go in before the wires: at the pool a routed round routes the whole
# block again.
set eco_estimate [expr {[info exists ::env(FLOW_ECO_HOLD_PARASITICS)] && $::env(FLOW_ECO_HOLD_PARASITICS) eq "global_route"}]
if {$eco_estimate} {
  # Before the detailed route the cells aim at the hold margin of the
  # global route's repairs, for the wires and the ECO's swaps to come.
  set eco_hold_target $hold_margin
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -global_routing
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/eco_hold_$step.spef
  read_spef -corner $eco_corner $build/eco_hold_$step.spef
}
# The SDC counts the port budgets from the mean clock arrival (eco.tcl).
read_constraints
set_propagated_clock [all_clocks]
if {$eco_estimate} {
  estimate_parasitics -global_routing
}

# Hold each cell gives at least, and setup it costs at most, in ps at the
# corner (the library's RVT delay at 10 ps input slew and 0.72 fF, less 5%
# for the early derate; at 1.44 fF, plus 5% and a wire for setup).
set cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_gain [dict create fast {13 19 26 34} slow {26 39 53 69}]
set setup_cost {40 56 73 92}

# The cells whose sum of gains at the corner covers the need: the smallest
# cell that covers it, else the largest and again.
proc cells_for {need gains} {
  global cells
  set chosen {}
  while {$need > 0} {
    set picked -1
    foreach gain $gains index {0 1 2 3} {
      if {$gain >= $need} {
        set picked $index
        break
      }
    }
    if {$picked < 0} {
      set picked 3
    }
    lappend chosen $picked
    set need [expr {$need - [lindex $gains $picked]}]
    if {[llength $chosen] > 4} {
      return {}
    }
  }
  return $chosen
}

proc hold_misses {} {
  global eco_hold_target
  set misses [dict create]
  # -slack_max takes the libraries' time unit (ps); a path end's slack is
  # in seconds.
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $eco_hold_target] {
    set pin [$path_end pin]
    set name [get_full_name $pin]
    set slack [expr {[$path_end slack] * 1e12}]
    if {[$pin is_top_level_port]} {
      puts [format "eco hold: port %s left, %.1f ps" $name $slack]
      continue
    }
    dict set misses $name $slack
  }
  return $misses
}

proc net_of {pin_name} {
  get_full_name [get_nets -of_objects [get_pins $pin_name]]
}

set misses [hold_misses]
puts [format "eco hold (%s): worst hold slack %.1f ps, worst setup slack %.1f ps at %s" $step \
  [sta::worst_slack -min] [sta::worst_slack -max] $eco_corner]
puts "eco hold ($step): [dict size $misses] endpoints under $eco_hold_target ps"
if {$step eq "shift"} {
  set file [open $build/eco_hold_shift.txt w]
  dict for {name slack} $misses {
    if {[file tail $name] ne "SI"} {
      puts [format "eco hold: %s left in shift, not a scan input, %.1f ps" $name $slack]
      continue
    }
    foreach index [cells_for [expr {$eco_hold_target - $slack}] [dict get $hold_gain fast]] {
      puts $file [list hold [net_of $name] $name [lindex $cells $index]]
    }
  }
  close $file
} elseif {$step eq "fast"} {
  set file [open $build/eco_hold_fast.txt w]
  dict for {name slack} $misses {
    puts $file [list $name $slack]
  }
  close $file
} else {
  # Each endpoint takes the cells that the worse of its two corners needs.
  set needs [dict create]
  dict for {name slack} $misses {
    dict set needs $name [list [cells_for [expr {$eco_hold_target - $slack}] [dict get $hold_gain slow]] $slack]
  }
  set file [open $build/eco_hold_fast.txt]
  foreach line [split [string trim [read $file]] "\n"] {
    if {$line eq ""} continue
    lassign $line name slack
    set chosen [cells_for [expr {$eco_hold_target - $slack}] [dict get $hold_gain fast]]
    if {![dict exists $needs $name] || [llength $chosen] > [llength [lindex [dict get $needs $name] 0]]} {
      dict set needs $name [list $chosen $slack]
    }
  }
  close $file
  set entries {}
  set kept 0
  dict for {name need} $needs {
    lassign $need chosen slack
    if {![llength $chosen]} {
      puts [format "eco hold: %s left, %.1f ps is more than four cells give" $name $slack]
      continue
    }
    set cost 0
    foreach index $chosen {
      incr cost [lindex $setup_cost $index]
    }
    set room 1e9
    foreach path_end [find_timing_paths -path_delay max -to [get_pins $name] -group_path_count 1] {
      set room [expr {min($room, [$path_end slack] * 1e12)}]
    }
    if {$room < $cost + $eco_hold_setup_margin} {
      puts [format "eco hold: %s left, %.1f ps of setup at SS against %d ps of cells" $name $room $cost]
      continue
    }
    foreach index $chosen {
      lappend entries [list hold [net_of $name] $name [lindex $cells $index]]
    }
    incr kept
  }
  set file [open $build/eco_hold_shift.txt]
  set shift_entries [split [string trim [read $file]] "\n"]
  close $file
  set file [open $build/eco_nets.txt w]
  foreach entry [concat $shift_entries $entries] {
    if {$entry ne ""} {
      puts $file $entry
    }
  }
  close $file
  # eco_apply.tcl applies the swap list too; this step swaps nothing.
  close [open $build/eco_swaps.txt w]
  puts "eco hold: $kept function endpoints and [llength $shift_entries] shift cells, [llength $entries] function cells"
}
