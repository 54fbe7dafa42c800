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
