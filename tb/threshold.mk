# ----------------------------------------------------------------------------
# threshold.mk : w_req_ready at the serializer slot threshold, and its
# failing copy
# ----------------------------------------------------------------------------

THRESHOLD_DIR    := build/threshold
THRESHOLD_BENCH  := tb/fsf_threshold_tb.sv
ONE_PUSH_INGRESS := $(THRESHOLD_DIR)/one_push/fsf_ingress.v

.PHONY: slot-threshold slot-threshold-fails

# $(call run_slot_threshold,PERIOD_NS)
define run_slot_threshold
	$(call threshold_simulation,$(THRESHOLD_DIR)/threshold_$(1).log,$(MACRO_MODELS) $(CELL_MODELS) \
	    $(DESIGN_FILES) $(THRESHOLD_BENCH),+seed=1 +period_ns=$(1)) \
	    || { tail -n 20 $(THRESHOLD_DIR)/threshold_$(1).log; exit 1; }
	grep -E "^slot-threshold: (Req|ports)" $(THRESHOLD_DIR)/threshold_$(1).log
	tail -n 1 $(THRESHOLD_DIR)/threshold_$(1).log | grep -x "BENCH PASS"
endef

# A Req alone, a Req and an RwD at one edge, and nothing handed over, on both
# sides of the 10 slots that Reqs leave, at both speed grades
slot-threshold:
	@mkdir -p $(THRESHOLD_DIR)
	test -n "$(DESIGN_FILES)"
	$(call run_slot_threshold,1.111)
	$(call run_slot_threshold,1.000)

# A copy of the ingress in which a Req handed over alone needs 11 slots left
# after the edge must close w_req_ready with 10 left.
slot-threshold-fails:
	@mkdir -p $(dir $(ONE_PUSH_INGRESS))
	test -n "$(DESIGN_FILES)"
	patch -p1 -s -o - rtl/fsf_ingress.v < tests/cases/ingress_one_push_threshold.patch > $(ONE_PUSH_INGRESS)
	! cmp -s rtl/fsf_ingress.v $(ONE_PUSH_INGRESS)
	! $(call threshold_simulation,$(dir $(ONE_PUSH_INGRESS))threshold.log,$(MACRO_MODELS) $(CELL_MODELS) \
	    $(patsubst rtl/fsf_ingress.v,$(ONE_PUSH_INGRESS),$(DESIGN_FILES)) $(THRESHOLD_BENCH),+seed=1 +period_ns=1.000)
	grep -E "^ERROR: .*a Req alone with 53 parked: w_req_ready 0 after the edge, with 10 slots left" \
	    $(dir $(ONE_PUSH_INGRESS))threshold.log
