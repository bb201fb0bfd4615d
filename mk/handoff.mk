# HAND-OFF
# The views that chip integration takes, from the final files of both levels.
# HANDOFF_SOURCE names another folder that holds LEVEL/final.odb, final.gds,
# final.v, final.spef and cwa_slice/abstract/cwa_slice.lef; it must lie
# inside the checkout, as must HANDOFF_DIR. Every run starts from an empty
# folder, and a missing input stops it, as does a slice abstract older than
# the slice's final database.
HANDOFF_SOURCE  ?= build/flow
HANDOFF_DIR     ?= build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS := SS TT FF
HANDOFF_RULES    = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_FILES   := final.odb final.gds final.v final.spef
HANDOFF_INPUTS_cwa_slice = $(addprefix $(HANDOFF_SOURCE)/cwa_slice/,$(HANDOFF_FILES) abstract/cwa_slice.lef)
HANDOFF_INPUTS_cwa_pool  = $(addprefix $(HANDOFF_SOURCE)/cwa_pool/,$(HANDOFF_FILES))
HANDOFF_VIEWS_SDC_cwa_slice := flow/sdc/cwa_slice_views.sdc
HANDOFF_VIEWS_SDC_cwa_pool  := flow/scripts/handoff/cwa_pool_views.sdc

# One openroad session a corner. The pool's views read the slice's views
# written just before them.
define handoff_view
cd $(FLOW_ROOT) && FLOW_LEVEL=$(1) FLOW_CORNER=$(2) FLOW_ROOT=$(FLOW_ROOT) FLOW_BUILD=$(HANDOFF_DIR)/logs \
  FLOW_THREADS=$(HANDOFF_THREADS) FLOW_DONT_USE='$(FLOW_DONT_USE)' FLOW_SDC=$(HANDOFF_VIEWS_SDC_$(1)) \
  FLOW_SLICE_ABSTRACT=$(HANDOFF_DIR)/cwa_slice HANDOFF_SOURCE=$(HANDOFF_SOURCE)/$(1) HANDOFF_OUT=$(HANDOFF_DIR)/$(1) \
  HANDOFF_LEF=$(if $(filter cwa_pool,$(1)),1,0) QT_QPA_PLATFORM=offscreen \
  timeout $(FLOW_TIMEOUT) openroad -no_init -threads $(HANDOFF_THREADS) -exit flow/scripts/handoff/views.tcl \
  > $(HANDOFF_DIR)/logs/$(1)_$(2).log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/$(1)_$(2).log; exit 1; }

endef

# Each file with the input it came from
define handoff_copy
cp $(1) $(HANDOFF_DIR)/$(3)/$(2) && printf '%-22s %s\n' $(2) $(1) >> $(HANDOFF_DIR)/$(3)/manifest.txt

endef

.PHONY: handoff handoff-cwa_slice handoff-cwa_pool handoff-inputs
handoff: handoff-cwa_pool

handoff-inputs:
	@missing=0; for file in $(HANDOFF_INPUTS_cwa_slice) $(HANDOFF_INPUTS_cwa_pool); do \
	  test -s $$file || { echo "HANDOFF FAIL: missing $$file"; missing=1; }; done; \
	  test $$missing = 0
	@test $(HANDOFF_SOURCE)/cwa_slice/abstract/cwa_slice.lef -nt $(HANDOFF_SOURCE)/cwa_slice/final.odb || { \
	  echo "HANDOFF FAIL: the slice's abstract is older than its final database; run make slice-abstract SLICE_ABSTRACT_SOURCE=final"; exit 1; }
	@test -z "$(filter /%,$(HANDOFF_SOURCE) $(HANDOFF_DIR))" || { echo "HANDOFF FAIL: HANDOFF_SOURCE and HANDOFF_DIR are paths inside the checkout"; exit 1; }
	@test "$$(grep -c '^DensityModel' $(HANDOFF_RULES))" = 1 || { echo "HANDOFF FAIL: $(HANDOFF_RULES) no longer holds exactly one extraction model; write a SPEF per corner"; exit 1; }

handoff-cwa_slice handoff-cwa_pool: handoff-%: handoff-inputs
	rm -rf $(HANDOFF_DIR)/$* $(HANDOFF_DIR)/logs/$*
	mkdir -p $(HANDOFF_DIR)/$* $(HANDOFF_DIR)/logs
	printf '%-22s %s\n' "# file" "made from" > $(HANDOFF_DIR)/$*/manifest.txt
	$(call handoff_copy,$(HANDOFF_SOURCE)/$*/final.odb,$*.odb,$*)
	$(call handoff_copy,$(HANDOFF_SOURCE)/$*/final.gds,$*.gds,$*)
	$(call handoff_copy,$(HANDOFF_SOURCE)/$*/final.v,$*.v,$*)
	$(call handoff_copy,$(HANDOFF_SOURCE)/$*/final.spef,$*.spef,$*)
	$(if $(filter cwa_slice,$*),$(call handoff_copy,$(HANDOFF_SOURCE)/cwa_slice/abstract/cwa_slice.lef,cwa_slice.lef,$*))
	$(foreach mode,func shift,$(call handoff_copy,flow/sdc/$*_$(mode).sdc,$*_$(mode).sdc,$*))
	for corner in $(HANDOFF_CORNERS); do \
	  printf '%-22s %s\n' $*_$$corner.lib "$(HANDOFF_SOURCE)/$*/final.odb and final.spef, $(HANDOFF_VIEWS_SDC_$*), kit $$corner"; \
	done >> $(HANDOFF_DIR)/$*/manifest.txt
	$(if $(filter cwa_pool,$*),printf '%-22s %s\n' cwa_pool.lef "$(HANDOFF_SOURCE)/cwa_pool/final.odb" >> $(HANDOFF_DIR)/$*/manifest.txt)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_view,$*,$(corner)))
	printf '%s\n' "# $*.spef serves SS, TT and FF: the kit has one extraction rule set (rcx_patterns.rules, one model)," \
	  "# so the extraction does not change with the corner." \
	  "# The SDC files source the sign-off's sdc.tcl for at_mean_arrival, which counts every port budget from" \
	  "# the register nearest the level's mean clock arrival." >> $(HANDOFF_DIR)/$*/manifest.txt
	@echo "HANDOFF $*: $$(ls $(HANDOFF_DIR)/$* | wc -l) files in $(HANDOFF_DIR)/$*"

handoff-cwa_pool: handoff-cwa_slice

# PORT BUDGETS
# The slice port budgets, read from the flat timing sessions on the final
# files of both levels, into doc/port_budgets.rst. PORT_BUDGETS_RUN names the
# builds that those files come from, for the document.
PORT_BUDGETS_RUN ?=
PORT_BUDGETS_DOC := doc/port_budgets.rst

.PHONY: port-budgets
ifeq ($(FLAT_FINAL),)
port-budgets:
	@echo "PORT BUDGETS FAIL: final.v and final.spef are not there at both levels"; exit 1
else ifeq ($(strip $(PORT_BUDGETS_RUN)),)
port-budgets:
	@echo "PORT BUDGETS FAIL: PORT_BUDGETS_RUN must name the builds that the flat run reads"; exit 1
else
port-budgets: $(FLAT_BUILD)/func_SS/summary.txt $(FLAT_BUILD)/func_FF/summary.txt \
  $(FLAT_BUILD)/shift_SS/summary.txt $(FLAT_BUILD)/shift_FF/summary.txt
	$(CHECKS_PYTHON) tests/timing/port_budgets.py $(FLAT_BUILD) --func-sdc flow/sdc/cwa_slice_func.sdc \
	  --shift-sdc flow/sdc/cwa_slice_shift.sdc --slice-clock $(FLAT_SLICE)/reports/final_clock.txt \
	  --run "$(PORT_BUDGETS_RUN)" --command "make port-budgets" --output $(PORT_BUDGETS_DOC)
endif

# CLOCK TABLE
# The measured half of the clock plan, read from the flat timing sessions in
# mode func at SS and FF, into doc/clock_measured.inc. CLOCK_TABLE_RUN names
# the builds that those files come from.
CLOCK_TABLE_RUN ?=
.PHONY: clock-table
clock-table: $(FLAT_BUILD)/func_SS/summary.txt $(FLAT_BUILD)/func_FF/summary.txt
	@test -n "$(strip $(CLOCK_TABLE_RUN))" || { echo "CLOCK TABLE FAIL: CLOCK_TABLE_RUN must name the builds that the flat run reads"; exit 1; }
	$(CHECKS_PYTHON) tests/timing/clock_table.py $(FLAT_BUILD) --run "$(CLOCK_TABLE_RUN)" --output doc/clock_measured.inc
