include = "signoff/cwa_pool.limits.toml"
design = "designs/cwa_pool.json"
patience = 6

[files]
synth = "build/flow/cwa_pool/synth.v"
odb = "build/flow/cwa_pool/final.odb"
gds = "build/flow/cwa_pool/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/sram/fakeregfile_64x64.sv"]

[[macro]]
name = "cwa_slice"
lef = "build/flow/cwa_slice/abstract/cwa_slice.lef"
gds = "build/flow/cwa_slice/final.gds"
lib = { slow = "build/flow/cwa_slice/abstract/cwa_slice_SS.lib", typical = "build/flow/cwa_slice/abstract/cwa_slice_TT.lib", fast = "build/flow/cwa_slice/abstract/cwa_slice_FF.lib" }

[[mode]]
name = "func"
sdc = ["flow/sdc/cwa_pool_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/cwa_pool_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, the chains and the clock gates' test enables are added by the flow's scan stage"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register file answers OKAY (00) or SLVERR (10) and never EXOKAY or DECERR, so bit 0 of each response is tied low (AMBA AXI protocol specification, read and write response structure)"

[[allow]]
what = "unread_input"
names = ["s_axi_arprot[0]", "s_axi_arprot[1]", "s_axi_arprot[2]", "s_axi_awprot[0]", "s_axi_awprot[1]", "s_axi_awprot[2]"]
reason = "the register file makes no distinction by privilege, security or access type, so the protection attributes are not read"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_clock_root.u_core_reset.sync_q", "u_clock_root.u_divider_reset.sync_q"]
reason = "rst_n is asserted asynchronously and released through the two-flop reset synchronizers of the core clock and of the AXI divider (cwa_reset_sync)"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["axi_rst_n"]
to = ["u_clock_root.u_axi_reset.sync_q", "u_clock_root.u_divider_reset.sync_q"]
reason = "axi_rst_n is asserted asynchronously and released through the two-flop reset synchronizers of the AXI clock and of the AXI divider (cwa_reset_sync)"

[[crossing]]
scheme = "static"
modes = ["func"]
from = ["scan_in"]
to = ["u_slice*.scan_in"]
reason = "scan_in is a test input: in function mode scan_en holds every scan flop on its data input, so the first chain flop inside each slice captures nothing from it (the function SDC false-paths its setup for that reason); the slice is a macro here, so its scan multiplexer is not visible to the search. Its setup is timed in shift mode"

[power]
# The workload run's first pattern (a word to each channel in turn at the
# full rate), over its first 12,000 measured cycles: the whole run, sixteen
# patterns of 64,000 cycles, is too long on the final netlist.
workload = "test=workload +patterns=1"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
# Each SRAM at full rate, an estimate (the views carry no power).
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeregfile_64x64 = 2.0
# BEGIN feed points, written by flow/scripts/cwa_pool/bumps.tcl (make pool-bumps)
sources.VDD = [["M9", 50.000, 50.000], ["M9", 100.000, 50.000], ["M9", 150.000, 50.000], ["M9", 200.000, 50.000], ["M9", 250.000, 50.000], ["M9", 300.000, 50.000], ["M9", 350.000, 50.000], ["M9", 400.000, 50.000], ["M9", 450.000, 50.000], ["M9", 500.000, 50.000], ["M9", 50.000, 100.000], ["M9", 100.000, 100.000], ["M9", 150.000, 100.000], ["M9", 200.000, 100.000], ["M9", 250.000, 100.000], ["M9", 300.000, 100.000], ["M9", 350.000, 100.000], ["M9", 400.000, 100.000], ["M9", 450.000, 100.000], ["M9", 500.000, 100.000], ["M9", 50.000, 150.000], ["M9", 100.000, 150.000], ["M9", 150.000, 150.000], ["M9", 200.000, 150.000], ["M9", 250.000, 150.000], ["M9", 300.000, 150.000], ["M9", 350.000, 150.000], ["M9", 400.000, 150.000], ["M9", 450.000, 150.000], ["M9", 500.000, 150.000], ["M9", 50.000, 200.000], ["M9", 100.000, 200.000], ["M9", 150.000, 200.000], ["M9", 200.000, 200.000], ["M9", 250.000, 200.000], ["M9", 300.000, 200.000], ["M9", 350.000, 200.000], ["M9", 400.000, 200.000], ["M9", 450.000, 200.000], ["M9", 500.000, 200.000], ["M9", 50.000, 250.000], ["M9", 100.000, 250.000], ["M9", 150.000, 250.000], ["M9", 200.000, 250.000], ["M9", 250.000, 250.000], ["M9", 300.000, 250.000], ["M9", 350.000, 250.000], ["M9", 400.000, 250.000], ["M9", 450.000, 250.000], ["M9", 500.000, 250.000]]
sources.VSS = [["M9", 25.000, 25.000], ["M9", 75.000, 25.000], ["M9", 125.000, 25.000], ["M9", 175.000, 25.000], ["M9", 225.000, 25.000], ["M9", 275.000, 25.000], ["M9", 325.000, 25.000], ["M9", 375.000, 25.000], ["M9", 425.000, 25.000], ["M9", 475.000, 25.000], ["M9", 525.000, 25.000], ["M9", 25.000, 75.000], ["M9", 75.000, 75.000], ["M9", 125.000, 75.000], ["M9", 175.000, 75.000], ["M9", 225.000, 75.000], ["M9", 275.000, 75.000], ["M9", 325.000, 75.000], ["M9", 375.000, 75.000], ["M9", 425.000, 75.000], ["M9", 475.000, 75.000], ["M9", 525.000, 75.000], ["M9", 25.000, 125.000], ["M9", 75.000, 125.000], ["M9", 125.000, 125.000], ["M9", 175.000, 125.000], ["M9", 225.000, 125.000], ["M9", 275.000, 125.000], ["M9", 325.000, 125.000], ["M9", 375.000, 125.000], ["M9", 425.000, 125.000], ["M9", 475.000, 125.000], ["M9", 525.000, 125.000], ["M9", 25.000, 175.000], ["M9", 75.000, 175.000], ["M9", 125.000, 175.000], ["M9", 175.000, 175.000], ["M9", 225.000, 175.000], ["M9", 275.000, 175.000], ["M9", 325.000, 175.000], ["M9", 375.000, 175.000], ["M9", 425.000, 175.000], ["M9", 475.000, 175.000], ["M9", 525.000, 175.000], ["M9", 25.000, 225.000], ["M9", 75.000, 225.000], ["M9", 125.000, 225.000], ["M9", 175.000, 225.000], ["M9", 225.000, 225.000], ["M9", 275.000, 225.000], ["M9", 325.000, 225.000], ["M9", 375.000, 225.000], ["M9", 425.000, 225.000], ["M9", 475.000, 225.000], ["M9", 525.000, 225.000]]
# END feed points
