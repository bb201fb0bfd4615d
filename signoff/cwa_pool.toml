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
