proc need_file {path} {
  if {![file exists $path]} {
    puts "CELL REPORT FAIL: missing $path"
    exit 1
  }
}

if {![info exists ::env(TARGET_REPORT)] || $::env(TARGET_REPORT) eq ""} {
  puts "CELL REPORT FAIL: TARGET_REPORT is not set"
  exit 1
}

# DESIGN
# A database, or a netlist (TARGET_NETLIST, TARGET_TOP) on the kit's LEF
if {[info exists ::env(TARGET_ODB)] && $::env(TARGET_ODB) ne ""} {
  set source $::env(TARGET_ODB)
  need_file $source
  read_db $source
} elseif {[info exists ::env(TARGET_NETLIST)] && $::env(TARGET_NETLIST) ne ""} {
  set source $::env(TARGET_NETLIST)
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach netlist $source {
    need_file $netlist
    read_verilog $netlist
  }
  link_design $::env(TARGET_TOP)
} else {
  puts "CELL REPORT FAIL: neither TARGET_ODB nor TARGET_NETLIST is set"
  exit 1
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# INVENTORY
# Hold cells are those that the flow inserts for hold: repair_timing's
# holdN, and eco_hold_N from eco_apply.tcl, which places the delay cells of
# the ECO and of the pool's hold ECO at global route. insert_buffer appends
# a number to the name that it is given (eco_hold_3129 for eco_hold_3).
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $masters $name]} {
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    dict set masters $name [list [$master getType] $area 0 0]
  }
  lassign [dict get $masters $name] type area count hold
  incr count
  if {[regexp {(^|/)(hold|eco_hold_)\d+$} [$inst getName]]} {
    incr hold
  }
  dict set masters $name [list $type $area $count $hold]
}

if {[dict size $masters] == 0} {
  puts "CELL REPORT FAIL: $source holds no instance"
  exit 1
}

set report [open $::env(TARGET_REPORT) w]
puts $report "# source $source"
puts $report "# master type instances cell_area_um2 hold_instances"
set total 0
foreach name [lsort [dict keys $masters]] {
  lassign [dict get $masters $name] type area count hold
  puts $report [format "%s %s %d %.5f %d" $name $type $count $area $hold]
  incr total $count
}
close $report
puts "CELL REPORT DONE: $total instances of [dict size $masters] masters in $::env(TARGET_REPORT)"
