source $::env(FLOW_ROOT)/flow/scripts/common.tcl
set sdc_file $views_sdc

# The views come from the database that FLOW_ABSTRACT_SOURCE names. From a
# routed one (route, eco, final) they carry the tree's latency and extracted
# parasitics, from placement (detail) an ideal clock. An ideal clock on a
# routed slice, whose clock pin then shows only its tree's root load, leaves
# every arc without the internal latency: the pool read 148 ps of false hold
# misses at the slice outputs at FF.
set source [expr {[info exists ::env(FLOW_ABSTRACT_SOURCE)] ? $::env(FLOW_ABSTRACT_SOURCE) : "detail"}]
open_stage $source
if {$source eq "final"} {
  set_propagated_clock [all_clocks]
  # The kit has one extraction rule set, so the final stage's SPEF serves
  # every corner.
  read_spef $build/final.spef
} elseif {$source in {route eco}} {
  # The extraction reaches the timer only through a SPEF read into the
  # corner: without it, the views of the ninth slice run's routed database
  # carried no wire at all, and a clock-tree path of 179.3 ps at SS against
  # 294.5 to 352.0 ps in the slice's own report.
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  file mkdir $build/abstract
  write_spef $build/abstract/${source}_$corner.spef
  read_spef $build/abstract/${source}_$corner.spef
} else {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  estimate_parasitics -placement
}
file mkdir $build/abstract

# One corner a session, chosen by FLOW_CORNER, so that no view takes another
# corner's delays.
write_timing_model -library_name ${design}_$corner -cell_name $design $build/abstract/${design}_$corner.lib
# The abstract carries no symmetry, which would forbid the mirrored west
# slices at the top: the slice may be flipped either way.
if {$corner eq "SS"} {
  set lef $build/abstract/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set file [open $lef]
  set text [read $file]
  close $file
  set file [open $lef w]
  puts -nonewline $file [regsub {(\n\s*CLASS BLOCK ;)} $text "\\1\n  SYMMETRY X Y ;"]
  close $file
}
