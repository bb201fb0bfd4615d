source $::env(FLOW_ROOT)/flow/scripts/common.tcl
source $root/flow/scripts/corners.tcl
open_stage_corners detail
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
source $root/flow/scripts/cwa_pool/clock_report.tcl

proc by_name {insts} {
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc place_at {inst x y} {
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

# A buffer between a net and the given loads, which move to its output.
proc buffer_loads {net loads master name x y} {
  set buffer [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set output [odb::dbNet_create $::block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  place_at $buffer $x $y
  return $buffer
}

# ROOT GATES AND MACRO CLOCKS OFF THE TREE
# The tree builder would put the slices and SRAMs on one macro tree, clocked
# apart from the flops. Each slice's root gate leaves the root net here and
# gets its own trunk below. The SRAMs hang on the register tree once it is
# built.
set clock_bterm [$block findBTerm $clock_port]
set root_net [$clock_bterm getNet]
set slices [by_name [masters_of cwa_slice]]
set gates {}
set gate_enable_flops [dict create]
foreach slice $slices {
  set gate [driver_of [[$slice findITerm $slice_clock_pin] getNet]]
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "[$slice getName]/$slice_clock_pin is not driven by a clock gate"
  }
  if {[[$gate findITerm CLK] getNet] ne $root_net} {
    error "root gate [$gate getName] is not on the net of port $clock_port"
  }
  [$gate findITerm CLK] disconnect
  # The gate's enable flop is clocked at the root with the gate.
  set k [regsub -all {\D} [$slice getName] ""]
  # Database names escape their brackets; the match is on the plain name,
  # and on cells with a clock pin, since the flop's tie cell shares it.
  set prefix "u_clock_root.slice_enable_q\[$k\]"
  set enable_flops {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0 && [$inst findITerm CLK] ne "NULL"} {
      lappend enable_flops $inst
    }
  }
  if {[llength $enable_flops] != 1} {
    error "[llength $enable_flops] enable flops for [$gate getName]"
  }
  set enable_flop [lindex $enable_flops 0]
  if {[[$enable_flop findITerm CLK] getNet] ne $root_net} {
    error "enable flop [$enable_flop getName] is not on the net of port $clock_port"
  }
  [$enable_flop findITerm CLK] disconnect
  dict set gate_enable_flops [$gate getName] $enable_flop
  # The root gates take the LVT flavour of their cell, as the clock buffers do.
  set master [[$gate getMaster] getName]
  set lvt [$db findMaster [regsub {_ASAP7_75t_\w+$} $master _ASAP7_75t_L]]
  if {$lvt ne "NULL" && [$lvt getName] ne $master} {
    $gate swapMaster $lvt
  }
  lappend gates $gate
}

set sram_pins {}
set sram_clock_nets [dict create]
foreach {master pins} $sram_clock_pins {
  foreach sram [by_name [masters_of $master]] {
    foreach pin $pins {
      set iterm [$sram findITerm $pin]
      dict set sram_clock_nets [$sram getName]/$pin [[$iterm getNet] getName]
      $iterm disconnect
      lappend sram_pins $iterm
    }
  }
}

source $root/flow/scripts/clone_gates.tcl

# SPINE AND AXI TREES
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set spine_tree [register_latencies clk slow]
set spine_tree_mean [mean $spine_tree]
set spine_tree_spread [expr {[tcl::mathfunc::max {*}$spine_tree] - $spine_tree_mean}]
puts [format "spine tree alone: flop mean %.1f ps, max %.1f ps at SS" $spine_tree_mean [expr {$spine_tree_mean + $spine_tree_spread}]]

# ROOT
# The gates stand beside the clock port, east slices' gates east of it and
# west ones west, clear of any macro at the port.
set port_box [[lindex [$clock_bterm getBPins] 0] getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set root_y [expr {[[$block getCoreArea] yMin] / double($dbu) + $root_inset}]
set root_east $root_x
set root_west $root_x
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] / double($dbu) - $macro_halo_x < $root_x && [$box xMax] / double($dbu) + $macro_halo_x > $root_x
      && [$box yMin] / double($dbu) < $root_y + $macro_halo_y} {
    set root_east [expr {[$box xMax] / double($dbu) + $macro_halo_x + 1.0}]
    set root_west [expr {[$box xMin] / double($dbu) - $macro_halo_x - 1.0}]
  }
}

# SLICE TRUNKS
# Each gate drives a chain of buffers along an L from the root: across the
# south end to the strip beside its slice column, up the strip and into the
# slice's clock pin. Repeaters stand at most trunk_spacing apart.
proc point_along {path distance} {
  foreach {x0 y0} [lrange $path 0 1] break
  foreach {x1 y1} [lrange $path 2 end] {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length} {
      set fraction [expr {$length > 0 ? $distance / $length : 0}]
      return [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
    }
    set distance [expr {$distance - $length}]
    set x0 $x1
    set y0 $y1
  }
  return [list $x0 $y0]
}

set spine_west [[odb::dbDoubleProperty_find $block flow_spine_west] getValue]
set spine_east [[odb::dbDoubleProperty_find $block flow_spine_east] getValue]
set trunk_heads [dict create]
foreach slice $slices gate $gates {
  set slice_pin [$slice findITerm $slice_clock_pin]
  lassign [$slice_pin getAvgXY] - pin_x pin_y
  set pin_x [expr {$pin_x / double($dbu)}]
  set pin_y [expr {$pin_y / double($dbu)}]
  if {$pin_x > $root_x} {
    set start $root_east
    set strip_x [expr {$spine_east - $trunk_inset}]
  } else {
    set start $root_west
    set strip_x [expr {$spine_west + $trunk_inset}]
  }
  set path [list $start $root_y $strip_x $root_y $strip_x $pin_y $pin_x $pin_y]
  set length [expr {abs($strip_x - $start) + abs($pin_y - $root_y) + abs($pin_x - $strip_x)}]
  set repeaters [expr {int(ceil($length / $trunk_spacing)) - 1}]

  [$gate findITerm CLK] connect $root_net
  place_at $gate $start $root_y
  set enable_flop [dict get $gate_enable_flops [$gate getName]]
  [$enable_flop findITerm CLK] connect $root_net
  place_at $enable_flop $start [expr {$root_y + 1.08}]
  set net [[$gate findITerm GCLK] getNet]
  $net setSigType CLOCK
  set k [regsub -all {\D} [$slice getName] ""]
  for {set index $repeaters} {$index >= 1} {incr index -1} {
    lassign [point_along $path [expr {$length * $index / ($repeaters + 1.0)}]] x y
    buffer_loads $net [input_loads $net] $trunk_buffer clk_trunk_${k}_$index $x $y
  }
  dict set trunk_heads [$slice getName] $net
  puts [format "trunk to %s: %.1f um, %d repeaters" [$slice getName] $length $repeaters]
}
detailed_placement
estimate_parasitics -placement

proc slice_pin_latencies {} {
  set found [dict create]
  foreach slice $::slices {
    dict set found [$slice getName] [latency [$slice getName]/$::slice_clock_pin]
  }
  return $found
}

set pins [slice_pin_latencies]
set longest [tcl::mathfunc::max {*}[dict values $pins]]
dict for {name value} $pins {
  puts [format "%s/%s %.1f ps at SS before balancing" $name $slice_clock_pin $value]
}

# ROOT DELAY LINE
# The slice flops sit slice_internal_latency behind their clock pin. When
# the longest trunk puts them later than the spine's flops, the spine tree
# waits behind a line of buffers at the root until its mean matches, but
# never so long that its latest flop passes the insertion limit. Every
# stage's output is a tap for the branches that must start earlier.
set target_mean [expr {max($spine_tree_mean, min($longest + $slice_internal_latency,
  $insertion_limit - $insertion_margin - $spine_tree_spread))}]
puts [format "spine target mean %.1f ps at SS, slice flops about %.1f ps" $target_mean [expr {$longest + $slice_internal_latency}]]
set tree_loads {}
foreach iterm [input_loads $root_net] {
  if {[lsearch -exact $gates [$iterm getInst]] < 0} {
    lappend tree_loads $iterm
  }
}
# The first stage measures the step; the rest follow in one go.
set taps [list $root_net]
set spine_mean $spine_tree_mean
set step $delay_line_step
set stage 0
while {$spine_mean < $target_mean - $step / 2.0} {
  set count [expr {$stage == 0 ? 1 : max(1, round(($target_mean - $spine_mean) / $step))}]
  set before $spine_mean
  for {set index 0} {$index < $count} {incr index} {
    incr stage
    set buffer [buffer_loads [lindex $taps end] $tree_loads $delay_line_buffer clk_delay_$stage \
      $root_x [expr {$root_y + $stage * 0.54}]]
    lappend taps [[$buffer findITerm Y] getNet]
  }
  estimate_parasitics -placement
  set spine_mean [mean [register_latencies clk slow]]
  set step [expr {max(5.0, ($spine_mean - $before) / $count)}]
  puts [format "delay line %d stages: spine flop mean %.1f ps, target %.1f ps" $stage $spine_mean $target_mean]
}

# TRUNK BALANCE
# Every slice pin is brought to the longest trunk's latency, or later where
# that centres the slice flops on the spine's mean. Delay buffers go in at
# the head of each short trunk, and the pins are measured again once
# everything is legal.
proc balance_trunks {pin_target} {
  global slices slice_clock_pin trunk_heads trunk_tolerance trunk_delay_buffer dbu
  set added 0
  foreach slice $slices {
    set name [$slice getName]
    set net [dict get $trunk_heads $name]
    set count [llength [lsearch -all -glob [lmap inst [$::block getInsts] {$inst getName}] clk_trunk_[regsub -all {\D} $name ""]_delay_*]]
    # The first buffer measures the step; the rest follow in one go.
    set step 0.0
    while {[set value [latency $name/$slice_clock_pin]] < $pin_target - $trunk_tolerance} {
      if {$step > 0.0} {
        set step [expr {($value - $last) / double($batch)}]
      }
      set batch [expr {$step > 1.0 ? max(1, round(($pin_target - $value) / $step)) : 1}]
      set last $value
      for {set index 0} {$index < $batch} {incr index} {
        incr count
        incr added
        set gate [driver_of $net]
        lassign [$gate getLocation] x y
        buffer_loads $net [input_loads $net] $trunk_delay_buffer \
          clk_trunk_[regsub -all {\D} $name ""]_delay_$count [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 0.27 * $count}]
      }
      set step [expr {$step > 0.0 ? $step : 1.0}]
      estimate_parasitics -placement
    }
    puts [format "%s/%s %.1f ps at SS, target %.1f ps, %d delay buffers" $name $slice_clock_pin $value $pin_target $count]
  }
  return $added
}

set pin_target [expr {max($longest, $spine_mean - $slice_internal_latency)}]
balance_trunks $pin_target
detailed_placement
estimate_parasitics -placement
set spine_mean [mean [register_latencies clk slow]]
set longest [tcl::mathfunc::max {*}[dict values [slice_pin_latencies]]]
balance_trunks [expr {max($longest, $spine_mean - $slice_internal_latency)}]
detailed_placement
estimate_parasitics -placement

# AXI TREE
# The divider flop, and the test-mode input of the AXI clock mux with it,
# move to the tap that brings the AXI registers nearest the spine's mean.
set axi_mux [$block findInst $axi_clock_mux]
if {$axi_mux eq "NULL"} {
  error "no AXI clock mux $axi_clock_mux"
}
# The divider flop has only an inverted output, so inverters may stand
# between it and the mux.
set divider [driver_of [[$axi_mux findITerm $axi_mux_divided_pin] getNet]]
while {$divider ne "" && [$divider findITerm CLK] eq "NULL"} {
  set divider [driver_of [[$divider findITerm A] getNet]]
}
if {$divider eq ""} {
  error "no divider flop behind $axi_clock_mux/$axi_mux_divided_pin"
}
set divider_clock [$divider findITerm CLK]
set mux_clock [$axi_mux findITerm $axi_mux_clock_pin]
set axi_mean [mean [register_latencies axi_clk slow]]
set offset [expr {$axi_mean - [latency [$divider getName]/CLK]}]
set best_tap ""
set best_error [expr {abs($axi_mean - $spine_mean)}]
foreach tap $taps {
  set driver [driver_of $tap]
  set tap_latency [expr {$driver eq "" ? 0.0 : [latency [$driver getName]/Y]}]
  set error [expr {abs($tap_latency + $offset - $spine_mean)}]
  if {$error < $best_error} {
    set best_error $error
    set best_tap $tap
  }
}
if {$best_tap ne ""} {
  foreach iterm [list $divider_clock $mux_clock] {
    $iterm disconnect
    $iterm connect $best_tap
  }
  estimate_parasitics -placement
  puts "AXI divider clocked from [$best_tap getName]"
}

# SRAM CLOCKS BACK ON
# Candidates are the buffers below the SRAM's own net. Of those that arrive
# early enough, the nearest one is taken, as in the slice.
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

set spine_mean [mean [register_latencies clk slow]]
set sram_target [expr {$spine_mean - $sram_clock_lead}]
puts [format "spine flop mean %.1f ps at SS, SRAM target %.1f ps" $spine_mean $sram_target]
foreach iterm $sram_pins {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  lassign [$iterm getAvgXY] - pin_x pin_y
  set best ""
  set best_cost 1e30
  foreach candidate [tree_below [dict get $sram_clock_nets $name]] {
    lassign $candidate net driver
    if {[string match clk_trunk_* [$net getName]]} continue
    if {$driver eq ""} {
      set arrival 0.0
      set distance 0.0
    } else {
      set arrival [latency [$driver getName]/Y]
      lassign [[$driver findITerm Y] getAvgXY] - x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    }
    if {$arrival > $sram_target} continue
    # A picosecond of lateness lost against the target weighs as a micron.
    set cost [expr {($sram_target - $arrival) + $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  $iterm connect $best
  puts "$name on [$best getName]"
}
estimate_parasitics -placement

# CLOCK REPORT
report_pool_clocks $build/reports/cts_clock_tree.txt
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast

# SCAN ORDER
source $root/flow/scripts/restitch.tcl
estimate_parasitics -placement

# The clock structure is kept before repair, to look at it alone.
write_db $build/cts_tree.odb

# REPAIR
# Setup at SS and hold at FF, against the tree's real latencies and the
# port budgets measured from them.
repair_electrical
repair_timing -setup -setup_margin 0 {*}$setup_repair_options -max_utilization $repair_max_utilization
report_corner_slacks $build/reports/cts_slack_setup.txt

# HOLD
# The HB delay cells, which the platform's list bars, serve hold repair, as
# in the slice.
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
report_pool_clocks $build/reports/cts_clock_tree.txt
set hold_count 0
set hold_area 0.0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_count
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
puts [format "hold buffers %d, %.1f um2" $hold_count $hold_area]

save_stage cts
