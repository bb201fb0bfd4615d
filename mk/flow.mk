FLOW_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_BUILD   := $(FLOW_ROOT)/build/flow
FLOW_THREADS := 6
FLOW_TIMEOUT := 3600

# Every pool stage runs on ten threads, the detailed route's count, so that a
# rebuild by any target repeats the run.
$(FLOW_BUILD)/cwa_pool/%: FLOW_THREADS := 10

# The platform's list is replaced, not extended, on the command line. DFFHQx4
# has no scan twin, so flops map to DFFHQN and the scan stage swaps them.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW_RTL       ?= $(FLOW_ROOT)/rtl/cwa_pkg.sv $(filter-out %/cwa_pkg.sv,$(wildcard $(FLOW_ROOT)/rtl/*.sv))
FLOW_SRAM_MODELS := $(wildcard $(FLOW_ROOT)/tb/sram/*.sv)

FLOW_STAGES := floorplan pdn scan place repair detail cts groute route eco final

# SYNTHESIS
# ORFS runs Yosys in its own work area under build/flow/LEVEL/orfs.
define flow_orfs
timeout $(FLOW_TIMEOUT) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1).mk \
  WORK_HOME=$(FLOW_BUILD)/$(1)/orfs \
  FLOW_ROOT=$(FLOW_ROOT) \
  FLOW_RTL="$(FLOW_RTL)" \
  NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  do-yosys-canonicalize do-yosys
endef

# A level is synthesized again only when its own RTL changes: the slice's
# files are those of its design file. Every file is still read.
FLOW_RTL_cwa_slice := $(addprefix $(FLOW_ROOT)/,$(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(FLOW_ROOT)/designs/cwa_slice.json))
FLOW_RTL_cwa_pool  := $(FLOW_RTL)

.SECONDEXPANSION:
$(FLOW_BUILD)/%/synth.v: $$(FLOW_RTL_$$*) $(FLOW_SRAM_MODELS) $(FLOW_ROOT)/flow/synth.tcl $(FLOW_ROOT)/flow/%.mk $(FLOW_ROOT)/flow/sdc/%_flow.sdc
	@mkdir -p $(FLOW_BUILD)/$*/logs
	$(call flow_orfs,$*) > $(FLOW_BUILD)/$*/logs/synth.log 2>&1 || (tail -30 $(FLOW_BUILD)/$*/logs/synth.log; false)
	cp $(FLOW_BUILD)/$*/orfs/results/asap7/$*/base/1_2_yosys.v $@
	cp $(FLOW_BUILD)/$*/orfs/reports/asap7/$*/base/synth_stat.txt $(FLOW_BUILD)/$*/synth_stat.txt

.PHONY: slice-synth pool-synth
slice-synth: $(FLOW_BUILD)/cwa_slice/synth.v
pool-synth: $(FLOW_BUILD)/cwa_pool/synth.v

# OWN STAGES
# Each stage reads the database of the one before and writes its own, so any
# stage can be run again alone. A level's own script wins over the shared one.
flow_script = $(firstword $(wildcard $(FLOW_ROOT)/flow/scripts/$(1)/$(2).tcl) $(FLOW_ROOT)/flow/scripts/$(2).tcl)

define flow_openroad
mkdir -p $(FLOW_BUILD)/$(1)/logs && cd $(FLOW_ROOT) && FLOW_LEVEL=$(1) FLOW_ROOT=$(FLOW_ROOT) FLOW_BUILD=$(FLOW_BUILD) \
  FLOW_THREADS=$(FLOW_THREADS) FLOW_DONT_USE='$(FLOW_DONT_USE)' QT_QPA_PLATFORM=offscreen $(3) \
  timeout $(FLOW_TIMEOUT) openroad -no_init -threads $(FLOW_THREADS) -exit $(call flow_script,$(1),$(2)) \
  > $(FLOW_BUILD)/$(1)/logs/$(2)$(4).log 2>&1 || (tail -40 $(FLOW_BUILD)/$(1)/logs/$(2)$(4).log; false)
endef

FLOW_COMMON := $(FLOW_ROOT)/flow/scripts/common.tcl $(FLOW_ROOT)/flow/%.tcl

$(FLOW_BUILD)/%/floorplan.odb: $(FLOW_BUILD)/%/synth.v $(FLOW_COMMON) $(FLOW_ROOT)/flow/scripts/%/floorplan.tcl
	$(call flow_openroad,$*,floorplan)
$(FLOW_BUILD)/%/pdn.odb: $(FLOW_BUILD)/%/floorplan.odb $(FLOW_COMMON) $(FLOW_ROOT)/flow/scripts/%/pdn.tcl
	$(call flow_openroad,$*,pdn)
$(FLOW_BUILD)/%/scan.odb: $(FLOW_BUILD)/%/pdn.odb $(FLOW_COMMON) $(FLOW_ROOT)/flow/scripts/scan.tcl
	$(call flow_openroad,$*,scan)
$(FLOW_BUILD)/%/place.odb: $(FLOW_BUILD)/%/scan.odb $(FLOW_COMMON) $(FLOW_ROOT)/flow/scripts/place.tcl $(FLOW_ROOT)/flow/scripts/stitch.tcl $(FLOW_ROOT)/flow/scripts/pull_flops.tcl
	$(call flow_openroad,$*,place)
$(FLOW_BUILD)/%/repair.odb: $(FLOW_BUILD)/%/place.odb $(FLOW_COMMON) $(FLOW_ROOT)/flow/scripts/repair.tcl
	$(call flow_openroad,$*,repair)
$(FLOW_BUILD)/%/detail.odb: $(FLOW_BUILD)/%/repair.odb $(FLOW_COMMON) $(FLOW_ROOT)/flow/scripts/detail.tcl
	$(call flow_openroad,$*,detail)
$(FLOW_BUILD)/%/reports/placed.txt: $(FLOW_BUILD)/%/detail.odb $(FLOW_COMMON) $(FLOW_ROOT)/flow/scripts/report.tcl
	$(call flow_openroad,$*,report)


# CLOCK TREE AND ROUTING
# The timing stages load the slow and fast corners from corners.tcl.
FLOW_CORNERS_TCL := $(FLOW_ROOT)/flow/scripts/corners.tcl
$(FLOW_BUILD)/%/cts.odb: $(FLOW_BUILD)/%/detail.odb $(FLOW_COMMON) $(FLOW_CORNERS_TCL) $(FLOW_ROOT)/flow/scripts/cts.tcl \
  $(FLOW_ROOT)/flow/scripts/clone_gates.tcl $(FLOW_ROOT)/flow/scripts/restitch.tcl
	$(call flow_openroad,$*,cts)
$(FLOW_BUILD)/%/groute.odb: $(FLOW_BUILD)/%/cts.odb $(FLOW_COMMON) $(FLOW_CORNERS_TCL) $(FLOW_ROOT)/flow/scripts/groute.tcl
	$(call flow_openroad,$*,groute)
# Detailed routing of the slice ran past the hour that other stages get, so
# it has three, on eight threads.
$(FLOW_BUILD)/%/route.odb: FLOW_TIMEOUT := 10800
$(FLOW_BUILD)/%/route.odb: FLOW_THREADS := 8
$(FLOW_BUILD)/%/route.odb: $(FLOW_BUILD)/%/groute.odb $(FLOW_COMMON) $(FLOW_ROOT)/flow/scripts/route.tcl
	$(call flow_openroad,$*,route,$(FLOW_ROUTE_ENV))
# The pool's router cleared all but three markers by its 36th iteration in
# the eighteenth run and held them, beside the supply's via stacks, through
# its 53rd, with single iterations of 40 minutes from the 49th: it stops
# after the 40th.
$(FLOW_BUILD)/cwa_pool/route.odb: FLOW_ROUTE_ENV := FLOW_ROUTE_END_ITER=40
# The SPEF written beside final.odb serves the views.
# The ECO repairs setup on the routed database, against its own extraction,
# by threshold swaps that leave the wires as they are, and buffers and routes
# again the nets that miss their capacitance limit or hold a routing
# violation. Two more rounds work from the database before them: a route
# can leave a new net over its limit, and its timing asks for new swaps.
# Each routed round routes the level again from its guides, which took over
# the hour of the other stages on a loaded machine (ninth slice run).
$(FLOW_BUILD)/%/eco.odb: FLOW_TIMEOUT := 10800
$(FLOW_BUILD)/%/eco.odb: $(FLOW_BUILD)/%/route.odb $(FLOW_COMMON) $(FLOW_CORNERS_TCL) $(FLOW_ROOT)/flow/scripts/eco.tcl \
  $(FLOW_ROOT)/flow/scripts/eco_apply.tcl
	$(call flow_openroad,$*,eco)
	$(call flow_openroad,$*,eco_apply)
	$(call flow_openroad,$*,eco,FLOW_ECO_SOURCE=eco,_2)
	$(call flow_openroad,$*,eco_apply,FLOW_ECO_SOURCE=eco FLOW_ECO_LOG=eco_apply_2.log,_2)
	$(call flow_openroad,$*,eco,FLOW_ECO_SOURCE=eco,_3)
	$(call flow_openroad,$*,eco_apply,FLOW_ECO_SOURCE=eco FLOW_ECO_LOG=eco_apply_3.log,_3)
# A last round for the slice reads sign-off's own extraction of the routed
# layout, which read hold about 4 ps worse than the ECO's own (seventh slice
# run), and keeps every wire. It runs on the ECO's database once the slice
# has reached final, and final is written again from its result.
SLICE_ECO_PARASITICS := build/signoff/slice_eco_parasitics
SLICE_SIGNOFF_ECO := $(FLOW_BUILD)/cwa_slice/reports/eco_signoff.txt
$(SLICE_SIGNOFF_ECO): $(FLOW_BUILD)/cwa_slice/route.odb $(FLOW_ROOT)/flow/scripts/eco.tcl $(FLOW_ROOT)/flow/scripts/eco_apply.tcl
	$(MAKE) slice-final
	$(SIGNOFF) run signoff/cwa_slice.toml --only parasitics,slack -j $(SIGNOFF_CORES) --out $(SLICE_ECO_PARASITICS) || true
	test -s $(SLICE_ECO_PARASITICS)/parasitics/SS.spef && test -s $(SLICE_ECO_PARASITICS)/parasitics/FF.spef
	$(call flow_openroad,cwa_slice,eco,FLOW_ECO_SOURCE=eco FLOW_ECO_PARASITICS=$(FLOW_ROOT)/$(SLICE_ECO_PARASITICS)/parasitics FLOW_ECO_SWAPS_ONLY=1,_signoff)
	$(call flow_openroad,cwa_slice,eco_apply,FLOW_ECO_SOURCE=eco FLOW_ECO_LOG=eco_apply_signoff.log,_signoff)
	grep '^eco:' $(FLOW_BUILD)/cwa_slice/logs/eco_signoff.log > $@

.PHONY: slice-eco-signoff
slice-eco-signoff: $(SLICE_SIGNOFF_ECO)
	$(MAKE) slice-gds

# The pool's ECO loads the slow corner alone (FLOW_ECO_CORNERS = slow): with
# both loaded, the AXI clock's latency mixes them (corners.tcl). Its rounds
# leave flops and hold buffers in their flavour and make no hold repair, and
# they keep every wire (FLOW_ECO_NO_ROUTE = 1, eco.tcl): threshold swaps
# alone. The delay cells that eco_hold.tcl chooses need a routed round,
# which at the pool routes the whole block again, and are not in the rule.
$(FLOW_BUILD)/cwa_pool/eco.odb: $(FLOW_BUILD)/cwa_pool/route.odb $(FLOW_ROOT)/flow/scripts/common.tcl $(FLOW_ROOT)/flow/cwa_pool.tcl \
  $(FLOW_CORNERS_TCL) $(FLOW_ROOT)/flow/scripts/eco.tcl $(FLOW_ROOT)/flow/scripts/eco_apply.tcl
	$(call flow_openroad,cwa_pool,eco,FLOW_ECO_CORNERS=slow FLOW_ECO_NO_ROUTE=1)
	$(call flow_openroad,cwa_pool,eco_apply)
	$(call flow_openroad,cwa_pool,eco,FLOW_ECO_SOURCE=eco FLOW_ECO_CORNERS=slow FLOW_ECO_NO_ROUTE=1,_2)
	$(call flow_openroad,cwa_pool,eco_apply,FLOW_ECO_SOURCE=eco FLOW_ECO_LOG=eco_apply_2.log,_2)

# A trial of the delay cells on the ECO's database, outside the rule above:
# scan inputs in shift at FF, then function at FF and at SS, one corner and
# one mode a session, and one routed round (eco_hold.tcl).
.PHONY: pool-eco-hold
pool-eco-hold:
	$(call flow_openroad,cwa_pool,eco_hold,FLOW_ECO_HOLD_STEP=shift FLOW_SDC=flow/sdc/cwa_pool_shift.sdc,_shift)
	$(call flow_openroad,cwa_pool,eco_hold,FLOW_ECO_HOLD_STEP=fast FLOW_SDC=flow/sdc/cwa_pool_func.sdc,_fast)
	$(call flow_openroad,cwa_pool,eco_hold,FLOW_ECO_HOLD_STEP=slow FLOW_SDC=flow/sdc/cwa_pool_func.sdc,_slow)
	$(call flow_openroad,cwa_pool,eco_apply,FLOW_ECO_SOURCE=eco FLOW_ECO_LOG=eco_apply_hold.log,_hold)

# The final stage reads the ECO's database; FLOW_FINAL_SOURCE = route skips it.
FLOW_FINAL_SOURCE ?= eco
final_source = $(or $(FLOW_FINAL_SOURCE_$(1)),$(FLOW_FINAL_SOURCE))
$(FLOW_BUILD)/%/final.odb: $(FLOW_BUILD)/%/$$(call final_source,$$*).odb $(FLOW_COMMON) $(FLOW_CORNERS_TCL) $(FLOW_ROOT)/flow/scripts/final.tcl
	$(call flow_openroad,$*,final,FLOW_FINAL_SOURCE=$(call final_source,$*))

# GDS
# KLayout streams the DEF with the platform's layer map. Its .lyt names the
# LEFs relative to the DEF's folder, so it is generated for that folder; one
# made for another would lose every via with only a warning. The fakeram
# ships no layout, so its cell stays empty.
FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLOW_LEFS := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef $(wildcard $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_[LRS]*_1x_220121a.lef) \
  $(FLOW_PLATFORM)/lef/fakeram7_64x256.lef
FLOW_GDS_CELLS := $(wildcard $(FLOW_PLATFORM)/gds/asap7sc7p5t_28_[LRS]*_220121a.gds)
$(FLOW_BUILD)/%/final.gds: $(FLOW_BUILD)/%/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  --output $(FLOW_BUILD)/$*/klayout.lyt --lef-files $(FLOW_LEFS) --reference-dir $(FLOW_BUILD)/$*
	cd $(FLOW_BUILD)/$* && GDS_ALLOW_EMPTY='fake.*' QT_QPA_PLATFORM=offscreen timeout $(FLOW_TIMEOUT) klayout -zz \
	  -rd design_name=$* -rd in_def=$(FLOW_BUILD)/$*/final.def -rd in_files="$(FLOW_GDS_CELLS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(FLOW_BUILD)/$*/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/$*/logs/gds.log 2>&1 || (tail -20 $(FLOW_BUILD)/$*/logs/gds.log; false)

.PHONY: slice-floorplan slice-pdn slice-scan slice-place slice-report slice-cts slice-groute slice-route slice-eco slice-final slice-gds
slice-floorplan: $(FLOW_BUILD)/cwa_slice/floorplan.odb
slice-pdn: $(FLOW_BUILD)/cwa_slice/pdn.odb
slice-scan: $(FLOW_BUILD)/cwa_slice/scan.odb
slice-place: $(FLOW_BUILD)/cwa_slice/detail.odb
slice-report: $(FLOW_BUILD)/cwa_slice/reports/placed.txt
slice-cts: $(FLOW_BUILD)/cwa_slice/cts.odb
slice-groute: $(FLOW_BUILD)/cwa_slice/groute.odb
slice-route: $(FLOW_BUILD)/cwa_slice/route.odb
slice-eco: $(FLOW_BUILD)/cwa_slice/eco.odb
slice-final: $(FLOW_BUILD)/cwa_slice/final.odb
slice-gds: $(FLOW_BUILD)/cwa_slice/final.gds

# CI
# The slice through global placement, then the hard checks on its database.
$(FLOW_BUILD)/%/reports/check_place.txt: $(FLOW_BUILD)/%/place.odb $(FLOW_ROOT)/flow/scripts/check.tcl
	$(call flow_openroad,$*,check)
	cp $(FLOW_BUILD)/$*/logs/check.log $@

.PHONY: ci-flow
ci-flow: $(FLOW_BUILD)/cwa_slice/reports/check_place.txt floorplan-check
	@grep -h "^CHECK" $<

# Stage databases are kept, so that any stage can run again from the one
# before it.
.PRECIOUS: $(FLOW_BUILD)/%/synth.v $(foreach stage,$(FLOW_STAGES),$(FLOW_BUILD)/%/$(stage).odb) \
  $(FLOW_BUILD)/%/reports/placed.txt $(FLOW_BUILD)/%/reports/check_place.txt

# ABSTRACT
# One session a corner: with several loaded, every view would take the slow
# clock-to-output.
# The views come from placement until the slice routes clean; then
# SLICE_ABSTRACT_SOURCE = final takes them from the routed database.
FLOW_CORNERS := SS TT FF
SLICE_ABSTRACT_SOURCE ?= detail
$(FLOW_BUILD)/cwa_slice/abstract/cwa_slice.lef: $(FLOW_BUILD)/cwa_slice/$(SLICE_ABSTRACT_SOURCE).odb $(FLOW_ROOT)/flow/scripts/abstract.tcl $(FLOW_ROOT)/flow/sdc/cwa_slice_views.sdc
	$(foreach corner,$(FLOW_CORNERS),($(call flow_openroad,cwa_slice,abstract,FLOW_CORNER=$(corner) FLOW_ABSTRACT_SOURCE=$(SLICE_ABSTRACT_SOURCE),_$(corner))) &&) true

.PHONY: slice-abstract
slice-abstract: $(FLOW_BUILD)/cwa_slice/abstract/cwa_slice.lef

# TOP
# The pool places the slice's abstract, so it waits for it.
$(FLOW_BUILD)/cwa_pool/floorplan.odb: $(FLOW_BUILD)/cwa_slice/abstract/cwa_slice.lef

.PHONY: pool-floorplan pool-pdn pool-scan pool-place pool-report pool-cts pool-groute pool-route pool-final pool-gds
pool-floorplan: $(FLOW_BUILD)/cwa_pool/floorplan.odb
pool-pdn: $(FLOW_BUILD)/cwa_pool/pdn.odb
pool-scan: $(FLOW_BUILD)/cwa_pool/scan.odb
pool-place: $(FLOW_BUILD)/cwa_pool/detail.odb
pool-report: $(FLOW_BUILD)/cwa_pool/reports/placed.txt
pool-cts: $(FLOW_BUILD)/cwa_pool/cts.odb
pool-groute: $(FLOW_BUILD)/cwa_pool/groute.odb
pool-route: $(FLOW_BUILD)/cwa_pool/route.odb
pool-final: $(FLOW_BUILD)/cwa_pool/final.odb
pool-gds: $(FLOW_BUILD)/cwa_pool/final.gds

# The bumps' feed points in the pool's sign-off configuration come from the
# grid of the pool's power stage.
.PHONY: pool-bumps
pool-bumps: $(FLOW_BUILD)/cwa_pool/pdn.odb
	$(call flow_openroad,cwa_pool,bumps,FLOW_BUMPS_SOURCE=pdn)

# The pool's own clock tree and global-route scripts replace the shared ones.
FLOW_POOL_CLOCKS := $(FLOW_ROOT)/flow/scripts/cwa_pool/clock_report.tcl $(FLOW_ROOT)/flow/scripts/cwa_pool/clone_gates.tcl \
  $(FLOW_ROOT)/flow/scripts/cwa_pool/clock_balance.tcl
# Each repair loads one corner (flow/scripts/repair_corner.tcl): the tree
# at SS, its setup repair at SS, hold at FF, setup at SS again; at global
# route, setup at SS, then hold at FF and hold at SS, each of which routes
# the nets again, and last the hold cells that cost setup at SS come out
# again (flow/scripts/hold_setup.tcl). Sign-off times hold at both corners, and the tenth run
# missed it at SS on slice 0's migration inputs. The hold misses that the
# removal gives back, and every endpoint under the hold margin, then take
# delay cells at the endpoint's own pin where setup at SS has room for them
# (eco_hold.tcl on the global route's estimates, one corner and one mode a
# session), placed and routed globally before the detailed route
# (eco_apply.tcl): at the pool a routed round routes the whole block again.
FLOW_REPAIR_CORNER := $(FLOW_ROOT)/flow/scripts/repair_corner.tcl
$(FLOW_BUILD)/cwa_pool/cts.odb: $(FLOW_BUILD)/cwa_pool/detail.odb $(FLOW_ROOT)/flow/scripts/common.tcl $(FLOW_ROOT)/flow/cwa_pool.tcl \
  $(FLOW_CORNERS_TCL) $(FLOW_ROOT)/flow/scripts/cwa_pool/cts.tcl $(FLOW_ROOT)/flow/scripts/cwa_pool/cts_balance.tcl $(FLOW_ROOT)/flow/scripts/restitch.tcl $(FLOW_POOL_CLOCKS) $(FLOW_REPAIR_CORNER)
	$(call flow_openroad,cwa_pool,cts)
	$(call flow_openroad,cwa_pool,cts_balance)
	$(call flow_openroad,cwa_pool,repair_corner,FLOW_REPAIR=setup FLOW_REPAIR_FROM=cts_balanced FLOW_REPAIR_TO=cts_setup,_tree_setup)
	$(call flow_openroad,cwa_pool,repair_corner,FLOW_REPAIR=hold FLOW_REPAIR_FROM=cts_setup FLOW_REPAIR_TO=cts_hold,_hold)
	$(call flow_openroad,cwa_pool,repair_corner,FLOW_REPAIR=setup FLOW_REPAIR_FROM=cts_hold FLOW_REPAIR_TO=cts,_setup)
# Its repair ran past half an hour on the first tree.
$(FLOW_BUILD)/cwa_pool/cts.odb: FLOW_TIMEOUT := 7200
$(FLOW_BUILD)/cwa_pool/groute.odb: $(FLOW_BUILD)/cwa_pool/cts.odb $(FLOW_ROOT)/flow/scripts/common.tcl $(FLOW_ROOT)/flow/cwa_pool.tcl \
  $(FLOW_CORNERS_TCL) $(FLOW_ROOT)/flow/scripts/cwa_pool/groute.tcl $(FLOW_POOL_CLOCKS) $(FLOW_REPAIR_CORNER) \
  $(FLOW_ROOT)/flow/scripts/hold_setup.tcl $(FLOW_ROOT)/flow/scripts/eco_hold.tcl $(FLOW_ROOT)/flow/scripts/eco_apply.tcl
	$(call flow_openroad,cwa_pool,groute,FLOW_GROUTE_STEP=balance,_balance)
	$(call flow_openroad,cwa_pool,groute)
	$(call flow_openroad,cwa_pool,repair_corner,FLOW_REPAIR=hold FLOW_REPAIR_FROM=groute_setup FLOW_REPAIR_TO=groute_hold FLOW_REPAIR_ROUTE=1,_hold)
	$(call flow_openroad,cwa_pool,repair_corner,FLOW_REPAIR=hold FLOW_REPAIR_CORNER=slow FLOW_REPAIR_FROM=groute_hold FLOW_REPAIR_TO=groute_hold_slow FLOW_REPAIR_ROUTE=1,_hold_slow)
	$(call flow_openroad,cwa_pool,hold_setup,FLOW_HOLD_SETUP_STEP=find FLOW_REPAIR_FROM=groute_hold_slow FLOW_REPAIR_TO=groute_hold_setup,_find)
	$(call flow_openroad,cwa_pool,hold_setup,FLOW_REPAIR_FROM=groute_hold_slow FLOW_REPAIR_TO=groute_hold_setup)
	$(call flow_openroad,cwa_pool,eco_hold,FLOW_ECO_HOLD_STEP=shift FLOW_SDC=flow/sdc/cwa_pool_shift.sdc $(POOL_GROUTE_HOLD),_groute_shift)
	$(call flow_openroad,cwa_pool,eco_hold,FLOW_ECO_HOLD_STEP=fast FLOW_SDC=flow/sdc/cwa_pool_func.sdc $(POOL_GROUTE_HOLD),_groute_fast)
	$(call flow_openroad,cwa_pool,eco_hold,FLOW_ECO_HOLD_STEP=slow FLOW_SDC=flow/sdc/cwa_pool_func.sdc $(POOL_GROUTE_HOLD),_groute_slow)
	$(call flow_openroad,cwa_pool,eco_apply,FLOW_ECO_SOURCE=groute_hold_setup FLOW_ECO_GLOBAL_ONLY=1 FLOW_ECO_TARGET=groute,_groute)
POOL_GROUTE_HOLD := FLOW_ECO_SOURCE=groute_hold_setup FLOW_ECO_HOLD_PARASITICS=global_route
$(FLOW_BUILD)/cwa_pool/groute.odb: FLOW_TIMEOUT := 7200
# The pool's detailed route took 2 h 35 min on six threads in the tenth run,
# close to its three hours, and peaked at 30 GB. It runs on ten, with no
# other large job beside it. On ten threads the twelfth run's was still in
# its sixth iteration (734 violations) at 2 h 35 min, so it has four hours.
$(FLOW_BUILD)/cwa_pool/route.odb: FLOW_THREADS := 10
$(FLOW_BUILD)/cwa_pool/route.odb: FLOW_TIMEOUT := 14400

# The pool's GDS takes the slice's layout from its routed run. Until that
# exists the slice cells stay empty, as the fakerams' do, and the log says so.
FLOW_POOL_LEFS := $(filter-out %/fakeram7_64x256.lef,$(FLOW_LEFS)) $(FLOW_PLATFORM)/lef/fakeram_256x128.lef \
  $(FLOW_PLATFORM)/lef/fakeregfile_64x64.lef $(FLOW_BUILD)/cwa_slice/abstract/cwa_slice.lef
FLOW_SLICE_GDS := $(wildcard $(FLOW_BUILD)/cwa_slice/final.gds)
$(FLOW_BUILD)/cwa_pool/final.gds: $(FLOW_BUILD)/cwa_pool/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  --output $(FLOW_BUILD)/cwa_pool/klayout.lyt --lef-files $(FLOW_POOL_LEFS) --reference-dir $(FLOW_BUILD)/cwa_pool
	cd $(FLOW_BUILD)/cwa_pool && GDS_ALLOW_EMPTY='$(if $(FLOW_SLICE_GDS),fake.*,fake.*|cwa_slice)' QT_QPA_PLATFORM=offscreen \
	  timeout $(FLOW_TIMEOUT) klayout -zz -rd design_name=cwa_pool -rd in_def=$(FLOW_BUILD)/cwa_pool/final.def \
	  -rd in_files="$(FLOW_GDS_CELLS) $(FLOW_SLICE_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(FLOW_BUILD)/cwa_pool/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/cwa_pool/logs/gds.log 2>&1 || (tail -20 $(FLOW_BUILD)/cwa_pool/logs/gds.log; false)

# FLOORPLAN AND SCAN CHECK
# Holds the settings and the placed database to the targets. The bad case is
# a copy of the slice settings with egress pins on the inner edge, and must
# fail for that reason.
define flow_floorplan_check
cd $(FLOW_ROOT) && CHECK_LEVEL=$(1) CHECK_SETTINGS=$(2) CHECK_DB=$(3) \
  timeout 600 openroad -no_init -exit tests/floorplan/check_floorplan.tcl
endef

.PHONY: floorplan-check floorplan-check-bad
floorplan-check: $(FLOW_BUILD)/cwa_slice/place.odb
	$(call flow_floorplan_check,cwa_slice,flow/cwa_slice.tcl,$<) | tee $(FLOW_BUILD)/cwa_slice/reports/floorplan_check.txt
	@grep -q "^FLOORPLAN PASS" $(FLOW_BUILD)/cwa_slice/reports/floorplan_check.txt
	@if [ -f $(FLOW_BUILD)/cwa_pool/place.odb ]; then \
	  $(call flow_floorplan_check,cwa_pool,flow/cwa_pool.tcl,$(FLOW_BUILD)/cwa_pool/place.odb) | tee $(FLOW_BUILD)/cwa_pool/reports/floorplan_check.txt; \
	  grep -q "^FLOORPLAN PASS" $(FLOW_BUILD)/cwa_pool/reports/floorplan_check.txt; fi

floorplan-check-bad: $(FLOW_BUILD)/cwa_slice/place.odb
	$(call flow_floorplan_check,cwa_slice,tests/cases/floorplan/cwa_slice_egress_inner.tcl,$<) > $(FLOW_BUILD)/cwa_slice/reports/floorplan_check_bad.txt; \
	  status=$$?; cat $(FLOW_BUILD)/cwa_slice/reports/floorplan_check_bad.txt; \
	  test $$status -ne 0 && grep -q "settings: port eg_valid is on the inner edge, the target is the outer edge" $(FLOW_BUILD)/cwa_slice/reports/floorplan_check_bad.txt
