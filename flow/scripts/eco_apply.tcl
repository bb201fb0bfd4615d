source $::env(FLOW_ROOT)/flow/scripts/common.tcl
set eco_source [expr {[info exists ::env(FLOW_ECO_SOURCE)] ? $::env(FLOW_ECO_SOURCE) : "route"}]
# FLOW_ECO_GLOBAL_ONLY = 1 applies the list to a database before its
# detailed route (the pool's global route, eco_hold.tcl with
# FLOW_ECO_HOLD_PARASITICS = global_route): the cells are placed, the whole
# design is routed globally again, and FLOW_ECO_TARGET names the stage
# written. No wire is drawn.
set eco_global_only [expr {[info exists ::env(FLOW_ECO_GLOBAL_ONLY)] && $::env(FLOW_ECO_GLOBAL_ONLY)}]
set eco_target [expr {[info exists ::env(FLOW_ECO_TARGET)] ? $::env(FLOW_ECO_TARGET) : "eco"}]
open_stage $eco_source
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SWAPS
set file [open $build/eco_swaps.txt]
set swaps 0
while {[gets $file line] >= 0} {
  lassign $line name master_name
  set inst [find_inst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco: cannot swap $name to $master_name"
  }
  if {[[$inst getMaster] getWidth] != [$master getWidth]} {
    error "eco: $master_name does not fit the place of $name"
  }
  $inst swapMaster $master
  incr swaps
}
close $file
puts "eco: $swaps threshold swaps applied"

# ROUTED REPAIRS
# Each net over its capacitance limit gets a buffer beside its driver, which
# takes over all its loads; each net that the router left with a violation
# loses its wires. Only those nets are routed again: the other cells are
# locked while the buffers are legalized, and the fill comes out and goes
# back around it.
set repairs {}
if {[file exists $build/eco_nets.txt]} {
  set file [open $build/eco_nets.txt]
  set repairs [split [string trim [read $file]] "\n"]
  close $file
}
if {[llength $repairs]} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
  if {[info exists routing_adjustments]} {
    dict for {layer adjustment} $routing_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  } else {
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
  }
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {!$eco_global_only} {
    global_route -start_incremental
  }
  set touched {}
  set buffers 0
  foreach repair $repairs {
    set kind [lindex $repair 0]
    set net_name [lindex $repair 1]
    set net [$block findNet $net_name]
    # Names read from the timer carry bus brackets bare, the database's
    # escaped (as find_inst in common.tcl).
    if {$net eq "NULL"} {
      set net_name [string map {[ \\[ ] \\]} $net_name]
      set net [$block findNet $net_name]
    }
    if {$net eq "NULL"} {
      error "eco: no net $net_name"
    }
    if {$kind in {capacitance slew}} {
      set driver [lindex $repair 2]
      set iterm [$block findITerm $driver]
      if {$iterm eq "NULL"} {
        error "eco: no pin $driver"
      }
      lassign [$iterm getAvgXY] - x y
      # A net over the slew limit is long: its buffer stands midway between
      # the driver and its loads' centre. One beside the driver left four of
      # the six such nets of the ninth slice run's second round over the
      # limit (460.8 ps at worst), since their wire stayed whole.
      if {$kind eq "slew"} {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach load [$net getITerms] {
          if {$load eq $iterm || ![$load isInputSignal]} continue
          lassign [$load getAvgXY] ok load_x load_y
          if {!$ok} continue
          set sum_x [expr {$sum_x + $load_x}]
          set sum_y [expr {$sum_y + $load_y}]
          incr count
        }
        if {$count} {
          set x [expr {round(($x + $sum_x / $count) / 2.0)}]
          set y [expr {round(($y + $sum_y / $count) / 2.0)}]
        }
      }
      incr buffers
      insert_buffer -net $net_name -buffer_cell $eco_cap_buffer -buffer_name eco_cap_$buffers \
        -net_name eco_cap_net_$buffers -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      lappend touched $net_name
      foreach candidate [$block getNets] {
        if {[string match eco_cap_net_$buffers* [$candidate getName]]} {
          lappend touched [$candidate getName]
        }
      }
    } elseif {$kind eq "hold"} {
      # The platform's *xp* pattern bars the HB delay cells. eco_hold.tcl
      # names the cell of each entry; eco.tcl's entries take eco_hold_cell.
      set hold_cell [expr {[llength $repair] > 3 ? [lindex $repair 3] : $eco_hold_cell}]
      unset_dont_use [get_lib_cells */$hold_cell]
      set load [lindex $repair 2]
      set inst [find_inst [file dirname $load]]
      if {$inst eq "NULL"} {
        error "eco: no pin $load"
      }
      set iterm [$inst findITerm [file tail $load]]
      lassign [$iterm getAvgXY] - x y
      incr buffers
      insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $load] -buffer_name eco_hold_$buffers \
        -net_name eco_hold_net_$buffers -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      lappend touched $net_name
      foreach candidate [$block getNets] {
        if {[string match eco_hold_net_$buffers* [$candidate getName]]} {
          lappend touched [$candidate getName]
        }
      }
    } elseif {$kind eq "drc"} {
      lappend touched $net_name
    } else {
      error "eco: unknown repair $repair"
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  if {$eco_global_only} {
    foreach net [$block getNets] {
      if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
      }
    }
    global_route -allow_congestion -congestion_iterations $congestion_iterations_route \
      -congestion_report_file $build/reports/${eco_target}_congestion.rpt -verbose
    global_connect
    puts "eco: $buffers buffers and delay cells placed, routed globally"
    save_stage $eco_target
    exit
  }
  # Nets named by an earlier attempt whose route stopped on a pin without an
  # access point (FLOW_ECO_FRESH_RETRY, below) lose their wires too.
  if {[file exists $build/eco_reroute.txt]} {
    set file [open $build/eco_reroute.txt]
    foreach name [split [string trim [read $file]] "\n"] {
      if {$name ne "" && [$block findNet $name] ne "NULL"} {
        lappend touched $name
      }
    }
    close $file
  }
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_connect
  global_route -end_incremental
  # Routed again alone, the sixth slice run's three touched nets ended with
  # 17 shorts against their neighbours after every iteration. With
  # eco_reroute_all, every signal net loses its wires and the router starts
  # again from the kept guides, as for a first route.
  if {[info exists eco_reroute_all] && $eco_reroute_all} {
    set cleared 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "eco: wires of $cleared nets cleared"
  }
  filler_placement $fill_cells
  # The router can stop on a pin of an untouched net that has lost its
  # access point (DRT-1231). The stage's log names the pin: that net loses
  # its wires too, and the route runs again.
  set log_name $build/logs/[expr {[info exists ::env(FLOW_ECO_LOG)] ? $::env(FLOW_ECO_LOG) : "eco_apply.log"}]
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $build/reports/eco_route_drc.rpt -drc_report_iter_step 5 -verbose 1} message]} {
      break
    }
    flush stdout
    set file [open $log_name]
    set pins [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} [read $file]]]
    close $file
    if {$attempt > 4 || ![llength $pins]} {
      error "eco: detailed route failed: $message"
    }
    # At the pool a second route in the same session started from a
    # damaged database (10,802 violations at 30% of its first pass, tenth
    # pool run). FLOW_ECO_FRESH_RETRY = 1 lists the pins' nets for the next
    # attempt, which starts again from the saved database.
    if {[info exists ::env(FLOW_ECO_FRESH_RETRY)] && $::env(FLOW_ECO_FRESH_RETRY)} {
      set file [open $build/eco_reroute.txt a]
      foreach line $pins {
        set iterm [$block findITerm [lindex [split $line] 1]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          puts $file [[$iterm getNet] getName]
        }
      }
      close $file
      error "eco: route stopped on [llength $pins] pins without access points; their nets are listed for the next attempt"
    }
    global_route -start_incremental
    foreach line $pins {
      set pin_name [lindex [split $line] 1]
      set iterm [$block findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: no net at $pin_name"
      }
      set net [$iterm getNet]
      puts "eco: route [$net getName] again, for $pin_name"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
  }
  puts "eco: $buffers buffers and delay cells, [llength [lsort -unique $touched]] nets routed again"
}

# SUPPLY
global_connect
save_stage $eco_target
