# SLOW AND FAST CORNERS
# Repairs after the clock tree see both corners in one session: setup is
# judged at SS and hold at FF. Macros have one view, read for both.
set corner_names {slow SS fast FF}
# A session may load one of them alone: with both loaded, OpenSTA gives a
# generated clock one source latency for both, the slow corner's late one
# and the fast corner's early one. At the pool the AXI registers then stood
# about 100 ps early for setup at SS and late for hold at FF, and hold
# repair put some 500 ps of delay cells on paths from the core clock into
# the AXI registers (fifth pool run), which sign-off, one corner a session,
# reads as setup misses.
set loaded_corners $corner_names

proc read_corner_libraries {} {
  global platform flavours vt_names macro_masters block_views loaded_corners
  define_corners {*}[dict keys $loaded_corners]
  dict for {name kit_corner} $loaded_corners {
    foreach flavour $flavours {
      set vt [dict get $vt_names $flavour]
      # At FF the kit names the SIMPLE RVT view twice, once by a link, so
      # only the first file of each group is read.
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        set lib [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_*.lib*]] 0]
        read_liberty -corner $name $lib
      }
    }
    foreach master $macro_masters {
      if {[dict exists $block_views $master]} {
        read_liberty -corner $name [dict get $block_views $master lib $kit_corner]
      } else {
        read_liberty -corner $name $platform/lib/NLDM/$master.lib
      }
    }
  }
}

proc open_stage_corners {stage {names ""}} {
  global build corner_names loaded_corners
  if {$names ne ""} {
    set loaded_corners [dict filter $corner_names script {name kit_corner} {expr {$name in $names}}]
  }
  read_db $build/$stage.odb
  read_corner_libraries
  read_constraints
  set_parasitics_model
  set_dont_use $::dont_use
}

# CLOCK ARRIVALS
# Latency of the rising edge at every register clock pin and at each macro's
# clock pin, per corner, midway between early and late as signoff measures it.
source /opt/signoff/sdc.tcl

proc report_clock_arrivals {file_name macro_clock_pins} {
  set file [open $file_name w]
  set flops {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict for {name seconds} $corners {
        dict lappend flops $name [expr {$seconds * 1e12}]
      }
    }
  }
  dict for {name values} $flops {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $file [format "%-5s flops  %5d  min %6.1f  mean %6.1f  max %6.1f  skew %5.1f ps" $name [llength $values] \
      [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  }
  foreach pin_name $macro_clock_pins {
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
      dict for {name seconds} $corners {
        puts $file [format "%-5s macro  %s  %6.1f ps" $name $pin_name [expr {$seconds * 1e12}]]
      }
    }
  }
  close $file
  puts [exec cat $file_name]
}

# SLACK
# Setup at the slow corner and hold at the fast one, in ps.
# A session with one corner loaded reports that corner's check alone.
proc report_corner_slacks {file_name} {
  set file [open $file_name w]
  if {[dict exists $::loaded_corners slow]} {
    puts $file [format "setup WNS SS    %.1f ps" [sta::worst_slack -scene slow -max]]
    puts $file [format "setup TNS SS    %.1f ps" [sta::total_negative_slack -scene slow -max]]
  }
  if {[dict exists $::loaded_corners fast]} {
    puts $file [format "hold WNS FF     %.1f ps" [sta::worst_slack -scene fast -min]]
    puts $file [format "hold TNS FF     %.1f ps" [sta::total_negative_slack -scene fast -min]]
  }
  close $file
  puts [exec cat $file_name]
}
