# ----------------------------------------------------------------------------
# eco_change.mk : patched sources of the uncorrectable-error flag change
# ----------------------------------------------------------------------------
# Frondelite-SF Specification, section 18. The tree keeps release 1.3's RTL
# and testbench. The change's RTL and testbench patches are applied to a
# copy in build/eco/src, which design_eco.json and design_eco_1ghz.json
# describe; a patch that does not apply stops the build.

ECO_NAME      := uncorrectable_flag
ECO_SOURCE    := eco/$(ECO_NAME)
ECO_BUILD     := build/eco
ECO_SRC       := $(ECO_BUILD)/src
ECO_PATCHES   := $(ECO_SOURCE)/rtl.patch $(ECO_SOURCE)/tb.patch
ECO_TB_FILES  := $(sort $(wildcard tb/*.sv tb/unit/*.sv))
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_APPLIED   := $(ECO_SRC)/applied

.PHONY: eco-sources

eco-sources: $(ECO_APPLIED)

$(ECO_BUILD)/sources.stamp: FORCE
	$(call stamp,$(ECO_PATCHES) $(RTL_FILES) $(ECO_TB_FILES),)

$(ECO_APPLIED): $(ECO_BUILD)/sources.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tb
	cp -r rtl $(ECO_SRC)/rtl
	cp tb/*.sv $(ECO_SRC)/tb/
	cp -r tb/unit $(ECO_SRC)/tb/unit
	for patch in $(ECO_PATCHES); do \
	    patch -p1 --forward --batch --no-backup-if-mismatch -d $(ECO_SRC) < $$patch \
	        || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@grep -c "" $(ECO_PATCHES) | sed 's/^/eco: applied /; s/:\([0-9]*\)$$/ (\1 lines)/'
	touch $@

# ============================================================================
# Unit testbench of the patched register block
# ============================================================================

ECO_UNIT_DIR   := $(ECO_BUILD)/unit
ECO_UNIT_FAILS := $(ECO_BUILD)/unit_fails
ECO_UNIT_BENCH := $(ECO_SRC)/tb/unit/fsf_csr_tb.sv
ECO_UNIT_RTL   := $(addprefix $(ECO_SRC)/rtl/,fsf_sync.v fsf_reset_sync.v fsf_metal_id.v)

.PHONY: eco-unit eco-unit-fails

# $(call eco_unit_simulation,LOG,CSR_FILE)
eco_unit_simulation = $(call unit_simulation,$(1),$(ECO_UNIT_BENCH) $(2) $(ECO_UNIT_RTL) $(CELL_MODELS))

eco-unit: $(ECO_APPLIED)
	@mkdir -p $(ECO_UNIT_DIR)
	$(call eco_unit_simulation,$(ECO_UNIT_DIR)/csr.log,$(ECO_SRC)/rtl/fsf_csr.v)
	tail -n 1 $(ECO_UNIT_DIR)/csr.log | grep -x "BENCH PASS"

# The bench ends a failing run normally, so a copy whose flag ignores the
# clear must run to its end and report the flag still set after a clear.
eco-unit-fails: $(ECO_APPLIED)
	@mkdir -p $(ECO_UNIT_FAILS)
	sed 's/(uncorrected_seen && !clear_counters)/uncorrected_seen/' $(ECO_SRC)/rtl/fsf_csr.v > $(ECO_UNIT_FAILS)/fsf_csr.v
	! cmp -s $(ECO_SRC)/rtl/fsf_csr.v $(ECO_UNIT_FAILS)/fsf_csr.v
	$(call eco_unit_simulation,$(ECO_UNIT_FAILS)/csr.log,$(ECO_UNIT_FAILS)/fsf_csr.v)
	! grep -x "BENCH PASS" $(ECO_UNIT_FAILS)/csr.log
	grep -E "^ERROR [0-9]+: after a clear: STATUS\[2\] reads 1, expected 0" $(ECO_UNIT_FAILS)/csr.log
