set level $::env(FLOW_LEVEL)
set root $::env(FLOW_ROOT)
set build $::env(FLOW_BUILD)/$level
set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
source $root/flow/$level.tcl
if {[info exists ::env(FLOW_SDC)]} {
  set sdc_file $::env(FLOW_SDC)
}
set_thread_count $::env(FLOW_THREADS)
file mkdir $build/reports

# VIEWS
# Flops and clock buffers are LVT, the other flavours serve the logic.
set flavours {L R SL}
set vt_names {L LVT R RVT SL SLVT}

# The kit's Liberty has timing groups on output pins, which OpenSTA reports
# once per cell and otherwise ignores.
suppress_message STA 1212

proc read_libraries {} {
  global platform flavours vt_names corner macro_masters block_views
  foreach flavour $flavours {
    set vt [dict get $vt_names $flavour]
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_${corner}_nldm_*.lib*] {
      read_liberty $lib
    }
  }
  foreach master $macro_masters {
    if {[dict exists $block_views $master]} {
      read_liberty [dict get $block_views $master lib $corner]
    } else {
      read_liberty $platform/lib/NLDM/$master.lib
    }
  }
}

proc read_layouts {} {
  global platform flavours macro_masters block_views
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach master $macro_masters {
    if {[dict exists $block_views $master]} {
      read_lef [dict get $block_views $master lef]
    } else {
      read_lef $platform/lef/$master.lef
    }
  }
}

# Cells the resizer must not pick, the same list as synthesis.
set dont_use $::env(FLOW_DONT_USE)

if {![info exists block_views]} {
  set block_views {}
}

# CONSTRAINTS
# A name in the SDC that matches nothing is a warning in OpenSTA. The flow
# makes it an error so that a renamed port or cell cannot drop a constraint.
proc read_constraints {} {
  global root sdc_file
  sta::redirect_string_begin
  set failed [catch {read_sdc $root/$sdc_file} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    error "reading $sdc_file: $message"
  }
  set unmatched [regexp -all -inline -line {^.*(?:not found|matches nothing).*$} $log]
  if {[llength $unmatched]} {
    error "$sdc_file names objects that do not exist:\n[join $unmatched \n]"
  }
}

proc set_parasitics_model {} {
  global platform
  source $platform/setRC.tcl
}

# STAGES
proc open_stage {stage} {
  global build
  read_db $build/$stage.odb
  read_libraries
  read_constraints
  set_parasitics_model
  set_dont_use $::dont_use
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
}

# A hard placement blockage over each macro and its halo keeps the placer
# off the halo, where the rows are cut anyway.
proc add_keepouts {insts halo_x halo_y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst $insts {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
      [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
      [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]
  }
}

proc masters_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# The area that scan insertion (scan.tcl) will add: each flop with a scan
# twin grows to it, and each flop with an asynchronous set or reset gets an
# AO22 on its D. The floorplan adds it to the synthesized area, so that the
# utilization target holds for the scan netlist the layout starts from.
proc scan_area_estimate {excluded} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set area_of [dict create]
  set added 0.0
  set mux [$db findMaster AO22x1_ASAP7_75t_L]
  set mux_area [expr {[$mux getWidth] * [$mux getHeight] / double($dbu * $dbu)}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set skip 0
    foreach pattern $excluded {
      if {[string match $pattern [$inst getName]]} {
        set skip 1
      }
    }
    if {$skip} {
      continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
      set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
      set added [expr {$added + ([$twin getWidth] * [$twin getHeight] - [$master getWidth] * [$master getHeight]) / double($dbu * $dbu)}]
    } elseif {[string match DFFASRHQN* $name]} {
      set added [expr {$added + $mux_area}]
    }
  }
  return $added
}

# The nets from an input port through its buffers and inverters.
proc buffer_tree_nets {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no net on port $port"
  }
  set found {}
  set queue [list [$bterm getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend found [$net getName]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  return $found
}

# Electrical repair from the clock tree on. Where the level sets
# repair_max_fanout, every net is held to that many loads, as the scan
# enables need, except the buffer trees of fanout_exempt_ports: in the fifth
# routed slice the limit split the reset's tree, within its slew from
# placement, into a chain of four wire buffers, and its path into a cloned
# gate's enable missed setup by 25.8 ps.
proc repair_electrical {} {
  global slew_margin repair_max_fanout fanout_exempt_ports
  set held {}
  if {[info exists repair_max_fanout]} {
    set_max_fanout $repair_max_fanout [current_design]
    if {[info exists fanout_exempt_ports]} {
      foreach port $fanout_exempt_ports {
        lappend held {*}[buffer_tree_nets $port]
      }
    }
  }
  if {[llength $held]} {
    set_dont_touch [get_nets $held]
  }
  # The case analysis on the level's case inputs is lifted for the repair:
  # held constant, test_mode's net to the clock gates' test enables was left
  # unbuffered (0.83 ns of slew in the first slice sign-off, 6.3 ns at 323
  # gates in the pool's third build).
  global case_inputs
  if {[info exists case_inputs] && [llength $case_inputs]} {
    unset_case_analysis [get_ports $case_inputs]
  }
  repair_design -slew_margin $slew_margin -cap_margin 10
  if {[info exists case_inputs] && [llength $case_inputs]} {
    set_case_analysis 0 [get_ports $case_inputs]
  }
  if {[llength $held]} {
    unset_dont_touch [get_nets $held]
  }
  puts "electrical repair: [llength $held] nets of [llength [expr {[info exists fanout_exempt_ports] ? $fanout_exempt_ports : {}}]] exempt trees held"
}

# An instance by the name that the timer gives; odb keeps bus brackets
# escaped.
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}
