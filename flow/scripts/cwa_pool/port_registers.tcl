# SLICE PORT REGISTERS
# The spine-side registers of each slice's ports (g_slice[k].u_port) are
# placed by this script, before global placement, in a column beside their
# slice's inner edge, each as near as the rows allow to the slice pin it
# drives or samples. Left to the placer, the payload registers of six slices
# stood in the north of the spine beside the upper payload banks, and their
# 128-bit words ran 100 to 200 um down the strips to the slices (ninth pool
# run), the congested spot of its global route. They are FIRM through global
# placement and PLACED after it, so that later legalization may still nudge
# them. Sourced by place.tcl after the scan stage, which makes the scan flops
# anew.

proc port_pin_y {inst slice} {
  # The slice pin on a net of the register, or on a net of a cell next to
  # it; nets with many loads (clock, scan enable, reset) are not followed.
  set seen {}
  foreach level {0 1} {
    set next {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 12} {
        continue
      }
      foreach other [$net getITerms] {
        set owner [$other getInst]
        if {$owner eq $slice} {
          lassign [$other getAvgXY] ok x y
          if {$ok} {
            return $y
          }
        } elseif {$owner ne $inst && [lsearch -exact $seen [$owner getName]] < 0} {
          lappend seen [$owner getName]
          if {![string match *DFF* [[$owner getMaster] getName]] && ![string match SDF* [[$owner getMaster] getName]]} {
            lappend next $owner
          }
        }
      }
    }
    if {$level == 0} {
      set candidates $next
      foreach candidate $candidates {
        foreach iterm [$candidate getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 12} {
            continue
          }
          foreach other [$net getITerms] {
            if {[$other getInst] eq $slice} {
              lassign [$other getAvgXY] ok x y
              if {$ok} {
                return $y
              }
            }
          }
        }
      }
      break
    }
  }
  return ""
}

set site [expr {round(0.054 * $dbu)}]
set row_step [expr {round(0.27 * $dbu)}]
set depth_limit [expr {round($port_register_depth * $dbu)}]
set port_register_count 0
set port_register_insts {}
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    lappend fixed_boxes [$inst getBBox]
  }
}
for {set k 0} {$k < 8} {incr k} {
  set slice [$block findInst u_slice$k]
  if {$slice eq "NULL"} {
    error "port registers: no instance u_slice$k"
  }
  # The netlist keeps the escaped brackets in its names.
  set prefix [format {g_slice\[%d\].u_port.} $k]
  set members {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend members $inst
    }
  }
  if {[llength $members] < 256} {
    error "port registers: only [llength $members] of slice $k"
  }
  set box [$slice getBBox]
  set east [expr {$k < 4}]
  set gap [expr {round(($macro_halo_x + $port_register_lane) * $dbu)}]
  set edge [expr {$east ? [$box xMin] - $gap : [$box xMax] + $gap}]

  # Rows beside the slice, each with a cursor that moves away from the edge.
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < [$box yMin] || [$row_box yMax] > [$box yMax]} continue
    if {[$row_box xMin] > $edge - $depth_limit && $east} continue
    if {[$row_box xMax] < $edge + $depth_limit && !$east} continue
    if {$east && [$row_box xMax] < $edge} continue
    if {!$east && [$row_box xMin] > $edge} continue
    lappend rows [list [$row_box yMin] $row]
  }
  set rows [lsort -integer -index 0 $rows]
  if {[llength $rows] < 100} {
    error "port registers: only [llength $rows] rows beside slice $k"
  }
  # Placed cells (taps, end caps) in each row near the edge.
  set cursors {}
  set row_fixed {}
  set near_low [expr {$east ? $edge - $depth_limit - 2000 : $edge - 2000}]
  set near_high [expr {$east ? $edge + 2000 : $edge + $depth_limit + 2000}]
  foreach item $rows {
    lappend cursors $edge
    set row_y [lindex $item 0]
    set in_row {}
    foreach fixed $fixed_boxes {
      if {[$fixed yMin] < $row_y + $row_step && [$fixed yMax] > $row_y && [$fixed xMax] > $near_low && [$fixed xMin] < $near_high} {
        lappend in_row [list [$fixed xMin] [$fixed xMax]]
      }
    }
    lappend row_fixed $in_row
  }

  set keyed {}
  set unmatched 0
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach inst $members {
    set y [port_pin_y $inst $slice]
    if {$y eq ""} {
      set y $middle
      incr unmatched
    }
    lappend keyed [list $y $inst]
  }
  foreach item [lsort -integer -index 0 $keyed] {
    lassign $item target inst
    set width [[$inst getMaster] getWidth]
    set best -1
    set best_distance 0
    set best_x 0
    set index 0
    foreach row_item $rows cursor $cursors in_row $row_fixed {
      lassign $row_item row_y row
      set row_box [$row getBBox]
      set origin [lindex [$row getOrigin] 0]
      # Next legal spot from the cursor, clear of placed cells in the row.
      set x [expr {$east ? $cursor - $width : $cursor}]
      set x [expr {$origin + ($east ? int(floor(($x - $origin) / double($site))) : int(ceil(($x - $origin) / double($site)))) * $site}]
      set tries 0
      while {$tries < 20} {
        set clash ""
        foreach fixed $in_row {
          if {[lindex $fixed 0] < $x + $width && [lindex $fixed 1] > $x} {
            set clash $fixed
            break
          }
        }
        if {$clash eq ""} break
        set x [expr {$east ? [lindex $clash 0] - $width : [lindex $clash 1]}]
        set x [expr {$origin + ($east ? int(floor(($x - $origin) / double($site))) : int(ceil(($x - $origin) / double($site)))) * $site}]
        incr tries
      }
      set depth [expr {$east ? $edge - $x : $x + $width - $edge}]
      if {$clash eq "" && $depth <= $depth_limit && $x >= [$row_box xMin] && $x + $width <= [$row_box xMax]} {
        set distance [expr {abs($row_y + $row_step / 2 - $target) + $depth / 4}]
        if {$best < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
          set best_x $x
        }
      }
      incr index
    }
    if {$best < 0} {
      error "port registers: no room beside slice $k for [$inst getName]"
    }
    set row [lindex $rows $best 1]
    $inst setOrient [$row getOrient]
    $inst setLocation $best_x [lindex $rows $best 0]
    $inst setPlacementStatus FIRM
    set placed_box [$inst getBBox]
    lset row_fixed $best [linsert [lindex $row_fixed $best] end [list [$placed_box xMin] [$placed_box xMax]]]
    lappend port_register_insts $inst
    lset cursors $best [expr {$east ? $best_x : $best_x + $width}]
    incr port_register_count
  }
  puts [format "port registers of slice %d: %d placed beside it, %d without a slice pin near" $k [llength $members] $unmatched]
}
