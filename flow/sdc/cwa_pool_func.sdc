# CLOCKS
create_clock -name clk -period 976.5625 [get_ports clk]
# The AXI clock is defined on the test mux after the divider flop: a
# generated clock on the flop's own output stops the clock tree builder.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 \
  [get_pins {u_clock_root.u_axi_divider.u_test_mux/Y}]
set_clock_uncertainty -setup 30 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# MODE
# Functional mode holds the test controls low: the AXI tree takes the
# divided clock, the reset synchronizers are in use and every scan flop
# takes its D input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The payload banks and the channel table have a typical view only, so they
# get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# INGRESS
set ingress_inputs [get_ports {in_valid in_channel[*] in_data[*]}]
set_input_delay {*}$core -max 440 $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs
set_output_delay {*}$core -max 440 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# TIMING EVENTS
set event_inputs [get_ports {ev_valid ev_channel[*] ev_time[*]}]
set_input_delay {*}$core -max 390 $event_inputs
set_input_delay {*}$core -min 0 $event_inputs

# EGRESS
set egress_outputs [get_ports {eg*_valid eg*_data[*] eg*_channel[*] eg*_first eg*_last}]
set_input_delay {*}$core -max 490 [get_ports eg*_credit]
set_input_delay {*}$core -min 0 [get_ports eg*_credit]
set_output_delay {*}$core -max 490 $egress_outputs
set_output_delay {*}$core -min 0 $egress_outputs

# AXI4-LITE
# The master outside runs on the same divided clock, so the budget counts
# from the AXI registers' clock.
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi -max 1070 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 1070 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# CLOCK PHASE AND SCAN
# Half the period, as for every port that the specification gives no budget.
set_input_delay {*}$core -max 488 [get_ports {axi_clk_sync scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {axi_clk_sync scan_in[*]}]
set_output_delay {*}$core -max 488 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0 [get_ports scan_out[*]]
# Each scan_in reaches the scan input of its chain's first flop, in the spine
# or inside a slice, and in a slice also the data input of the flop that
# drives scan_out and nothing else (cwa_slice). In function scan_en holds
# every scan flop on its data input, so the scan inputs capture nothing, and
# what that one flop captures leaves only by scan_out. No function result
# therefore depends on scan_in in this mode; its setup is timed in shift, and
# its hold check stays. The slice gives its own scan_in half the period too,
# so both budgets and the wire between them would not fit in one period.
set_false_path -setup -from [get_ports scan_in[*]]

# RESETS
# Both resets assert asynchronously into their synchronizers, so they have no
# hold check. Their assertion must still reach every synchronizer within one
# core cycle.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
set_max_delay 976.5625 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
