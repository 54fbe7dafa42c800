# ----------------------------------------------------------------------------
# credit.mk : east credit-rate bench and its failing copy
# ----------------------------------------------------------------------------

CREDIT_DIR   := build/credit
CREDIT_BENCH := tb/fsf_credit_tb.sv
LATE_EGRESS  := $(CREDIT_DIR)/late_credit/fsf_egress.v

.PHONY: credit-rate credit-rate-fails

# $(call run_credit_rate,PERIOD_NS)
define run_credit_rate
	$(call credit_simulation,$(CREDIT_DIR)/rate_$(1).log,$(MACRO_MODELS) $(CELL_MODELS) $(DESIGN_FILES) \
	    $(CREDIT_BENCH),+seed=1 +period_ns=$(1)) || { tail -n 20 $(CREDIT_DIR)/rate_$(1).log; exit 1; }
	grep -E "^(credit-rate: (Req|RwD) |FIGURE credit_write_gbps)" $(CREDIT_DIR)/rate_$(1).log
	tail -n 1 $(CREDIT_DIR)/rate_$(1).log | grep -x "BENCH PASS"
endef

# 12 credits per class, each returned as late as full rate allows, at both
# speed grades
credit-rate:
	@mkdir -p $(CREDIT_DIR)
	test -n "$(DESIGN_FILES)"
	$(call run_credit_rate,1.111)
	$(call run_credit_rate,1.000)

# A copy of the egress whose returned credits reach their counters one edge
# late must fall below full rate on the same 12 credits.
credit-rate-fails:
	@mkdir -p $(dir $(LATE_EGRESS))
	test -n "$(DESIGN_FILES)"
	patch -p1 -s -o - rtl/fsf_egress.v < tests/cases/egress_late_credit.patch > $(LATE_EGRESS)
	! cmp -s rtl/fsf_egress.v $(LATE_EGRESS)
	! $(call credit_simulation,$(dir $(LATE_EGRESS))rate.log,$(MACRO_MODELS) $(CELL_MODELS) \
	    $(patsubst rtl/fsf_egress.v,$(LATE_EGRESS),$(DESIGN_FILES)) $(CREDIT_BENCH),+seed=1 +period_ns=1.000)
	grep -E "^ERROR: .*RwD stream below full rate" $(dir $(LATE_EGRESS))rate.log
