# Izmir-CWA build and sign-off entry points
SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR ?= /tmp

SIGNOFF ?= signoff

help:
	@echo "make test       CI: lock, design and bench checks, model tests, slice flow to global placement, early checks"
	@echo "make model      Murphi models (outside CI)"
	@echo "make signoff    every level from a clean checkout to GDS, then sign-off (hours)"

include $(wildcard mk/*.mk)

SIGNOFF_CORES ?= 8

# CI
# The slice's bench passes, so its mutants and coverage run too. Coverage of
# both levels runs from RTL freeze on. The pool's bench still misses the
# ingress rate, so its mutants wait for it.
# Two parts run side by side, each with its whole output at its end: the
# flow's six threads beside sign-off's eight fill the machine.
test:
	$(MAKE) -j2 --output-sync=target test-parts

test-parts: model-test ci-function ci-flow ci-early checks-xprop-slice checks-xprop-pool checks-xprop-bad floorplan-check-bad

ci-function:
	$(SIGNOFF) run signoff/cwa_slice.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_slice
	$(SIGNOFF) run signoff/cwa_pool.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out build/signoff/ci_pool

# The slice is judged on its globally placed database, the pool on its
# synthesized netlist.
ci-early: ci-flow pool-synth
	$(SIGNOFF) run signoff/cwa_slice.toml --early build/flow/cwa_slice/place.odb -j $(SIGNOFF_CORES) --out build/signoff/early_slice
	$(SIGNOFF) run signoff/cwa_pool.toml --early build/flow/cwa_pool/synth.v -j $(SIGNOFF_CORES) --out build/signoff/early_pool

# SIGN-OFF
# Every level from a clean checkout: the slice to GDS and its routed views,
# the pool on them to GDS, then the whole sign-off of both levels, the pool's
# idle-power run, and our own checks. Each part runs even after another has
# failed.
signoff: slice-eco-signoff
	$(MAKE) slice-abstract SLICE_ABSTRACT_SOURCE=final
	$(MAKE) pool-gds
	status=0; \
	$(SIGNOFF) run signoff/cwa_slice.toml -j $(SIGNOFF_CORES) --out build/signoff/cwa_slice || status=1; \
	$(SIGNOFF) run signoff/cwa_pool.toml -j $(SIGNOFF_CORES) --out build/signoff/cwa_pool || status=1; \
	$(SIGNOFF) run signoff/cwa_pool_idle.toml --only power -j $(SIGNOFF_CORES) --out build/signoff/cwa_pool-idle || status=1; \
	$(MAKE) checks-signoff || status=1; \
	exit $$status

.PHONY: help test test-parts ci-function ci-early signoff
