# Feed points of the chip's bumps on the pool's M9 straps, written as the
# [power] table of the pool's sign-off configuration. The bumps are assumed
# on a 50 um pitch per rail, VSS half a pitch from VDD in both directions,
# each with a 16 um pad. A bump feeds every strap of its rail under its pad,
# at the pad's centre line; a bump with no strap of its rail under the pad
# feeds the nearest one.
source $::env(FLOW_ROOT)/flow/scripts/common.tcl
open_stage [expr {[info exists ::env(FLOW_BUMPS_SOURCE)] ? $::env(FLOW_BUMPS_SOURCE) : "pdn"}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x [expr {[$die xMax] / double($dbu)}]
set die_y [expr {[$die yMax] / double($dbu)}]

# M9 STRAPS
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $bump_layer} continue
      set x0 [expr {[$box xMin] / double($dbu)}]
      set x1 [expr {[$box xMax] / double($dbu)}]
      set y0 [expr {[$box yMin] / double($dbu)}]
      set y1 [expr {[$box yMax] / double($dbu)}]
      if {$y1 - $y0 < $x1 - $x0} {
        error "bumps: a $bump_layer strap of $net_name runs east-west, the script expects north-south straps"
      }
      dict lappend straps $net_name [list [expr {($x0 + $x1) / 2.0}] $y0 $y1]
    }
  }
  if {![llength [dict get $straps $net_name]]} {
    error "bumps: no $bump_layer strap on $net_name"
  }
}

# FEED POINTS
set lines {}
set counts {}
foreach net_name {VDD VSS} offset [list [expr {$bump_pitch / 2.0}] $bump_pitch] {
  set points {}
  for {set by [expr {$offset - $bump_pitch / 2.0}]} {$by < $die_y} {set by [expr {$by + $bump_pitch}]} {
    if {$by < $bump_pad / 2.0 || $by > $die_y - $bump_pad / 2.0} continue
    for {set bx [expr {$offset - $bump_pitch / 2.0}]} {$bx < $die_x} {set bx [expr {$bx + $bump_pitch}]} {
      if {$bx < $bump_pad / 2.0 || $bx > $die_x - $bump_pad / 2.0} continue
      set under {}
      set nearest ""
      set nearest_distance 1e9
      foreach strap [dict get $straps $net_name] {
        lassign $strap x y0 y1
        if {$by < $y0 || $by > $y1} continue
        set distance [expr {abs($x - $bx)}]
        if {$distance <= $bump_pad / 2.0} {
          lappend under $x
        }
        if {$distance < $nearest_distance} {
          set nearest_distance $distance
          set nearest $x
        }
      }
      if {![llength $under] && $nearest ne ""} {
        set under [list $nearest]
      }
      foreach x $under {
        lappend points [format {["%s", %.3f, %.3f]} $bump_layer $x $by]
      }
    }
  }
  lappend counts $net_name [llength $points]
  lappend lines "sources.$net_name = \[[join $points {, }]\]"
}

# CONFIGURATION
set file_name $root/signoff/cwa_pool.toml
set file [open $file_name]
set text [read $file]
close $file
set begin "# BEGIN feed points, written by flow/scripts/cwa_pool/bumps.tcl (make pool-bumps)"
set end "# END feed points"
set first [string first $begin $text]
set last [string first $end $text]
if {$first < 0 || $last < $first} {
  error "bumps: $file_name has no block between \"$begin\" and \"$end\""
}
set block_text "$begin\n[join $lines \n]\n"
set text "[string range $text 0 [expr {$first - 1}]]$block_text[string range $text $last end]"
set file [open $file_name w]
puts -nonewline $file $text
close $file
puts "bumps: $counts feed points written to $file_name"
