# ROUTING MARKERS IN WINDOWS
# A diagnosis of sign-off's routing check where that check reports markers
# that may depend on its checking window (the tenth pool run's first
# sign-off, runs/pool_tenth_run.rst). Each marker of sign-off's reports is checked again by the
# router's checker in a window of MARKER_WINDOW um on each side of it, on
# the same database and with the database's own GCell grid. The check
# passes only if no window shows a marker. It judges only the places that
# sign-off named, not the whole layout.
#
# MARKER_ODB      routed database (sign-off's copy of the final layout)
# MARKER_REPORTS  sign-off's tile reports (routing/tile*.rpt), one or more
# MARKER_WINDOW   half width of the window in um (default 1.5)
# MARKER_OUT      folder for the window reports
# MARKER_BREAK    1: first move the instance nearest the first marker by
#                 one site east, onto its neighbours' wires (the bad case)
foreach name {MARKER_ODB MARKER_REPORTS MARKER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ROUTING MARKERS FAIL: $name is not set"
    exit 1
  }
}
if {![file exists $::env(MARKER_ODB)]} {
  puts "ROUTING MARKERS FAIL: missing $::env(MARKER_ODB)"
  exit 1
}
set window [expr {[info exists ::env(MARKER_WINDOW)] ? $::env(MARKER_WINDOW) : 1.5}]
file mkdir $::env(MARKER_OUT)

# MARKERS
# Every 'violation type' must come with its sources and its box; a report
# that holds no marker still counts as read.
set markers [dict create]
set reports [glob -nocomplain {*}$::env(MARKER_REPORTS)]
if {![llength $reports]} {
  puts "ROUTING MARKERS FAIL: no report matches $::env(MARKER_REPORTS)"
  exit 1
}
foreach report $reports {
  set file [open $report]
  set text [read $file]
  close $file
  set types [regexp -all {violation type:} $text]
  set found [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs:[^\n]*\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text]
  if {[llength $found] / 7 != $types} {
    puts "ROUTING MARKERS FAIL: $report has $types markers, of which [expr {[llength $found] / 7}] could be read"
    exit 1
  }
  foreach {- type x0 y0 x1 y1 layer} $found {
    dict set markers [format "%.3f %.3f %s" [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $layer] $type
  }
}
puts "ROUTING MARKERS: [dict size $markers] places from [llength $reports] reports"

read_db $::env(MARKER_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {[info exists ::env(MARKER_BREAK)] && $::env(MARKER_BREAK)} {
  lassign [lindex [dict keys $markers] 0] x y
  set best ""
  set distance 1e12
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    lassign [$inst getLocation] ix iy
    set d [expr {hypot($ix - $x * $dbu, $iy - $y * $dbu)}]
    if {$d < $distance} {
      set distance $d
      set best $inst
    }
  }
  lassign [$best getLocation] ix iy
  $best setPlacementStatus PLACED
  $best setLocation [expr {$ix + 54}] $iy
  puts "ROUTING MARKERS: bad case, [$best getName] moved one site east"
}

set half [expr {round($window * $dbu)}]
set index 0
set found 0
set out [open $::env(MARKER_OUT)/windows.txt w]
dict for {place type} $markers {
  lassign $place x y layer
  set cx [expr {round($x * $dbu)}]
  set cy [expr {round($y * $dbu)}]
  incr index
  drt::check_drc -box [list [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]] \
    -output_file $::env(MARKER_OUT)/window_$index.rpt -marker_name window_$index
  set category [$block findMarkerCategory window_$index]
  set count [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
  puts $out [format "%s %s %s %s %d" $x $y $layer [string map {" " _} $type] $count]
  if {$count} {
    puts [format "ROUTING MARKERS: %d markers in the window at (%s, %s) on %s" $count $x $y $layer]
    incr found
  }
}
close $out
if {$found} {
  puts "ROUTING MARKERS FAIL: $found of [dict size $markers] windows show markers (window reports in $::env(MARKER_OUT))"
  exit 1
}
puts "ROUTING MARKERS PASS: none of [dict size $markers] places that sign-off marked shows a marker in a window of $window um on each side"
