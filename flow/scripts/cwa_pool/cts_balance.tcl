source $::env(FLOW_ROOT)/flow/scripts/common.tcl
source $root/flow/scripts/corners.tcl
# The tree stage's leaf balance runs before the trunks and the SRAM clocks go
# on, which moved the spine's mean from 397.8 to 462.8 ps at SS and not
# evenly (eleventh run): its setup repair then met 1,927 endpoints, led by
# paths from the channel enables, about 520 ps, into the dispatch flags'
# counters, about 435 ps. The balance runs again here on the whole tree, and
# the AXI tree's tap is chosen again.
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

balance_spine_tree $build/reports/cts_clock_balance.txt cts -placement
detailed_placement
estimate_parasitics -placement

# AXI TAP
# The tree stage hangs the AXI divider on the root-line tap nearest the
# spine's mean before the trunks and SRAM clocks move that mean. The AXI
# registers then stood 28 ps behind it (eleventh run), and 1,883 of the 2,104
# setup misses after the tree started at the channel enables, AXI registers
# whose paths into the spine run through the arbiter. The divider and the
# head of the test-mode delay chain move together to the tap that brings the
# AXI registers nearest axi_lead ahead of the spine's mean.
set axi_mux [$block findInst $axi_clock_mux]
set divider [clock_driver_of [[$axi_mux findITerm $axi_mux_divided_pin] getNet]]
while {$divider ne "" && [$divider findITerm CLK] eq "NULL"} {
  set divider [clock_driver_of [[$divider findITerm A] getNet]]
}
# Once the root line has come out entirely, the port drives the mux.
set head [$axi_mux findITerm $axi_mux_clock_pin]
while {[set driver [clock_driver_of [$head getNet]]] ne "" && [string match clk_test_delay_* [$driver getName]]} {
  set head [$driver findITerm A]
}
set axi_pins [list [$divider findITerm CLK] $head]
set taps [list [[$block findBTerm $clock_port] getNet]]
set line {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_(spine_root|delay_[0-9]+)$} [$inst getName]]} {
    lappend line [$inst getName]
  }
}
foreach name [lsort -dictionary $line] {
  lappend taps [[[$block findInst $name] findITerm Y] getNet]
}
set spine_mean [mean [register_latencies clk slow]]
set target [expr {$spine_mean - $axi_lead}]
set best ""
set best_error 1e9
set file [open $build/reports/cts_axi_tap.txt w]
foreach tap $taps {
  foreach iterm $axi_pins {
    $iterm disconnect
    $iterm connect $tap
  }
  estimate_parasitics -placement
  set axi_mean [mean [register_latencies axi_clk slow]]
  puts $file [format "tap %s: AXI flops %.1f ps, spine %.1f ps, target %.1f ps at SS" [$tap getName] $axi_mean $spine_mean $target]
  if {abs($axi_mean - $target) < $best_error} {
    set best_error [expr {abs($axi_mean - $target)}]
    set best $tap
  }
}
foreach iterm $axi_pins {
  $iterm disconnect
  $iterm connect $best
}
estimate_parasitics -placement
puts $file "AXI divider and test-mode chain on [$best getName]"
close $file
puts [exec cat $build/reports/cts_axi_tap.txt]
report_pool_clocks $build/reports/cts_balanced_clock_tree.txt

save_stage cts_balanced
