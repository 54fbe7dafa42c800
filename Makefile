# ----------------------------------------------------------------------------
# Makefile : build, checks and sign-off of frondelite_sf
# ----------------------------------------------------------------------------
SHELL   := /bin/bash
DESIGN  := frondelite_sf
CONFIG  := signoff/$(DESIGN).toml
THREADS ?= 8

# Speed grades: the layout is built and closed against the 1.0 GHz grade,
# and both grades are signed off on it. Each tool reads the period of its
# grade, in ps, from CORE_PERIOD.
GRADES         := 900mhz 1ghz
PERIOD_900mhz  := 1111
PERIOD_1ghz    := 1000
CONFIG_900mhz  := signoff/frondelite_sf.toml
CONFIG_1ghz    := signoff/frondelite_sf_1ghz.toml
LAYOUT_GRADE   := 1ghz
export CORE_PERIOD := $(PERIOD_$(LAYOUT_GRADE))

.PHONY: all ci function bench mutants coverage model signoff clean

all: place

include tools/tools.mk
include flow/flow.mk
include flow/views.mk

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
ci: function assertions assertions-fails proof proof-fails four-state four-state-fails check-256x128 check-256x128-fails place equivalence check-floorplan check-floorplan-fails check-macros-fails scan-shift scan-shift-fails early

# ---------------------------------------------------------------- sign-off
# Every level from a clean checkout to GDS, then the project's own checks
# and the whole sign-off run. A failing check does not stop the others; the
# target fails at the end if any did. RECORD=1 writes the run's figures to
# runs/signoff.csv, which later runs are compared with.
FINAL_FILES := build/flow/final/frondelite_sf.v build/flow/final/frondelite_sf.def \
               build/flow/final/frondelite_sf.gds

signoff: gds
	@failed=""; \
	for step in check-port-skew check-port-skew-fails check-clock-skew check-clock-skew-fails \
	            four-state four-state-fails \
	            "four-state-netlist SCAN_NETLIST=build/flow/final/frondelite_sf.v" \
	            "scan-shift SCAN_NETLIST=build/flow/final/frondelite_sf.v" scan-shift-fails \
	            check-floorplan check-macros-fails check-256x128 check-256x128-fails \
	            views views-check views-check-fails bank-mapping bank-mapping-fails; do \
	    $(MAKE) --no-print-directory $$step || failed="$$failed [$$step]"; \
	done; \
	sh scripts/check_no_256x128.sh $(FINAL_FILES) || failed="$$failed [check-256x128 final]"; \
	signoff run $(CONFIG) $(if $(RECORD),--record) --out build/signoff/full -j $(THREADS) || failed="$$failed [signoff]"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

clean:
	rm -rf build/*
