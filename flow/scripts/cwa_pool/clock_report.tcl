# CLOCK LATENCIES
# Latency of the rising edge at a pin, midway between early and late, in ps.
# Asking for the pin's arrival first brings the timer up to date as far as
# that pin, which the path walk below does not.
proc latency {pin_name {clock clk} {corner slow}} {
  set pin [get_pins $pin_name]
  get_property $pin arrival_max_rise
  set vertex [lindex [$pin vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $arrivals $clock $corner]} {
    error "no $clock arrival at $pin_name"
  }
  expr {[dict get $arrivals $clock $corner] * 1e12}
}

# Register latencies of one clock at one corner, in ps, from the timer or
# from an earlier ::clock_arrival::latencies.
proc register_latencies {clock corner {all ""}} {
  set values {}
  if {$all eq ""} {
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
  }
  if {[dict exists $all $clock]} {
    dict for {pin corners} [dict get $all $clock] {
      lappend values [expr {[dict get $corners $corner] * 1e12}]
    }
  }
  return $values
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Slice flops are counted at their pin plus the slice's own latency.
proc report_pool_clocks {file_name} {
  set file [open $file_name w]
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  foreach corner [dict keys $::loaded_corners] {
    foreach clock {clk axi_clk} {
      set values [lsort -real [register_latencies $clock $corner $all]]
      puts $file [format "%-5s %-8s flops %5d  min %6.1f  mean %6.1f  max %6.1f  skew %5.1f ps, without the earliest %5.1f ps" $corner $clock \
        [llength $values] [lindex $values 0] [mean $values] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}] \
        [expr {[lindex $values end] - [lindex $values 1]}]]
    }
    foreach slice [masters_of cwa_slice] {
      set name [$slice getName]/$::slice_clock_pin
      set value [latency $name clk $corner]
      if {$corner eq "slow"} {
        puts $file [format "%-5s slice    %s  %6.1f ps, its flops about %6.1f ps" $corner $name $value \
          [expr {$value + $::slice_internal_latency}]]
      } else {
        puts $file [format "%-5s slice    %s  %6.1f ps" $corner $name $value]
      }
    }
    foreach {master pins} $::sram_clock_pins {
      foreach sram [masters_of $master] {
        foreach pin $pins {
          set name [$sram getName]/$pin
          puts $file [format "%-5s sram     %s  %6.1f ps" $corner $name [latency $name clk $corner]]
        }
      }
    }
  }
  close $file
  puts [exec cat $file_name]
}
