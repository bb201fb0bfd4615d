# SPINE TREE BALANCE
# Run on the finished tree, once its trunks and SRAM clocks are on, and again
# at global route. Stages of the spine's root line come out while the latest
# spine flop stands over the insertion limit less balance_insertion_margin
# and the spine's mean stays within balance_mean_lead ahead of the slice
# flops', each leaf net whose flops come out more than leaf_tolerance ahead of the
# spine's mean gets a delay buffer, and those more than
# balance_late_tolerance behind it move up their branch. The caller
# legalizes, and at global route routes again.

proc clock_driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc clock_leaf_nets {} {
  set found {}
  foreach net [$::block getNets] {
    set driver [clock_driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} continue
    set pins {}
    foreach iterm [clock_input_loads $net] {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]] || [$iterm getMTerm] ne [[$inst getMaster] findMTerm CLK]} {
        set pins {}
        break
      }
      lappend pins "[$inst getName]/CLK"
    }
    if {[llength $pins]} {
      lappend found [list $net $pins]
    }
  }
  return $found
}

# A leaf's clock and its flops' latency, judged against that clock's mean.
# The AXI tree's leaves have no clk arrival.
proc leaf_latency {pins how} {
  foreach clock {clk axi_clk} {
    if {![catch {
      if {$how eq "max"} {
        set value [tcl::mathfunc::max {*}[lmap pin $pins {latency $pin $clock}]]
      } else {
        set value [mean [lmap pin [lrange $pins 0 3] {latency $pin $clock}]]
      }
    }]} {
      return [list $clock $value]
    }
  }
  return ""
}

# Registers on port paths: the flops that a data input reaches and those
# that reach an output, by the timer's paths. The clock, resets, test and
# scan enables and axi_clk_sync are left out. Names as in the database.
proc port_register_names {} {
  set names [dict create]
  set inputs {}
  foreach port [get_ports -filter "direction == input"] {
    if {[regsub {\[.*} [get_full_name $port] ""] in $::port_balance_skip} continue
    lappend inputs $port
  }
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[catch {[get_property $path endpoint] instance} inst] || $inst eq "NULL"} continue
    dict set names [get_full_name $inst] 1
  }
  foreach path [find_timing_paths -to [get_ports -filter "direction == output"] -path_delay max -group_path_count 100000 -endpoint_path_count 1000] {
    if {[catch {[get_property $path startpoint] instance} inst] || $inst eq "NULL"} continue
    dict set names [get_full_name $inst] 1
  }
  if {![dict size $names]} {
    error "port_register_names: no register on a port path"
  }
  return $names
}

# A buffer whose every load was lifted above it drives nothing; its output
# net then has no route guide, and detailed routing stops on it (DRT-0222,
# clkbuf_0__130835__clone_8_gclk in the twelfth run's global route). Such
# buffers go, with their output nets, until none is left.
proc sweep_unloaded_clock_buffers {} {
  set removed 0
  while {1} {
    set found {}
    foreach inst [$::block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set out [$inst findITerm Y]
      set net [$out getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        lappend found $inst
      }
    }
    if {![llength $found]} {
      return $removed
    }
    foreach inst $found {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
}

proc balance_spine_tree {report_file prefix estimate} {
  global block insertion_limit balance_insertion_margin balance_line_trim_limit leaf_tolerance balance_leaf_buffer
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set file [open $report_file w]

  set values [register_latencies clk slow]
  set latest [tcl::mathfunc::max {*}$values]
  set spine_mean [mean $values]
  puts $file [format "before: spine flops %.1f to %.1f ps, mean %.1f ps at SS" [tcl::mathfunc::min {*}$values] $latest $spine_mean]
  set axi_values [register_latencies axi_clk slow]
  puts $file [format "before: AXI flops %.1f to %.1f ps, mean %.1f ps at SS" [tcl::mathfunc::min {*}$axi_values] \
    [tcl::mathfunc::max {*}$axi_values] [mean $axi_values]]

  # The slice flops are judged from the longest slice pin and the slice
  # view's own latency, as in the tree stage.
  set pins {}
  foreach slice [masters_of cwa_slice] {
    lappend pins [latency [$slice getName]/$::slice_clock_pin]
  }
  set slice_mean [expr {[tcl::mathfunc::max {*}$pins] + $::slice_internal_latency - $::slice_flop_spread / 2.0}]

  # Root line trim
  set stages 0
  while {[$block findInst clk_delay_[expr {$stages + 1}]] ne "NULL"} {
    incr stages
  }
  set nodes [list [list clk_spine_root/A [latency clk_spine_root/A]]]
  for {set index 0} {$index <= $stages} {incr index} {
    set name [expr {$index == 0 ? "clk_spine_root" : "clk_delay_$index"}]
    lappend nodes [list $name/Y [latency $name/Y]]
  }
  set tap_buffer [$block findInst clk_axi_tap]
  if {$tap_buffer ne "NULL"} {
    set tap_latency [latency clk_axi_tap/A]
  }
  set removed 0
  if {$stages > 0} {
    set last [$block findInst clk_delay_$stages]
    set before [expr {$stages > 1 ? "clk_delay_[expr {$stages - 1}]/Y" : "clk_spine_root/Y"}]
    set step [expr {[latency clk_delay_$stages/Y] - [latency $before]}]
    puts $file [format "root line: %d stages, %.1f ps a stage" $stages $step]
    set allowed [expr {$insertion_limit - $balance_insertion_margin}]
    while {$removed < $balance_line_trim_limit && $stages - $removed > 0 && $latest - $removed * $step > $allowed
           && $spine_mean - ($removed + 1) * $step >= $slice_mean - $::balance_mean_lead} {
      set buffer [$block findInst clk_delay_[expr {$stages - $removed}]]
      set input [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm Y] getNet]
      foreach iterm [clock_input_loads $output] {
        $iterm disconnect
        $iterm connect $input
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
    }
    puts $file [format "root line: %d stages removed, latest expected at %.1f ps against %.1f ps, spine mean %.1f ps against slice flops %.1f ps" \
      $removed [expr {$latest - $removed * $step}] $allowed [expr {$spine_mean - $removed * $step}] $slice_mean]
    set spine_mean [expr {$spine_mean - $removed * $step}]
  }

  # Root line stages added
  # Where the spine stands ahead of the slice flops' window and its latest
  # flop has room under the limit, stages go in at the end of the line.
  set added 0
  if {$removed == 0} {
    set allowed [expr {$insertion_limit - $balance_insertion_margin}]
    set tap [expr {$stages > 0 ? "clk_delay_$stages" : "clk_spine_root"}]
    set tap_net [[[$block findInst $tap] findITerm Y] getNet]
    set loads [clock_input_loads $tap_net]
    set step $::delay_line_step
    set budget [expr {min($slice_mean - $spine_mean, $allowed - $latest)}]
    set count [expr {max(0, min($balance_line_trim_limit, int(floor($budget / $step + 0.5))))}]
    puts $file [format "slice flops about %.1f ps at SS (pins to %.1f ps, view latency %.1f ps), spine %.1f ps, room %.1f ps, %d stages added" \
      $slice_mean [tcl::mathfunc::max {*}$pins] $::slice_internal_latency $spine_mean [expr {$allowed - $latest}] $count]
    lassign [[$block findInst $tap] getLocation] x y
    for {set index 1} {$index <= $count} {incr index} {
      incr stages
      set name clk_delay_$stages
      set buffer [odb::dbInst_create $block [$db findMaster $::delay_line_buffer] $name]
      set output [odb::dbNet_create $block ${name}_out]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $tap_net
      [$buffer findITerm Y] connect $output
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
      }
      $buffer setLocation $x [expr {$y + round(0.54 * $index * $dbu)}]
      $buffer setPlacementStatus PLACED
      set tap_net $output
      incr added
    }
    set spine_mean [expr {$spine_mean + $added * $step}]
  }
  # AXI tap
  # The line's stages move the spine's mean but not the AXI registers',
  # whose tap lies upstream: two stages trimmed at global route left them
  # 9 ps after the spine's mean instead of axi_lead ahead (sixteenth run),
  # and the channel enables' paths into the core lost about 60 ps. The tap
  # buffer's input moves to the node of the line that brings the AXI mean
  # nearest axi_lead ahead of the spine's, both judged from the latencies
  # read before the line changed: an estimate on the old routes reads the
  # moved loads without their new wire.
  if {$tap_buffer ne "NULL" && $removed + $added > 0} {
    for {set index 1} {$index <= $added} {incr index} {
      lassign [lindex $nodes end] pin_name value
      lappend nodes [list clk_delay_[expr {$stages - $added + $index}]/Y [expr {$value + $step}]]
    }
    if {$removed > 0} {
      set nodes [lrange $nodes 0 end-$removed]
    }
    set axi_mean [mean $axi_values]
    set target [expr {$spine_mean - $::axi_lead}]
    set best ""
    set best_error 1e9
    foreach node $nodes {
      lassign $node pin_name value
      set expected [expr {$axi_mean + $value - $tap_latency}]
      if {abs($expected - $target) < $best_error} {
        set best_error [expr {abs($expected - $target)}]
        set best [list $pin_name $expected]
      }
    }
    lassign $best pin_name expected
    set tap_pin [$tap_buffer findITerm A]
    lassign [split $pin_name /] inst_name term_name
    set db_net [[[$block findInst $inst_name] findITerm $term_name] getNet]
    if {$db_net ne [$tap_pin getNet]} {
      $tap_pin disconnect
      $tap_pin connect $db_net
    }
    puts $file [format "AXI tap: AXI flops %.1f ps, spine expected %.1f ps, tap on the net of %s, AXI expected %.1f ps against %.1f ps at SS" \
      $axi_mean $spine_mean $pin_name $expected $target]
  }

  # The leaves are judged on the line as it now stands.
  set shift 0.0
  if {$removed + $added > 0} {
    estimate_parasitics {*}$estimate
    set values [register_latencies clk slow]
    set spine_mean [mean $values]
    puts $file [format "after the line: spine flops %.1f to %.1f ps, mean %.1f ps at SS" \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $spine_mean]
  }

  # Early leaves
  # The AXI tree's leaves are judged against the AXI registers' mean: its
  # clock gates stood from 3 to 6 buffers deep and its flops spread over
  # 108 ps at SS (fifteenth run's tree).
  set means [dict create clk $spine_mean axi_clk [mean [register_latencies axi_clk slow]]]
  set count 0
  foreach leaf [clock_leaf_nets] {
    lassign $leaf net pins
    set judged [leaf_latency $pins mean]
    if {$judged eq ""} continue
    lassign $judged clock value
    set value [expr {$value + $shift}]
    if {$value >= [dict get $means $clock] - $leaf_tolerance} continue
    incr count
    set driver [clock_driver_of $net]
    lassign [$driver getLocation] x y
    set name clk_${prefix}_leaf_$count
    set buffer [odb::dbInst_create $block [$db findMaster $balance_leaf_buffer] $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    set loads [clock_input_loads $net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  puts $file [format "leaves: %d delayed, each more than %.1f ps ahead of the spine's mean" $count $leaf_tolerance]

  # Late leaves
  # A leaf whose flops come out more than balance_late_tolerance after the
  # mean takes its driver's clock input one buffer further up its branch,
  # never onto the root line or a trunk. A leaf that holds registers on port
  # paths is judged by the latest of them against port_late_tolerance:
  # sign-off holds those registers within 5% of the period of the mean at
  # every corner, and the ingress entry registers stood 39 ps after it at SS
  # and 30 ps at FF behind their clock gates (eleventh run), where they led
  # the hold misses from the ingress inputs.
  set ports [port_register_names]
  set lifted 0
  set port_lifted 0
  foreach leaf [clock_leaf_nets] {
    lassign $leaf net pins
    if {[string match clk_${prefix}_leaf_* [$net getName]]} continue
    set port_pins {}
    foreach pin $pins {
      # The database escapes the brackets of a flat name; the timer does not.
      if {[dict exists $ports [string map {\\ {}} [file dirname $pin]]]} {
        lappend port_pins $pin
      }
    }
    if {[llength $port_pins]} {
      set judged [leaf_latency $port_pins max]
      if {$judged eq ""} continue
      lassign $judged clock value
      set limit [expr {[dict get $means $clock] + $::port_late_tolerance}]
    } else {
      set judged [leaf_latency $pins mean]
      if {$judged eq ""} continue
      lassign $judged clock value
      set limit [expr {[dict get $means $clock] + $::balance_late_tolerance}]
    }
    set value [expr {$value + $shift}]
    # A leaf over the insertion limit less its margin moves up as well.
    set over 0
    set judged_max [leaf_latency $pins max]
    if {$judged_max ne ""} {
      lassign $judged_max max_clock max_value
      set over [expr {$max_clock eq "clk" && $max_value > $::insertion_limit - $balance_insertion_margin}]
    }
    if {$value <= $limit && !$over} continue
    set driver [clock_driver_of $net]
    set pin [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    set up [clock_driver_of [$pin getNet]]
    # Under a clock gate's own buffer, the gate moves up instead, with all
    # that it clocks.
    if {$up ne "" && [string match ICG* [[$up getMaster] getName]]} {
      set pin [$up findITerm CLK]
      set up [clock_driver_of [$pin getNet]]
    }
    if {$up eq "" || ![string match BUF* [[$up getMaster] getName]]} continue
    if {[regexp {^clk_(delay|spine_root|trunk|branch|divider|test)} [$up getName]]} continue
    set upper [[$up findITerm A] getNet]
    set top [clock_driver_of $upper]
    if {$top eq "" || [regexp {^clk_(delay|spine_root|trunk)} [$top getName]]} continue
    $pin disconnect
    $pin connect $upper
    incr lifted
    if {[llength $port_pins]} {
      incr port_lifted
    }
  }
  puts $file [format "late leaves: %d lifted one buffer, each more than %.1f ps after the spine's mean (%d with port registers, more than %.1f ps)" \
    $lifted $::balance_late_tolerance $port_lifted $::port_late_tolerance]
  set swept [sweep_unloaded_clock_buffers]
  puts $file [format "clock buffers left without a load and removed: %d" $swept]
  close $file
  puts [exec cat $report_file]
  return [expr {$removed + $added + $count + $lifted}]
}
