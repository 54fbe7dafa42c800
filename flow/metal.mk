# ----------------------------------------------------------------------------
# metal.mk : revision ties and spare groups
# ----------------------------------------------------------------------------
# Frondelite-SF Specification, section 17.

CELL_LEFS        = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ID_PRODUCT      := 465346

.PHONY: check-metal-id check-metal-id-synth check-metal-id-final check-metal-id-fails check-spares check-spares-fails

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
# Gate-level read of ID
# ============================================================================

# The ID register read through the register port on a copy of a netlist in
# READ_ID_DIR, expecting FOUR_STATE_PLUSARGS' value (make eco-checks).
.PHONY: metal-read-id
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
