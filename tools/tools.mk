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
# without the scan outputs, which the RTL ties to 0. SYNTH_DEFINES holds
# NAME=VALUE macros for the sources (the revision of a metal-only change).
define run_synthesis
	SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(RTL_FILES)" SDC_FILE=$(FUNC_SDC) \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_DEFINES="$(SYNTH_DEFINES)" \
	gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	gatesyn ref --top frondelite_sf -G TRACKER_DEPTH=$(TRACKER_DEPTH) $(addprefix -D ,$(SYNTH_DEFINES)) \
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
# nothing, fails the step. Two warnings of the two-corner stages are known
# and pass: the SRAMs' single view is read once for each corner (STA-1140),
# and the fast RVT library has XOR arcs that the slow one lacks (STA-1122).
# $(call run_layout,SCRIPT,LOG)
# Clock-tree options that only the layout tool has; @skew@ takes the bound
# from flow/settings.tcl.
export TREE_OPTIONS := -max_skew @skew@

define run_layout
	SDC_FILE=$(FUNC_SDC) $(LAYOUT) $(1) > $(2) 2>&1 \
	    || { tail -n 30 $(2); exit 1; }
	! grep -E "^\[(WARNING|ERROR) STA-" $(2) \
	    | grep -vE "^\[WARNING STA-1140\] .*/fakeram[0-9_x]+\.lib: " \
	    | grep -vE "^\[WARNING STA-1122\] asap7sc7p5t_SIMPLE_RVT_FF_nldm_[0-9]+/X(N)?OR2"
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

# ============================================================================
# Simulation
# ============================================================================

SIMULATOR          := poppy sim --threads 4 --build-threads 4
SIMULATION_SECONDS := 600

# $(call scan_shift_simulation,DIR,SEED): DIR holds netlist.v and scan_chains.svh
define scan_shift_simulation
	timeout $(SIMULATION_SECONDS) $(SIMULATOR) -nospecify --top scan_shift_tb \
	    -I $(1) tests/scan/scan_shift_tb.sv $(1)/netlist.v $(MACRO_MODELS) $(CELL_MODELS) \
	    +seed=$(2) > $(1)/shift.log 2>&1
endef

# $(call run_scan_shift,DIR,SEED)
define run_scan_shift
	$(call scan_shift_simulation,$(1),$(2)) || { tail -n 20 $(1)/shift.log; exit 1; }
	@grep -E "^scan-shift: (chain|PASS)" $(1)/shift.log
	@grep -q "^scan-shift: PASS" $(1)/shift.log
endef

# $(call bench_simulation,LOG,FILES,PLUSARGS): the top-level testbench at the
# core_clk period of the grade
define bench_simulation
	timeout $(SIMULATION_SECONDS) $(SIMULATOR) --top frondelite_sf_tb $(2) $(3) +period_ns=$(CORE_PERIOD_NS) > $(1) 2>&1
endef

# $(call idle_simulation,DIR,SEED,PLUSARGS): the idle testbench on
# DIR/netlist.v at the core_clk period of the grade, writing DIR/idle.vcd.
# The cells' state tables start from a random state drawn from SEED and every
# other variable from 0, as in silicon, because the internal power of a
# flip-flop's clock pin depends on its state and an unknown state has none.
define idle_simulation
	timeout $(SIMULATION_SECONDS) $(SIMULATOR) -nospecify -initreg random:$(2) --x-initial 0 \
	    --top idle_power_tb tests/cases/idle_power_tb.sv $(1)/netlist.v $(MACRO_MODELS) $(CELL_MODELS) \
	    +period_ns=$(CORE_PERIOD_NS) +vcd=$(1)/idle.vcd $(3) > $(1)/idle_sim.log 2>&1
endef

# $(call unit_simulation,LOG,FILES): the register block's unit bench
define unit_simulation
	timeout $(SIMULATION_SECONDS) $(SIMULATOR) --top fsf_csr_tb $(2) > $(1) 2>&1 \
	    || { tail -n 20 $(1); exit 1; }
endef

# $(call credit_simulation,LOG,FILES,PLUSARGS): the credit-rate testbench, at
# the period given in PLUSARGS
define credit_simulation
	timeout $(SIMULATION_SECONDS) $(SIMULATOR) --top fsf_credit_tb $(2) $(3) > $(1) 2>&1
endef

# $(call threshold_simulation,LOG,FILES,PLUSARGS): the slot-threshold
# testbench, at the period given in PLUSARGS
define threshold_simulation
	timeout $(SIMULATION_SECONDS) $(SIMULATOR) --top fsf_threshold_tb $(2) $(3) > $(1) 2>&1
endef

# $(call four_state_simulation,DIR,OPTIONS,DESIGN_FILES)
define four_state_simulation
	timeout $(SIMULATION_SECONDS) $(SIMULATOR) $(2) --top four_state_tb \
	    tests/xprop/four_state_tb.sv $(3) $(MACRO_MODELS) $(CELL_MODELS) +period_ns=$(CORE_PERIOD_NS) \
	    $(FOUR_STATE_PLUSARGS) > $(1)/four_state.log 2>&1
endef

# $(call run_four_state,DIR,OPTIONS,DESIGN_FILES)
define run_four_state
	$(call four_state_simulation,$(1),$(2),$(3)) || { tail -n 30 $(1)/four_state.log; exit 1; }
	@grep -E "^four-state: (read|PASS)" $(1)/four_state.log
	@grep -q "^four-state: PASS" $(1)/four_state.log
endef
