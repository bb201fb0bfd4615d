source $::env(FLOW_ROOT)/flow/scripts/common.tcl

read_layouts
read_libraries
read_verilog $build/synth.v
link_design $design
read_constraints
set_parasitics_model
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETLIST CLEANUP
# Synthesis buffers go, so that placement sizes and buffers from real wires.
repair_tie_fanout -separation 5.0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 5.0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
remove_buffers

# OUTLINE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set scan_area [scan_area_estimate $scan_excluded]
puts [format "outline: synthesized cells %.1f um2, scan insertion adds %.1f um2" $cell_area $scan_area]
set cell_area [expr {$cell_area + $scan_area}]

# Taps: one at each row end and about one per 25 um inside a row.
set site_width 0.054
set row_height 0.27
set tap_area [expr {0.054 * 0.27}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
set rows [expr {int(round($core_height / $row_height))}]
set core_width 100.0
for {set pass 0} {$pass < 5} {incr pass} {
  set taps [expr {$rows * (2 + $core_width / 25.0) + 8 * $rows * $sram_halo_y}]
  set needed [expr {($cell_area + $macro_area + $taps * $tap_area) / ($utilization / 100.0)}]
  set core_width [expr {ceil($needed / $core_height / $site_width) * $site_width}]
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform/openRoad/make_tracks.tcl

# The synthesized area with its scan estimate, which set the outline, stays
# in the database, so that later checks can hold the core to the target.
odb::dbDoubleProperty_create $block flow_floorplan_cell_area $cell_area

# CONTEXT SRAMS
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [masters_of fakeram7_64x256]]
if {[llength $srams] != 2} {
  error "expected two context SRAMs, found [llength $srams]"
}
set sram_width [expr {[[[lindex $srams 0] getMaster] getWidth] / double($dbu)}]
set y $core_margin_y
set inner_x [expr {$core_margin_x + round($sram_inner_space / $site_width) * $site_width}]
set outer_x [expr {$core_margin_x + round(($core_width - $sram_outer_space - $sram_width) / $site_width) * $site_width}]
foreach sram $srams orientation $sram_orientations x [list $inner_x $outer_x] {
  place_macro -macro_name [$sram getName] -location [list $x $y] -orientation $orientation
  $sram setPlacementStatus FIRM
}

# ROWS AND TAPS
# Rows stop a halo short of each SRAM, which keeps cells off its edges.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $sram_halo_x \
  -halo_width_y $sram_halo_y
add_keepouts $srams $sram_halo_x $sram_halo_y

# PINS
# Pins sit on every third M4 track, in the order of the settings, with the
# clock at the middle of the inner edge.
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      return [list $bterm_name]
    }
    if {[scan $bterm_name "${name}\[%d\]" index] == 1 && $bterm_name eq "${name}\[$index\]"} {
      lappend bits [list $index $bterm_name]
    }
  }
  if {![llength $bits]} {
    error "no port named $name"
  }
  return [lmap bit [lsort -integer -decreasing -index 0 $bits] {lindex $bit 1}]
}

set track 0.048
set track_offset 0.012
set pin_length 0.24
set middle [expr {round(($die_height / 2.0 - $track_offset) / $track)}]
set top [expr {int(floor(($die_height - $pin_ring_clearance - $track_offset) / $track))}]
set sram_top [expr {$core_margin_y + [[[lindex $srams 0] getMaster] getHeight] / double($dbu) + $sram_halo_y}]
dict for {side names} $pin_sides {
  set pins {}
  foreach name $names {
    lappend pins {*}[port_bits $name]
  }
  set step [expr {round([dict get $pin_pitch $side] / $track)}]
  if {[dict get $pin_start $side] eq "top"} {
    set first $top
  } else {
    set first [expr {$middle + ([llength $pins] / 2) * $step}]
  }
  set x [expr {$side eq "inner" ? $pin_length / 2.0 : $die_width - $pin_length / 2.0}]
  set index 0
  foreach pin $pins {
    set y [expr {$track_offset + ($first - $index * $step) * $track}]
    if {$y < 0.5 || $y > $die_height - 0.5} {
      error "pin $pin falls off the $side edge"
    }
    if {$side eq "inner" && $y < $sram_top} {
      error "pin $pin falls beside SRAM 0"
    }
    place_pin -pin_name $pin -layer $pin_layer -location [list $x $y] \
      -pin_size [list $pin_length 0.024] -force_to_die_boundary
    incr index
  }
}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a side: $unplaced"
}

report_design_area
save_stage floorplan
