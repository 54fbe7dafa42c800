# ----------------------------------------------------------------------------
# Makefile : build, checks and sign-off of frondelite_sf
# ----------------------------------------------------------------------------
SHELL   := /bin/bash
DESIGN  := frondelite_sf
THREADS ?= 8

# Speed grades. The layout is built and closed against the 1.0 GHz grade,
# and both grades are signed off on it. Every tool reads the core_clk period
# of its grade, in ps, from CORE_PERIOD. GRADE selects the grade of the
# checks and sign-off runs, and the flow stages always take the layout's.
GRADES                 := 900mhz 1ghz
PERIOD_900mhz          := 1111
PERIOD_1ghz            := 1000
PERIOD_NS_900mhz       := 1.111
PERIOD_NS_1ghz         := 1.0
CONFIG_900mhz          := signoff/frondelite_sf.toml
CONFIG_1ghz            := signoff/frondelite_sf_1ghz.toml
LAYOUT_GRADE           := 1ghz
LAYOUT_PERIOD          := $(PERIOD_$(LAYOUT_GRADE))
GRADE                  ?= $(LAYOUT_GRADE)
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE must be one of $(GRADES))
endif
CONFIG                 := $(CONFIG_$(GRADE))
CHECK_DIR              := build/checks/$(GRADE)
export CORE_PERIOD     := $(PERIOD_$(GRADE))
export CORE_PERIOD_NS  := $(PERIOD_NS_$(GRADE))

.PHONY: all ci function bench mutants coverage model signoff clean

all: place

include tools/tools.mk
include flow/flow.mk
include flow/views.mk
include tb/credit.mk
include tb/threshold.mk
include tb/unit.mk
include tb/gates.mk
include flow/idle.mk
include flow/metal.mk

# ---------------------------------------------------------------- function
# The bench and its figures depend on the period, so each grade has a run.
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function_$(GRADE) -j $(THREADS)

bench: $(addprefix bench-,$(GRADES))

bench-%:
	signoff run $(CONFIG_$*) --only lock,design,bench --out build/signoff/bench_$* -j $(THREADS)

mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff/mutants -j $(THREADS)

coverage:
	signoff run $(CONFIG) --only coverage --out build/signoff/coverage -j $(THREADS)

# ---------------------------------------------------------------- protocol models
model:
	bash protocol/run.sh

# ---------------------------------------------------------------- continuous integration
ci: function bench-900mhz credit-rate credit-rate-fails slot-threshold slot-threshold-fails \
    assertions assertions-fails proof proof-fails four-state four-state-fails \
    check-256x128 check-256x128-fails place equivalence check-floorplan check-floorplan-fails \
    check-macros-fails scan-shift scan-shift-fails check-metal-id-synth check-metal-id-fails early \
    unit unit-fails gate-assertions gate-assertions-fails

# ---------------------------------------------------------------- sign-off
# Every level from a clean checkout to GDS, then the project's own checks
# and the whole sign-off run of each grade. Checks whose result depends on
# the period run once for each grade. The scan shift runs at 100 MHz in both
# grades, the floorplan, macro, mapping, threshold-voltage and metal-change
# checks read the layout alone, and the unit bench reads the RTL, so those
# run once. A failing check does not stop the others; the target fails at
# the end if any did. RECORD=1 writes each grade's figures to
# runs/signoff.csv, which later runs are compared with.
FINAL_FILES := build/flow/final/frondelite_sf.v build/flow/final/frondelite_sf.def \
               build/flow/final/frondelite_sf.gds

LAYOUT_CHECKS := "scan-shift SCAN_NETLIST=build/flow/final/frondelite_sf.v" scan-shift-fails \
                 check-floorplan check-macros-fails check-256x128 check-256x128-fails \
                 bank-mapping bank-mapping-fails check-slvt check-slvt-fails \
                 credit-rate credit-rate-fails slot-threshold slot-threshold-fails \
                 check-metal-id check-metal-id-fails \
                 check-spares check-spares-fails spare-table spare-table-fails \
                 unit unit-fails gate-assertions gate-assertions-fails gate-activity $(METAL_STEPS)
# Power at idle reads the parasitics of each grade's sign-off run, so it
# runs after them.
IDLE_CHECKS   := idle-power idle-power-fails
GRADE_CHECKS  := check-port-skew check-port-skew-fails check-clock-skew check-clock-skew-fails \
                 four-state four-state-fails \
                 "four-state-netlist SCAN_NETLIST=build/flow/final/frondelite_sf.v" \
                 views views-check views-check-fails

# The sign-off runs go SIGNOFF_JOBS at a time, each on THREADS / SIGNOFF_JOBS
# threads. One at a time is the default, because two whole runs side by
# side ran out of memory on a 47 GB machine.
SIGNOFF_JOBS    ?= 1
SIGNOFF_THREADS := $(shell echo $$(( $(THREADS) / $(SIGNOFF_JOBS) > 0 ? $(THREADS) / $(SIGNOFF_JOBS) : 1 )))
SIGNOFF_RUNS    := $(addprefix signoff-base-,$(GRADES))

signoff: gds
	@failed=""; \
	for step in $(LAYOUT_CHECKS); do \
	    $(MAKE) --no-print-directory $$step || failed="$$failed [$$step]"; \
	done; \
	for grade in $(GRADES); do \
	    for step in $(GRADE_CHECKS); do \
	        $(MAKE) --no-print-directory GRADE=$$grade $$step || failed="$$failed [$$grade $$step]"; \
	    done; \
	done; \
	sh scripts/check_no_256x128.sh $(FINAL_FILES) || failed="$$failed [check-256x128 final]"; \
	$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) THREADS=$(SIGNOFF_THREADS) \
	    $(if $(RECORD),SIGNOFF_RECORD=--record) -k $(SIGNOFF_RUNS) || failed="$$failed [sign-off runs]"; \
	for grade in $(GRADES); do \
	    for step in $(IDLE_CHECKS); do \
	        $(MAKE) --no-print-directory GRADE=$$grade $$step || failed="$$failed [$$grade $$step]"; \
	    done; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

signoff-base-%: $(FINAL_DEF) $(FINAL_GDS)
	signoff run $(CONFIG_$*) $(SIGNOFF_RECORD) --out build/signoff/full_$* -j $(THREADS)

clean:
	rm -rf build/*
