# ----------------------------------------------------------------------------
# eco.mk : layout, checks and sign-off of the uncorrectable-error flag change
# ----------------------------------------------------------------------------
# Frondelite-SF Specification, section 18. The change runs through the
# metal-only change stage on a copy of layout S3's final database, after
# the revision change, and its layout goes to build/eco/layout.

ECO_LAYOUT    := $(ECO_BUILD)/layout
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_CHANGES   := metal/revision_02.tcl $(ECO_SOURCE)/change.tcl
ECO_BASE_HASH := $(ECO_SOURCE)/base.sha256
CHANGE_DEF       := $(ECO_LAYOUT)/frondelite_sf.def
CHANGE_GDS       := $(ECO_LAYOUT)/frondelite_sf.gds
CHANGE_NETLIST   := $(ECO_LAYOUT)/frondelite_sf.v
ECO_NETS      := $(ECO_LAYOUT)/nets.tcl
ECO_REVISION  := 0x02
ECO_FLAG_FLOP := spare_g07_dff_0
ECO_CONFIG_900mhz := signoff/frondelite_sf_eco.toml
ECO_CONFIG_1ghz   := signoff/frondelite_sf_eco_1ghz.toml
ECO_TIMING_RUNS   := func-SS shift-SS func-FF shift-FF
ECO_PICTURE   := doc/figures/frondelite_sf_eco_spares.png
ECO_LIBERTY    = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SS_*.lib*)

# Registers and ports whose functions name the nets that the change reads
ECO_VARIABLES := 'c=~u_csr.clear_counters$$:QN' 'v=~u_checker.e5_valid$$:QN' \
    'd0=~u_checker.e5_double[0]$$:QN' 'd1=~u_checker.e5_double[1]$$:QN' \
    's=~u_core_reset.stage2$$:QN' 't=port:test_mode' \
    'r=~u_csr.u_request_sync.stage2$$:QN' 'k=~u_csr.ack_toggle$$:QN' \
    $(foreach bit,0 1 2 3 4 5,'a$(bit)=~u_csr.access_addr[$(bit)]$$:QN')
ECO_FUNCTIONS := 'inc0=v&d0' 'inc1=v&d1' 'nclear=~c' 'nrst=~(s|t)' 'access=r^k' \
    'nsel=~(~a0&~a1&a2&~a3&~a4&~a5)'

.PHONY: eco eco-base eco-layout eco-synth eco-timing eco-checks eco-signoff eco-picture eco-nets-fails

eco: eco-checks eco-timing eco-signoff

# ============================================================================
# Base layout
# ============================================================================

# The rebuilt layout S3 must be the one that release 1.3 signed off.
eco-base: $(ECO_BUILD)/base.checked

$(ECO_BUILD)/base.checked: $(FINAL_DEF) $(ECO_BASE_HASH)
	@mkdir -p $(ECO_BUILD)
	@expected=$$(cut -d' ' -f1 $(ECO_BASE_HASH)); actual=$$(sha256sum $(FINAL_DEF) | cut -d' ' -f1); \
	if [ "$$expected" != "$$actual" ]; then \
	    echo "eco: FAIL $(FINAL_DEF) has SHA-256 $$actual, layout S3 has $$expected"; exit 1; \
	fi; \
	echo "eco: base layout S3 rebuilt, SHA-256 $$actual"
	touch $@

# ============================================================================
# Change
# ============================================================================

eco-layout: $(CHANGE_GDS)

$(ECO_NETS): $(ECO_BUILD)/base.checked scripts/eco_nets.py
	@mkdir -p $(ECO_LAYOUT)
	python3 scripts/eco_nets.py $(FINAL_DIR)/frondelite_sf.v --liberty $(ECO_LIBERTY) \
	    --var $(ECO_VARIABLES) --want $(ECO_FUNCTIONS) --out $@ > $(ECO_LAYOUT)/nets.log \
	    || { cat $(ECO_LAYOUT)/nets.log; rm -f $@; exit 1; }
	@grep -E "^eco-nets: (PASS|[a-z0-9]+ =)" $(ECO_LAYOUT)/nets.log

# A function that no net of the base computes must fail the search.
eco-nets-fails: $(ECO_BUILD)/base.checked
	@mkdir -p $(ECO_BUILD)/nets_fails
	! python3 scripts/eco_nets.py $(FINAL_DIR)/frondelite_sf.v --liberty $(ECO_LIBERTY) \
	    --var $(ECO_VARIABLES) --want 'status=~a0&~a1&a2&~a3&~a4&~a5&c' \
	    --out $(ECO_BUILD)/nets_fails/nets.tcl > $(ECO_BUILD)/nets_fails/nets.log
	grep "^eco-nets: FAIL no net computes status" $(ECO_BUILD)/nets_fails/nets.log

# The views of the changed layout are made by a make with FINAL_DIR set to
# the changed layout's folder, which must not build it again.
ifneq ($(FINAL_DIR),$(ECO_LAYOUT))
$(CHANGE_DEF): $(ECO_NETS) flow/metal.tcl $(ECO_CHANGES)
	CORE_PERIOD=$(LAYOUT_PERIOD) METAL_CHANGE="$(ECO_CHANGES)" METAL_DIR=$(ECO_LAYOUT) ECO_NETS=$(ECO_NETS) \
	    $(call run_layout,flow/metal.tcl,$(ECO_LAYOUT)/change.log)
	@grep -E "^(metal|revision|eco):" $(ECO_LAYOUT)/change.log

$(CHANGE_GDS): $(CHANGE_DEF) flow/stream.py
	$(PYTHON_EXE) flow/stream.py --platform $(PLATFORM_DIR) --def $(CHANGE_DEF) --out $@ \
	    > $(ECO_LAYOUT)/stream.log 2>&1 || { tail -n 20 $(ECO_LAYOUT)/stream.log; exit 1; }
	@grep -E "^stream:" $(ECO_LAYOUT)/stream.log
endif

# The patched RTL, synthesized for sign-off's equivalence check and the
# cell count; the layout is not built from it.
eco-synth: $(ECO_SYNTH_DIR)/frondelite_sf.v

$(ECO_SYNTH_DIR)/frondelite_sf.v: $(PLATFORM_READY) $(ECO_APPLIED) $(FUNC_SDC) tools/synth.tcl
	@mkdir -p $(ECO_SYNTH_DIR)
	$(MAKE) --no-print-directory SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" eco-synth-run

.PHONY: eco-synth-run
eco-synth-run:
	CORE_PERIOD=$(LAYOUT_PERIOD) $(run_synthesis)

# ============================================================================
# Timing of the changed copy
# ============================================================================

# Setup at SS and hold at FF in both modes, at each grade, on the change
# stage's extraction, with the flag's paths named.
eco-timing: $(foreach grade,$(GRADES),$(addprefix eco-timing-$(grade)-,$(ECO_TIMING_RUNS)))

.NOTPARALLEL: eco-timing

eco-timing-%: $(CHANGE_DEF)
	@mkdir -p $(ECO_BUILD)/timing
	CORE_PERIOD=$(PERIOD_$(word 1,$(subst -, ,$*))) CORNER=$(word 3,$(subst -, ,$*)) \
	    CHECK_SDC=flow/constraints/$(word 2,$(subst -, ,$*)).sdc ECO_LAYOUT=$(ECO_LAYOUT) \
	    TIMING_REPORT=$(ECO_BUILD)/timing/$*.txt \
	    $(call run_layout,scripts/eco_timing.tcl,$(ECO_BUILD)/timing/$*.log)
	@grep -E "^eco-timing:" $(ECO_BUILD)/timing/$*.log

# At a period 300 ps shorter than the 1.0 GHz grade's, the read path through
# g09 misses, and the timing of the taken cells must fail.
.PHONY: eco-timing-fails
eco-timing-fails: $(CHANGE_DEF)
	@mkdir -p $(ECO_BUILD)/timing_fails
	! CORE_PERIOD=700 CORNER=SS CHECK_SDC=flow/constraints/func.sdc ECO_LAYOUT=$(ECO_LAYOUT) \
	    TIMING_REPORT=$(ECO_BUILD)/timing_fails/700-func-SS.txt \
	    SDC_FILE=$(FUNC_SDC) $(LAYOUT) scripts/eco_timing.tcl > $(ECO_BUILD)/timing_fails/700-func-SS.log 2>&1
	grep -E "^eco-timing: FAIL func SS: a path through the taken cells misses by" \
	    $(ECO_BUILD)/timing_fails/700-func-SS.log

# ============================================================================
# Checks of the changed layout
# ============================================================================

# The revision ties read 0x02; the spare groups keep every cell that the
# change did not take; the flag register is a functional flip-flop on no
# chain; ID reads 0x46534602 at gate level on the changed netlist and
# 0x46534601 on the base, and a read of the base that expects the changed
# revision fails.
eco-checks: $(CHANGE_GDS) eco-nets-fails
	python3 scripts/check_metal_id.py check $(CHANGE_NETLIST) --revision $(ECO_REVISION)
	$(PYTHON_EXE) scripts/check_spares.py check $(CHANGE_DEF) --lef $(CELL_LEFS) \
	    --taken $(ECO_LAYOUT)/taken.txt > $(ECO_LAYOUT)/check_spares.log \
	    || { cat $(ECO_LAYOUT)/check_spares.log; exit 1; }
	grep -E "^spares: " $(ECO_LAYOUT)/check_spares.log | cut -c 1-200
	grep -q "^spares: PASS" $(ECO_LAYOUT)/check_spares.log
	$(MAKE) --no-print-directory eco-spares-fails
	python3 scripts/scan_shift.py prepare $(CHANGE_NETLIST) --out $(ECO_BUILD)/scan \
	    --stitch-log $(STITCH_LOG) --models $(CELL_MODELS) $(MACRO_MODELS) \
	    --functional "$(ECO_FLAG_FLOP)=the STATUS[2] flag of the metal-only change, whose spare flip-flop has its scan inputs tied low"
	$(call run_scan_shift,$(ECO_BUILD)/scan,$(SCAN_SEED))
	@mkdir -p $(ECO_BUILD)/scan_undeclared
	! python3 scripts/scan_shift.py prepare $(CHANGE_NETLIST) --out $(ECO_BUILD)/scan_undeclared \
	    --stitch-log $(STITCH_LOG) --models $(CELL_MODELS) $(MACRO_MODELS) > $(ECO_BUILD)/scan_undeclared/prepare.log
	grep "^scan-shift: FAIL spare flip-flop $(ECO_FLAG_FLOP) has D on" $(ECO_BUILD)/scan_undeclared/prepare.log
	@mkdir -p $(ECO_BUILD)/read_id $(ECO_BUILD)/read_id_base $(ECO_BUILD)/read_id_wrong
	python3 scripts/scan_shift.py copy $(CHANGE_NETLIST) --out $(ECO_BUILD)/read_id/netlist.v \
	    --models $(CELL_MODELS) $(MACRO_MODELS)
	$(MAKE) --no-print-directory CORE_PERIOD_NS=1.0 FOUR_STATE_PLUSARGS=+id=$(ID_PRODUCT)02 \
	    READ_ID_DIR=$(ECO_BUILD)/read_id metal-read-id
	grep "^four-state: ID 0x$(ID_PRODUCT)02 as expected" $(ECO_BUILD)/read_id/four_state.log
	python3 scripts/scan_shift.py copy $(FINAL_DIR)/frondelite_sf.v --out $(ECO_BUILD)/read_id_base/netlist.v \
	    --models $(CELL_MODELS) $(MACRO_MODELS)
	$(MAKE) --no-print-directory CORE_PERIOD_NS=1.0 FOUR_STATE_PLUSARGS=+id=$(ID_PRODUCT)01 \
	    READ_ID_DIR=$(ECO_BUILD)/read_id_base metal-read-id
	grep "^four-state: ID 0x$(ID_PRODUCT)01 as expected" $(ECO_BUILD)/read_id_base/four_state.log
	cp $(ECO_BUILD)/read_id_base/netlist.v $(ECO_BUILD)/read_id_wrong/netlist.v
	! $(MAKE) --no-print-directory CORE_PERIOD_NS=1.0 FOUR_STATE_PLUSARGS=+id=$(ID_PRODUCT)02 \
	    READ_ID_DIR=$(ECO_BUILD)/read_id_wrong metal-read-id > $(ECO_BUILD)/read_id_wrong/make.log 2>&1
	grep "^four-state: ID read as 0x$(ID_PRODUCT)01, expected 0x$(ID_PRODUCT)02" \
	    $(ECO_BUILD)/read_id_wrong/four_state.log

# A spare cell that the change's list leaves out, though its pins are
# connected to logic, must fail the spare check.
.PHONY: eco-spares-fails
eco-spares-fails: $(CHANGE_DEF)
	@mkdir -p $(ECO_BUILD)/spares_fails
	grep -v "^spare_g09_inv_0$$" $(ECO_LAYOUT)/taken.txt > $(ECO_BUILD)/spares_fails/taken.txt
	! $(PYTHON_EXE) scripts/check_spares.py check $(CHANGE_DEF) --lef $(CELL_LEFS) \
	    --taken $(ECO_BUILD)/spares_fails/taken.txt > $(ECO_BUILD)/spares_fails/check_spares.log
	grep "^spares: FAIL spare_g09_inv_0 is connected to logic but not listed as taken" \
	    $(ECO_BUILD)/spares_fails/check_spares.log

# ============================================================================
# Picture of the spare groups after the change
# ============================================================================

eco-picture: $(ECO_PICTURE)

$(ECO_PICTURE): $(CHANGE_DEF) scripts/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) FINAL_DEF=$(CHANGE_DEF) PICTURE=$@ PICTURE_MODE=spares \
	    PICTURE_TAKEN=$(ECO_LAYOUT)/taken.txt QT_QPA_PLATFORM=offscreen \
	    openroad -gui -exit -no_init scripts/picture.tcl > $(ECO_LAYOUT)/picture.log 2>&1 \
	    || { tail -n 20 $(ECO_LAYOUT)/picture.log; exit 1; }

# ============================================================================
# Sign-off
# ============================================================================

eco-signoff: $(addprefix eco-signoff-,$(GRADES))

eco-signoff-%: $(CHANGE_GDS) $(ECO_SYNTH_DIR)/frondelite_sf.v $(ECO_APPLIED)
	signoff run $(ECO_CONFIG_$*) $(SIGNOFF_RECORD) --out build/signoff/eco_$* -j $(THREADS)

# The patched copy's bench at the 1.0 GHz grade, which CI runs
.PHONY: eco-bench
eco-bench: $(ECO_APPLIED)
	signoff run $(ECO_CONFIG_1ghz) --only lock,design,bench --out build/signoff/eco_bench_1ghz -j $(THREADS)
