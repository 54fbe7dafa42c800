# ----------------------------------------------------------------------------
# metal.mk : revision ties, spare groups and the metal-only change
# ----------------------------------------------------------------------------
# Frondelite-SF Specification, section 17.

CELL_LEFS        = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ID_PRODUCT      := 465346
ID_REVISION     := 10

.PHONY: check-metal-id check-metal-id-synth check-metal-id-final check-metal-id-fails check-spares check-spares-fails

# ============================================================================
# Revision ties
# ============================================================================

# The 16 tie cells of the revision byte and its 8 nets into the read
# multiplexer, after synthesis and on the final layout.
check-metal-id: check-metal-id-synth check-metal-id-final

check-metal-id-synth: $(SYNTH_NETLIST)
	python3 scripts/check_metal_id.py check $(SYNTH_NETLIST) --revision 0x$(ID_REVISION)

check-metal-id-final: $(FINAL_DEF)
	python3 scripts/check_metal_id.py check $(FINAL_DIR)/frondelite_sf.v --revision 0x$(ID_REVISION)

# A copy of the synthesized netlist in which the ties' constants are
# propagated into the multiplexer must fail.
check-metal-id-fails: $(SYNTH_NETLIST)
	@mkdir -p $(FLOW_DIR)/check_metal_id
	python3 scripts/check_metal_id.py propagate $(SYNTH_NETLIST) --out $(FLOW_DIR)/check_metal_id/propagated.v
	! python3 scripts/check_metal_id.py check $(FLOW_DIR)/check_metal_id/propagated.v --revision 0x$(ID_REVISION) \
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

# The change scripts run in order through flow/metal.tcl on the final
# database, and the changed layout goes to its own folder. The stage stops
# before writing where an instance changed or the router left a violation.
METAL_BUILD    := build/metal
METAL_LAYOUT   := $(METAL_BUILD)/layout
METAL_CHANGES  := metal/revision_11.tcl
METAL_REVISION := 11
METAL_DEF      := $(METAL_LAYOUT)/frondelite_sf.def
METAL_GDS      := $(METAL_LAYOUT)/frondelite_sf.gds
METAL_NETLIST  := $(METAL_LAYOUT)/frondelite_sf.v
METAL_STEPS    := metal-layout metal-turn-fails metal-short-fails metal-id metal-id-fails \
                  metal-read metal-read-fails

.PHONY: metal metal-layout metal-turn-fails metal-short-fails metal-id metal-id-fails \
        metal-read metal-read-fails metal-read-id

metal: $(METAL_STEPS)

metal-layout: $(METAL_GDS)

$(METAL_DEF): $(FINAL_DEF) flow/metal.tcl $(METAL_CHANGES)
	@mkdir -p $(METAL_LAYOUT)
	CORE_PERIOD=$(LAYOUT_PERIOD) METAL_CHANGE="$(METAL_CHANGES)" METAL_DIR=$(METAL_LAYOUT) \
	    $(call run_layout,flow/metal.tcl,$(METAL_LAYOUT)/metal.log)
	@grep -E "^(metal|revision):" $(METAL_LAYOUT)/metal.log

$(METAL_GDS): $(METAL_DEF) flow/stream.py
	$(PYTHON_EXE) flow/stream.py --platform $(PLATFORM_DIR) --def $(METAL_DEF) --out $@ \
	    > $(METAL_LAYOUT)/stream.log 2>&1 || { tail -n 20 $(METAL_LAYOUT)/stream.log; exit 1; }
	@grep -E "^stream:" $(METAL_LAYOUT)/stream.log

# $(call metal_stops,DIR,SCRIPT,MESSAGE): the stage with one more change
# script must fail with MESSAGE and leave no layout in DIR.
define metal_stops
	rm -rf $(1) && mkdir -p $(1)
	! CORE_PERIOD=$(LAYOUT_PERIOD) METAL_CHANGE="$(METAL_CHANGES) $(2)" METAL_DIR=$(1) \
	    SDC_FILE=$(FUNC_SDC) $(LAYOUT) flow/metal.tcl > $(1)/metal.log 2>&1
	grep -E "$(3)" $(1)/metal.log
	test ! -e $(1)/frondelite_sf.def
endef

metal-turn-fails: $(FINAL_DEF)
	$(call metal_stops,$(METAL_BUILD)/turned_cell,tests/cases/metal_turned_cell.tcl,metal: 1 instances changed)

metal-short-fails: $(FINAL_DEF)
	$(call metal_stops,$(METAL_BUILD)/rail_short,tests/cases/metal_rail_short.tcl,metal: the reroute left [0-9]+ router violations)

# Revision ties of the changed netlist
metal-id: $(METAL_DEF)
	python3 scripts/check_metal_id.py check $(METAL_NETLIST) --revision 0x$(METAL_REVISION)

metal-id-fails: $(METAL_DEF)
	@mkdir -p $(METAL_BUILD)/id_fails
	! python3 scripts/check_metal_id.py check $(METAL_NETLIST) --revision 0x$(ID_REVISION) \
	    > $(METAL_BUILD)/id_fails/check.log
	grep "^metal-id: FAIL revision 0x$(METAL_REVISION), expected 0x$(ID_REVISION)" $(METAL_BUILD)/id_fails/check.log

# Gate-level read of ID through the register port, on the changed and the
# base netlists. A read of the base that expects the changed revision must
# fail.
READ_ID_PERIOD := $(PERIOD_NS_$(LAYOUT_GRADE))

metal-read: $(METAL_DEF)
	@mkdir -p $(METAL_BUILD)/read_id $(METAL_BUILD)/read_id_base
	python3 scripts/scan_shift.py copy $(METAL_NETLIST) --out $(METAL_BUILD)/read_id/netlist.v \
	    --models $(CELL_MODELS) $(MACRO_MODELS)
	$(MAKE) --no-print-directory CORE_PERIOD_NS=$(READ_ID_PERIOD) FOUR_STATE_PLUSARGS=+id=$(ID_PRODUCT)$(METAL_REVISION) \
	    READ_ID_DIR=$(METAL_BUILD)/read_id metal-read-id
	grep "^four-state: ID 0x$(ID_PRODUCT)$(METAL_REVISION) as expected" $(METAL_BUILD)/read_id/four_state.log
	python3 scripts/scan_shift.py copy $(FINAL_DIR)/frondelite_sf.v --out $(METAL_BUILD)/read_id_base/netlist.v \
	    --models $(CELL_MODELS) $(MACRO_MODELS)
	$(MAKE) --no-print-directory CORE_PERIOD_NS=$(READ_ID_PERIOD) FOUR_STATE_PLUSARGS=+id=$(ID_PRODUCT)$(ID_REVISION) \
	    READ_ID_DIR=$(METAL_BUILD)/read_id_base metal-read-id
	grep "^four-state: ID 0x$(ID_PRODUCT)$(ID_REVISION) as expected" $(METAL_BUILD)/read_id_base/four_state.log

metal-read-fails: $(FINAL_DEF)
	@mkdir -p $(METAL_BUILD)/read_id_wrong
	python3 scripts/scan_shift.py copy $(FINAL_DIR)/frondelite_sf.v --out $(METAL_BUILD)/read_id_wrong/netlist.v \
	    --models $(CELL_MODELS) $(MACRO_MODELS)
	! $(MAKE) --no-print-directory CORE_PERIOD_NS=$(READ_ID_PERIOD) FOUR_STATE_PLUSARGS=+id=$(ID_PRODUCT)$(METAL_REVISION) \
	    READ_ID_DIR=$(METAL_BUILD)/read_id_wrong metal-read-id > $(METAL_BUILD)/read_id_wrong/make.log 2>&1
	grep "^four-state: ID read as 0x$(ID_PRODUCT)$(ID_REVISION), expected 0x$(ID_PRODUCT)$(METAL_REVISION)" \
	    $(METAL_BUILD)/read_id_wrong/four_state.log

# READ_ID_DIR holds the netlist copy, and FOUR_STATE_PLUSARGS the value
# that ID must read.
metal-read-id:
	$(call run_four_state,$(READ_ID_DIR),-nospecify,$(READ_ID_DIR)/netlist.v)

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
