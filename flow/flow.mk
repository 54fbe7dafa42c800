# ----------------------------------------------------------------------------
# flow.mk : synthesis through routing, streaming and sign-off
# ----------------------------------------------------------------------------

FLOW_DIR       ?= build/flow
PLATFORM_DIR   := build/platform/asap7
SYNTH_DIR      := $(FLOW_DIR)/synth
EQUIV_DIR      := $(FLOW_DIR)/equivalence
THREADS        ?= 8
TRACKER_DEPTH  ?= 16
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
ECO_DEF         := $(FLOW_DIR)/5_3_eco.def
FINAL_DIR       := $(FLOW_DIR)/final
FINAL_DEF       := $(FINAL_DIR)/frondelite_sf.def
FINAL_GDS       := $(FINAL_DIR)/frondelite_sf.gds
FINAL_PICTURE   := doc/figures/frondelite_sf_routed.png
SPARE_PICTURE   := doc/figures/frondelite_sf_spares.png

export PLATFORM_DIR FLOW_DIR THREADS TRACKER_DEPTH
export OMP_NUM_THREADS := $(THREADS)

.PHONY: platform synth floorplan place equivalence early \
        check-floorplan check-floorplan-fails check-macros-fails check-256x128 check-256x128-fails FORCE \
        check-slvt check-slvt-fails timing-classes \
        cts global-route route eco final gds picture check-port-skew check-port-skew-fails signoff-full

platform:  $(PLATFORM_READY)
synth:     $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DEF)
place:     $(PLACED_DEF)
equivalence: $(EQUIV_PASS)
cts:       $(CTS_DEF)
global-route: $(GLOBAL_ROUTE_DEF)
route:     $(ROUTED_DEF)
eco:       $(ECO_DEF)
final:     $(FINAL_DEF)
gds:       $(FINAL_GDS)
picture:   $(FINAL_PICTURE) $(SPARE_PICTURE)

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
	    TRACKER_DEPTH=$(TRACKER_DEPTH) SYNTH_DONT_USE=$(SYNTH_DONT_USE) CORE_PERIOD=$(LAYOUT_PERIOD))

$(FLOW_DIR)/floorplan.stamp: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(FUNC_SDC) $(LAYOUT_COMMON) flow/floorplan.tcl \
	    flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl,CORE_PERIOD=$(LAYOUT_PERIOD))

$(FLOW_DIR)/place.stamp: $(FLOORPLAN_DEF) FORCE
	$(call stamp,$(FLOORPLAN_DEF) $(FUNC_SDC) $(LAYOUT_COMMON) flow/place.tcl flow/gates.tcl flow/scan_stitch.tcl \
	    flow/spares.tcl,CORE_PERIOD=$(LAYOUT_PERIOD))

$(FLOW_DIR)/cts.stamp: $(PLACED_DEF) FORCE
	$(call stamp,$(PLACED_DEF) $(FUNC_SDC) flow/constraints/shift.sdc $(BACKEND_COMMON) flow/cts.tcl,CORE_PERIOD=$(LAYOUT_PERIOD))

$(FLOW_DIR)/global_route.stamp: $(CTS_DEF) FORCE
	$(call stamp,$(CTS_DEF) $(FUNC_SDC) $(BACKEND_COMMON) flow/route.tcl,CORE_PERIOD=$(LAYOUT_PERIOD))

$(FLOW_DIR)/route.stamp: $(GLOBAL_ROUTE_DEF) FORCE
	$(call stamp,$(GLOBAL_ROUTE_DEF) $(BACKEND_COMMON) flow/route.tcl)

$(FLOW_DIR)/eco.stamp: $(ROUTED_DEF) FORCE
	$(call stamp,$(ROUTED_DEF) $(FUNC_SDC) $(BACKEND_COMMON) flow/eco.tcl,CORE_PERIOD=$(LAYOUT_PERIOD))

$(FLOW_DIR)/final.stamp: $(ECO_DEF) FORCE
	$(call stamp,$(ECO_DEF) $(FUNC_SDC) $(BACKEND_COMMON) flow/gates.tcl flow/finish.tcl,CORE_PERIOD=$(LAYOUT_PERIOD))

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
	CORE_PERIOD=$(LAYOUT_PERIOD) $(run_synthesis)

$(FLOORPLAN_DEF): $(FLOW_DIR)/floorplan.stamp
	CORE_PERIOD=$(LAYOUT_PERIOD) NETLIST=$(SYNTH_NETLIST) $(call run_layout,flow/floorplan.tcl,$(FLOW_DIR)/2_floorplan.log)
	@grep -E "^(floorplan|macros|scan):" $(FLOW_DIR)/2_floorplan.log

$(PLACED_DEF): $(FLOW_DIR)/place.stamp
	CORE_PERIOD=$(LAYOUT_PERIOD) $(call run_layout,flow/place.tcl,$(FLOW_DIR)/3_place.log)
	@grep -E "^(place:|worst slack|tns|scan:|Design area)" $(FLOW_DIR)/3_place.log

$(CTS_DEF): $(FLOW_DIR)/cts.stamp
	CORE_PERIOD=$(LAYOUT_PERIOD) $(call run_layout,flow/cts.tcl,$(FLOW_DIR)/4_cts.log)
	@grep -E "^(cts:|Design area)" $(FLOW_DIR)/4_cts.log

$(GLOBAL_ROUTE_DEF): $(FLOW_DIR)/global_route.stamp
	CORE_PERIOD=$(LAYOUT_PERIOD) ROUTE_STEP=global $(call run_layout,flow/route.tcl,$(FLOW_DIR)/5_1_global_route.log)
	@grep -E "^(route:|Design area)" $(FLOW_DIR)/5_1_global_route.log

$(ROUTED_DEF): $(FLOW_DIR)/route.stamp
	CORE_PERIOD=$(LAYOUT_PERIOD) ROUTE_STEP=detailed $(call run_layout,flow/route.tcl,$(FLOW_DIR)/5_2_route.log)
	@grep -E "^(route:|Design area)" $(FLOW_DIR)/5_2_route.log

$(ECO_DEF): $(FLOW_DIR)/eco.stamp
	CORE_PERIOD=$(LAYOUT_PERIOD) $(call run_layout,flow/eco.tcl,$(FLOW_DIR)/5_3_eco.log)
	@grep -E "^eco:" $(FLOW_DIR)/5_3_eco.log

$(FINAL_DEF): $(FLOW_DIR)/final.stamp
	@mkdir -p $(FINAL_DIR)
	CORE_PERIOD=$(LAYOUT_PERIOD) $(call run_layout,flow/finish.tcl,$(FLOW_DIR)/6_final.log)
	@grep -E "^(final:|Design area)" $(FLOW_DIR)/6_final.log

$(FINAL_GDS): $(FINAL_DEF) flow/stream.py
	$(PYTHON_EXE) flow/stream.py --platform $(PLATFORM_DIR) --def $(FINAL_DEF) --out $@ \
	    > $(FLOW_DIR)/6_stream.log 2>&1 || { tail -n 20 $(FLOW_DIR)/6_stream.log; exit 1; }
	@grep -E "^stream:" $(FLOW_DIR)/6_stream.log

$(FINAL_PICTURE): $(FINAL_DEF) scripts/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) FINAL_DEF=$(FINAL_DEF) PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -gui -exit -no_init scripts/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 \
	    || { tail -n 20 $(FLOW_DIR)/picture.log; exit 1; }

# The spare groups marked on the final layout
$(SPARE_PICTURE): $(FINAL_DEF) scripts/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) FINAL_DEF=$(FINAL_DEF) PICTURE=$@ PICTURE_MODE=spares QT_QPA_PLATFORM=offscreen \
	    openroad -gui -exit -no_init scripts/picture.tcl > $(FLOW_DIR)/picture_spares.log 2>&1 \
	    || { tail -n 20 $(FLOW_DIR)/picture_spares.log; exit 1; }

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

# A copy of the flow scripts that asks for a west column wider than the
# outline leaves must stop at the floorplan.
check-macros-fails: $(SYNTH_NETLIST) $(PLATFORM_READY)
	rm -rf $(FLOW_DIR)/check_macros && mkdir -p $(FLOW_DIR)/check_macros/flow
	cp flow/*.tcl $(FLOW_DIR)/check_macros/flow/
	sed -i -E 's/^set west_column_min( +).*/set west_column_min\180.0/' $(FLOW_DIR)/check_macros/flow/settings.tcl
	grep -q "^set west_column_min *80.0" $(FLOW_DIR)/check_macros/flow/settings.tcl
	! ( cd $(FLOW_DIR)/check_macros && PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) FLOW_DIR=. THREADS=$(THREADS) \
	    NETLIST=$(abspath $(SYNTH_NETLIST)) SDC_FILE=$(abspath $(FUNC_SDC)) \
	    $(LAYOUT) flow/floorplan.tcl > floorplan.log 2>&1 )
	grep -E "macros: the west column is [0-9.]+ um, narrower than its minimum of 80.0 um" \
	    $(FLOW_DIR)/check_macros/floorplan.log

check-256x128: $(PLACED_DEF)
	sh scripts/check_no_256x128.sh $(SYNTH_NETLIST) $(FLOORPLAN_DEF) $(PLACED_DEF) $(PLACED_NETLIST)

check-256x128-fails:
	! sh scripts/check_no_256x128.sh tests/cases/withdrawn_macro.v
	! sh scripts/check_no_256x128.sh tests/cases/withdrawn_macro.def

check-port-skew: check-port-skew-slow check-port-skew-fast

check-port-skew-%: $(FINAL_DEF)
	@mkdir -p $(CHECK_DIR)
	CORNER=$* FINAL_DEF=$(FINAL_DEF) SPEF_FILE=$(FINAL_DIR)/frondelite_sf.spef \
	    $(call run_layout,scripts/check_port_skew.tcl,$(CHECK_DIR)/check_port_skew_$*.log)
	@grep -E "^(PASS|FAIL|check_port_skew)" $(CHECK_DIR)/check_port_skew_$*.log

# A copy of the final layout with one east port register clocked straight
# from the clock port, ahead of the tree, must fail the check.
check-port-skew-fails: $(FINAL_DEF)
	@mkdir -p $(CHECK_DIR)
	perl -0pe 'if (s/ \( (u_egress\.e_req_hdr\S+) CLK \)//) { my $$register = $$1; \
	    s/(\n *- core_clk \( PIN core_clk \))/$$1 ( $$register CLK )/ }' \
	    $(FINAL_DEF) > $(CHECK_DIR)/check_port_skew_bad.def
	! cmp -s $(FINAL_DEF) $(CHECK_DIR)/check_port_skew_bad.def
	! CORNER=slow FINAL_DEF=$(CHECK_DIR)/check_port_skew_bad.def SPEF_FILE=$(FINAL_DIR)/frondelite_sf.spef \
	    SDC_FILE=$(FUNC_SDC) $(LAYOUT) scripts/check_port_skew.tcl > $(CHECK_DIR)/check_port_skew_bad.log 2>&1
	@grep -E "^FAIL port skew" $(CHECK_DIR)/check_port_skew_bad.log

# The threshold-voltage share is counted on the final layout, since the
# clock tree, repair and ECO stages swap threshold voltages after placement.
check-slvt: $(FINAL_DEF)
	FINAL_DEF=$(FINAL_DEF) $(call run_layout,scripts/check_slvt.tcl,$(FLOW_DIR)/check_slvt.log)
	@grep -E "^(PASS|FAIL|check_slvt)" $(FLOW_DIR)/check_slvt.log

# A copy of the final layout whose RVT and LVT logic cells are all turned to
# SLVT must fail the check.
check-slvt-fails: $(FINAL_DEF)
	perl -pe 's/^(\s*- \S+ (?!TAPCELL|FILLER)\S+_ASAP7_75t_)(R|L) /$${1}SL /' \
	    $(FINAL_DEF) > $(FLOW_DIR)/check_slvt_bad.def
	! cmp -s $(FINAL_DEF) $(FLOW_DIR)/check_slvt_bad.def
	! FINAL_DEF=$(FLOW_DIR)/check_slvt_bad.def SDC_FILE=$(FUNC_SDC) \
	    $(LAYOUT) scripts/check_slvt.tcl > $(FLOW_DIR)/check_slvt_bad.log 2>&1
	@grep -E "^FAIL slvt_share" $(FLOW_DIR)/check_slvt_bad.log

CLOCK_SKEW_RUNS := $(foreach mode,func shift,$(foreach process,ss tt ff,$(mode)-$(process)))

.PHONY: check-clock-skew check-clock-skew-fails

# One timing session of the full layout at a time, even under -j
.NOTPARALLEL: check-clock-skew

check-clock-skew: $(addprefix check-clock-skew-,$(CLOCK_SKEW_RUNS))

check-clock-skew-%: $(FINAL_DEF)
	@mkdir -p $(CHECK_DIR)
	CORNER=$(lastword $(subst -, ,$*)) CHECK_SDC=flow/constraints/$(firstword $(subst -, ,$*)).sdc \
	    FINAL_DEF=$(FINAL_DEF) SPEF_FILE=$(FINAL_DIR)/frondelite_sf.spef \
	    $(call run_layout,scripts/check_clock_skew.tcl,$(CHECK_DIR)/check_clock_skew_$*.log)
	@grep -E "^(PASS|FAIL|check_clock_skew)" $(CHECK_DIR)/check_clock_skew_$*.log

# Ends below CLASS_SLACK ps (0 unless given) by path class, in each mode and
# corner of the grade
.NOTPARALLEL: timing-classes

timing-classes: $(addprefix timing-classes-,$(CLOCK_SKEW_RUNS))

timing-classes-%: $(FINAL_DEF)
	@mkdir -p $(CHECK_DIR)
	CORNER=$(lastword $(subst -, ,$*)) CHECK_SDC=flow/constraints/$(firstword $(subst -, ,$*)).sdc \
	    FINAL_DEF=$(FINAL_DEF) SPEF_FILE=$(FINAL_DIR)/frondelite_sf.spef CLASS_REPORT=$(CHECK_DIR)/timing_classes_$*.txt \
	    $(call run_layout,scripts/timing_classes.tcl,$(CHECK_DIR)/timing_classes_$*.log)
	@grep -E "^timing_classes:" $(CHECK_DIR)/timing_classes_$*.log | cut -c 1-160

# A copy of the final layout whose SRAM clock leaves are the weakest buffer,
# below the weakest gate, must fail the check at an SRAM's clock pin.
check-clock-skew-fails: $(FINAL_DEF)
	@mkdir -p $(CHECK_DIR)
	FINAL_ODB=$(FINAL_DIR)/frondelite_sf.odb BAD_DEF=$(CHECK_DIR)/check_clock_skew_bad.def \
	    $(LAYOUT) tests/cases/clock_skew_slow_macros.tcl > $(CHECK_DIR)/check_clock_skew_bad_def.log 2>&1
	grep -E "^clock_skew_slow_macros: [1-9][0-9]* SRAM clock buffers swapped" $(CHECK_DIR)/check_clock_skew_bad_def.log
	! cmp -s $(FINAL_DEF) $(CHECK_DIR)/check_clock_skew_bad.def
	! CORNER=ss CHECK_SDC=$(FUNC_SDC) FINAL_DEF=$(CHECK_DIR)/check_clock_skew_bad.def \
	    SPEF_FILE=$(FINAL_DIR)/frondelite_sf.spef SDC_FILE=$(FUNC_SDC) \
	    $(LAYOUT) scripts/check_clock_skew.tcl > $(CHECK_DIR)/check_clock_skew_bad.log 2>&1
	grep -E "^check_clock_skew: func +SS core_clk +late +skew .* at \S+\.u_macro/clk$$" \
	    $(CHECK_DIR)/check_clock_skew_bad.log
	@grep -E "^FAIL clock skew func SS core_clk: " $(CHECK_DIR)/check_clock_skew_bad.log

# ============================================================================
# Sign-off
# ============================================================================

signoff-full: $(FINAL_DEF) $(FINAL_GDS)
	signoff run $(CONFIG) $(SIGNOFF_RECORD) --out build/signoff/full_$(GRADE) -j $(THREADS)

# Each grade's constraints are held to its limits on the placed layout.
early: $(addprefix early-,$(GRADES))

early-%: $(PLACED_DEF)
	signoff run $(CONFIG_$*) --early $(PLACED_DEF) --out build/signoff/early_$*

FORCE:

# ============================================================================
# Pictures
# ============================================================================

# doc/figures/*.png are written by these targets and committed with them.
picture-placed: $(PLACED_DEF) scripts/picture.tcl
	@mkdir -p doc/figures
	PLATFORM_DIR=$(PLATFORM_DIR) FINAL_DEF=$(PLACED_DEF) PICTURE=doc/figures/frondelite_sf_placed.png \
	    QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init scripts/picture.tcl > $(FLOW_DIR)/picture_placed.log 2>&1 \
	    || { tail -n 20 $(FLOW_DIR)/picture_placed.log; exit 1; }

# ============================================================================
# Scan shift and four-state simulation
# ============================================================================

SCAN_DIR      := build/scan
XPROP_DIR     := build/xprop/$(GRADE)
SCAN_NETLIST  ?= $(PLACED_NETLIST)
STITCH_LOG    ?= $(FLOW_DIR)/3_place.log
SCAN_SEED     ?= 1
SCAN_ON_CHAIN := u_csr.uncorrected_seen
SCAN_RUN_DIR  := $(SCAN_DIR)/$(basename $(notdir $(SCAN_NETLIST)))
CELL_MODELS   := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
MACRO_MODELS  := sim/fakeram_256x64.v sim/fakeram7_64x256.v
DESIGN_FILES  := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
NO_RESET_FILE := $(XPROP_DIR)/no_reset/fsf_egress.v

.PHONY: scan-shift scan-shift-fails four-state four-state-netlist four-state-fails

# The netlist is taken as it stands and never rebuilt from here:
# make scan-shift SCAN_NETLIST=build/flow/final/frondelite_sf.v
scan-shift: $(SCAN_NETLIST)
	python3 scripts/scan_shift.py prepare $(SCAN_NETLIST) --out $(SCAN_RUN_DIR) \
	    --stitch-log $(STITCH_LOG) --models $(CELL_MODELS) $(MACRO_MODELS) --on-chain $(SCAN_ON_CHAIN)
	$(call run_scan_shift,$(SCAN_RUN_DIR),$(SCAN_SEED))

# Chain 3 is broken in its middle cell, once with its scan input cut, which
# the trace must find, and once with its scan enable tied low, which only
# the shift shows. The other chains must still shift clean. A third copy
# holds the first macro's chip enable at 1, and a fourth has the first
# named register taken off its chain, with the chain closed around it. A
# fifth ties low the test enable of one bank's L2 gate, whose registers then
# miss shift edges, as a mutant of the gate's test enable would.
SCAN_GATE := g_bank[6].u_bank.u_l2_gate.u_icg

scan-shift-fails: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_DIR)/cut_input $(SCAN_DIR)/open_enable $(SCAN_DIR)/macro_enabled $(SCAN_DIR)/off_chain \
	    $(SCAN_DIR)/closed_gate
	python3 scripts/scan_shift.py cut $(SCAN_NETLIST) --chain 3 --pin si --out $(SCAN_DIR)/cut_input/cut.v
	! python3 scripts/scan_shift.py prepare $(SCAN_DIR)/cut_input/cut.v --out $(SCAN_DIR)/cut_input \
	    --stitch-log $(STITCH_LOG) --models $(CELL_MODELS) $(MACRO_MODELS) > $(SCAN_DIR)/cut_input/prepare.log
	grep "^scan-shift: FAIL chain 3 is cut" $(SCAN_DIR)/cut_input/prepare.log

	python3 scripts/scan_shift.py cut $(SCAN_NETLIST) --chain 3 --pin se --out $(SCAN_DIR)/open_enable/cut.v
	python3 scripts/scan_shift.py prepare $(SCAN_DIR)/open_enable/cut.v --out $(SCAN_DIR)/open_enable \
	    --stitch-log $(STITCH_LOG) --models $(CELL_MODELS) $(MACRO_MODELS)
	! $(call scan_shift_simulation,$(SCAN_DIR)/open_enable,$(SCAN_SEED))
	grep -E "^scan-shift: chain 3 length [0-9]+ .* misses [1-9]" $(SCAN_DIR)/open_enable/shift.log
	test $$(grep -cE "^scan-shift: chain [0124567] .* misses 0$$" $(SCAN_DIR)/open_enable/shift.log) -eq 7

	perl -0pe 's/\.ce_in\([^)]*\)/.ce_in(1\x27b1)/' $(SCAN_NETLIST) > $(SCAN_DIR)/macro_enabled/enabled.v
	python3 scripts/scan_shift.py prepare $(SCAN_DIR)/macro_enabled/enabled.v --out $(SCAN_DIR)/macro_enabled \
	    --stitch-log $(STITCH_LOG) --models $(CELL_MODELS) $(MACRO_MODELS)
	! $(call scan_shift_simulation,$(SCAN_DIR)/macro_enabled,$(SCAN_SEED))
	grep "^scan-shift: macro chip enable not 0" $(SCAN_DIR)/macro_enabled/shift.log
	test $$(grep -cE "^scan-shift: chain .* misses 0$$" $(SCAN_DIR)/macro_enabled/shift.log) -eq 8

	python3 scripts/scan_shift.py bypass $(SCAN_NETLIST) --register $(firstword $(SCAN_ON_CHAIN)) \
	    --out $(SCAN_DIR)/off_chain/off_chain.v
	! python3 scripts/scan_shift.py prepare $(SCAN_DIR)/off_chain/off_chain.v --out $(SCAN_DIR)/off_chain \
	    --stitch-log $(STITCH_LOG) --models $(CELL_MODELS) $(MACRO_MODELS) --on-chain $(SCAN_ON_CHAIN) \
	    > $(SCAN_DIR)/off_chain/prepare.log
	grep "^scan-shift: FAIL register $(firstword $(SCAN_ON_CHAIN)) is on no chain" $(SCAN_DIR)/off_chain/prepare.log

	python3 scripts/scan_shift.py gate $(SCAN_NETLIST) --gate '$(SCAN_GATE)' --out $(SCAN_DIR)/closed_gate/gate.v
	python3 scripts/scan_shift.py prepare $(SCAN_DIR)/closed_gate/gate.v --out $(SCAN_DIR)/closed_gate \
	    --stitch-log $(STITCH_LOG) --models $(CELL_MODELS) $(MACRO_MODELS)
	! $(call scan_shift_simulation,$(SCAN_DIR)/closed_gate,$(SCAN_SEED))
	grep -E "^scan-shift: chain [0-6] length [0-9]+ .* misses [1-9]" $(SCAN_DIR)/closed_gate/shift.log

four-state:
	@mkdir -p $(XPROP_DIR)/rtl
	test -n "$(DESIGN_FILES)"
	$(call run_four_state,$(XPROP_DIR)/rtl,,$(DESIGN_FILES))

four-state-netlist: $(SCAN_NETLIST)
	python3 scripts/scan_shift.py copy $(SCAN_NETLIST) --out $(XPROP_DIR)/netlist/netlist.v \
	    --models $(CELL_MODELS) $(MACRO_MODELS)
	$(call run_four_state,$(XPROP_DIR)/netlist,-nospecify,$(XPROP_DIR)/netlist/netlist.v)

# ============================================================================
# Bound assertions
# ============================================================================

ASSERTION_DIR   := build/assertions
ASSERTION_FILE  := tb/fsf_tb_assertions.sv
ASSERTION_RUNS  := review:1 structures:10 reset_single:5
BENCH_FILES     := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
BAD_TRACKER     := $(ASSERTION_DIR)/pulse_reset/fsf_tracker.v
BAD_BANK        := $(ASSERTION_DIR)/seven_reservations/fsf_bank.v
BAD_INGRESS     := $(ASSERTION_DIR)/ignored_room/fsf_ingress.v
assertion_seed   = $(word 2,$(subst :, ,$(filter $(1):%,$(ASSERTION_RUNS))))

.PHONY: assertions assertions-fails

# The runs that reach the bank write buffer and the tracker's drop pulses,
# with the assertions that the sign-off bench leaves out bound into them
assertions: $(foreach run,$(ASSERTION_RUNS),assertions-$(firstword $(subst :, ,$(run))))

assertions-%:
	@mkdir -p $(ASSERTION_DIR)
	test -n "$(BENCH_FILES)" && test -n "$(call assertion_seed,$*)"
	$(call bench_simulation,$(ASSERTION_DIR)/$*.log,$(MACRO_MODELS) $(CELL_MODELS) $(DESIGN_FILES) \
	    $(BENCH_FILES) $(ASSERTION_FILE),+test=$* +seed=$(call assertion_seed,$*)) \
	    || { tail -n 20 $(ASSERTION_DIR)/$*.log; exit 1; }
	grep -E "^BENCH PASS" $(ASSERTION_DIR)/$*.log

# A copy of the tracker whose bad-ID drop pulse has lost its reset, which no
# port shows, must fail the tracker's assertion. A copy whose banks admit up
# to 7 reservations must fail the bank's assertion on its write buffer, and a
# copy whose arbiter ignores the bank room must fail the rules of its proof.
assertions-fails:
	@mkdir -p $(dir $(BAD_TRACKER))
	patch -p1 -s -o - rtl/fsf_tracker.v < tests/cases/tracker_pulse_reset.patch > $(BAD_TRACKER)
	! cmp -s rtl/fsf_tracker.v $(BAD_TRACKER)
	! $(call bench_simulation,$(dir $(BAD_TRACKER))reset_single.log,$(MACRO_MODELS) $(CELL_MODELS) \
	    $(patsubst rtl/fsf_tracker.v,$(BAD_TRACKER),$(DESIGN_FILES)) $(BENCH_FILES) $(ASSERTION_FILE), \
	    +test=reset_single +seed=5)
	grep "a BIRsp drop pulse survived a reset edge" $(dir $(BAD_TRACKER))reset_single.log
	@mkdir -p $(dir $(BAD_BANK))
	patch -p1 -s -o - rtl/fsf_bank.v < tests/cases/bank_seven_reservations.patch > $(BAD_BANK)
	! cmp -s rtl/fsf_bank.v $(BAD_BANK)
	! $(call bench_simulation,$(dir $(BAD_BANK))review.log,$(MACRO_MODELS) $(CELL_MODELS) \
	    $(patsubst rtl/fsf_bank.v,$(BAD_BANK),$(DESIGN_FILES)) $(BENCH_FILES) $(ASSERTION_FILE), \
	    +test=review +seed=1)
	grep -m 1 "a write arrived at a full write buffer" $(dir $(BAD_BANK))review.log
	@mkdir -p $(dir $(BAD_INGRESS))
	patch -p1 -s -o - rtl/fsf_ingress.v < tests/cases/ingress_ignores_room.patch > $(BAD_INGRESS)
	! cmp -s rtl/fsf_ingress.v $(BAD_INGRESS)
	! $(call bench_simulation,$(dir $(BAD_INGRESS))review.log,$(MACRO_MODELS) $(CELL_MODELS) \
	    $(patsubst rtl/fsf_ingress.v,$(BAD_INGRESS),$(DESIGN_FILES)) $(BENCH_FILES) $(ASSERTION_FILE), \
	    +test=review +seed=1)
	grep -m 1 "a lookup broke the rules of the buffer proof" $(dir $(BAD_INGRESS))review.log

# A copy of the RTL whose completion queue count has lost its reset must
# leave e_bicmp_valid unknown.
four-state-fails:
	@mkdir -p $(dir $(NO_RESET_FILE))
	test -n "$(DESIGN_FILES)"
	perl -0pe 's/if \(!rst_n\) begin\s*queue_count <= 5.d0;\s*end\s*else if/if/' rtl/fsf_egress.v > $(NO_RESET_FILE)
	! cmp -s rtl/fsf_egress.v $(NO_RESET_FILE)
	! $(call four_state_simulation,$(XPROP_DIR)/no_reset,,$(patsubst rtl/fsf_egress.v,$(NO_RESET_FILE),$(DESIGN_FILES)))
	grep "^four-state: e_bicmp_valid unknown" $(XPROP_DIR)/no_reset/four_state.log

# ============================================================================
# Write buffer proof
# ============================================================================

PROOF_DIR     := build/proof
PROOF_SCRIPT  := formal/fsf_bank_buffer.sby
PROOF_SECONDS := 600

.PHONY: proof proof-fails

# $(call failing_proof,NAME): the proof on $(PROOF_DIR)/fails/NAME/fsf_bank.v
# must end in a counterexample to the bound
define failing_proof
	sed 's|^fsf_bank.v rtl/fsf_bank.v$$|fsf_bank.v $(PROOF_DIR)/fails/$(1)/fsf_bank.v|' $(PROOF_SCRIPT) \
	    > $(PROOF_DIR)/fails/$(1)/buffer.sby
	! cmp -s $(PROOF_SCRIPT) $(PROOF_DIR)/fails/$(1)/buffer.sby
	! timeout $(PROOF_SECONDS) sby -f -d $(PROOF_DIR)/fails/$(1)/run $(PROOF_DIR)/fails/$(1)/buffer.sby \
	    > $(PROOF_DIR)/fails/$(1).log 2>&1
	grep -E "failed assertion .*fsf_bank_buffer_env\.sv" $(PROOF_DIR)/fails/$(1).log
	grep -F "DONE (FAIL, rc=2)" $(PROOF_DIR)/fails/$(1).log
endef

# The proof reads its files from the repository's top. Only a closed proof
# passes, and an unknown result or a time-out fails.
proof:
	@mkdir -p $(PROOF_DIR)
	timeout $(PROOF_SECONDS) sby -f -d $(PROOF_DIR)/buffer $(PROOF_SCRIPT) > $(PROOF_DIR)/buffer.log 2>&1 \
	    || { tail -n 20 $(PROOF_DIR)/buffer.log; exit 1; }
	grep -F "DONE (PASS, rc=0)" $(PROOF_DIR)/buffer.log

# A copy of the bank with one buffer entry less, and a copy that admits one
# reservation more, must each fail the proof.
proof-fails:
	rm -rf $(PROOF_DIR)/fails && mkdir -p $(PROOF_DIR)/fails/depth $(PROOF_DIR)/fails/admission
	depth=$$(sed -nE 's/^ *localparam +BUFFER_DEPTH = ([0-9]+);$$/\1/p' rtl/fsf_bank.v) && test -n "$$depth" && \
	    sed -E "s/^( *localparam +BUFFER_DEPTH = )[0-9]+;$$/\1$$((depth - 1));/" rtl/fsf_bank.v \
	    > $(PROOF_DIR)/fails/depth/fsf_bank.v
	limit=$$(sed -nE "s/^ *localparam +\[2:0\] RESERVATIONS = 3'd([0-9]);$$/\1/p" rtl/fsf_bank.v) && test -n "$$limit" && \
	    sed -E "s/^( *localparam +\[2:0\] RESERVATIONS = 3'd)[0-9];$$/\1$$((limit + 1));/" rtl/fsf_bank.v \
	    > $(PROOF_DIR)/fails/admission/fsf_bank.v
	! cmp -s rtl/fsf_bank.v $(PROOF_DIR)/fails/depth/fsf_bank.v
	! cmp -s rtl/fsf_bank.v $(PROOF_DIR)/fails/admission/fsf_bank.v
	$(call failing_proof,depth)
	$(call failing_proof,admission)
