source $::env(FLOW_ROOT)/flow/scripts/common.tcl
source $root/flow/scripts/corners.tcl
open_stage_corners [expr {[info exists ::env(FLOW_FINAL_SOURCE)] ? $::env(FLOW_FINAL_SOURCE) : "eco"}]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY
# Cells added by the tree, repair and hold buffering after the power grid
# stage join the supply nets here, for the netlist and drop analysis.
global_connect

# OUTPUTS
# Written before extraction, which drops the router's patches.
save_stage final
write_def $build/final.def
set physical_only [lsort -unique [lmap inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
  set master
}]]
write_verilog -remove_cells $physical_only $build/final.v

# EXTRACTION
# One rule set for the kit, read into each corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach name [dict keys $corner_names] {
  read_spef -corner $name $build/final.spef
}

# TIMING
set out $build/reports
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -digits 1 > $out/final_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 1 > $out/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/final_electrical.txt
report_clock_arrivals $out/final_clock.txt \
  [lmap sram [masters_of fakeram7_64x256] {string cat [$sram getName] / $sram_clock_pin}]

# CELLS
# Cell area leaves out fill, taps and macros.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(eco_)?hold} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}

# PICTURE
save_image -resolution [expr {[info exists final_image_resolution] ? $final_image_resolution : $image_resolution}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M1 false} -display_option {Misc/Instances/Names false} \
  $out/final_layout.png

# SUMMARY
report_corner_slacks $out/final_slack.txt
set summary [open $out/final.txt w]
puts $summary "level           $level"
puts $summary [format "cell area       %.1f um2" $cell_area]
puts $summary [format "hold buffers    %d, %.1f um2 (%.1f %% of cell area)" $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]]
close $summary
puts [exec cat $out/final_slack.txt $out/final.txt $out/final_clock.txt]
