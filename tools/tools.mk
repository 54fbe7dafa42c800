# ----------------------------------------------------------------------------
# tools.mk : commands of the synthesis, layout and equivalence tools
# ----------------------------------------------------------------------------

# ============================================================================
# Libraries
# ============================================================================

SS_LIBS := $(foreach vt,RVT LVT SLVT, \
    asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    fakeram_256x64.lib fakeram7_64x256.lib

# ============================================================================
# Synthesis
# ============================================================================

# tools/synth.tcl reads its inputs from the environment. The reference for
# the equivalence check is written from the same sources in the same step,
# without the scan outputs, which the RTL ties to 0.
define run_synthesis
	SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(RTL_FILES)" SDC_FILE=$(FUNC_SDC) \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	gatesyn ref --top frondelite_sf -G TRACKER_DEPTH=$(TRACKER_DEPTH) \
	    $(addprefix --lib $(PLATFORM_DIR)/lib/NLDM/,$(SS_LIBS)) \
	    --remove-port scan_out --findings $(SYNTH_DIR)/ref.findings \
	    -o $(SYNTH_DIR)/ref.v $(RTL_FILES) > $(SYNTH_DIR)/ref.log 2>&1 \
	    || { tail -n 30 $(SYNTH_DIR)/ref.log; exit 1; }
	@grep -E "^(Note: \[FLOW-040\]|synthesis:)" $(SYNTH_DIR)/synth.log
endef

# ============================================================================
# Layout
# ============================================================================

LAYOUT := laypnr -exit

# A timing warning in a layout step, such as a constraint that matches
# nothing, fails the step.
# $(call run_layout,SCRIPT,LOG)
define run_layout
	SDC_FILE=$(FUNC_SDC) $(LAYOUT) $(1) > $(2) 2>&1 \
	    || { tail -n 30 $(2); exit 1; }
	! grep -E "^\[(WARNING|ERROR) STA-" $(2)
endef

# ============================================================================
# Equivalence
# ============================================================================

EQUIV_JOB := tools/eqcheck.yaml

# The checker refuses inputs in its working folder and paths through links,
# so it runs in the real folder with every input copied one folder below.
# The scan outputs are taken off a copy of the netlist too.
define run_equivalence
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in $(EQUIV_DIR)/lib
	cp $(addprefix $(PLATFORM_DIR)/lib/NLDM/,$(SS_LIBS)) $(EQUIV_DIR)/lib/
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	cp $(SYNTH_DIR)/ref.v $(SYNTH_DIR)/ref.v.boxes $(SYNTH_DIR)/ref.findings $(EQUIV_DIR)/in/
	perl -0pe 's{^(module\s+frondelite_sf\s*\()([^;]*?)(\)\s*;)}{my ($$h,$$l,$$t)=($$1,$$2,$$3); $$l =~ s/\s*\bscan_out\b\s*,?//; $$l =~ s/,\s*$$//; "$$h$$l$$t"}me; s/^\s*output\s*\[7:0\]\s*scan_out\s*;/ wire [7:0] scan_out;/m' \
	    $(PLACED_NETLIST) > $(EQUIV_DIR)/in/net.v
	! grep -q "output.*scan_out" $(EQUIV_DIR)/in/net.v
	cp $(EQUIV_JOB) $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && eqcheck --config job.yaml > run.log 2>&1 \
	    || { grep -v "search is at work" run.log | tail -n 20; exit 1; }
	@grep -o "Verdict: [A-Z]*" $(EQUIV_DIR)/run.log
endef
