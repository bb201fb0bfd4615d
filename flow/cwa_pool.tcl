# SOURCES
set design cwa_pool
set sdc_file flow/sdc/cwa_pool_flow.sdc
set macro_masters {fakeram_256x128 fakeregfile_64x64 cwa_slice}

# The slice enters as its abstract, one Liberty view per corner.
# FLOW_SLICE_ABSTRACT names a copy while the slice is being rebuilt.
set abstract [expr {[info exists ::env(FLOW_SLICE_ABSTRACT)] ? $::env(FLOW_SLICE_ABSTRACT) : "build/flow/cwa_slice/abstract"}]
set block_views [dict create cwa_slice [dict create \
  lef $root/$abstract/cwa_slice.lef \
  lib [dict create SS $root/$abstract/cwa_slice_SS.lib TT $root/$abstract/cwa_slice_TT.lib FF $root/$abstract/cwa_slice_FF.lib]]]

# Views written from the placed slice carry its unbuffered clock net as the
# clock pin's load (1,233 fF at SS), and time every arc from an ideal clock
# at the pin. Until the views come from the routed slice, the flow reads
# copies that give the pin the load of the slice's own tree, whose two root
# buffers (2.3 fF) stand about 95 um from it, 19 fF with the M5 wire
# estimate, and that move every arc by the slice's internal clock latency:
# setup less, hold and clock-to-output more. The slice's clock-tree stage
# measured a flop mean of 252.1 ps at SS and 159.3 ps at FF with its SLVT
# tree (306.8 and 179.9 ps with the LVT one before).
set slice_clock_pin_load 19.0       ;# fF
# A placed view's pin carries the whole unbuffered net; a routed one only
# the tree's root. Views above this load are the placed kind.
set slice_clock_pin_unbuffered 100.0 ;# fF
set slice_view_latency {SS 252.0 FF 159.0}
set slice_internal_latency [dict get $slice_view_latency SS]

proc shift_slice_view {text latency} {
  set lines {}
  set type ""
  set table ""
  foreach line [split $text \n] {
    regexp {timing_type : (\w+);} $line -> type
    if {[regexp {^\s*(\w+)\(\w+\) \{} $line -> table]} {
    } elseif {[regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
      set delta 0.0
      # The placed view's clock-tree arcs time the unbuffered net; the copy
      # gives them the slice's measured latency instead.
      if {$type in {min_clock_tree_path max_clock_tree_path} && $table in {cell_rise cell_fall}} {
        set numbers [format %.5f $latency]
        set line $head$numbers$tail
      } elseif {$type eq "rising_edge" && $table in {cell_rise cell_fall}} {
        set delta $latency
      } elseif {$type eq "setup_rising" && $table in {rise_constraint fall_constraint}} {
        set delta [expr {-$latency}]
      } elseif {$type eq "hold_rising" && $table in {rise_constraint fall_constraint}} {
        set delta $latency
      }
      if {$delta != 0.0} {
        set numbers [join [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + $delta}]}] ,]
        set line $head$numbers$tail
      }
    }
    lappend lines $line
  }
  join $lines \n
}

if {[info exists build]} {
  file mkdir $build/views
  # The loop keeps its own corner name: the stage's corner is set before
  # this file is read, and a loop on corner left it at FF.
  dict for {view_corner view} [dict get $block_views cwa_slice lib] {
    set file [open $view]
    set text [read $file]
    close $file
    set pattern {(pin\("clk"\) \{\s*direction : input;\s*clock : true;\s*capacitance : )([0-9.]+)}
    # Views from the routed slice carry its tree, and are read as written.
    if {[regexp $pattern $text -> head load] && $load > $slice_clock_pin_unbuffered} {
      set text [regsub $pattern $text "\\1$slice_clock_pin_load"]
      if {[dict exists $slice_view_latency $view_corner]} {
        set text [shift_slice_view $text [dict get $slice_view_latency $view_corner]]
      }
      set copy $build/views/[file tail $view]
      set file [open $copy w]
      puts -nonewline $file $text
      close $file
      dict set block_views cwa_slice lib $view_corner $copy
    }
    # The view, routed or copied, gives the slice's own insertion delay, its
    # latest flop on a rising clock.
    if {$view_corner eq "SS" && [regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> latest]} {
      set slice_internal_latency $latest
    }
  }
}

# FLOORPLAN
# Four slices stack on each side of the spine, east ones as laid out and west
# ones mirrored, so that every slice has its inner edge on the spine. The
# spine is as wide as its own utilization asks; the height is the stack's.
set utilization 56.0                ;# percent of the spine region: cells, taps and macros
# The target holds for the scan netlist on the floorplan, as the
# specification sets it. Port buffers and repair then grow the spine's cells
# by about a fifth (8,123 um2 at the floorplan to 9,761 um2 placed, second
# placement); an outline sized for the placed area read 50.42 %.
set slice_channel 5.4               ;# between stacked slices
set edge_strip 3.24                 ;# east and west of the slices, for egress port buffers
# The edge strips hold only the egress port buffers. Logic that the placer
# left there made register paths cross a slice twice.
set edge_strip_density 10           ;# percent
set margin_y 2.16                   ;# north and south of the stacks, for the spine's pins
set east_orientation R0
set west_orientation MY

# Rows stop this far from every macro. Vertically that is half a channel, so
# the channels between slices stay plain.
set macro_halo_x 1.08
set macro_halo_y 2.7

# Payload banks in two columns of two at the north end, pin edges facing a
# logic channel; the channel table's register file at the south end.
set bank_master fakeram_256x128
set bank_channel 20.0
# The two banks of a column stand apart, so that M2 and M4 pass between
# them from the strips to the logic channel, in front of slices 1 and 5.
set bank_gap_y 20.0                 ;# between the two banks of a column
# Over a bank only M6 runs east-west, so every net between the strip beside a
# bank column and the rest of the spine crosses on M6. The strips keep room
# for the slices' pin escape and their port registers, and general logic is
# held to this density there. At 30% the placer packed the channel between
# the bank columns to 60 to 86% of its area and left the strips at 20 to 30%
# (ninth pool run), so the strips take more and the channel less.
set strip_density 55                ;# percent
# The channel between the bank columns carries every bank's pins: general
# logic there is held to this density (100: no limit). The limit reaches this
# far below the banks, over the channel's mouth, where the sixteenth run's
# detailed route crowded (y = 70 to 90 um) and the wires from the logic
# below turn up into the channel.
set channel_density 45             ;# percent
set channel_mouth 10.8              ;# um
# The band below the two bank columns is held to a density as well (100: no
# limit). The seventeenth run's detailed route kept 887 of its 951 markers
# (twentieth iteration) under the east column's lower bank, x = 284 to
# 299 um and y = 72 to 86 um, 2 to 17 um below its edge, in the engines'
# visit-count multiplexers: 318 OA22 cells and their select buffers at 57 to
# 75% of the area and some 3,000 pins per 100 um2. Across the whole spine's
# width, at 50% and with the strips at 60%, the placement repair ended at
# -39.9 ps at SS, and at +0.7 ps without either change in a trial on four
# threads, since the spine's logic spread away from the arbiter; the band
# now spans the bank columns alone.
set neck_height 16.2                ;# um
set neck_density 50                 ;# percent
set regfile_master fakeregfile_64x64
# The register file's 208 signal pins stand 96 nm apart on its west edge. Cells
# are kept this far from that edge, so that the router can leave the read
# data pins on M4 and step up beside them (two end-of-line markers at those
# pins in the third build).
set regfile_pin_room 4.32

# PINS
# Spine pins on M5 at the north and south edges; egress pins on M4 at the die
# edge beside their slice.
set pin_pitch_horizontal 0.192
set pin_pitch_vertical 0.144
# Width over which the pins of the north and south edges spread, centred
# on the spine, um.
set pin_span {north 96.0 south 96.0}
set north_pins {in_valid in_channel in_data in_ready}
set south_pins {s_axi_awvalid s_axi_awready s_axi_awaddr s_axi_awprot s_axi_wvalid s_axi_wready
                s_axi_wdata s_axi_wstrb s_axi_bvalid s_axi_bready s_axi_bresp s_axi_arvalid
                s_axi_arready s_axi_araddr s_axi_arprot s_axi_rvalid s_axi_rready s_axi_rdata
                s_axi_rresp axi_clk_sync clk rst_n axi_rst_n test_mode scan_en scan_in scan_out
                ev_valid ev_channel ev_time}
set egress_pins {credit valid first last channel data}
set clock_port clk

# POWER GRID
# Rails and M5 straps in the spine and the strips; M8 and M9 straps over the
# whole pool. M8 lands on the slices' M5 supply pins and on the spine's M5
# straps through M6 and M7.
set rail_layers {M1 M2}
# The grid study on the twelfth run's final database with the sign-off's
# instance power and bump points (runs/pool_grid_study.rst) found the drop
# spread over the whole pool (18.2 mV on average, 2.6%) and set by M8: at a
# pair of 1.6 um straps every 10.8 um, 6.08% at worst; at a pair of 2.0 um
# straps (the layer's widest) every 5.4 um, with M9 at its widest, 2.46%;
# with the M5 straps 0.216 um wide every 2.7 um as well, 2.08% (VDD) and
# 2.14% (VSS). M8 carries no signals.
set strap_m5 {width 0.216 spacing 0.072 pitch 2.7 offset 1.35}
set strap_m8 {width 2.0 spacing 0.7 pitch 5.4 offset 2.7}
# M9 straps alternate every 5 um, VSS first at 5 um from the die's west edge,
# so that a strap of each rail lies under the centre of every bump of that
# rail (bumps.tcl: VDD at multiples of 50 um, VSS half a pitch off). At a
# pair every 43.2 um the spine's centre line had no VDD strap under any bump,
# and the register file at its south end drew its current from bumps 45 um
# away along 1.6 um of M9 (9.60% of drop in the tenth run's sign-off).
set strap_m9 {width 2.0 spacing 3.0 pitch 10.0 offset 5.0}
# The stack from M5 to M8 is held to this many rows of cuts: its M6 pad may be
# at most 0.64 um tall, and a full M8 strap's height gave 1.54 um.
set stack_rows 8
# The channel table's register file has 18 M4 bars a supply and only one or
# two core straps over it. Straps of its own at this pitch feed every bar.
set strap_regfile_m5 {width 0.216 spacing 0.072 pitch 1.08 offset 0.3}
set supply_pin_layer M9

# SCAN
# Chains 0 to 7 run inside the slices. The spine's flops form chains 8 and 9,
# west half and east half, each a serpentine of vertical strips that starts
# and ends at the south edge. The clock root's divider and synchronizers stay
# off the chains.
set scan_chains {{scan_in[8] scan_out[8]} {scan_in[9] scan_out[9]}}
set scan_excluded {u_clock_root.*}
set scan_order {axis x bands 8}

# PLACEMENT
# Both test controls are held low by the flow's constraints. The electrical
# repair lifts them, so that their nets are buffered too.
set case_inputs {test_mode scan_en}
set min_routing_layer M2
set max_routing_layer M7
set place_density 0.70
set place_routability 1            ;# global placement reads a congestion estimate
# The registers of each slice's ports stand beside their slice, each near
# its slice pin (flow/scripts/cwa_pool/port_registers.tcl).
set port_registers 1
set port_register_lane 1.62         ;# um between the registers and the slice's halo
set port_register_depth 6.0         ;# um, at most, from there into the spine
# The spine's free area is about 86% full at global placement, and the
# fourteenth run's placer left 33 flops over 100 um from their nets (AXI
# write data up to 265 um), which stretched the AXI tree across the die.
set flop_pull_distance 50.0         ;# um from the mean of a flop's nets
set repair_max_utilization 100  ;# the slices alone fill most of the core
set repair_max_displacement {60 30} ;# um, legalization after repair

# REPORT
# A global route in the report session estimates congestion; a congested
# layout can take the router's full iteration count for an hour.
set congestion_iterations 5
set image_resolution 0.5

# CLOCK TREE
# The tree builder makes the spine's tree and the AXI tree. The eight root
# gates get trunks of our own, with no added delay on the longest, and the
# other seven are balanced to it at SS. The spine's tree then joins the
# slice flops' window.
set clock_wire_layer M5
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
# Spine gates are cloned by position until each drives at most this many
# flops within this span (half perimeter), so that each stands beside its
# flops at the bottom of the tree.
set clock_gate_max_sinks 32
set clock_gate_max_span 20.0        ;# um
set clock_gate_min_sinks 8          ;# never split for span alone
set slice_clock_pin clk
# The slice flops spread this much below the latest that the view gives
# (58.5 ps in each slice of the third build's flat run).
set slice_flop_spread 60.0          ;# ps at SS
set root_inset 3.0                  ;# root gates this far above the core's south edge
set trunk_inset 6.0                 ;# trunks run up the strips this far from the slice edge
# A trunk stage's wire delay grows with the square of its length: at 60 um
# a stage takes about 30 ps at SS with the M5 estimate, at 90 um about 45.
set trunk_spacing 60.0              ;# um between repeaters
set trunk_pin_reach 4.0             ;# um from the last repeater to the slice pin
# SLVT repeaters: in LVT the trunks reached the slice pins at 275 to 320 ps at
# SS, and the slice's flops stand about 300 ps behind its pin.
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_delay_buffer BUFx4_ASAP7_75t_L
set trunk_trim_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set trunk_tolerance 5.0             ;# ps at SS
set delay_line_buffer BUFx12_ASAP7_75t_L
set insertion_limit 595.0           ;# ps at SS, the specification's core-clock limit
set insertion_margin 25.0           ;# ps kept below it for the spine's latest flop, legalization included
set delay_line_step 20.0            ;# ps a stage of the spine's root line at SS, about
# Leaves of the spine's tree this far ahead of its mean get a buffer.
set leaf_tolerance 25.0             ;# ps at SS
set leaf_rounds 2
# Clock gates move up their tree until their flops meet the ungated flops'
# mean; a move must bring them this much nearer.
set gate_lift_rounds 2
set gate_lift_tolerance 10.0        ;# ps at SS
set leaf_buffer BUFx4_ASAP7_75t_L
# After the tree and at global route the latest spine flop is held this far
# under the limit, for detailed routing and extraction, by at most this many
# stages taken out of the spine's root line (clock_balance.tcl). Leaves this
# far behind the spine's mean move up one buffer.
set balance_insertion_margin 30.0   ;# ps at SS
set balance_line_trim_limit 3
set balance_leaf_buffer BUFx4_ASAP7_75t_L
set balance_late_tolerance 40.0     ;# ps at SS
# A stage comes out of the root line only while the spine's mean stays within
# this much ahead of the slice flops' (clock_balance.tcl): in the eighteenth
# run one flop at 608.7 ps took two stages out and left the spine's flops
# about 100 ps ahead of the slices', with larger hold misses at both corners.
# Leaves whose latest flop stands over the limit less its margin move up one
# buffer instead.
set balance_mean_lead 30.0          ;# ps at SS
# Leaves with registers on port paths move up once their latest one stands
# this far after the mean; the ports named here start no port path.
set port_late_tolerance 15.0        ;# ps at SS
set port_balance_skip {clk rst_n axi_rst_n axi_clk_sync test_mode scan_en scan_in}
set axi_clock_mux u_clock_root.u_axi_divider.u_test_mux
set axi_mux_divided_pin B1
set axi_mux_clock_pin A1
# The mux's clock input is delayed to the divided edge in steps of about
# this much at SS.
set test_clock_buffer BUFx4_ASAP7_75t_L
# The AXI registers are aimed this far ahead of the spine's mean: their paths
# into the spine carry the channel enables through the arbiter, and the paths
# the other way had 260 ps and more to spare (eleventh run). At a lead of 30
# the divider took the tap 13 ps ahead of the repaired spine, and 1,402 of
# the 1,830 endpoints that missed setup after the tree's repair started at
# ch_enable (eleventh run).
set axi_lead 50.0                   ;# ps at SS
set test_clock_step 15.0            ;# ps at SS
# SRAM clock pins hang on the tree this much ahead of the spine's flop mean,
# for the 50 ps of input hold and the read path.
set sram_clock_pins {fakeram_256x128 clk fakeregfile_64x64 {rclk wclk}}
set sram_clock_lead 110             ;# ps at SS
# The tenth run lost up to 24 ps of hold at FF between global route and
# sign-off, and a routed hold ECO at the pool routes the whole block again.
# A margin of 25 put 12,129 endpoints into the repair after the tree, where
# 1,152 missed hold outright, and the repair printed no iteration in 45
# minutes (eleventh run); the tenth run's margin of 10 took 1,628 buffers.
set hold_margin 10                  ;# ps at FF
set hold_margin_slow 10             ;# ps at SS
# The tenth run's sign-off read 45 pins up to 369 ps against the 320 ps limit
# after repair with a 30% margin, on nets that detailed routing lengthened.
set slew_margin 40                  ;# percent
# Repair at global route, against the routed estimate, keeps this much setup.
set groute_setup_margin 30          ;# ps
# Setup repair on the spine's deep paths takes about 12 s an iteration. The
# unbounded repair after the tree printed no second iteration in 73 minutes;
# on the same tree, 40 iterations on the worst endpoints without gate
# cloning took WNS from -490.9 to -352.1 ps in 461 s. Each repair is
# bounded so, until the spine's deep paths are registered.
set setup_repair_options {-repair_tns 0 -skip_gate_cloning -max_iterations 60}

# ROUTING
# Fill follows each flavour's implant, so every flavour gets its own.
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
set clock_min_routing_layer M4
# Track capacity held back in global routing. M6 is the only east-west
# layer over the payload banks, so less of it is held back.
set routing_adjustments {M2 0.20 M3 0.20 M4 0.20 M5 0.20 M6 0.10 M7 0.10}
set congestion_iterations_route 20

# ECO
# As in the slice: setup and slew are repaired on the routed database, by
# threshold swaps that leave the wires in place.
set eco_setup_margin 5              ;# ps
set eco_rounds 6
set eco_hold_guard 25              ;# ps of hold slack a swapped hold buffer or flop keeps
set eco_hold_target 3               ;# ps of hold slack that the hold swaps aim for
set eco_hold_setup_room 60          ;# ps of setup slack a cell needs to be slowed for hold
set eco_hold_buffer_below 1.0       ;# ps, hold slack below which an endpoint gets a delay cell
set eco_hold_cell HB1xp67_ASAP7_75t_R
set eco_hold_setup_margin 10        ;# ps of setup at SS that a path keeps beside its delay cells (eco_hold.tcl)
set eco_paths 200                   ;# worst endpoints swept a round
set eco_slew_margin 5               ;# percent of the slew limit kept in hand
set eco_cap_margin 5                ;# percent added to wire capacitance for the capacitance check
set eco_cap_buffer BUFx4_ASAP7_75t_SL ;# buffers a net over its capacitance limit

# BUMPS
# The chip's bumps as the grid's feed points for sign-off (bumps.tcl).
set bump_layer M9
set bump_pitch 50.0                 ;# um between bumps of one rail
set bump_pad 16.0                   ;# um, pad width
