# SOURCES
set design cwa_slice
set sdc_file flow/sdc/cwa_slice_flow.sdc
set views_sdc flow/sdc/cwa_slice_views.sdc
set macro_masters {fakeram7_64x256}

# FLOORPLAN
# The outline follows from the synthesized area: the height is fixed by the
# stack of four slices at the top, and the width is what gives the utilization.
set utilization 54.0                ;# percent: cells, taps and macros over the core
set die_height 64.8                 ;# 240 rows
set core_margin_x 1.08
set core_margin_y 0.54               ;# room for the M4 side of the supply ring

# Context SRAMs on the south edge, one at each end, mirrored so that their
# pin edges face the parity and context registers between them. Only M2 and
# M4 run east-west inside a slice and neither may cross an SRAM, so every
# net between an end and the middle passes the strip north of the SRAMs.
# SRAM 0 stands at the inner edge itself and the spine-side pins sit in the
# strip above it, so that their nets run straight along it. With a port
# column beside SRAM 0, the nets of the pins next to the SRAM overflowed the
# column's vertical tracks and the SRAM's corner (2,172 at global route);
# with the SRAMs back to back in the middle, the encoder's own nets crossed
# them (127,697).
set sram_orientations {MY R0}       ;# sorted by instance name
set sram_inner_space 0.0            ;# inner core edge to SRAM 0
set sram_outer_space 10.8           ;# SRAM 1 to the outer core edge: egress logic
set sram_halo_x 2.16
set sram_halo_y 1.08

# PINS
# Inner edge faces the spine (west for an unmirrored slice), outer edge faces
# the die edge and the mappers. Each list runs from north to south. The
# inner pins fill every M4 track from below the supply ring down, the outer
# ones are centred on their edge.
set pin_layer M4
set pin_pitch {inner 0.048 outer 0.144}
set pin_start {inner top outer middle}
set pin_sides {
  inner {pl_valid pl_data cmd_valid cmd_op cmd_channel cmd_slot cmd_offset
         clk rst_n test_mode scan_en scan_in scan_out
         st_event_valid st_event st_event_channel st_event_slot st_pl_credit
         st_drain_valid st_drain_channel st_free_slots st_clk_req mig_valid mig_data}
  outer {eg_credit eg_valid eg_first eg_last eg_channel eg_data}
}
set pin_ring_clearance 0.72         ;# die edge to the first pin of a side started at the top

# POWER GRID
# M1 and M2 rails, a ring of M4 and M5 around the core, M5 straps across the
# whole slice and its SRAMs. An M4 strap inside the core would block the M2
# to M5 vias of every rail near it, so M4 is used only in the ring.
set rail_layers {M1 M2}
set ring {layers {M5 M4} widths {0.12 0.12} spacings 0.072 core_offset 0.084}
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 1.35}
set supply_pin_layer M5

# SCAN
set scan_chains {{scan_in scan_out}}
set scan_excluded {}                ;# instance name patterns kept off the chains
set scan_order {axis y bands 28}    ;# an even count ends the chain on its start side

# PLACEMENT
# M1 carries only cell pins on this kit, so signals route on M2 to M5.
set case_inputs {test_mode}         ;# held by the flow's SDC, buffered by hand
set min_routing_layer M2
set max_routing_layer M5
set place_density 0.70
set place_routability 0
set repair_max_utilization 75  ;# of the core, cells and macros

# REPORT
# A global route in the report session estimates congestion; a congested
# layout can take the router's full iteration count for an hour.
set congestion_iterations 30
set image_resolution 0.2           ;# um a pixel
set final_image_resolution 0.4     ;# um a pixel, the routed picture

# CLOCK TREE
# The platform's clock wire estimate is M2-like; the tree runs on M5.
set clock_wire_layer M5
# BUFx24 and BUFx16f at every level. At the tree stage on the sixth run's
# placement the latest flop came 242.8 ps behind the port against 279.7
# with BUFx12, and the skew fell from 38.2 to 28.0 ps (with a BUFx24
# driving the port; sign-off's port rules hold every input, the clock too,
# to the BUFx4 of the SDC). Smaller gate clones driving their flops
# directly gave 42 to 94 ps of skew in the same trials, since the tree
# builder balances the clones' tree and the register tree apart.
set clock_buffers {BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set sram_clock_pin clk
# Each SRAM hangs on the tree at the buffer whose output arrives this much
# before the mean flop, so that its inputs meet their 50 ps of hold without
# buffer chains.
set sram_clock_lead 60
set clock_gate_max_sinks 128        ;# larger gates are cloned by position
# Sign-off read hold at +3.6 ps after a margin of 10, and flat timing reads
# a block's hold a few ps worse than the block alone.
set hold_margin 15                  ;# ps
# The routed extraction read 0.369 ns of slew on a scan-enable net that the
# global-route estimate put at 0.259 ns, 1.42 times as much, on a long net
# of 63 loads. The electrical repair keeps this share of the 0.32 ns limit
# in hand.
set slew_margin 30                  ;# percent
# The fourth routed run still read 0.362 ns at 54 scan enables: one BUFx10
# drove 63 of them in a 20 x 12 um box, and the margin alone did not split
# the net. From the clock tree on, the electrical repair also holds every
# net to this many loads.
set repair_max_fanout 32
set fanout_exempt_ports {rst_n}     ;# their buffer trees keep their placement-stage fanout

# ROUTING
# Fill follows each flavour's implant, so every flavour gets its own.
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
set clock_min_routing_layer M4
# Track capacity held back in global routing, on M2 to M5.
set routing_adjustment 0.20
set congestion_iterations_route 20
set repair_at_global_route 1
# Detailed routing cost the cloned gates' enable paths about 50 ps against
# global route, so the repair there keeps this much setup in hand.
set groute_setup_margin 30          ;# ps

# ECO
# The last setup misses are repaired on the routed database, against its
# own extraction.
# Sign-off read the sixth routed run's worst endpoint 10.4 ps worse than the
# ECO's own extraction did (-5.2 against +5.2 ps).
set eco_setup_margin 20             ;# ps
set eco_rounds 6
set eco_hold_guard 25              ;# ps of hold slack a swapped hold buffer or flop keeps
set eco_hold_target 6               ;# ps of hold slack that the hold swaps aim for: flat timing reads hold inside a block 4 to 6 ps worse than the block alone
set eco_hold_setup_room 30          ;# ps of setup slack a cell needs to be slowed for hold
set eco_hold_buffer_below 1.0       ;# ps, hold slack below which an endpoint gets a delay cell
set eco_hold_cell HB1xp67_ASAP7_75t_R
set eco_paths 200                   ;# worst endpoints swept a round
set eco_slew_margin 5               ;# percent of the slew limit kept in hand
set eco_cap_margin 5                ;# percent added to wire capacitance for the capacitance check
set eco_cap_buffer BUFx4_ASAP7_75t_SL ;# buffers a net over its capacitance limit
set eco_reroute_all 1               ;# a routed repair routes every net again from its guides
