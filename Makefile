# ODAWARA-SEQ build and check targets
SHELL := /bin/bash
SIGNOFF_CORES ?= 8

-include flow/flow.mk

.PHONY: lock bench mutants coverage function early check-floorplan ci signoff xstate xstate-fault

lock:
	signoff lock

# Bench at both levels (the partition runs inside the top's bench)
bench:
	signoff run signoff/fsc_seq.toml --only lock,design,bench --out build/signoff/fsc_seq.bench -j $(SIGNOFF_CORES)
	signoff run signoff/fsc_cluster.toml --only lock,design,bench --out build/signoff/fsc_cluster.bench -j $(SIGNOFF_CORES)

mutants:
	signoff run signoff/fsc_seq.toml --only lock,design,bench,mutants --out build/signoff/fsc_seq.mutants -j $(SIGNOFF_CORES)
	signoff run signoff/fsc_cluster.toml --only lock,design,bench,mutants --out build/signoff/fsc_cluster.mutants -j $(SIGNOFF_CORES)

coverage:
	signoff run signoff/fsc_cluster.toml --only design,bench,coverage --out build/signoff/fsc_cluster.coverage -j $(SIGNOFF_CORES)

ci:
	bash scripts/ci.sh

# Both levels to GDS, the sign-off command and the project's own scripts
signoff:
	SIGNOFF_CORES=$(SIGNOFF_CORES) bash scripts/signoff.sh

# Four-state simulation after reset, and the case that it must fail
xstate:
	bash scripts/xstate.sh --out build/xstate

xstate-fault:
	mkdir -p build/xstate-fault
	! bash scripts/xstate.sh --out build/xstate-fault --case tests/cases/xstate_ring_reset_undriven.svh > build/xstate-fault/script.log 2>&1
	grep "^UNKNOWN  quad_ready" build/xstate-fault/script.log
