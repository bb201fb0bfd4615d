proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "FLAT TIMING FAIL: $name is not set"
    exit 1
  }
  return $default
}

proc need_file {path} {
  if {![file exists $path]} {
    puts "FLAT TIMING FAIL: missing $path"
    exit 1
  }
}

# Instance names can hold brackets (g_slice[0].u_port), which a pattern
# would take as a character class.
proc escaped {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

set started [clock seconds]
proc step {name} {
  puts "FLAT STEP $name at [expr {[clock seconds] - $::started}] s"
}

set platform $::env(FLOW_HOME)/platforms/asap7
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set out [setting FLAT_OUT]
file mkdir $out
suppress_msg 1212

# LIBRARIES
# At FF the kit names the SIMPLE RVT view twice, once by a link, so only the
# first file of each group is read. The SRAMs have a typical view only,
# which serves both corners under the SDC's doubled derate.
# The kit's clock gates put a condition on their falling arc that disables
# the default arc, so a gate held open (test_mode in shift) passes no rising
# edge and leaves its registers untimed. The condition is taken out of a
# copy of the view, as signoff does.
proc read_kit_liberty {path} {
  set file [open "|gzip -dcf $path"]
  set text [read $file]
  close $file
  set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
  if {[regsub -all $pattern $text {\1} text] == 0} {
    read_liberty $path
    return
  }
  file mkdir $::out/liberty
  set copy $::out/liberty/[file tail [regsub {\.gz$} $path ""]]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  read_liberty $copy
}

foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_kit_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
foreach master [setting FLAT_MACROS none] {
  if {$master eq "none"} {
    break
  }
  need_file $platform/lib/NLDM/$master.lib
  read_liberty $platform/lib/NLDM/$master.lib
}

step libraries

# NETLISTS
# The top's netlist names each hardened block as a cell, and the block's
# own netlist supplies that module, so the whole pool is linked flat.
foreach netlist [setting FLAT_NETLISTS] {
  need_file $netlist
  read_verilog $netlist
}
link_design [setting FLAT_TOP]

set block_master [setting FLAT_BLOCK cwa_slice]
set blocks [get_cells -filter "ref_name == $block_master" *]
set block_names [lsort [lmap cell $blocks {get_full_name $cell}]]
set expected [setting FLAT_BLOCK_COUNT 0]
if {$expected > 0 && [llength $blocks] != $expected} {
  puts "FLAT TIMING FAIL: [llength $blocks] instances of $block_master linked, expected $expected"
  exit 1
}
foreach cell $blocks {
  if {[llength [get_cells -quiet [escaped [get_full_name $cell]]/*]] == 0} {
    puts "FLAT TIMING FAIL: [get_full_name $cell] has no cells; $block_master was not linked from its netlist"
    exit 1
  }
}

step netlists

# PARASITICS
# The top's SPEF, then the block's SPEF under each of its instances.
set spef_count 0
foreach spef [setting FLAT_SPEF none] {
  if {$spef eq "none"} {
    break
  }
  need_file $spef
  read_spef $spef
  incr spef_count
}
foreach spef [setting FLAT_BLOCK_SPEF none] {
  if {$spef eq "none"} {
    break
  }
  need_file $spef
  foreach name $block_names {
    read_spef -path $name $spef
    incr spef_count
  }
}

step parasitics

# CONSTRAINTS
# As signoff reads them: the tree is built, so port budgets count from the
# register nearest the mean arrival, with clocks propagated and OCV derates.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set sdc [setting FLAT_SDC]
need_file $sdc
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$failed} {
  puts "FLAT TIMING FAIL: reading $sdc: $message"
  exit 1
}
set unmatched [regexp -all -inline -line {^.*(?:not found|matches nothing).*$} $log]
if {[llength $unmatched]} {
  puts "FLAT TIMING FAIL: $sdc names objects that do not exist: [lindex $unmatched 0]"
  exit 1
}
# The pool's SDC doubles the derate on its own SRAMs only. The slice's SRAMs
# have a typical view too, and get the same 10% as in the slice's SDC.
foreach master [setting FLAT_MACROS none] {
  if {$master eq "none"} {
    break
  }
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$master]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$master]
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

step constraints

# SLACK
# Setup is judged at SS and hold at every corner. Both are written at every
# corner.
set to_ps [expr {[sta::unit_scale time] / 1e-12}]
set check_of {max setup min hold}
set judged [expr {$corner eq "SS" ? {max min} : {min}}]
# The summary is renamed into place last, so that a session that stops
# early leaves none.
file delete $out/summary.txt
set summary [open $out/summary.part w]
puts $summary "# session $mode $corner"
puts $summary "# mode corner check wns_ps tns_ps failing_endpoints judged"
foreach side {max min} {
  set wns [expr {[sta::worst_slack_cmd $side] * 1e12}]
  set tns [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
  set failing [sta::endpoint_violation_count $side]
  set line [format "%s %s %s %.1f %.1f %d %s" $mode $corner [dict get $check_of $side] $wns $tns $failing \
    [expr {$side in $judged ? "yes" : "no"}]]
  puts $summary $line
  puts "FLAT SLACK $line"
}
puts $summary "# parasitics $spef_count"
puts $summary "# blocks [llength $blocks] $block_master"

step slack

# WORST PATHS
foreach side $judged {
  set check [dict get $check_of $side]
  report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $out/paths_$check.txt
  report_checks -path_delay $side -group_path_count 200 -format end -digits 1 > $out/endpoints_$check.txt
}

step paths

# BLOCK BOUNDARY
# The worst setup and hold path into and out of each slice. A path across an
# input reaches a first cell inside the slice, and one across an output a
# first cell outside it, so the worst slack at those pins is the worst
# across the boundary, without tracing each port.
proc port_of {name pin} {
  return [string range [get_full_name $pin] [string length $name/] end]
}

proc first_cells {name pin direction} {
  if {$direction eq "input"} {
    set net [get_nets -quiet [escaped $name/[port_of $name $pin]]]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  set found {}
  foreach load [get_pins -quiet -of_objects $net] {
    if {[get_property $load is_hierarchical] || [get_property $load direction] ne "input"} {
      continue
    }
    set inside [expr {[string first $name/ [get_full_name $load]] == 0}]
    if {$inside == ($direction eq "input")} {
      lappend found $load
    }
  }
  return $found
}

set boundary [open $out/boundary.txt w]
puts $boundary "# instance direction check slack_ps startpoint endpoint"
file delete $out/boundary_paths.txt
foreach name $block_names {
  foreach direction {input output} {
    set loads {}
    foreach pin [get_pins -of_objects [get_cells [escaped $name]] -filter "direction == $direction"] {
      if {[port_of $name $pin] ne "clk"} {
        lappend loads {*}[first_cells $name $pin $direction]
      }
    }
    set side_name [expr {$direction eq "input" ? "in" : "out"}]
    foreach side {max min} {
      set check [dict get $check_of $side]
      set worst ""
      foreach load $loads {
        set slack [get_property $load slack_$side]
        if {$slack ne "INF" && ($worst eq "" || $slack < [lindex $worst 0])} {
          set worst [list $slack $load]
        }
      }
      if {$worst eq ""} {
        puts $boundary "$name $side_name $check none - -"
        continue
      }
      lassign $worst slack load
      sta::redirect_string_begin
      report_checks -through $load -path_delay $side -format full_clock_expanded -digits 1
      set text [sta::redirect_string_end]
      set paths [open $out/boundary_paths.txt a]
      puts $paths $text
      close $paths
      set from -
      set to -
      regexp {Startpoint: (\S+)} $text -> from
      regexp {Endpoint: (\S+)} $text -> to
      set line [format "%s %s %s %.1f %s %s" $name $side_name $check $slack $from $to]
      puts $boundary $line
      puts "FLAT BOUNDARY $line"
    }
  }
}
close $boundary

step boundary

# PORTS
# The worst output of all, and the worst egress output with its paths, for
# each judged check
proc worst_to {ports side} {
  set ends [find_timing_paths -to $ports -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return ""
  }
  set end [lindex $ends 0]
  return [format "%.1f %s" [expr {[get_property $end slack] * $::to_ps}] [get_full_name [get_property $end endpoint]]]
}

set egress [get_ports -quiet -filter "direction == output" [setting FLAT_EGRESS {eg*}]]
foreach side $judged {
  set check [dict get $check_of $side]
  set worst [worst_to [all_outputs] $side]
  if {$worst ne ""} {
    puts $summary "# worst_output $check $worst"
  }
  if {[llength $egress]} {
    report_checks -path_delay $side -to $egress -group_path_count 10 -format full_clock_expanded -digits 1 \
      > $out/egress_$check.txt
    set worst [worst_to $egress $side]
    if {$worst ne ""} {
      puts $summary "# worst_egress $check $worst"
    }
  }
}
close $summary

step ports

# CLOCK ARRIVALS
# The late arrival of the active edge, derates included, at every register
# and macro clock pin, in the clock targets' report format. Clock gates and
# the divider drive clocks and are no sinks, as in signoff's latencies. A
# block's clock pin is hierarchical, so its arrival is taken at the first
# cells inside.
if {[info exists ::env(FLAT_CLOCK_REPORT)] && $::env(FLAT_CLOCK_REPORT) ne ""} {
  set report [open $::env(FLAT_CLOCK_REPORT) w]
  puts $report "# source [setting FLAT_NETLISTS]"
  puts $report "# corner $corner mode $mode"
  puts $report "# clock kind arrival_ps pin master"
  set rows 0
  foreach clock [all_clocks] {
    set clock_name [get_full_name $clock]
    set listed {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set edge [::clock_arrival::active_edge [lindex [$pin vertices] 0]]
      if {$edge eq ""} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set kind [expr {[get_property $cell is_memory] || [get_property $cell is_macro] ? "sram" : "register"}]
      puts $report [format "%s %s %.1f %s %s" $clock_name $kind \
        [expr {[get_property $pin arrival_max_$edge] * $to_ps}] [get_full_name $pin] [get_property $cell ref_name]]
      dict set listed [get_full_name $pin] 1
      incr rows
    }
    foreach cell [get_cells -quiet -hierarchical -filter "is_memory == 1 || is_macro == 1" *] {
      foreach pin [get_pins -of_objects $cell] {
        if {![get_property $pin is_clock] || [dict exists $listed [get_full_name $pin]]} {
          continue
        }
        set names [lmap pin_clock [get_property $pin clocks] {get_full_name $pin_clock}]
        if {[lsearch -exact $names $clock_name] < 0} {
          continue
        }
        puts $report [format "%s sram %.1f %s %s" $clock_name [expr {[get_property $pin arrival_max_rise] * $to_ps}] \
          [get_full_name $pin] [get_property $cell ref_name]]
        incr rows
      }
    }
    foreach name $block_names {
      set loads {}
      foreach pin [get_pins -of_objects [get_nets [escaped $name]/clk]] {
        if {[get_property $pin direction] ne "input" || [get_property $pin is_hierarchical]} {
          continue
        }
        set names [lmap pin_clock [get_property $pin clocks] {get_full_name $pin_clock}]
        if {[lsearch -exact $names $clock_name] < 0} {
          continue
        }
        lappend loads [get_property $pin arrival_max_rise]
      }
      if {[llength $loads]} {
        puts $report [format "%s block %.1f %s/clk %s" $clock_name \
          [expr {[tcl::mathfunc::min {*}$loads] * $to_ps}] $name $block_master]
      }
    }
  }
  close $report
  puts "FLAT CLOCK ARRIVALS: $rows register and macro clock pins in $::env(FLAT_CLOCK_REPORT)"
}

# BOUNDARY PINS
# Arrival and required times where each slice port's net meets a cell inside
# the slice (inputs) or leaves the slice's own driver (outputs), beside the
# mean clock arrival at the slice's registers, for the port budgets. The net
# across the boundary is counted outside the slice. The mean is taken midway
# between early and late latency, as at_mean_arrival takes it.

# The edge and point with the worst slack on one side, as its arrival and
# required time. OpenSTA gives no required time of a pin, so it is the
# arrival plus the setup slack, or less the hold slack.
proc worst_times {points side} {
  set worst {}
  foreach point $points {
    foreach edge {rise fall} {
      set arrival [get_property $point arrival_${side}_$edge]
      set slack [get_property $point slack_${side}_$edge]
      if {![string is double -strict $arrival] || ![string is double -strict $slack] || abs($slack) > 1e20} {
        continue
      }
      if {![llength $worst] || $slack < [lindex $worst 0]} {
        set required [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
        set worst [list $slack [format %.1f [expr {$arrival * $::to_ps}]] [format %.1f [expr {$required * $::to_ps}]]]
      }
    }
  }
  return [expr {[llength $worst] ? [lrange $worst 1 2] : {- -}}]
}

proc inside_driver {name pin} {
  set found {}
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet [escaped $name/[port_of $name $pin]]]] {
    if {![get_property $driver is_hierarchical] && [get_property $driver direction] eq "output"
        && [string first $name/ [get_full_name $driver]] == 0} {
      lappend found $driver
    }
  }
  return $found
}

# The top's own registers are those outside every block, the mean that the
# top's constraints count from when the blocks enter as abstracts.
set register_means {}
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    set pin_name [get_full_name $pin]
    set owner top
    foreach name $block_names {
      if {[string first $name/ $pin_name] == 0} {
        set owner $name
        break
      }
    }
    dict for {corner_name seconds} $corners {
      dict lappend register_means $owner,$clock [expr {$seconds * 1e12}]
    }
  }
}

set clock_period [expr {[get_property [get_clocks clk] period] * $to_ps}]
set pins_file [open $out/boundary_pins.part w]
puts $pins_file "# mode $mode corner $corner period_ps [format %.4f $clock_period]"
puts $pins_file "# instance port direction arrival_max_ps required_max_ps arrival_min_ps required_min_ps"
dict for {key values} $register_means {
  lassign [split $key ,] owner clock
  if {$owner eq "top"} {
    puts $pins_file [format "# mean top %s %.1f %d" $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [llength $values]]
  }
}
foreach name $block_names {
  dict for {key values} $register_means {
    lassign [split $key ,] block clock
    if {$block eq $name} {
      puts $pins_file [format "# mean %s %s %.1f %d" $name $clock \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
    }
  }
  foreach pin [get_pins -of_objects [get_cells [escaped $name]]] {
    set port [port_of $name $pin]
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      set points [first_cells $name $pin input]
    } else {
      set points [inside_driver $name $pin]
    }
    # The clock counts from the first cell on the slice's clock net, midway
    # as the register mean.
    if {$port eq "clk"} {
      set arrivals {}
      foreach point $points {
        dict for {clock corners} [::clock_arrival::at_vertex [lindex [$point vertices] 0] rise 1] {
          dict for {corner_name seconds} $corners {
            lappend arrivals [expr {$seconds * 1e12}]
          }
        }
      }
      puts $pins_file [format "# clock_pin %s %.1f" $name [tcl::mathfunc::min {*}$arrivals]]
      continue
    }
    puts $pins_file "$name $port $direction [join [worst_times $points max]] [join [worst_times $points min]]"
  }
}
close $pins_file
file rename -force $out/boundary_pins.part $out/boundary_pins.txt

step boundary_pins

file rename -force $out/summary.part $out/summary.txt
puts "FLAT TIMING DONE: $mode $corner"
