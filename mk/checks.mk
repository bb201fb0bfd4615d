# PROJECT CHECKS
# The X run, the scan shift, flat timing and the targets that signoff does
# not measure. Every check has a bad case under tests/cases that must fail.
CHECKS_BUILD   := build/checks
CHECKS_PYTHON  ?= python3
CHECKS_TIMEOUT ?= 3600
CHECKS_PLATFORM = $(FLOW_HOME)/platforms/asap7

.PHONY: checks checks-bad checks-targets checks-examples checks-signoff

checks: checks-xprop checks-signoff
checks-bad: checks-xprop-bad checks-scan-bad checks-clock-bad checks-hold-bad checks-slvt-bad \
  checks-utilization-bad checks-idle-power-bad checks-flat-timing-bad checks-flat-clock-bad
checks-targets: checks-clock checks-hold checks-slvt checks-utilization checks-idle-power
checks-examples: checks-scan-example checks-targets-example

# A bad case passes only when the check fails, and with the line named.
define expect_failure
@mkdir -p $(CHECKS_BUILD)/bad
@if $(1) > $(CHECKS_BUILD)/bad/$(2).log 2>&1; then \
  cat $(CHECKS_BUILD)/bad/$(2).log; echo "$(2): the bad case passed"; exit 1; fi
@if ! grep -q -- '$(3)' $(CHECKS_BUILD)/bad/$(2).log; then \
  cat $(CHECKS_BUILD)/bad/$(2).log; echo "$(2): the bad case failed without '$(3)'"; exit 1; fi
@grep -- '$(3)' $(CHECKS_BUILD)/bad/$(2).log | head -3
@echo "$(2): the bad case fails as it should"
endef

# CELL MODELS
# The kit has Verilog models of its RVT cells only. The LVT and SLVT models
# are the same modules renamed, in one file after the RVT ones, because
# Icarus wants the primitives defined before their first use.
CHECKS_KIT_MODELS = $(CHECKS_PLATFORM)/verilog/stdcell
CHECKS_CELLS := $(CHECKS_BUILD)/cells/asap7.v

$(CHECKS_CELLS):
	@mkdir -p $(@D)
	cat $(CHECKS_KIT_MODELS)/asap7sc7p5t_*_RVT_*.v $(CHECKS_KIT_MODELS)/empty.v > $@.tmp
	for flavour in L SL; do \
	  cat $(CHECKS_KIT_MODELS)/asap7sc7p5t_*_RVT_*.v $(CHECKS_KIT_MODELS)/empty.v \
	    | sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g"; \
	done >> $@.tmp
	mv $@.tmp $@

# Verilator takes no primitives, so its models are made from Liberty by
# Yosys. Liberty gives the clock gates no function: they get a latch and an
# AND, and any other cell without one stops the build. Taps, fill and decap
# come from the kit's empty modules.
CHECKS_LIBERTY_CELLS := $(CHECKS_BUILD)/cells/liberty.v
CHECKS_TT_LIBERTY = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(CHECKS_BUILD)/lib/$(notdir \
  $(patsubst %.gz,%,$(firstword $(sort $(wildcard $(CHECKS_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))))))

$(CHECKS_LIBERTY_CELLS): $(CHECKS_TT_LIBERTY)
	@mkdir -p $(@D)
	yosys -q -l $(@:.v=.log) -p "read_liberty -ignore_miss_func $^; write_verilog -noattr $@.tmp"
	for cell in $$(sed -n 's/^Ignoring cell \([^ ]*\) with missing function.*/\1/p' $(@:.v=.log) | sort -u); do \
	  case $$cell in \
	    ICG*) printf '%s\n' "module $$cell (GCLK, ENA, SE, CLK);" "  output GCLK;" "  input ENA, SE, CLK;" \
	      "  reg enabled;" "  always @(CLK or ENA or SE)" "    if (!CLK)" "      enabled <= ENA | SE;" \
	      "  assign GCLK = CLK & enabled;" "endmodule" >> $@.tmp;; \
	    *) echo "no model for $$cell"; exit 1;; \
	  esac; \
	done
	for flavour in R L SL; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(CHECKS_KIT_MODELS)/empty.v; \
	done >> $@.tmp
	mv $@.tmp $@

# Yosys and abc read no compressed Liberty
$(CHECKS_BUILD)/lib/%.lib:
	@mkdir -p $(@D)
	if [ -f $(CHECKS_PLATFORM)/lib/NLDM/$*.lib ]; then cp $(CHECKS_PLATFORM)/lib/NLDM/$*.lib $@; \
	else gunzip -c $(CHECKS_PLATFORM)/lib/NLDM/$*.lib.gz > $@; fi

# X RUN
# RTL by default. XPROP_NETLIST names netlists (and the blocks' netlists
# inside them) to run instead, with the cell models.
.PHONY: checks-xprop checks-xprop-slice checks-xprop-pool checks-xprop-bad
XPROP_NETLIST ?=
XPROP_SOURCES = $(if $(XPROP_NETLIST),$(XPROP_NETLIST),--design designs/cwa_pool.json) \
  $(wildcard tb/sram/*.sv) $(CHECKS_CELLS)
xprop_run = $(CHECKS_PYTHON) tests/xprop/run_xprop.py --bench $(1) --bench-source tests/xprop/$(1).sv \
  --build $(CHECKS_BUILD)/xprop/$(or $(3),$(1)) --timeout $(CHECKS_TIMEOUT) $(2)

checks-xprop: checks-xprop-slice checks-xprop-pool

checks-xprop-slice: $(CHECKS_CELLS)
	$(call xprop_run,xprop_slice_tb,$(XPROP_SOURCES))

checks-xprop-pool: $(CHECKS_CELLS)
	$(call xprop_run,xprop_tb,$(XPROP_SOURCES))

checks-xprop-bad: $(CHECKS_CELLS)
	$(call expect_failure,$(call xprop_run,xprop_slice_tb,tests/cases/xprop/cwa_slice.sv $(CHECKS_CELLS),bad),xprop,XPROP FAIL st_clk_req unknown)

# SCAN SHIFT
# The level's final netlist when there is one, else a netlist written from
# its newest stitched database. At the pool the slice's netlist (final, or
# written the same way) is linked under the eight slice instances, so that
# chains 0 to 7 run through the slices.
.PHONY: checks-scan checks-scan-example checks-scan-bad
SCAN_LEVEL   ?= cwa_slice
scan_odb      = $(firstword $(wildcard $(addprefix build/flow/$(1)/,final.odb route.odb groute.odb cts.odb detail.odb repair.odb place.odb)))
SCAN_ODB     ?= $(call scan_odb,$(SCAN_LEVEL))
SCAN_NETLIST ?= $(wildcard build/flow/$(SCAN_LEVEL)/final.v)
SCAN_BLOCK_ODB ?= $(call scan_odb,cwa_slice)
SCAN_BLOCK_NETLIST ?= $(if $(filter cwa_pool,$(SCAN_LEVEL)),$(or $(wildcard build/flow/cwa_slice/final.v),$(CHECKS_BUILD)/scan/cwa_slice_block.v))
# At the pool, some 300,000 cells, Icarus had not finished after 55 minutes.
# There the logic that only feeds data inputs of scan flops is left out, and
# Verilator runs on models made from Liberty, in about 7 minutes.
SCAN_SIMULATOR ?= $(if $(filter cwa_pool,$(SCAN_LEVEL)),verilator,icarus)
SCAN_PRUNE     ?= $(if $(filter cwa_pool,$(SCAN_LEVEL)),--prune)
SCAN_CELLS    = $(if $(filter verilator,$(SCAN_SIMULATOR)),$(CHECKS_LIBERTY_CELLS),$(CHECKS_CELLS))
SCAN_MODELS   = $(SCAN_CELLS) $(wildcard tb/sram/*.sv)
SCAN_LIBERTY := $(addprefix $(CHECKS_BUILD)/lib/asap7sc7p5t_,SEQ_RVT_TT_nldm_220123.lib INVBUF_RVT_TT_nldm_220122.lib SIMPLE_RVT_TT_nldm_211120.lib)
SCAN_REPORT  ?= $(wildcard build/flow/$(SCAN_LEVEL)/reports/scan_chains.txt)
scan_run = $(CHECKS_PYTHON) tests/scan/run_scan.py --top $(1) --netlist $(2) --models $(SCAN_MODELS) \
  --build $(CHECKS_BUILD)/scan/$(3) --timeout $(CHECKS_TIMEOUT) --simulator $(SCAN_SIMULATOR) $(SCAN_PRUNE) $(4)
scan_write = test -n "$(1)" || { echo "SCAN CHECK FAIL: no stitched database under build/flow/$(2)"; exit 1; }; \
  mkdir -p $(CHECKS_BUILD)/scan; \
  SCAN_ODB=$(1) SCAN_NETLIST=$(3) timeout $(CHECKS_TIMEOUT) \
  openroad -no_init -exit tests/scan/write_netlist.tcl > $(3:.v=.log) 2>&1 \
  || { tail -5 $(3:.v=.log); exit 1; }; echo "$(2): $(3) written from $(1)"

checks-scan: $(SCAN_CELLS)
ifeq ($(SCAN_NETLIST),)
	@$(call scan_write,$(SCAN_ODB),$(SCAN_LEVEL),$(CHECKS_BUILD)/scan/$(SCAN_LEVEL).v)
endif
ifeq ($(SCAN_BLOCK_NETLIST),$(CHECKS_BUILD)/scan/cwa_slice_block.v)
	@$(call scan_write,$(SCAN_BLOCK_ODB),cwa_slice,$(SCAN_BLOCK_NETLIST))
endif
	$(call scan_run,$(SCAN_LEVEL),$(or $(SCAN_NETLIST),$(CHECKS_BUILD)/scan/$(SCAN_LEVEL).v) $(SCAN_BLOCK_NETLIST),$(SCAN_LEVEL),$(if $(SCAN_REPORT),--scan-report $(SCAN_REPORT)))

# Two chains of kit scan flops, built by Yosys; BROKEN=1 ties one scan enable low
$(CHECKS_BUILD)/scan/scan_pair_%.v: tests/cases/scan/scan_pair.sv $(SCAN_LIBERTY)
	@mkdir -p $(@D)
	yosys -q -l $(@:.v=.log) -p "read_liberty -lib $(word 1,$(SCAN_LIBERTY)) $(word 2,$(SCAN_LIBERTY)); \
	  read_verilog -sv $<; chparam -set BROKEN $* scan_pair; synth -top scan_pair -flatten; \
	  abc -liberty $(word 3,$(SCAN_LIBERTY)) -liberty $(word 2,$(SCAN_LIBERTY)); opt_clean; \
	  write_verilog -noattr -noexpr $@"

# Two copies of a block under a top, kept apart as two modules, as at the pool
$(CHECKS_BUILD)/scan/scan_blocks_%.v: tests/cases/scan/scan_blocks.sv $(SCAN_LIBERTY)
	@mkdir -p $(@D)
	yosys -q -l $(@:.v=.log) -p "read_liberty -lib $(word 1,$(SCAN_LIBERTY)) $(word 2,$(SCAN_LIBERTY)); \
	  read_verilog -sv $<; chparam -set BROKEN $* scan_blocks; synth -top scan_blocks; \
	  abc -liberty $(word 3,$(SCAN_LIBERTY)) -liberty $(word 2,$(SCAN_LIBERTY)); opt_clean; \
	  write_verilog -noattr -noexpr $@"

# The two-level case runs pruned on Verilator, as the pool does
checks-scan-example: $(CHECKS_BUILD)/scan/scan_pair_0.v $(CHECKS_BUILD)/scan/scan_blocks_0.v $(CHECKS_CELLS) \
  $(CHECKS_LIBERTY_CELLS)
	$(call scan_run,scan_pair,$<,example)
	$(MAKE) --no-print-directory SCAN_SIMULATOR=verilator SCAN_PRUNE=--prune scan-blocks-run SCAN_BLOCKS=0 \
	  SCAN_BLOCKS_BUILD=example_blocks

checks-scan-bad: $(CHECKS_BUILD)/scan/scan_pair_1.v $(CHECKS_BUILD)/scan/scan_blocks_1.v $(CHECKS_CELLS) \
  $(CHECKS_LIBERTY_CELLS)
	$(call expect_failure,$(call scan_run,scan_pair,$<,bad),scan,SCAN CHECK FAIL: chains 1 do not shift)
	$(call expect_failure,$(MAKE) --no-print-directory SCAN_SIMULATOR=verilator SCAN_PRUNE=--prune scan-blocks-run \
	  SCAN_BLOCKS=1 SCAN_BLOCKS_BUILD=bad_blocks,scan_blocks,SCAN CHECK FAIL: chains 1 do not shift)

.PHONY: scan-blocks-run
scan-blocks-run: $(CHECKS_BUILD)/scan/scan_blocks_$(SCAN_BLOCKS).v $(CHECKS_LIBERTY_CELLS)
	$(call scan_run,scan_blocks,$<,$(SCAN_BLOCKS_BUILD))

# TARGETS
# Each measures a database or reads signoff's reports, then a judge holds
# the figure to its limit. TARGET_LEVEL picks the level's defaults.
.PHONY: checks-clock checks-hold checks-slvt checks-utilization checks-idle-power
.PHONY: checks-clock-bad checks-hold-bad checks-slvt-bad checks-utilization-bad checks-idle-power-bad
TARGET_LEVEL   ?= cwa_slice
TARGET_BUILD    = $(CHECKS_BUILD)/targets/$(TARGET_LEVEL)
TARGET_ODB     ?= build/flow/$(TARGET_LEVEL)/final.odb
# The specification gives the utilization at which the layout starts: the
# scan netlist on the floorplan, before placement and repair add buffers.
TARGET_PLACED  ?= build/flow/$(TARGET_LEVEL)/scan.odb
TARGET_SDC     ?= flow/sdc/$(TARGET_LEVEL)_func.sdc
TARGET_SPEF    ?=
TARGET_NETLIST ?=
TARGET_TOP     ?= $(TARGET_LEVEL)
TARGET_CORNER  ?= SS

CLOCK_INSERTION_cwa_pool  := clk=595 axi_clk=714
CLOCK_INSERTION_cwa_slice := clk=595
CLOCK_INSERTION ?= $(CLOCK_INSERTION_$(TARGET_LEVEL))
CLOCK_OWN_LEVEL ?= $(if $(filter cwa_pool,$(TARGET_LEVEL)),spine,$(TARGET_LEVEL))
CLOCK_SKEW_LEVEL  := 80
CLOCK_SKEW_ACROSS := 100
HOLD_MAX_PERCENT  := 10
SLVT_MAX_PERCENT  := 25
IDLE_MAX_PERCENT  := 15
# A region is core, spine or "x0 y0 x1 y1" in um
UTIL_REGION_cwa_pool  := spine
UTIL_REGION_cwa_slice := core
UTIL_TARGET_cwa_pool  := 56
UTIL_TARGET_cwa_slice := 54
UTIL_REGION ?= $(UTIL_REGION_$(TARGET_LEVEL))
UTIL_TARGET ?= $(UTIL_TARGET_$(TARGET_LEVEL))
UTIL_BAND   ?= 3

# A netlist goes to OpenSTA alone, which reads no LEF
define target_openroad
@mkdir -p $(TARGET_BUILD)
$(2) timeout $(CHECKS_TIMEOUT) $(or $(3),openroad) -no_init -exit tests/targets/$(1).tcl > $(TARGET_BUILD)/$(1).log 2>&1 \
  || { grep -E 'FAIL|Error|ERROR' $(TARGET_BUILD)/$(1).log | tail -5; exit 1; }
@grep -E '^(CLOCK ARRIVAL|CELL REPORT|UTILIZATION)' $(TARGET_BUILD)/$(1).log
endef

clock_judge = $(CHECKS_PYTHON) tests/targets/clock_targets.py $(1) --insertion $(CLOCK_INSERTION) \
  --level-skew $(CLOCK_SKEW_LEVEL) --across-skew $(CLOCK_SKEW_ACROSS) --own-level $(CLOCK_OWN_LEVEL)

checks-clock:
	$(call target_openroad,clock_arrival,TARGET_ODB='$(if $(TARGET_NETLIST),,$(TARGET_ODB))' \
	  TARGET_NETLIST='$(TARGET_NETLIST)' TARGET_TOP=$(TARGET_TOP) TARGET_SDC='$(TARGET_SDC)' \
	  TARGET_SPEF='$(TARGET_SPEF)' TARGET_CORNER=$(TARGET_CORNER) TARGET_REPORT=$(TARGET_BUILD)/clock_arrival.txt,$(if $(TARGET_NETLIST),sta))
	$(call clock_judge,$(TARGET_BUILD)/clock_arrival.txt)

checks-clock-bad:
	$(call expect_failure,$(call clock_judge,tests/cases/targets/clock_skew_bad.txt),clock,CLOCK TARGETS miss: clk skew in u_slice3)

CELL_REPORT = $(TARGET_BUILD)/cell_report_$(notdir $(basename $(TARGET_ODB))).txt

$(CELL_REPORT): $(wildcard $(TARGET_ODB)) FORCE
	$(call target_openroad,cell_report,TARGET_ODB=$(TARGET_ODB) TARGET_REPORT=$@)

checks-hold: $(CELL_REPORT)
	$(CHECKS_PYTHON) tests/targets/hold_share.py $< --max-percent $(HOLD_MAX_PERCENT)

# A cell report at 12% of hold cells, and a register chain whose hold cells
# pass 10% only with the ECO's eco_hold_N counted beside repair_timing's
HOLD_ECO_REPORT = $(CHECKS_BUILD)/bad/hold_share_eco.txt

checks-hold-bad:
	$(call expect_failure,$(CHECKS_PYTHON) tests/targets/hold_share.py tests/cases/targets/hold_share_bad.txt --max-percent $(HOLD_MAX_PERCENT),hold,HOLD SHARE FAIL)
	$(call expect_failure,(TARGET_ODB= TARGET_NETLIST=tests/cases/targets/hold_share_eco.v TARGET_TOP=hold_share_eco \
	  TARGET_REPORT=$(HOLD_ECO_REPORT) timeout $(CHECKS_TIMEOUT) openroad -no_init -exit tests/targets/cell_report.tcl && \
	  $(CHECKS_PYTHON) tests/targets/hold_share.py $(HOLD_ECO_REPORT) --max-percent $(HOLD_MAX_PERCENT)),hold_eco,HOLD SHARE FAIL: hold buffer share 12.73%)

checks-slvt: $(CELL_REPORT)
	$(CHECKS_PYTHON) tests/targets/slvt_share.py $< --max-percent $(SLVT_MAX_PERCENT)

checks-slvt-bad:
	$(call expect_failure,$(CHECKS_PYTHON) tests/targets/slvt_share.py tests/cases/targets/slvt_share_bad.txt --max-percent $(SLVT_MAX_PERCENT),slvt,SLVT SHARE FAIL)

# The final database's utilization is listed beside it, not judged.
checks-utilization:
	$(call target_openroad,utilization,TARGET_ODB=$(TARGET_PLACED) TARGET_REGION='$(UTIL_REGION)' TARGET_REPORT=$(TARGET_BUILD)/utilization.txt)
	@if [ -f $(TARGET_ODB) ]; then \
	  TARGET_ODB=$(TARGET_ODB) TARGET_REGION='$(UTIL_REGION)' TARGET_REPORT=$(TARGET_BUILD)/utilization_final.txt \
	    timeout $(CHECKS_TIMEOUT) openroad -no_init -exit tests/targets/utilization.tcl > $(TARGET_BUILD)/utilization_final.log 2>&1 \
	    && $(CHECKS_PYTHON) tests/targets/utilization.py $(TARGET_BUILD)/utilization_final.txt --target $(UTIL_TARGET) \
	      --band 100 | grep '^utilization' | sed 's/^utilization \([^ ]*\).*/utilization of $(subst /,\/,$(TARGET_ODB)): \1, not judged/'; fi
	$(CHECKS_PYTHON) tests/targets/utilization.py $(TARGET_BUILD)/utilization.txt --target $(UTIL_TARGET) --band $(UTIL_BAND)

checks-utilization-bad:
	$(call expect_failure,$(CHECKS_PYTHON) tests/targets/utilization.py tests/cases/targets/utilization_bad.txt --target 56 --band $(UTIL_BAND),utilization,UTILIZATION FAIL)

# IDLE POWER
# A target of the pool, measured over the spine and all eight slices. The
# pool bench runs on the routed netlists, the slice's netlist under each
# slice instance, and writes SAIF for the idle run's window (between its
# figures idle_start_ns and idle_end_ns) and for the workload run's
# throughput window. OpenSTA reads each onto the flat netlist with both
# levels' SPEF at the typical corner, as signoff measures power.
POWER_BUILD   = $(CHECKS_BUILD)/idle_power
POWER_POOL   ?= build/flow/cwa_pool
POWER_SLICE  ?= build/flow/cwa_slice
POWER_BENCH  ?= tb/cwa_pool_tb.sv
POWER_PERIOD  = 0.976562
POWER_JOBS   ?= 2
POWER_MACROS  = fakeram7_64x256 fakeram_256x128 fakeregfile_64x64
POWER_BINARY  = $(POWER_BUILD)/sim/obj/power_bench
POWER_SOURCES = tests/power/power_trace.cpp $(POWER_BENCH) tests/power/power_window.sv $(POWER_POOL)/final.v \
  $(POWER_SLICE)/final.v $(CHECKS_LIBERTY_CELLS) $(wildcard tb/sram/*.sv)
POWER_REPORTS = $(POWER_BUILD)/power/idle.txt $(POWER_BUILD)/power/workload.txt

# Cell names start with an underscore, which Verilator leaves out of its
# traces unless told otherwise.
$(POWER_BINARY): $(POWER_SOURCES)
	@mkdir -p $(POWER_BUILD)/sim
	timeout $(CHECKS_TIMEOUT) verilator --cc --exe --build --timing --trace-saif --trace-underscore \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  --x-initial unique --x-assign unique --prefix Vbench --top-module cwa_pool_tb -o power_bench \
	  -Mdir $(POWER_BUILD)/sim/obj -j $(POWER_JOBS) --output-split 20000 \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" $(POWER_SOURCES) > $(POWER_BUILD)/sim/build.log 2>&1 \
	  || { grep -E '%Error|error:' $(POWER_BUILD)/sim/build.log | head -5; \
	  echo "IDLE POWER FAIL: the netlists do not build, log $(POWER_BUILD)/sim/build.log"; exit 1; }

$(POWER_BUILD)/activity/done: $(POWER_BINARY) tests/power/run_activity.py tests/power/window_saif.py
	@rm -f $@
	$(CHECKS_PYTHON) tests/power/run_activity.py --binary $(POWER_BINARY) --build $(@D) --period $(POWER_PERIOD) \
	  --timeout $(CHECKS_TIMEOUT)
	@touch $@

# OpenSTA reads its script a command at a time, so each session runs a copy.
$(POWER_REPORTS): $(POWER_BUILD)/power/%.txt: $(POWER_BUILD)/activity/done tests/power/power.tcl \
  $(POWER_POOL)/final.spef $(POWER_SLICE)/final.spef flow/sdc/cwa_pool_func.sdc
	@rm -rf $(@D)/$* && mkdir -p $(@D)/$* && cp tests/power/power.tcl $(@D)/$*/
	POWER_MACROS='$(POWER_MACROS)' POWER_NETLISTS='$(POWER_POOL)/final.v $(POWER_SLICE)/final.v' POWER_TOP=cwa_pool \
	  POWER_BLOCK=cwa_slice POWER_BLOCK_COUNT=8 POWER_SPEF=$(POWER_POOL)/final.spef \
	  POWER_BLOCK_SPEF=$(POWER_SLICE)/final.spef POWER_SDC=flow/sdc/cwa_pool_func.sdc \
	  POWER_SAIF=$(POWER_BUILD)/activity/$*.saif POWER_SCOPE=cwa_pool_tb/dut POWER_REPORT=$@ \
	  timeout $(CHECKS_TIMEOUT) sta -no_init -no_splash -threads 1 -exit $(@D)/$*/power.tcl > $(@D)/$*.log 2>&1 \
	  || { grep -E 'FAIL|Error' $(@D)/$*.log | head -5; rm -f $@; exit 1; }

idle_power_judge = $(CHECKS_PYTHON) tests/targets/idle_power.py $(1) $(2) --max-percent $(IDLE_MAX_PERCENT) --blocks 8

checks-idle-power:
	$(MAKE) --no-print-directory -j2 $(POWER_REPORTS)
	$(call idle_power_judge,$(POWER_BUILD)/power/workload.txt,$(POWER_BUILD)/power/idle.txt)

# Slices 5 to 7 with their trees running in idle, and slice 2 with only 40%
# of its cell pins annotated
checks-idle-power-bad:
	$(call expect_failure,$(call idle_power_judge,tests/cases/targets/power_workload.txt,tests/cases/targets/power_idle_bad.txt),idle_power,IDLE POWER FAIL: idle power)
	$(call expect_failure,$(call idle_power_judge,tests/cases/targets/power_workload.txt,tests/cases/targets/power_idle_unannotated.txt),idle_power_annotation,IDLE POWER FAIL: .* u_slice2 has)

# EXAMPLE DATABASES
# ORFS's gcd, routed with a hold margin so that hold repair adds buffers,
# tries the target scripts before the project's own databases exist.
.PHONY: checks-gcd checks-targets-example
CHECKS_GCD = $(CHECKS_BUILD)/gcd/results/asap7/gcd/base
GCD_TARGETS = TARGET_LEVEL=gcd TARGET_ODB=$(CHECKS_GCD)/6_final.odb TARGET_PLACED=$(CHECKS_GCD)/3_place.odb \
  TARGET_SDC=$(CHECKS_GCD)/6_final.sdc TARGET_SPEF=$(CHECKS_GCD)/6_final.spef CLOCK_INSERTION=core_clock=595 \
  UTIL_REGION=core UTIL_TARGET=82

checks-gcd: $(CHECKS_GCD)/6_final.odb

$(CHECKS_GCD)/6_final.odb:
	@mkdir -p $(CHECKS_BUILD)/gcd
	timeout $(CHECKS_TIMEOUT) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(FLOW_HOME)/designs/asap7/gcd/config.mk WORK_HOME=$(abspath $(CHECKS_BUILD)/gcd) \
	  NUM_CORES=2 HOLD_SLACK_MARGIN=30 > $(CHECKS_BUILD)/gcd/flow.log 2>&1 || { tail -20 $(CHECKS_BUILD)/gcd/flow.log; exit 1; }

checks-targets-example: $(CHECKS_GCD)/6_final.odb
	$(MAKE) --no-print-directory checks-clock checks-hold checks-slvt checks-utilization $(GCD_TARGETS)

# FLAT TIMING
# Both levels in one OpenSTA session per mode and corner: the pool's netlist
# with the slice's netlist linked under each of its eight instances, each
# level's SPEF, setup judged at SS and hold at both corners. The final files
# are read when both levels have them. Otherwise the newest placed or routed
# database of each level is written out with estimated parasitics, and the
# result says so; FLAT_REQUIRE_FINAL=1 makes that a failure.
.PHONY: checks-flat-timing checks-flat-clock checks-flat-timing-bad checks-flat-clock-bad
FLAT_BUILD   = $(CHECKS_BUILD)/flat
FLAT_POOL    = build/flow/cwa_pool
FLAT_SLICE   = build/flow/cwa_slice
FLAT_MODES  ?= func shift
FLAT_MACROS  = fakeram7_64x256 fakeram_256x128 fakeregfile_64x64
FLAT_SDC_func  = flow/sdc/cwa_pool_func.sdc
FLAT_SDC_shift = flow/sdc/cwa_pool_shift.sdc
FLAT_REQUIRE_FINAL ?= 0
FLAT_JOBS    ?= 2
FLAT_FINAL := $(and $(wildcard $(FLAT_POOL)/final.v),$(wildcard $(FLAT_POOL)/final.spef),\
  $(wildcard $(FLAT_SLICE)/final.v),$(wildcard $(FLAT_SLICE)/final.spef))
flat_newest = $(firstword $(shell ls -t $(addprefix $(1)/,route.odb groute.odb cts.odb detail.odb) 2>/dev/null))

ifneq ($(FLAT_FINAL),)
FLAT_NETLISTS   = $(FLAT_POOL)/final.v $(FLAT_SLICE)/final.v
FLAT_SPEF       = $(FLAT_POOL)/final.spef
FLAT_BLOCK_SPEF = $(FLAT_SLICE)/final.spef
FLAT_ESTIMATED  =
else
FLAT_POOL_ODB  ?= $(call flat_newest,$(FLAT_POOL))
FLAT_SLICE_ODB ?= $(call flat_newest,$(FLAT_SLICE))
FLAT_NETLISTS   = $(FLAT_BUILD)/views/cwa_pool.v $(FLAT_BUILD)/views/cwa_slice.v
FLAT_SPEF       = $(FLAT_BUILD)/views/cwa_pool.spef
FLAT_BLOCK_SPEF = $(FLAT_BUILD)/views/cwa_slice.spef
FLAT_ESTIMATED  = --estimated
endif

FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(mode)_SS $(mode)_FF)
FLAT_SUMMARIES = $(FLAT_SESSIONS:%=$(FLAT_BUILD)/%/summary.txt)

# Estimated views of a level that has no final files yet
$(FLAT_BUILD)/views/%.v $(FLAT_BUILD)/views/%.spef: $(FLAT_BUILD)/views/%.odb.path
	@mkdir -p $(@D)
	FLAT_ODB=$$(cat $<) FLAT_NETLIST=$(FLAT_BUILD)/views/$*.v FLAT_SPEF=$(FLAT_BUILD)/views/$*.spef \
	  FLAT_BLOCK_LIBERTY=$(FLAT_SLICE)/abstract/cwa_slice_SS.lib timeout $(CHECKS_TIMEOUT) \
	  openroad -no_init -exit tests/timing/placed_views.tcl > $(FLAT_BUILD)/views/$*.log 2>&1 \
	  || { tail -5 $(FLAT_BUILD)/views/$*.log; exit 1; }
	@grep '^FLAT VIEWS' $(FLAT_BUILD)/views/$*.log

# The name of the database in use, rewritten only when it changes
.SECONDARY: $(FLAT_BUILD)/views/cwa_pool.odb.path $(FLAT_BUILD)/views/cwa_slice.odb.path
$(FLAT_BUILD)/views/%.odb.path: FORCE
	@mkdir -p $(@D)
	@odb='$(if $(filter cwa_pool,$*),$(FLAT_POOL_ODB),$(FLAT_SLICE_ODB))'; \
	  test -n "$$odb" || { echo "FLAT TIMING FAIL: no placed database of $*"; exit 1; }; \
	  if [ "$$(cat $@ 2>/dev/null)" != "$$odb" ] || [ "$$odb" -nt $@ ]; then echo "$$odb" > $@; fi

.PHONY: FORCE
FORCE:

# OpenSTA reads its script a command at a time, so each session runs a copy
# that edits to the checkout cannot reach.
flat_session = rm -rf $(2) && mkdir -p $(2) && cp tests/timing/flat_timing.tcl $(2)/ && \
  FLAT_MODE=$(word 1,$(subst _, ,$(1))) FLAT_CORNER=$(word 2,$(subst _, ,$(1))) \
  FLAT_OUT=$(2) $(3) timeout $(CHECKS_TIMEOUT) sta -no_init -no_splash -threads 1 -exit $(2)/flat_timing.tcl \
  > $(2)/session.log 2>&1 || { grep -E 'FAIL|Error' $(2)/session.log | head -5; exit 1; }

$(FLAT_SUMMARIES): $(FLAT_BUILD)/%/summary.txt: $(FLAT_NETLISTS) $(FLAT_SPEF) $(FLAT_BLOCK_SPEF) \
  $(FLAT_SDC_func) $(FLAT_SDC_shift) tests/timing/flat_timing.tcl
	$(call flat_session,$*,$(@D),FLAT_NETLISTS='$(FLAT_NETLISTS)' FLAT_TOP=cwa_pool FLAT_BLOCK=cwa_slice \
	  FLAT_BLOCK_COUNT=8 FLAT_MACROS='$(FLAT_MACROS)' FLAT_SPEF='$(FLAT_SPEF)' FLAT_BLOCK_SPEF='$(FLAT_BLOCK_SPEF)' \
	  FLAT_SDC=$(FLAT_SDC_$(word 1,$(subst _, ,$*))) $(if $(filter func_%,$*),FLAT_CLOCK_REPORT=$(@D)/clock_arrival.txt))

flat_judge = $(CHECKS_PYTHON) tests/timing/flat_judge.py $(1)

checks-flat-timing:
ifeq ($(FLAT_FINAL),)
	@if [ "$(FLAT_REQUIRE_FINAL)" = 1 ]; then \
	  echo "FLAT TIMING FAIL: final.v and final.spef are not there at both levels"; exit 1; fi
	@echo "No final files at both levels: estimated views of $(FLAT_POOL_ODB) and $(FLAT_SLICE_ODB)"
endif
	$(MAKE) --no-print-directory -j$(FLAT_JOBS) $(FLAT_SUMMARIES)
	$(call flat_judge,$(dir $(FLAT_SUMMARIES)) --blocks 8 $(FLAT_ESTIMATED))

# Insertion and skew from the functional session at SS
FLAT_CLOCK_LEVEL = u_slice[0-9]+

checks-flat-clock:
ifeq ($(FLAT_FINAL),)
	@if [ "$(FLAT_REQUIRE_FINAL)" = 1 ]; then \
	  echo "CLOCK TARGETS FAIL: final.v and final.spef are not there at both levels"; exit 1; fi
endif
	$(MAKE) --no-print-directory $(FLAT_BUILD)/func_SS/summary.txt
	$(CHECKS_PYTHON) tests/targets/clock_targets.py $(FLAT_BUILD)/func_SS/clock_arrival.txt \
	  --insertion $(CLOCK_INSERTION_cwa_pool) --level-skew $(CLOCK_SKEW_LEVEL) --across-skew $(CLOCK_SKEW_ACROSS) \
	  --level-pattern '$(FLAT_CLOCK_LEVEL)' --own-level spine

# A slice whose flops are clocked 70 ps after the spine's: hold across the
# boundary fails at FF, and at SS the skew across the levels passes 100 ps.
FLAT_BAD = FLAT_NETLISTS=tests/cases/timing/boundary_hold.v FLAT_TOP=boundary_pool FLAT_BLOCK=boundary_slice \
  FLAT_BLOCK_COUNT=2 FLAT_SDC=tests/cases/timing/boundary_hold.sdc

# A slice clocked through RVT delay cells, fed by a spine path of SLVT delay
# cells: hold across the boundary is met at FF and fails at SS alone.
FLAT_BAD_SS = FLAT_NETLISTS=tests/cases/timing/boundary_hold_ss.v FLAT_TOP=ss_hold_pool FLAT_BLOCK=ss_hold_slice \
  FLAT_BLOCK_COUNT=2 FLAT_SDC=tests/cases/timing/boundary_hold_ss.sdc

# Written sessions at SS that pass but lack the hold row, the hold judgement
# or the boundary table's hold rows
FLAT_BAD_SESSIONS = tests/cases/timing/sessions

checks-flat-timing-bad:
	@mkdir -p $(FLAT_BUILD)/bad
	$(call expect_failure,($(call flat_session,func_FF,$(FLAT_BUILD)/bad/func_FF,$(FLAT_BAD)) && \
	  $(call flat_judge,$(FLAT_BUILD)/bad/func_FF --blocks 2 --no-parasitics)),flat_timing,FLAT TIMING miss: func hold at FF across the block boundary)
	$(call expect_failure,($(call flat_session,func_SS,$(FLAT_BUILD)/bad/hold_ss_SS,$(FLAT_BAD_SS)) && \
	  $(call flat_session,func_FF,$(FLAT_BUILD)/bad/hold_ss_FF,$(FLAT_BAD_SS)) && \
	  $(call flat_judge,$(FLAT_BUILD)/bad/hold_ss_SS $(FLAT_BUILD)/bad/hold_ss_FF --blocks 2 --no-parasitics)),flat_timing_hold_ss,FLAT TIMING miss: func hold at SS across the block boundary)
	$(call expect_failure,$(call flat_judge,$(FLAT_BAD_SESSIONS)/hold_row_missing --blocks 2 --no-parasitics),flat_timing_hold_row,FLAT TIMING FAIL: .*no hold row)
	$(call expect_failure,$(call flat_judge,$(FLAT_BAD_SESSIONS)/hold_not_judged --blocks 2 --no-parasitics),flat_timing_hold_judged,FLAT TIMING FAIL: .*judged setup at SS)
	$(call expect_failure,$(call flat_judge,$(FLAT_BAD_SESSIONS)/boundary_hold_missing --blocks 2 --no-parasitics),flat_timing_boundary_rows,FLAT TIMING FAIL: .*hold rows for 0 blocks)

checks-flat-clock-bad:
	@mkdir -p $(FLAT_BUILD)/bad
	$(call expect_failure,($(call flat_session,func_SS,$(FLAT_BUILD)/bad/func_SS,$(FLAT_BAD) \
	  FLAT_CLOCK_REPORT=$(FLAT_BUILD)/bad/func_SS/clock_arrival.txt) && \
	  $(CHECKS_PYTHON) tests/targets/clock_targets.py $(FLAT_BUILD)/bad/func_SS/clock_arrival.txt --insertion clk=595 \
	  --level-skew $(CLOCK_SKEW_LEVEL) --across-skew $(CLOCK_SKEW_ACROSS) --level-pattern '$(FLAT_CLOCK_LEVEL)' \
	  --own-level spine),flat_clock,CLOCK TARGETS miss: clk skew over all levels)

# ROUTING MARKERS
# A diagnosis of sign-off's routing markers, outside checks-signoff: each
# place that sign-off marked is checked again by the router's checker in a
# window of 1.5 um on each side. The tenth pool run's first sign-off read 220
# markers that no window showed, and its second, on the same wires after
# threshold swaps alone, read none (runs/pool_tenth_run.rst). The bad case moves the cell nearest
# the first marker one site east, onto its neighbours' wires; it needs the
# pool's sign-off folder and is not part of CI.
.PHONY: checks-routing-markers checks-routing-markers-bad
MARKER_LEVEL ?= cwa_pool
MARKER_SIGNOFF = build/signoff/$(MARKER_LEVEL)
MARKER_ENV = MARKER_ODB=$(MARKER_SIGNOFF)/layout/final.odb MARKER_REPORTS='$(MARKER_SIGNOFF)/routing/tile*.rpt'

checks-routing-markers:
	@mkdir -p $(CHECKS_BUILD)/routing_markers
	$(MARKER_ENV) MARKER_OUT=$(CHECKS_BUILD)/routing_markers timeout $(CHECKS_TIMEOUT) openroad -no_init -threads 4 -exit \
	  tests/routing/marker_windows.tcl > $(CHECKS_BUILD)/routing_markers/check.log 2>&1 \
	  || { grep -E 'ROUTING MARKERS|Error' $(CHECKS_BUILD)/routing_markers/check.log | tail -5; exit 1; }
	@grep '^ROUTING MARKERS' $(CHECKS_BUILD)/routing_markers/check.log | tail -1

checks-routing-markers-bad:
	$(call expect_failure,$(MARKER_ENV) MARKER_BREAK=1 MARKER_OUT=$(CHECKS_BUILD)/bad/routing_markers timeout $(CHECKS_TIMEOUT) \
	  openroad -no_init -threads 4 -exit tests/routing/marker_windows.tcl,routing_markers,ROUTING MARKERS FAIL)

# SIGN-OFF CHECKS
# Every check above on the final files of both levels. Each one runs even
# after another has failed, and a check that cannot run fails. Idle power is
# a target of the pool: its idle run stops the slice clocks at the root gates,
# and a slice alone has no idle run of its own.
SIGNOFF_CHECKS = \
  "checks-flat-timing FLAT_REQUIRE_FINAL=1" \
  "checks-flat-clock FLAT_REQUIRE_FINAL=1" \
  "checks-scan SCAN_LEVEL=cwa_slice SCAN_NETLIST=build/flow/cwa_slice/final.v" \
  "checks-scan SCAN_LEVEL=cwa_pool SCAN_NETLIST=build/flow/cwa_pool/final.v SCAN_BLOCK_NETLIST=build/flow/cwa_slice/final.v" \
  $(foreach level,cwa_slice cwa_pool,$(foreach check,hold slvt utilization,"checks-$(check) TARGET_LEVEL=$(level)")) \
  "checks-idle-power TARGET_LEVEL=cwa_pool"

checks-signoff: $(CHECKS_CELLS)
	@failed=0; total=0; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "== $$check"; \
	  total=$$((total + 1)); \
	  $(MAKE) --no-print-directory $$check || { failed=$$((failed + 1)); echo "== failed: $$check"; }; \
	done; \
	if [ $$failed -gt 0 ]; then echo "CHECKS SIGNOFF FAIL: $$failed of $$total checks failed (lines '== failed')"; exit 1; fi; \
	echo "CHECKS SIGNOFF PASS: $$total checks: flat timing, clock targets, scan at both levels, hold, SLVT, utilization, idle power"
