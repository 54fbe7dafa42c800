# ----------------------------------------------------------------------------
# unit.mk : unit testbench of the register block
# ----------------------------------------------------------------------------

UNIT_DIR      := build/unit
UNIT_BENCH    := tb/unit/fsf_csr_tb.sv
UNIT_RTL      := $(addprefix rtl/,fsf_sync.v fsf_reset_sync.v fsf_metal_id.v fsf_clock_gate.v)
UNIT_NO_CLEAR := $(UNIT_DIR)/flag_ignores_clear/fsf_csr.v

.PHONY: unit unit-fails

# $(call csr_unit_run,LOG,CSR_FILE)
csr_unit_run = $(call unit_simulation,$(1),$(UNIT_BENCH) $(2) $(UNIT_RTL) $(CELL_MODELS))

unit:
	@mkdir -p $(UNIT_DIR)
	$(call csr_unit_run,$(UNIT_DIR)/csr.log,rtl/fsf_csr.v)
	tail -n 1 $(UNIT_DIR)/csr.log | grep -x "BENCH PASS"

# The bench ends a failing run normally, so a copy whose uncorrectable flag
# ignores the counter clear must run to its end and report the flag still
# set after a clear.
unit-fails:
	@mkdir -p $(dir $(UNIT_NO_CLEAR))
	sed 's/(uncorrected_seen && !clear_counters)/uncorrected_seen/' rtl/fsf_csr.v > $(UNIT_NO_CLEAR)
	! cmp -s rtl/fsf_csr.v $(UNIT_NO_CLEAR)
	$(call csr_unit_run,$(dir $(UNIT_NO_CLEAR))csr.log,$(UNIT_NO_CLEAR))
	! grep -x "BENCH PASS" $(dir $(UNIT_NO_CLEAR))csr.log
	grep -E "^ERROR [0-9]+: after a clear: STATUS\[2\] reads 1, expected 0" $(dir $(UNIT_NO_CLEAR))csr.log
