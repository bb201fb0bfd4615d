export PLATFORM        = asap7
export DESIGN_NAME     = cwa_pool
export DESIGN_NICKNAME = cwa_pool

# SOURCES
# The slices are hardened apart and stand here as black boxes.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(FLOW_RTL) $(wildcard $(FLOW_ROOT)/tb/sram/*.sv)
export SYNTH_BLACKBOXES   = cwa_slice
export SDC_FILE           = $(FLOW_ROOT)/flow/sdc/cwa_pool_flow.sdc

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS            ?= -noabc
export ABC_AREA              ?= 0
export SYNTH_HIERARCHICAL    ?= 0
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_SCRIPT           = $(FLOW_ROOT)/flow/synth.tcl
export CLOCK_GATE_CELL        = ICGx2_ASAP7_75t_L ENA:CLK:GCLK
export CLOCK_GATE_MIN_FLOPS   = 8
# The dispatch engines' visit, next and park registers, the slice ports'
# command registers and the arbiter's held pick load on the engines' late
# decision. Gated, their enables missed by up to 155 ps at SS: the gate's
# clock pin stands about 150 ps before its flops (seventh pool run).
export CLOCK_GATE_EXCLUDE     = *u_engine.visit_* *u_engine.next_* *u_engine.park_* *u_port.cmd_* *command_offset* \
                                *u_payload_store.cache_* *u_arbiter.held_* *u_arbiter.scan_slice*
