# ----------------------------------------------------------------------------
# flow.mk : synthesis through routing, streaming and sign-off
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
BACKEND_COMMON := flow/settings.tcl flow/corners.tcl

PLATFORM_READY  := $(PLATFORM_DIR)/.ready
SYNTH_NETLIST   := $(SYNTH_DIR)/frondelite_sf.v
FLOORPLAN_DEF   := $(FLOW_DIR)/2_floorplan.def
PLACED_DEF      := $(FLOW_DIR)/3_place.def
PLACED_NETLIST  := $(FLOW_DIR)/3_place.v
EQUIV_PASS      := $(EQUIV_DIR)/pass
CTS_DEF         := $(FLOW_DIR)/4_cts.def
GLOBAL_ROUTE_DEF := $(FLOW_DIR)/5_1_global_route.def
ROUTED_DEF      := $(FLOW_DIR)/5_route.def
FINAL_DIR       := $(FLOW_DIR)/final
FINAL_DEF       := $(FINAL_DIR)/frondelite_sf.def
FINAL_GDS       := $(FINAL_DIR)/frondelite_sf.gds
FINAL_PICTURE   := $(FLOW_DIR)/final.png

export PLATFORM_DIR FLOW_DIR THREADS TRACKER_DEPTH
export OMP_NUM_THREADS := $(THREADS)

.PHONY: platform synth floorplan place equivalence early \
        check-floorplan check-floorplan-fails check-256x128 check-256x128-fails FORCE \
        cts global-route route final gds picture check-port-skew signoff-full

platform:  $(PLATFORM_READY)
synth:     $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DEF)
place:     $(PLACED_DEF)
equivalence: $(EQUIV_PASS)
cts:       $(CTS_DEF)
global-route: $(GLOBAL_ROUTE_DEF)
route:     $(ROUTED_DEF)
final:     $(FINAL_DEF)
gds:       $(FINAL_GDS)
picture:   $(FINAL_PICTURE)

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

$(FLOW_DIR)/cts.stamp: $(PLACED_DEF) FORCE
	$(call stamp,$(PLACED_DEF) $(FUNC_SDC) flow/constraints/shift.sdc $(BACKEND_COMMON) flow/cts.tcl)

$(FLOW_DIR)/global_route.stamp: $(CTS_DEF) FORCE
	$(call stamp,$(CTS_DEF) $(FUNC_SDC) $(BACKEND_COMMON) flow/route.tcl)

$(FLOW_DIR)/route.stamp: $(GLOBAL_ROUTE_DEF) FORCE
	$(call stamp,$(GLOBAL_ROUTE_DEF) $(BACKEND_COMMON) flow/route.tcl)

$(FLOW_DIR)/final.stamp: $(ROUTED_DEF) FORCE
	$(call stamp,$(ROUTED_DEF) $(FUNC_SDC) $(BACKEND_COMMON) flow/finish.tcl)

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

$(CTS_DEF): $(FLOW_DIR)/cts.stamp
	$(call run_layout,flow/cts.tcl,$(FLOW_DIR)/4_cts.log)
	@grep -E "^(cts:|Design area)" $(FLOW_DIR)/4_cts.log

$(GLOBAL_ROUTE_DEF): $(FLOW_DIR)/global_route.stamp
	ROUTE_STEP=global $(call run_layout,flow/route.tcl,$(FLOW_DIR)/5_1_global_route.log)
	@grep -E "^(route:|Design area)" $(FLOW_DIR)/5_1_global_route.log

$(ROUTED_DEF): $(FLOW_DIR)/route.stamp
	ROUTE_STEP=detailed $(call run_layout,flow/route.tcl,$(FLOW_DIR)/5_2_route.log)
	@grep -E "^(route:|Design area)" $(FLOW_DIR)/5_2_route.log

$(FINAL_DEF): $(FLOW_DIR)/final.stamp
	@mkdir -p $(FINAL_DIR)
	$(call run_layout,flow/finish.tcl,$(FLOW_DIR)/6_final.log)
	@grep -E "^(final:|Design area)" $(FLOW_DIR)/6_final.log

$(FINAL_GDS): $(FINAL_DEF) flow/stream.py
	$(PYTHON_EXE) flow/stream.py --platform $(PLATFORM_DIR) --def $(FINAL_DEF) --out $@ \
	    > $(FLOW_DIR)/6_stream.log 2>&1 || { tail -n 20 $(FLOW_DIR)/6_stream.log; exit 1; }
	@grep -E "^stream:" $(FLOW_DIR)/6_stream.log

$(FINAL_PICTURE): $(FINAL_DEF) scripts/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) FINAL_DEF=$(FINAL_DEF) PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init scripts/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 \
	    || { tail -n 20 $(FLOW_DIR)/picture.log; exit 1; }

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

check-port-skew: $(FINAL_DEF)
	FINAL_DEF=$(FINAL_DEF) SPEF_FILE=$(FINAL_DIR)/frondelite_sf.spef \
	    $(call run_layout,scripts/check_port_skew.tcl,$(FLOW_DIR)/check_port_skew.log)
	@grep -E "^(PASS|FAIL|check_port_skew)" $(FLOW_DIR)/check_port_skew.log

# ============================================================================
# Sign-off
# ============================================================================

signoff-full: $(FINAL_DEF) $(FINAL_GDS)
	signoff run signoff/frondelite_sf.toml --out build/signoff/full -j $(THREADS)

early: $(PLACED_DEF)
	signoff run signoff/frondelite_sf.toml --early $(PLACED_DEF)

FORCE:

# ============================================================================
# Pictures
# ============================================================================

# doc/figures/*.png are written by this target and committed with it.
picture-placed: $(PLACED_DEF)
	@mkdir -p doc/figures
	DEF=$(PLACED_DEF) PNG=doc/figures/frondelite_sf_placed.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/picture.tcl > $(FLOW_DIR)/picture_placed.log 2>&1 \
	    || { tail -n 20 $(FLOW_DIR)/picture_placed.log; exit 1; }
