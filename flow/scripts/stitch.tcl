proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops are ordered along a serpentine of bands, so that each chain starts
# and ends at its own ports. A level with several chains splits its flops
# across them by position first.
proc serpentine {insts axis bands low high} {
  set across [expr {$axis eq "y" ? 1 : 0}]
  set along [expr {1 - $across}]
  set width [expr {double($high - $low) / $bands}]
  set keyed {}
  foreach inst $insts {
    set point [centre $inst]
    set band [expr {min($bands - 1, max(0, int(([lindex $point $across] - $low) / $width)))}]
    set position [lindex $point $along]
    lappend keyed [list $band [expr {$band % 2 ? -$position : $position}] $inst]
  }
  return [lmap item [lsort -index 0 -integer [lsort -index 1 -real $keyed]] {lindex $item 2}]
}

proc scan_input_of {inst} {
  set property [odb::dbStringProperty_find $inst flow_scan_input]
  if {$property ne "NULL"} {
    lassign [$property getValue] mux pin
    return [[[ord::get_db_block] findInst $mux] findITerm $pin]
  }
  return [$inst findITerm SI]
}

set members {}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {($si ne "NULL" && [string match SDFH* [[$inst getMaster] getName]])
      || [odb::dbStringProperty_find $inst flow_scan_input] ne "NULL"} {
    lappend members $inst
  }
}

# The chain starts after the input port's buffer, where there is one.
proc port_side_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# Cells that drive nothing once the output port has moved are removed, back
# through their inputs.
proc remove_dead {net} {
  if {$net eq "NULL"} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
      continue
    }
    set loaded 0
    set inputs {}
    foreach pin [$inst getITerms] {
      set pin_net [$pin getNet]
      if {$pin_net eq "NULL" || [$pin isSpecial]} {
        continue
      }
      if {[$pin isOutputSignal]} {
        if {[llength [$pin_net getITerms]] > 1 || [llength [$pin_net getBTerms]]} {
          set loaded 1
        }
      } elseif {[$pin isInputSignal]} {
        lappend inputs $pin_net
      }
    }
    if {!$loaded} {
      odb::dbInst_destroy $inst
      foreach input $inputs {
        remove_dead $input
      }
    }
  }
}

set chain_count [llength $scan_chains]
set axis [dict get $scan_order axis]
set split_index [expr {$axis eq "y" ? 1 : 0}]
set keyed [lmap inst $members {list [lindex [centre $inst] $split_index] $inst}]
set sorted [lmap item [lsort -index 0 -real $keyed] {lindex $item 1}]
set share [expr {int(ceil([llength $sorted] / double($chain_count)))}]

set report [open $build/reports/scan_chains.txt w]
set index 0
foreach chain $scan_chains {
  lassign $chain in_port out_port
  set flops [lrange $sorted [expr {$index * $share}] [expr {($index + 1) * $share - 1}]]
  # The bands divide the coordinate across them, the one the chains split.
  set coordinates [lmap inst $flops {lindex [centre $inst] $split_index}]
  set low [tcl::mathfunc::min {*}$coordinates]
  set high [expr {[tcl::mathfunc::max {*}$coordinates] + 1}]
  set ordered [serpentine $flops $axis [dict get $scan_order bands] $low $high]

  set previous [port_side_net $in_port]
  foreach flop $ordered {
    set si [scan_input_of $flop]
    $si disconnect
    $si connect $previous
    set qn [$flop findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block [$flop getName]_scan_q]
    }
    set previous [$qn getNet]
  }

  # The output port leaves whatever the RTL drove it with and takes the
  # last flop of the chain through a buffer of its own.
  set out_bterm [$block findBTerm $out_port]
  set old [$out_bterm getNet]
  $out_bterm disconnect
  remove_dead $old
  set net [odb::dbNet_create $block scan_chain_$index]
  $out_bterm connect $net
  set last [lindex $ordered end]
  set tail [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] scan_chain_${index}_end]
  [$tail findITerm A] connect $previous
  [$tail findITerm Y] connect $net
  lassign [centre $last] x y
  $tail setLocation $x $y
  $tail setPlacementStatus PLACED

  # Chains are numbered as the bits of the pool's scan ports.
  set number $index
  regexp {\[(\d+)\]$} $in_port -> number
  puts $report "chain $number: $in_port -> $out_port, [llength $ordered] flops, [expr {[llength $ordered] % 2 ? "inverting" : "not inverting"}]"
  puts $report "  first [[lindex $ordered 0] getName]"
  puts $report "  last  [$last getName]"
  incr index
}
close $report
global_connect

