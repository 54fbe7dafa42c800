# ----------------------------------------------------------------------------
# views.mk : block views of the final layout and their checks
# ----------------------------------------------------------------------------

VIEWS_DIR       ?= build/views/$(GRADE)
VIEWS_PROCESSES := ss tt ff
VIEWS_MODES     := func shift
SHIFT_SDC       := flow/constraints/shift.sdc
VIEWS_SOURCE    := $(addprefix $(FINAL_DIR)/frondelite_sf.,odb v gds spef)
VIEWS_WORK      := $(VIEWS_DIR)/work
VIEWS_COMMON    := $(BACKEND_COMMON) flow/libraries.tcl $(FUNC_SDC) $(SHIFT_SDC)

VIEWS_LEF       := $(VIEWS_DIR)/frondelite_sf.lef
VIEWS_NETLISTS  := $(VIEWS_DIR)/frondelite_sf.v $(VIEWS_DIR)/frondelite_sf_supply.v
VIEWS_GDS       := $(VIEWS_DIR)/frondelite_sf.gds
VIEWS_LIBERTY   := $(foreach process,$(VIEWS_PROCESSES),$(VIEWS_DIR)/frondelite_sf_$(process).lib)
VIEWS_SPEF      := $(foreach process,$(VIEWS_PROCESSES),$(VIEWS_DIR)/frondelite_sf_$(process).spef)
VIEWS_SDC       := $(foreach mode,$(VIEWS_MODES),$(foreach process,$(VIEWS_PROCESSES), \
                       $(VIEWS_DIR)/frondelite_sf_$(mode)_$(process).sdc))
VIEWS_FILES     := $(VIEWS_GDS) $(VIEWS_LEF) $(VIEWS_NETLISTS) $(VIEWS_LIBERTY) $(VIEWS_SPEF) $(VIEWS_SDC)

VIEWS_ENV        = FINAL_DIR=$(FINAL_DIR) VIEWS_DIR=$(VIEWS_DIR)
SDC_OF_func     := $(FUNC_SDC)
SDC_OF_shift    := $(SHIFT_SDC)
PROCESS_OF_ss   := SS
PROCESS_OF_tt   := TT
PROCESS_OF_ff   := FF

.PHONY: views views-check views-check-fails

VIEWS_CASES     := $(foreach mode,$(VIEWS_MODES),$(foreach process,$(VIEWS_PROCESSES),$(mode)_$(process)))

# $(call view_mode,MODE_PROCESS) and $(call view_process,MODE_PROCESS)
view_mode       = $(word 1,$(subst _, ,$(1)))
view_process    = $(word 2,$(subst _, ,$(1)))

.SECONDARY: $(foreach case,$(VIEWS_CASES),$(VIEWS_WORK)/check/flat_$(case).tcl) \
            $(VIEWS_WORK)/func_no_driver.sdc

views: $(VIEWS_FILES)
	@cd $(VIEWS_DIR) && sha256sum $(notdir $(VIEWS_FILES)) > manifest.sha256
	@echo "views: $(words $(VIEWS_FILES)) files in $(VIEWS_DIR), from $$(paste -sd ' ' $(VIEWS_WORK)/source.txt)"

# ============================================================================
# Source layout
# ============================================================================

# The views follow the final layout by content. They never rebuild it, so
# 'make gds views' is the way from a new netlist.
$(VIEWS_WORK)/views.stamp: FORCE
	$(call stamp,$(VIEWS_SOURCE) $(VIEWS_COMMON) flow/views.mk flow/views.tcl \
	    flow/views_liberty.tcl flow/views_sdc.tcl)
	@{ echo "commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- rtl flow || echo ' with local changes')"; \
	   echo "sha256 $$(sha256sum $(FINAL_DIR)/frondelite_sf.def | cut -c1-12) of $(FINAL_DIR)/frondelite_sf.def"; } \
	    > $(VIEWS_WORK)/source.txt

# ============================================================================
# Copies
# ============================================================================

$(VIEWS_GDS): $(VIEWS_WORK)/views.stamp
	cp $(FINAL_DIR)/frondelite_sf.gds $@

$(VIEWS_DIR)/frondelite_sf.v: $(VIEWS_WORK)/views.stamp
	cp $(FINAL_DIR)/frondelite_sf.v $@

# The kit has one set of extraction rules, so the SPEF of every corner is the
# one extraction of the final stage.
$(VIEWS_SPEF): $(VIEWS_WORK)/views.stamp
	cp $(FINAL_DIR)/frondelite_sf.spef $@

# ============================================================================
# Abstract and netlist with supplies
# ============================================================================

$(VIEWS_LEF) $(VIEWS_DIR)/frondelite_sf_supply.v &: $(VIEWS_WORK)/views.stamp
	$(VIEWS_ENV) $(call run_layout,flow/views.tcl,$(VIEWS_WORK)/abstract.log)
	@grep -E "^views:" $(VIEWS_WORK)/abstract.log

# ============================================================================
# Liberty, one corner a session
# ============================================================================

# The model is written from a copy of the functional constraints without the
# port drivers, so that no arc holds a driver's delay.
$(VIEWS_WORK)/func_no_driver.sdc: $(VIEWS_WORK)/views.stamp
	grep -q "^ *set_driving_cell" $(FUNC_SDC)
	grep -v "^ *set_driving_cell" $(FUNC_SDC) > $@

$(VIEWS_DIR)/frondelite_sf_%.lib: $(VIEWS_WORK)/func_no_driver.sdc $(VIEWS_DIR)/frondelite_sf_%.spef
	VIEW_PROCESS=$(PROCESS_OF_$*) VIEW_SDC=$< $(VIEWS_ENV) \
	    $(call run_layout,flow/views_liberty.tcl,$(VIEWS_WORK)/liberty_$*.log)
	@grep -E "^views:" $(VIEWS_WORK)/liberty_$*.log

# ============================================================================
# Constraints, one file a mode and corner
# ============================================================================

# A hand-off file sources nothing and names no reference pin.
# $(call standalone_sdc,FILE)
standalone_sdc = ! grep -nE "^[[:space:]]*source([[:space:]]|$$)" $(1) && ! grep -n -- "-reference_pin" $(1)

# Port delays count from a register's clock arrival in the project's
# constraints, and that arrival differs from corner to corner. Each file
# carries them as numbers taken in a session with only its own corner loaded,
# each output's with its common-path credit at that corner.
$(VIEWS_DIR)/frondelite_sf_%.sdc: $(VIEWS_WORK)/views.stamp $(VIEWS_SPEF)
	VIEW_MODE=$(call view_mode,$*) VIEW_SDC=$(SDC_OF_$(call view_mode,$*)) \
	VIEW_PROCESS=$(PROCESS_OF_$(call view_process,$*)) $(VIEWS_ENV) \
	    $(call run_layout,flow/views_sdc.tcl,$(VIEWS_WORK)/sdc_$*.log)
	@grep -E "^views:" $(VIEWS_WORK)/sdc_$*.log
	$(call standalone_sdc,$@)

# ============================================================================
# Checks
# ============================================================================

VIEWS_CHECK_DIR := $(VIEWS_WORK)/check
VIEWS_BAD_DIR   := $(VIEWS_WORK)/check_bad

# The flat side times the routed layout with the project's constraints of
# one mode, as sign-off does. The model side times the views with the
# hand-off func constraints of the same corner, and the read-back times the
# routed layout with each hand-off file.
$(VIEWS_CHECK_DIR)/flat_%.tcl: $(VIEWS_FILES) scripts/check_views.tcl
	@mkdir -p $(@D)
	CHECK_STEP=flat VIEW_PROCESS=$(PROCESS_OF_$(call view_process,$*)) CHECK_SDC=$(SDC_OF_$(call view_mode,$*)) \
	CHECK_FLAT=$@ $(VIEWS_ENV) \
	    $(call run_layout,scripts/check_views.tcl,$(VIEWS_CHECK_DIR)/flat_$*.log)
	@grep -E "^check_views:" $(VIEWS_CHECK_DIR)/flat_$*.log

# The model side reads a Liberty in which ports without paths have no arcs,
# which the timer warns about, so it runs without the warning filter and the
# script itself judges every port.
# $(call check_model,PROCESS,LIBERTY,SDC,DIR)
check_model = CHECK_STEP=model VIEW_PROCESS=$(PROCESS_OF_$(1)) CHECK_LIBERTY=$(2) CHECK_SDC=$(3) \
    CHECK_DIR=$(4) CHECK_FLAT=$(VIEWS_CHECK_DIR)/flat_func_$(1).tcl $(VIEWS_ENV) SDC_FILE=$(FUNC_SDC) \
    $(LAYOUT) scripts/check_views.tcl > $(4)/model_$(1).log 2>&1

# The read-back judges the warnings of its own reading, so that a copy with
# a bad line can be seen to fail.
# $(call check_sdc,MODE_PROCESS,SDC,DIR)
check_sdc = CHECK_STEP=sdc CHECK_MODE=$(call view_mode,$(1)) VIEW_PROCESS=$(PROCESS_OF_$(call view_process,$(1))) \
    CHECK_SDC=$(2) CHECK_DIR=$(3) CHECK_FLAT=$(VIEWS_CHECK_DIR)/flat_$(1).tcl $(VIEWS_ENV) SDC_FILE=$(FUNC_SDC) \
    $(LAYOUT) scripts/check_views.tcl > $(3)/sdc_$(1).log 2>&1

views-check: $(addprefix views-check-model-,$(VIEWS_PROCESSES)) $(addprefix views-check-sdc-,$(VIEWS_CASES))

views-check-model-%: $(VIEWS_CHECK_DIR)/flat_func_%.tcl
	$(call check_model,$*,$(VIEWS_DIR)/frondelite_sf_$*.lib,$(VIEWS_DIR)/frondelite_sf_func_$*.sdc,$(VIEWS_CHECK_DIR)) \
	    || { grep -E "^(check_views|FAIL)" $(VIEWS_CHECK_DIR)/model_$*.log || tail -n 20 $(VIEWS_CHECK_DIR)/model_$*.log; exit 1; }
	@grep -E "^(check_views|PASS)" $(VIEWS_CHECK_DIR)/model_$*.log

views-check-sdc-%: $(VIEWS_CHECK_DIR)/flat_%.tcl
	$(call check_sdc,$*,$(VIEWS_DIR)/frondelite_sf_$*.sdc,$(VIEWS_CHECK_DIR)) \
	    || { grep -E "^(check_views|FAIL)" $(VIEWS_CHECK_DIR)/sdc_$*.log || tail -n 20 $(VIEWS_CHECK_DIR)/sdc_$*.log; exit 1; }
	@grep -E "^(check_views|PASS)" $(VIEWS_CHECK_DIR)/sdc_$*.log

# Three cases at the slow corner must fail the model side: the model with its
# first input pin that has a setup and a hold arc given a setup arc 50 ps
# later, the model without its first output pin, and the model timed with the
# fast corner's constraints. Two copies of the shift file at the slow corner
# must fail the read-back: one with its first late output delay 10 ps later,
# and one whose first output load names a port that the block lacks. So must
# a copy of the hand-off constraints that sources a file.
VIEWS_SLOW_SDC  := $(VIEWS_DIR)/frondelite_sf_func_ss.sdc
VIEWS_FAST_SDC  := $(VIEWS_DIR)/frondelite_sf_func_ff.sdc
VIEWS_SHIFT_SDC := $(VIEWS_DIR)/frondelite_sf_shift_ss.sdc

views-check-fails: $(VIEWS_CHECK_DIR)/flat_func_ss.tcl $(VIEWS_CHECK_DIR)/flat_shift_ss.tcl
	@mkdir -p $(VIEWS_BAD_DIR)/arc $(VIEWS_BAD_DIR)/pin $(VIEWS_BAD_DIR)/corner $(VIEWS_BAD_DIR)/delay $(VIEWS_BAD_DIR)/line
	{ echo "source /opt/signoff/sdc.tcl"; cat $(VIEWS_SLOW_SDC); } > $(VIEWS_BAD_DIR)/sourcing.sdc
	! ( $(call standalone_sdc,$(VIEWS_BAD_DIR)/sourcing.sdc) )
	perl -0pe 'my $$done; s{(\n    pin\("[^"]+"\) (\{(?:[^{}]++|(?2))*\}))}{my $$group = $$1; if (!$$done && $$group =~ /hold_rising/ && $$group =~ s/(timing_type : setup_rising;\s*rise_constraint\(\w+\) \{\s*values\()([^)]*)/my ($$head, $$list) = ($$1, $$2); $$list =~ s{-?[0-9.]+}{$$& + 50}ge; $$head . $$list/e) { $$done = 1 } $$group}ge' \
	    $(VIEWS_DIR)/frondelite_sf_ss.lib > $(VIEWS_BAD_DIR)/arc/frondelite_sf_ss.lib
	! cmp -s $(VIEWS_DIR)/frondelite_sf_ss.lib $(VIEWS_BAD_DIR)/arc/frondelite_sf_ss.lib
	! $(call check_model,ss,$(VIEWS_BAD_DIR)/arc/frondelite_sf_ss.lib,$(VIEWS_SLOW_SDC),$(VIEWS_BAD_DIR)/arc)
	grep -E "^check_views: SS \S+ setup: model" $(VIEWS_BAD_DIR)/arc/model_ss.log
	grep -E "^FAIL views" $(VIEWS_BAD_DIR)/arc/model_ss.log
	perl -0pe 's/\n    pin\("[^"]+"\) \{\s*direction : output;(?:[^{}]++|(\{(?:[^{}]++|(?1))*\}))*\}//' \
	    $(VIEWS_DIR)/frondelite_sf_ss.lib > $(VIEWS_BAD_DIR)/pin/frondelite_sf_ss.lib
	! cmp -s $(VIEWS_DIR)/frondelite_sf_ss.lib $(VIEWS_BAD_DIR)/pin/frondelite_sf_ss.lib
	! $(call check_model,ss,$(VIEWS_BAD_DIR)/pin/frondelite_sf_ss.lib,$(VIEWS_SLOW_SDC),$(VIEWS_BAD_DIR)/pin)
	grep -E "^check_views: SS \S+: no pin in the model" $(VIEWS_BAD_DIR)/pin/model_ss.log
	grep -E "^FAIL views" $(VIEWS_BAD_DIR)/pin/model_ss.log
	! cmp -s $(VIEWS_SLOW_SDC) $(VIEWS_FAST_SDC)
	! $(call check_model,ss,$(VIEWS_DIR)/frondelite_sf_ss.lib,$(VIEWS_FAST_SDC),$(VIEWS_BAD_DIR)/corner)
	grep -E "^check_views: SS \S+ (setup|hold): model" $(VIEWS_BAD_DIR)/corner/model_ss.log
	grep -E "^FAIL views" $(VIEWS_BAD_DIR)/corner/model_ss.log
	perl -pe 's/^set_output_delay (-?[0-9.]+)(?= .* -max )/sprintf("set_output_delay %.2f", $$1 + 10)/e && ($$done = 1) unless $$done' \
	    $(VIEWS_SHIFT_SDC) > $(VIEWS_BAD_DIR)/delay/frondelite_sf_shift_ss.sdc
	! cmp -s $(VIEWS_SHIFT_SDC) $(VIEWS_BAD_DIR)/delay/frondelite_sf_shift_ss.sdc
	! $(call check_sdc,shift_ss,$(VIEWS_BAD_DIR)/delay/frondelite_sf_shift_ss.sdc,$(VIEWS_BAD_DIR)/delay)
	grep -E "^check_views: SS shift \S+ setup: hand-off" $(VIEWS_BAD_DIR)/delay/sdc_shift_ss.log
	grep -E "^FAIL sdc shift at SS: 1 differences" $(VIEWS_BAD_DIR)/delay/sdc_shift_ss.log
	perl -pe 's/^(set_load .*\[get_ports \{)([^}]+)/$$1$$2_absent/ && ($$done = 1) unless $$done' \
	    $(VIEWS_SHIFT_SDC) > $(VIEWS_BAD_DIR)/line/frondelite_sf_shift_ss.sdc
	! cmp -s $(VIEWS_SHIFT_SDC) $(VIEWS_BAD_DIR)/line/frondelite_sf_shift_ss.sdc
	! $(call check_sdc,shift_ss,$(VIEWS_BAD_DIR)/line/frondelite_sf_shift_ss.sdc,$(VIEWS_BAD_DIR)/line)
	grep -E "^check_views: SS shift \S+: \[WARNING " $(VIEWS_BAD_DIR)/line/sdc_shift_ss.log
	grep -E "^FAIL sdc shift at SS: 1 lines" $(VIEWS_BAD_DIR)/line/sdc_shift_ss.log

# ============================================================================
# Bank mapping
# ============================================================================

BANK_MAPPING_DOC   := doc/bank_mapping.rst
BANK_MAPPING_TABLE := $(VIEWS_WORK)/bank_mapping_table.rst
BANK_MAPPING_BAD   := $(VIEWS_WORK)/bank_mapping_bad

.PHONY: bank-mapping bank-mapping-fails

# The table is written from the final DEF and compared with the one in the
# document, which is pasted from it.
bank-mapping:
	@mkdir -p $(VIEWS_WORK)
	python3 scripts/bank_mapping.py --def $(FINAL_DIR)/frondelite_sf.def \
	    --lef $(PLATFORM_DIR)/lef/*.lef --out $(BANK_MAPPING_TABLE) --check $(BANK_MAPPING_DOC)

# A copy of the final components with the first way macro turned to face
# away from its channel must fail the comparison.
bank-mapping-fails:
	@mkdir -p $(BANK_MAPPING_BAD)
	sed -n '1,/^END COMPONENTS/p' $(FINAL_DIR)/frondelite_sf.def > $(BANK_MAPPING_BAD)/final.def
	sed -E '0,/fakeram_256x64 \+ (FIXED|FIRM) \( ([0-9]+) ([0-9]+) \) FN/s//fakeram_256x64 + \1 ( \2 \3 ) N/' \
	    $(BANK_MAPPING_BAD)/final.def > $(BANK_MAPPING_BAD)/components.def
	! cmp -s $(BANK_MAPPING_BAD)/final.def $(BANK_MAPPING_BAD)/components.def
	! python3 scripts/bank_mapping.py --def $(BANK_MAPPING_BAD)/components.def \
	    --lef $(PLATFORM_DIR)/lef/*.lef --out $(BANK_MAPPING_BAD)/table.rst --check $(BANK_MAPPING_DOC) \
	    > $(BANK_MAPPING_BAD)/check.log 2>&1
	grep "^bank_mapping: FAIL" $(BANK_MAPPING_BAD)/check.log
