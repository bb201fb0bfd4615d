# The swaps are chosen here, against the extraction, and applied to the
# routed database in eco_apply.tcl: extraction rewrites the wires of the
# session's database and drops the router's patches.
source $::env(FLOW_ROOT)/flow/scripts/common.tcl
source $root/flow/scripts/corners.tcl
# FLOW_ECO_SOURCE = eco runs a second round on the ECO's own database.
set eco_source [expr {[info exists ::env(FLOW_ECO_SOURCE)] ? $::env(FLOW_ECO_SOURCE) : "route"}]
# FLOW_ECO_CORNERS = slow loads that corner alone, as the pool needs: with
# both loaded, the AXI clock's latency mixes them (corners.tcl). Such a
# round makes no change that hold would judge: hold buffers and flops keep
# their flavour, and the hold repairs are left out.
set eco_corners [expr {[info exists ::env(FLOW_ECO_CORNERS)] ? $::env(FLOW_ECO_CORNERS) : ""}]
open_stage_corners $eco_source $eco_corners
set eco_hold_view [dict exists $loaded_corners fast]
if {$eco_source eq "route"} {
  # a routed repair of an earlier run must not speak for this one
  file delete $build/reports/eco_route_drc.rpt
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# The routed layout's own extraction, read into each corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_routed.spef
# FLOW_ECO_PARASITICS names a folder with sign-off's own extraction of the
# same routed layout (SS.spef, FF.spef). The seventh slice run's fifth round
# read 4 ps more hold slack from this extraction than sign-off found, and
# left 13 endpoints at -1.4 ps that it never saw.
if {[info exists ::env(FLOW_ECO_PARASITICS)]} {
  set parasitics $::env(FLOW_ECO_PARASITICS)
  dict for {name kit_corner} $loaded_corners {
    if {![file exists $parasitics/$kit_corner.spef]} {
      error "eco: no $parasitics/$kit_corner.spef"
    }
    read_spef -corner $name $parasitics/$kit_corner.spef
  }
} else {
  foreach name [dict keys $loaded_corners] {
    read_spef -corner $name $build/eco_routed.spef
  }
}
# The SDC counts the port budgets from the mean clock arrival, which it
# reads when it is sourced: read again with the routed parasitics in place,
# as sign-off does (8 ps apart on the seventh slice run's rst_n paths).
read_constraints
set_propagated_clock [all_clocks]
report_corner_slacks $build/reports/eco_before.txt

# SETUP BY THRESHOLD SWAPS
# The flavours of a cell share its layout apart from the implant, so a swap
# leaves every wire in place and only the GDS changes. Cells on the failing
# paths go to SLVT, worst path first; clock cells and hold buffers stay. A
# round that also resized and buffered, and routed the touched nets again,
# left the router with 682,291 violations at 40% of its first pass, and the
# resizer's own swap sequence stopped with a segmentation fault.
proc faster_master {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master_name -> stem flavour]} {
    return ""
  }
  return ${stem}SL
}

# The least hold slack of any path through the cell's outputs, in ps (path
# slacks come in seconds).
proc hold_room {inst} {
  set room 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    foreach path_end [find_timing_paths -path_delay min -through $pin -group_path_count 1] {
      set room [expr {min($room, [$path_end slack] * 1e12)}]
    }
  }
  return $room
}

set swap_file [open $build/eco_swaps.txt w]
set swaps 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count $eco_paths -endpoint_path_count 1 -slack_max $eco_setup_margin]
  if {![llength $ends]} {
    break
  }
  # The cells are collected first: a path search for hold inside the walk
  # frees the paths being walked.
  set candidates [dict create]
  foreach path_end $ends {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL"} continue
      dict set candidates [get_full_name $inst] [get_property $inst ref_name]
    }
  }
  set chosen [dict create]
  dict for {name master_name} $candidates {
    if {[regexp {^(clkbuf|delaybuf)} $name] || [regexp {^(ICG|DHL|DLL)} $master_name]} continue
    set faster [faster_master $master_name]
    if {$faster eq ""} continue
    # Hold buffers and launching flops are swapped only where every path
    # through them keeps eco_hold_guard of hold slack: the sixth slice
    # run's worst setup path from rst_n ran through a 106 ps RVT hold
    # buffer, and every other cell on it was SLVT already.
    if {[regexp {^(eco_)?hold} $name] || [regexp {^(DFF|SDF)} $master_name]} {
      if {!$eco_hold_view} continue
      set room [hold_room [get_cells $name]]
      if {$room < $eco_hold_guard} {
        puts [format "eco: %s kept, %.1f ps of hold through it" $name $room]
        continue
      }
    }
    dict set chosen $name $faster
  }
  if {![dict size $chosen]} {
    break
  }
  dict for {name faster} $chosen {
    set old [[find_inst $name] getMaster]
    set new [[ord::get_db] findMaster $faster]
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
      error "eco: $faster does not fit the place of $name"
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */$faster] 0]
    puts $swap_file [list $name $faster]
    incr swaps
  }
  puts "eco round $round: [llength $ends] paths, [dict size $chosen] cells to SLVT"
}

# SLEW BY THRESHOLD SWAPS
# The extraction reads more slew on long nets than the global-route estimate
# that the electrical repair worked from (the fourth routed run: 0.369 ns
# against 0.259 on one scan-enable net). The driver of each net whose slew
# comes within eco_slew_margin of the library's limit goes to SLVT, whose
# output edge is faster at the same footprint. The limit is tightened for
# the report only.
set slew_limit 320.0                ;# ps, the library's max_transition
set_max_transition [expr {$slew_limit * (1.0 - $eco_slew_margin / 100.0)}] [current_design]
set slew_swaps 0
# Nets whose driver is SLVT already get a buffer in eco_apply.tcl (the
# seventh slice run: an OA211x2 at 380 ps of slew).
set slew_nets [dict create]
for {set round 1} {$round <= 2} {incr round} {
  set chosen [dict create]
  set report $build/reports/eco_slew_$round.txt
  report_check_types -max_slew -violators -digits 4 -no_line_splits > $report
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  foreach line $lines {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [$driver instance]
      set name [get_full_name $inst]
      set master_name [get_property $inst ref_name]
      # Clock cells keep their flavour, as for setup. A flop goes to SLVT
      # only where every path from it keeps eco_hold_guard of hold slack
      # (the seventh slice run: an LVT SDFHx1 drove 23.9 fF at 309 ps).
      if {[regexp {^(clkbuf|delaybuf|hold|eco_hold)} $name] || [regexp {^(ICG|DHL|DLL)} $master_name]} continue
      set faster [faster_master $master_name]
      if {$faster ne "" && [regexp {^(DFF|SDF)} $master_name] && !$eco_hold_view} {
        set faster ""
      } elseif {$faster ne "" && [regexp {^(DFF|SDF)} $master_name]} {
        set room [hold_room $inst]
        if {$room < $eco_hold_guard} {
          puts [format "eco: flop %s kept for slew, %.1f ps of hold from it" $name $room]
          set faster ""
        }
      }
      if {$faster ne ""} {
        dict set chosen $name $faster
      } elseif {![regexp {^(DFF|SDF)} $master_name]} {
        dict set slew_nets [get_full_name $net] [get_full_name $driver]
      }
    }
  }
  if {![dict size $chosen]} {
    break
  }
  dict for {name faster} $chosen {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$faster] 0]
    puts $swap_file [list $name $faster]
    incr slew_swaps
  }
  puts "eco slew round $round: [dict size $chosen] drivers to SLVT"
}
set_max_transition $slew_limit [current_design]
# HOLD BY THRESHOLD SWAPS
# Hold misses that the route leaves are mended the same way, without new
# wires: cells on a failing path, the launching flop among them, go one
# flavour slower (SLVT to LVT, LVT to RVT) where setup has
# eco_hold_setup_room to spare, at most two a path and those with the most
# setup room first. The seventh slice run's misses ran from LVT flops
# through two RVT gates into flops behind a clock gate, 56 ps later.
proc slower_master {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master_name -> stem flavour]} {
    return ""
  }
  return [expr {$flavour eq "SL" ? "${stem}L" : "${stem}R"}]
}

proc setup_room {inst} {
  set room 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    foreach path_end [find_timing_paths -path_delay max -through $pin -group_path_count 1] {
      set room [expr {min($room, [$path_end slack] * 1e12)}]
    }
  }
  return $room
}

set hold_swaps 0
for {set round 1} {$round <= ($eco_hold_view ? 3 : 0)} {incr round} {
  # -slack_max takes the libraries' time unit, ps. Given in seconds, as
  # it was for the slice's ninth run, it aimed the swaps at 0 ps.
  set ends [find_timing_paths -path_delay min -group_path_count $eco_paths -endpoint_path_count 1 -slack_max $eco_hold_target]
  if {![llength $ends]} {
    break
  }
  # Paths are walked before any new search, which would free them.
  set paths {}
  foreach path_end $ends {
    set cells {}
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL"} continue
      set name [get_full_name $inst]
      set master_name [get_property $inst ref_name]
      if {[regexp {^(clkbuf|delaybuf)} $name] || [regexp {^(ICG|DHL|DLL)} $master_name]} continue
      if {[slower_master $master_name] eq ""} continue
      # Of the flops only the launching one: a slower capturing flop has a
      # longer hold time.
      if {[regexp {^(DFF|SDF)} $master_name] && [get_property $pin direction] eq "input"} continue
      lappend cells $name
    }
    lappend paths [lsort -unique $cells]
  }
  set rooms [dict create]
  foreach cells $paths {
    foreach name $cells {
      if {![dict exists $rooms $name]} {
        dict set rooms $name [setup_room [get_cells $name]]
      }
    }
  }
  set chosen [dict create]
  foreach cells $paths {
    set taken 0
    foreach name [lsort -command [list apply {{rooms a b} {
        set x [dict get $rooms $a]; set y [dict get $rooms $b]; expr {$x > $y ? -1 : $x < $y}}} $rooms] $cells] {
      if {$taken == 2 || [dict get $rooms $name] < $eco_hold_setup_room} break
      dict set chosen $name [slower_master [get_property [get_cells $name] ref_name]]
      incr taken
    }
  }
  if {![dict size $chosen]} {
    break
  }
  dict for {name slower} $chosen {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$slower] 0]
    puts $swap_file [list $name $slower]
    incr hold_swaps
  }
  puts "eco hold round $round: [llength $ends] paths, [dict size $chosen] cells slower"
}

# HOLD BY DELAY CELLS
# Endpoints still under eco_hold_buffer_below after the swaps, with setup to
# spare, get a delay cell in front of their pin in eco_apply.tcl (the
# seventh slice run: three endpoints behind RVT gates at -1.3 ps).
set hold_pins [dict create]
set hold_ends {}
if {$eco_hold_view} {
  foreach path_end [find_timing_paths -path_delay min -group_path_count $eco_paths -endpoint_path_count 1 \
      -slack_max $eco_hold_buffer_below] {
    lappend hold_ends [get_full_name [$path_end pin]]
  }
}
foreach pin_name $hold_ends {
  set room 1e9
  foreach path_end [find_timing_paths -path_delay max -to [get_pins $pin_name] -group_path_count 1] {
    set room [expr {min($room, [$path_end slack] * 1e12)}]
  }
  if {$room < $eco_hold_setup_room} continue
  dict set hold_pins $pin_name [get_full_name [get_nets -of_objects [get_pins $pin_name]]]
}

close $swap_file
report_corner_slacks $build/reports/eco_after.txt
set after_setup [sta::worst_slack -scene slow -max]
set after_hold [expr {$eco_hold_view ? [sta::worst_slack -scene fast -min] : 0.0}]

# NETS FOR THE ROUTED ECO
# A capacitance miss cannot be mended by a threshold swap: the libraries give
# every flavour of a cell the same limit. Its net gets a buffer in
# eco_apply.tcl, and nets that the router left with a violation are routed
# again there.
# Sign-off's extraction read 23.5 fF at a pin that this one kept under its
# 23.04 fF limit (sixth slice run), so the check runs on wires whose
# capacitance is scaled up by eco_cap_margin.
set eco_nets [open $build/eco_nets.txt w]
adjust_rc -cc_factor [expr {1.0 + $eco_cap_margin / 100.0}] -gndc_factor [expr {1.0 + $eco_cap_margin / 100.0}]
write_spef $build/eco_cap_margin.spef
foreach name [dict keys $loaded_corners] {
  read_spef -corner $name $build/eco_cap_margin.spef
}
set report $build/reports/eco_capacitance.txt
report_check_types -max_capacitance -violators -digits 4 -no_line_splits > $report
set file [open $report]
set cap_nets 0
foreach line [split [read $file] "\n"] {
  if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
  if {$net eq ""} continue
  puts $eco_nets [list capacitance [get_full_name $net] $pin_name]
  incr cap_nets
}
close $file
dict for {net_name driver} $slew_nets {
  puts $eco_nets [list slew $net_name $driver]
}
dict for {pin_name net_name} $hold_pins {
  puts $eco_nets [list hold $net_name $pin_name]
}
set drc_nets 0
# Only the first round routes again for violations: the sixth slice run's
# routes from the same guides ended on the same spot beside an SRAM's pins.
set drc_report $build/reports/route_drc.rpt
if {$eco_source eq "route" && [file exists $drc_report]} {
  set file [open $drc_report]
  foreach name [lsort -unique [regexp -all -inline {net:\S+} [read $file]]] {
    puts $eco_nets [list drc [string range $name 4 end]]
    incr drc_nets
  }
  close $file
}
close $eco_nets
# FLOW_ECO_NO_ROUTE = 1 keeps every wire as well, and lists the repairs that
# would need new wires in the log without failing. At the pool a routed
# repair routes the whole block again (some 2.5 hours and 28 GB): the tenth
# run's first routed round stopped on a pin that a new buffer had cut off
# (DRT-1231), and the route that followed started again from 10,802
# violations at 30% of its first pass.
if {[info exists ::env(FLOW_ECO_NO_ROUTE)] && $::env(FLOW_ECO_NO_ROUTE)} {
  set file [open $build/eco_nets.txt]
  set left [string trim [read $file]]
  close $file
  if {$left ne ""} {
    puts "eco: repairs left out, since they need new wires:\n$left"
    set file [open $build/eco_nets.txt w]
    close $file
  }
}
# FLOW_ECO_SWAPS_ONLY = 1 keeps every wire: the repairs that would need new
# wires are listed in the log and left out, and the round fails if the swaps
# leave a negative slack or a slew or capacitance miss, so that a routed
# repair is then chosen knowingly.
if {[info exists ::env(FLOW_ECO_SWAPS_ONLY)] && $::env(FLOW_ECO_SWAPS_ONLY)} {
  set file [open $build/eco_nets.txt]
  set left [string trim [read $file]]
  close $file
  if {$left ne ""} {
    puts "eco: repairs left out, since they need new wires:\n$left"
    set file [open $build/eco_nets.txt w]
    close $file
  }
  if {$after_setup < 0 || $after_hold < 0 || $cap_nets || [dict size $slew_nets]} {
    error [format "eco: swaps alone leave setup %.1f ps, hold %.1f ps, %d capacitance and %d slew nets" \
      $after_setup $after_hold $cap_nets [dict size $slew_nets]]
  }
}
puts "eco: $cap_nets nets over their capacitance limit, [dict size $slew_nets] over the slew limit with an SLVT driver, [dict size $hold_pins] hold endpoints for a delay cell, $drc_nets nets with routing violations"
puts "eco: $swaps threshold swaps for setup, $slew_swaps for slew, $hold_swaps for hold"

