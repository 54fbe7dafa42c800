# ----------------------------------------------------------------------------
# metal.mk : revision ties, spare groups and the metal-only change stage
# ----------------------------------------------------------------------------
# Frondelite-SF Specification, section 17.

METAL_CHANGE    ?= metal/revision_02.tcl
METAL_NAME      := $(basename $(notdir $(METAL_CHANGE)))
METAL_DIR       := build/metal/$(METAL_NAME)
METAL_SYNTH_DIR := $(METAL_DIR)/synth
METAL_CONFIG    := signoff/frondelite_sf_metal.toml
METAL_CHECKS    := frozen,equiv,rtl,structure,crossings,placement,routing,antenna,lvs,drc,parasitics,corners,slack,electrical,faults
# The revision that the change gives, as the change's RTL description sets it
METAL_REVISION  := $(shell python3 -c "import json; d = json.load(open('design_metal.json')); \
    print([v.split('=')[1] for v in d['defines'] if v.startswith('FSF_METAL_REVISION=')][0])")
METAL_DEF       := $(METAL_DIR)/frondelite_sf.def
METAL_GDS       := $(METAL_DIR)/frondelite_sf.gds
CELL_LEFS        = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ID_PRODUCT      := 465346

.PHONY: check-metal-id check-metal-id-synth check-metal-id-final check-metal-id-fails check-spares check-spares-fails \
        metal metal-layout metal-synth metal-checks metal-signoff

# ============================================================================
# Revision ties
# ============================================================================

# The 16 tie cells of the revision byte and its 8 nets into the read
# multiplexer, after synthesis and on the final layout.
check-metal-id: check-metal-id-synth check-metal-id-final

check-metal-id-synth: $(SYNTH_NETLIST)
	python3 scripts/check_metal_id.py check $(SYNTH_NETLIST) --revision 0x01

check-metal-id-final: $(FINAL_DEF)
	python3 scripts/check_metal_id.py check $(FINAL_DIR)/frondelite_sf.v --revision 0x01

# A copy of the synthesized netlist in which the ties' constants are
# propagated into the multiplexer must fail.
check-metal-id-fails: $(SYNTH_NETLIST)
	@mkdir -p $(FLOW_DIR)/check_metal_id
	python3 scripts/check_metal_id.py propagate $(SYNTH_NETLIST) --out $(FLOW_DIR)/check_metal_id/propagated.v
	! python3 scripts/check_metal_id.py check $(FLOW_DIR)/check_metal_id/propagated.v --revision 0x01 \
	    > $(FLOW_DIR)/check_metal_id/propagated.log
	grep "^metal-id: FAIL 0 of 16 revision tie cells" $(FLOW_DIR)/check_metal_id/propagated.log

# ============================================================================
# Spare groups
# ============================================================================

# Every standard cell of the final layout within 30 um of a whole group
check-spares: $(FINAL_DEF)
	$(PYTHON_EXE) scripts/check_spares.py check $(FINAL_DEF) --lef $(CELL_LEFS) | tee $(FLOW_DIR)/check_spares.log
	grep -q "^spares: PASS" $(FLOW_DIR)/check_spares.log

# A copy of the final layout without the groups of the central band's rows
# must fail.
check-spares-fails: $(FINAL_DEF)
	@mkdir -p $(FLOW_DIR)/check_spares
	$(PYTHON_EXE) scripts/check_spares.py remove $(FINAL_DEF) --y0 45 --y1 116 \
	    --out $(FLOW_DIR)/check_spares/no_band.def
	! $(PYTHON_EXE) scripts/check_spares.py check $(FLOW_DIR)/check_spares/no_band.def --lef $(CELL_LEFS) \
	    > $(FLOW_DIR)/check_spares/no_band.log
	grep -E "^spares: FAIL [0-9]+ standard cells stand beyond" $(FLOW_DIR)/check_spares/no_band.log

# ============================================================================
# Metal-only change
# ============================================================================

# make metal [METAL_CHANGE=metal/NAME.tcl]: after make signoff, from the same
# checkout. The change runs on a copy of the final database; the variant's
# layout, its synthesized RTL, its own checks and its sign-off run go to
# build/metal/NAME and build/signoff/frondelite_sf_metal.
metal: metal-checks metal-signoff

metal-layout: $(METAL_GDS)

$(METAL_DEF): $(FINAL_DEF) flow/metal.tcl $(METAL_CHANGE)
	@mkdir -p $(METAL_DIR)
	CORE_PERIOD=$(LAYOUT_PERIOD) METAL_CHANGE=$(METAL_CHANGE) METAL_DIR=$(METAL_DIR) \
	    $(call run_layout,flow/metal.tcl,$(METAL_DIR)/metal.log)
	@grep -E "^(metal|revision):" $(METAL_DIR)/metal.log

$(METAL_GDS): $(METAL_DEF) flow/stream.py
	$(PYTHON_EXE) flow/stream.py --platform $(PLATFORM_DIR) --def $(METAL_DEF) --out $@ \
	    > $(METAL_DIR)/stream.log 2>&1 || { tail -n 20 $(METAL_DIR)/stream.log; exit 1; }
	@grep -E "^stream:" $(METAL_DIR)/stream.log

# The changed RTL, synthesized for sign-off's equivalence check
metal-synth: $(METAL_SYNTH_DIR)/frondelite_sf.v

$(METAL_SYNTH_DIR)/frondelite_sf.v: $(PLATFORM_READY) $(RTL_FILES) $(FUNC_SDC) design_metal.json
	@mkdir -p $(METAL_SYNTH_DIR)
	$(MAKE) --no-print-directory SYNTH_DIR=$(METAL_SYNTH_DIR) \
	    SYNTH_DEFINES=FSF_METAL_REVISION=$(METAL_REVISION) metal-synth-run

.PHONY: metal-synth-run
metal-synth-run:
	CORE_PERIOD=$(LAYOUT_PERIOD) $(run_synthesis)

# The revision ties and spare groups of the changed layout, and a gate-level
# read of ID on the changed and the base netlists; the read of the base
# netlist must fail where it is told to expect the changed revision.
metal-checks: $(METAL_GDS) $(METAL_SYNTH_DIR)/frondelite_sf.v
	python3 scripts/check_metal_id.py check $(METAL_DIR)/frondelite_sf.v \
	    --revision $$(printf "0x%02x" $(METAL_REVISION))
	$(PYTHON_EXE) scripts/check_spares.py check $(METAL_DEF) --lef $(CELL_LEFS) > $(METAL_DIR)/check_spares.log
	grep "^spares: PASS" $(METAL_DIR)/check_spares.log
	@mkdir -p $(METAL_DIR)/read_id $(METAL_DIR)/read_id_base
	python3 scripts/scan_shift.py copy $(METAL_DIR)/frondelite_sf.v --out $(METAL_DIR)/read_id/netlist.v \
	    --models $(CELL_MODELS) $(MACRO_MODELS)
	$(MAKE) --no-print-directory CORE_PERIOD_NS=1.0 \
	    FOUR_STATE_PLUSARGS=+id=$(ID_PRODUCT)$$(printf "%02x" $(METAL_REVISION)) \
	    READ_ID_DIR=$(METAL_DIR)/read_id metal-read-id
	grep "^four-state: ID 0x$(ID_PRODUCT)$$(printf "%02x" $(METAL_REVISION)) as expected" \
	    $(METAL_DIR)/read_id/four_state.log
	python3 scripts/scan_shift.py copy $(FINAL_DIR)/frondelite_sf.v --out $(METAL_DIR)/read_id_base/netlist.v \
	    --models $(CELL_MODELS) $(MACRO_MODELS)
	$(MAKE) --no-print-directory CORE_PERIOD_NS=1.0 FOUR_STATE_PLUSARGS=+id=$(ID_PRODUCT)01 \
	    READ_ID_DIR=$(METAL_DIR)/read_id_base metal-read-id
	grep "^four-state: ID 0x$(ID_PRODUCT)01 as expected" $(METAL_DIR)/read_id_base/four_state.log
	@mkdir -p $(METAL_DIR)/read_id_wrong
	cp $(METAL_DIR)/read_id_base/netlist.v $(METAL_DIR)/read_id_wrong/netlist.v
	! $(MAKE) --no-print-directory CORE_PERIOD_NS=1.0 \
	    FOUR_STATE_PLUSARGS=+id=$(ID_PRODUCT)$$(printf "%02x" $(METAL_REVISION)) \
	    READ_ID_DIR=$(METAL_DIR)/read_id_wrong metal-read-id > $(METAL_DIR)/read_id_wrong/make.log 2>&1
	grep "^four-state: ID read as 0x$(ID_PRODUCT)01, expected 0x$(ID_PRODUCT)$$(printf "%02x" $(METAL_REVISION))" \
	    $(METAL_DIR)/read_id_wrong/four_state.log

.PHONY: metal-read-id
metal-read-id:
	$(call run_four_state,$(READ_ID_DIR),-nospecify,$(READ_ID_DIR)/netlist.v)

metal-signoff: $(METAL_GDS) $(METAL_SYNTH_DIR)/frondelite_sf.v
	signoff run $(METAL_CONFIG) --only $(METAL_CHECKS) --out build/signoff/frondelite_sf_metal -j $(THREADS)

# ============================================================================
# Group table of the integration notes
# ============================================================================

SPARE_TABLE_DOC := doc/integration.rst

.PHONY: spare-table spare-table-fails spare-table-update

# The table of group positions is written from the final DEF and compared
# with the one in the integration notes, which is pasted from it by
# make spare-table-update.
spare-table: $(FINAL_DEF)
	@mkdir -p $(FLOW_DIR)/spare_table
	$(PYTHON_EXE) scripts/check_spares.py table $(FINAL_DEF) --lef $(PLATFORM_DIR)/lef/*.lef \
	    --out $(FLOW_DIR)/spare_table/table.rst --check $(SPARE_TABLE_DOC)

spare-table-update: $(FINAL_DEF)
	@mkdir -p $(FLOW_DIR)/spare_table
	$(PYTHON_EXE) scripts/check_spares.py table $(FINAL_DEF) --lef $(PLATFORM_DIR)/lef/*.lef \
	    --out $(FLOW_DIR)/spare_table/table.rst --update $(SPARE_TABLE_DOC)

# A copy of the final layout without the groups of one row of the grid
# must fail the comparison.
spare-table-fails: $(FINAL_DEF)
	@mkdir -p $(FLOW_DIR)/spare_table
	$(PYTHON_EXE) scripts/check_spares.py remove $(FINAL_DEF) --y0 15 --y1 20 \
	    --out $(FLOW_DIR)/spare_table/one_row_less.def
	! $(PYTHON_EXE) scripts/check_spares.py table $(FLOW_DIR)/spare_table/one_row_less.def \
	    --lef $(PLATFORM_DIR)/lef/*.lef --out $(FLOW_DIR)/spare_table/one_row_less.rst \
	    --check $(SPARE_TABLE_DOC) > $(FLOW_DIR)/spare_table/one_row_less.log
	grep "^spares: FAIL the spare group table in $(SPARE_TABLE_DOC) differs from the layout" \
	    $(FLOW_DIR)/spare_table/one_row_less.log
