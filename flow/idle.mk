# ----------------------------------------------------------------------------
# idle.mk : power at idle of a layout at the grade's period
# ----------------------------------------------------------------------------

# Another layout is measured by naming its files, for example
# make idle-power GRADE=900mhz IDLE_LAYOUT=E2 IDLE_NETLIST=... IDLE_SPEF=...
IDLE_LAYOUT   ?= final
IDLE_NETLIST  ?= $(FINAL_DIR)/frondelite_sf.v
IDLE_SPEF     ?= build/signoff/full_$(GRADE)/parasitics/TT.spef
IDLE_DIR      ?= build/idle/$(if $(filter final,$(IDLE_LAYOUT)),,$(IDLE_LAYOUT)/)$(GRADE)
IDLE_CYCLES   ?= 2000
IDLE_SEED     ?= 1
IDLE_LIMITS   := signoff/$(basename $(notdir $(CONFIG))).limits.toml
IDLE_VCD      := $(IDLE_DIR)/idle.vcd
IDLE_FAIL_DIR := $(IDLE_DIR)/fails

TT_LIBS := $(foreach vt,RVT LVT SLVT, \
    asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
    asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
    asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
    asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
    asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib) \
    fakeram_256x64.lib fakeram7_64x256.lib
TT_LIB_FILES := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,$(TT_LIBS))

.PHONY: idle-power idle-power-fails

# $(call idle_power,ACTIVITY,SPEF,OUT)
define idle_power
	python3 scripts/idle_power.py --log $(IDLE_DIR)/idle_sim.log --activity $(1) \
	    --netlist $(IDLE_NETLIST) --spef $(2) --limits $(IDLE_LIMITS) --libs $(TT_LIB_FILES) \
	    --layout $(IDLE_LAYOUT) --out $(3)
endef

# ============================================================================
# Idle window
# ============================================================================

$(IDLE_DIR)/idle.stamp: FORCE
	$(call stamp,$(IDLE_NETLIST) tests/cases/idle_power_tb.sv tools/tools.mk $(MACRO_MODELS), \
	    CORE_PERIOD_NS=$(CORE_PERIOD_NS) IDLE_CYCLES=$(IDLE_CYCLES) IDLE_SEED=$(IDLE_SEED))

$(IDLE_VCD): $(IDLE_NETLIST) $(IDLE_DIR)/idle.stamp
	rm -f $@
	python3 scripts/scan_shift.py copy $(IDLE_NETLIST) --out $(IDLE_DIR)/netlist.v \
	    --models $(CELL_MODELS) $(MACRO_MODELS)
	$(call idle_simulation,$(IDLE_DIR),$(IDLE_SEED),+window_cycles=$(IDLE_CYCLES)) \
	    || { tail -n 20 $(IDLE_DIR)/idle_sim.log; rm -f $@; exit 1; }
	@grep -E "^(idle:|IDLE WINDOW)" $(IDLE_DIR)/idle_sim.log

# ============================================================================
# Power
# ============================================================================

# The parasitics are the sign-off run's own, so this runs after make signoff.
idle-power: $(IDLE_VCD)
	$(call idle_power,$(IDLE_VCD),$(IDLE_SPEF),$(IDLE_DIR))

# A copy of the window cut to its first half, a copy without the clock-tree
# nets that clock the registers, and a missing extraction must each stop the
# measurement.
idle-power-fails: $(IDLE_VCD)
	@mkdir -p $(IDLE_FAIL_DIR)
	head -n $$(( $$(wc -l < $(IDLE_VCD)) / 2 )) $(IDLE_VCD) > $(IDLE_FAIL_DIR)/cut.vcd
	! $(call idle_power,$(IDLE_FAIL_DIR)/cut.vcd,$(IDLE_SPEF),$(IDLE_FAIL_DIR)/cut) \
	    > $(IDLE_FAIL_DIR)/cut.log
	grep -E "^idle-power: FAIL .* spans [0-9]+ to [0-9]+ ps, not the idle window" $(IDLE_FAIL_DIR)/cut.log

	perl -ne '$$drop{$$1} = 1, next if /^\$$var \S+ 1 (\S+) clknet_/; print unless /^[01xz](\S+)\s*$$/ && $$drop{$$1}' \
	    $(IDLE_VCD) > $(IDLE_FAIL_DIR)/no_clock.vcd
	grep -q "clknet_" $(IDLE_VCD) && ! grep -q "clknet_" $(IDLE_FAIL_DIR)/no_clock.vcd
	! $(call idle_power,$(IDLE_FAIL_DIR)/no_clock.vcd,$(IDLE_SPEF),$(IDLE_FAIL_DIR)/no_clock) \
	    > $(IDLE_FAIL_DIR)/no_clock.log
	grep -E "^idle-power: FAIL [0-9]+ of [0-9]+ clock pins of registers, clock gates and macros are not annotated" \
	    $(IDLE_FAIL_DIR)/no_clock.log

	! $(call idle_power,$(IDLE_VCD),$(IDLE_FAIL_DIR)/missing/TT.spef,$(IDLE_FAIL_DIR)/missing) \
	    > $(IDLE_FAIL_DIR)/missing.log
	grep -E "^idle-power: FAIL no parasitics " $(IDLE_FAIL_DIR)/missing.log
