# ----------------------------------------------------------------------------
# flow.mk : synthesis through global placement with scan
# ----------------------------------------------------------------------------

FLOW_DIR       := build/flow
PLATFORM_DIR   := build/platform/asap7
SYNTH_DIR      := $(FLOW_DIR)/synth
EQUIV_DIR      := $(FLOW_DIR)/equivalence
THREADS        ?= 8
TRACKER_DEPTH  ?= 32
SYNTH_DONT_USE ?=

RTL_FILES      := $(sort $(wildcard rtl/*.v))
FUNC_SDC       := flow/constraints/func.sdc
LAYOUT_COMMON  := flow/settings.tcl flow/libraries.tcl

PLATFORM_READY  := $(PLATFORM_DIR)/.ready
SYNTH_NETLIST   := $(SYNTH_DIR)/frondelite_sf.v
FLOORPLAN_DEF   := $(FLOW_DIR)/2_floorplan.def
PLACED_DEF      := $(FLOW_DIR)/3_place.def
PLACED_NETLIST  := $(FLOW_DIR)/3_place.v
EQUIV_PASS      := $(EQUIV_DIR)/pass

export PLATFORM_DIR FLOW_DIR THREADS TRACKER_DEPTH
export OMP_NUM_THREADS := $(THREADS)

.PHONY: platform synth floorplan place equivalence early \
        check-floorplan check-floorplan-fails check-256x128 check-256x128-fails FORCE

platform:  $(PLATFORM_READY)
synth:     $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DEF)
place:     $(PLACED_DEF)
equivalence: $(EQUIV_PASS)

# ============================================================================
# Input stamps
# ============================================================================

# A stamp holds the hashes of a stage's inputs and settings and is rewritten
# only when they change, so a stage is redone on content, not on dates.
# $(call stamp,FILES,SETTINGS)
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

$(FLOW_DIR)/platform.stamp: FORCE
	$(call stamp,flow/platform.sh,$(FLOW_HOME))

$(FLOW_DIR)/synth.stamp: $(PLATFORM_READY) FORCE
	$(call stamp,$(FLOW_DIR)/platform.stamp $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl, \
	    TRACKER_DEPTH=$(TRACKER_DEPTH) SYNTH_DONT_USE=$(SYNTH_DONT_USE))

$(FLOW_DIR)/floorplan.stamp: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(FUNC_SDC) $(LAYOUT_COMMON) flow/floorplan.tcl \
	    flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl)

$(FLOW_DIR)/place.stamp: $(FLOORPLAN_DEF) FORCE
	$(call stamp,$(FLOORPLAN_DEF) $(FUNC_SDC) $(LAYOUT_COMMON) flow/place.tcl flow/scan_stitch.tcl)

$(FLOW_DIR)/equivalence.stamp: $(PLACED_DEF) FORCE
	$(call stamp,$(PLACED_NETLIST) $(SYNTH_NETLIST) $(RTL_FILES) $(EQUIV_JOB))

# ============================================================================
# Stages
# ============================================================================

$(PLATFORM_READY): $(FLOW_DIR)/platform.stamp
	sh flow/platform.sh $(PLATFORM_DIR)
	touch $@

$(SYNTH_NETLIST): $(FLOW_DIR)/synth.stamp
	@mkdir -p $(SYNTH_DIR)
	$(run_synthesis)

$(FLOORPLAN_DEF): $(FLOW_DIR)/floorplan.stamp
	NETLIST=$(SYNTH_NETLIST) $(call run_layout,flow/floorplan.tcl,$(FLOW_DIR)/2_floorplan.log)
	@grep -E "^(floorplan|macros|scan):" $(FLOW_DIR)/2_floorplan.log

$(PLACED_DEF): $(FLOW_DIR)/place.stamp
	$(call run_layout,flow/place.tcl,$(FLOW_DIR)/3_place.log)
	@grep -E "^(place:|worst slack|tns|scan:|Design area)" $(FLOW_DIR)/3_place.log

$(EQUIV_PASS): $(FLOW_DIR)/equivalence.stamp
	$(run_equivalence)
	touch $@

# ============================================================================
# Checks
# ============================================================================

check-floorplan: $(PLACED_DEF)
	FLOORPLAN_DEF=$(FLOORPLAN_DEF) PLACED_DEF=$(PLACED_DEF) \
	    $(call run_layout,scripts/check_floorplan.tcl,$(FLOW_DIR)/check_floorplan.log)
	@grep -E "^(PASS|FAIL|check_floorplan)" $(FLOW_DIR)/check_floorplan.log

# A copy of the placed layout with one way macro turned to face away from its
# channel must fail the check.
check-floorplan-fails: $(PLACED_DEF)
	sed -E -e '0,/fakeram_256x64 \+ (FIXED|FIRM) \( ([0-9]+) ([0-9]+) \) FN/s//fakeram_256x64 + \1 ( \2 \3 ) N/' \
	    $(PLACED_DEF) > $(FLOW_DIR)/check_floorplan_bad.def
	! cmp -s $(PLACED_DEF) $(FLOW_DIR)/check_floorplan_bad.def
	! FLOORPLAN_DEF=$(FLOORPLAN_DEF) PLACED_DEF=$(FLOW_DIR)/check_floorplan_bad.def SDC_FILE=$(FUNC_SDC) \
	    $(LAYOUT) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan_bad.log 2>&1
	@grep -E "^(FAIL|check_floorplan)" $(FLOW_DIR)/check_floorplan_bad.log

check-256x128: $(PLACED_DEF)
	sh scripts/check_no_256x128.sh $(SYNTH_NETLIST) $(FLOORPLAN_DEF) $(PLACED_DEF) $(PLACED_NETLIST)

check-256x128-fails:
	! sh scripts/check_no_256x128.sh tests/cases/withdrawn_macro.v
	! sh scripts/check_no_256x128.sh tests/cases/withdrawn_macro.def

early: $(PLACED_DEF)
	signoff run signoff/frondelite_sf.toml --early $(PLACED_DEF)

FORCE:
