# ----------------------------------------------------------------------------
# Makefile : build, checks and sign-off of frondelite_sf
# ----------------------------------------------------------------------------
SHELL   := /bin/bash
DESIGN  := frondelite_sf
CONFIG  := signoff/$(DESIGN).toml
THREADS ?= 8

.PHONY: all ci function bench mutants coverage model signoff clean

all: place

include tools/tools.mk
include flow/flow.mk

# ---------------------------------------------------------------- function
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(THREADS)

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j $(THREADS)

mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff/mutants -j $(THREADS)

coverage:
	signoff run $(CONFIG) --only coverage --out build/signoff/coverage -j $(THREADS)

# ---------------------------------------------------------------- protocol models
model:
	bash protocol/run.sh

# ---------------------------------------------------------------- continuous integration
ci: function four-state four-state-fails check-256x128 check-256x128-fails place equivalence check-floorplan check-floorplan-fails scan-shift scan-shift-fails early

# ---------------------------------------------------------------- sign-off
signoff:
	signoff run $(CONFIG) -j $(THREADS)

clean:
	rm -rf build/*
