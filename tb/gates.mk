# ----------------------------------------------------------------------------
# gates.mk : clock-gate assertions, failing copies and gate activity
# ----------------------------------------------------------------------------

GATE_DIR        := build/gates
GATE_ASSERTIONS := tb/fsf_gate_assertions.sv
GATE_ACTIVITY   := tb/fsf_gate_activity.sv
GATE_RUNS       := workload:1 review:1 structures:10 reset_single:5 models:9
gate_seed        = $(word 2,$(subst :, ,$(filter $(1):%,$(GATE_RUNS))))
gate_test        = $(firstword $(subst :, ,$(1)))

# checks that print a case count, and lines of the activity report
GATE_CASES      := 179
GATE_LINES      := 74

.PHONY: gate-assertions gate-activity gate-assertions-fails gate-cases-fails

# $(call gate_simulation,LOG,DESIGN_FILES,BOUND_FILES,TEST:SEED)
gate_simulation = $(call bench_simulation,$(1),$(MACRO_MODELS) $(CELL_MODELS) $(2) $(BENCH_FILES) $(3),+test=$(call gate_test,$(4)) +seed=$(word 2,$(subst :, ,$(4))))

# ============================================================================
# Assertions
# ============================================================================

# Every check must have met its case in at least one of the runs, since a
# check whose case never came proves nothing. Each run prints its counts.
# $(call gate_cases,LOGS)
define gate_cases
	awk '$$1 == "GATE-CASES" { count[$$2 " " $$3] += $$4 } \
	    END { checks = 0; missed = 0; \
	          for (key in count) { checks++; if (count[key] == 0) { print "gate-assertions: never met: " key; missed++ } } \
	          printf "gate-assertions: %d checks, %d never met\n", checks, missed; \
	          exit (missed > 0 || checks != $(GATE_CASES)) }' $(1)
endef

gate-assertions: $(foreach run,$(GATE_RUNS),gate-run-$(call gate_test,$(run)))
	$(call gate_cases,$(foreach run,$(GATE_RUNS),$(GATE_DIR)/runs/$(call gate_test,$(run)).log))

gate-run-%:
	@mkdir -p $(GATE_DIR)/runs
	test -n "$(DESIGN_FILES)" && test -n "$(BENCH_FILES)" && test -n "$(call gate_seed,$*)"
	$(call gate_simulation,$(GATE_DIR)/runs/$*.log,$(DESIGN_FILES),$(GATE_ASSERTIONS),$*:$(call gate_seed,$*)) \
	    || { grep -m 10 "gate_assertions" $(GATE_DIR)/runs/$*.log; tail -n 20 $(GATE_DIR)/runs/$*.log; exit 1; }
	grep -x "BENCH PASS" $(GATE_DIR)/runs/$*.log
	! grep -E "^(%Error|Error|ERROR)|gate (open|closed) in " $(GATE_DIR)/runs/$*.log
	test $$(grep -c "^GATE-CASES " $(GATE_DIR)/runs/$*.log) -eq $(GATE_CASES)

# ============================================================================
# Activity
# ============================================================================

# The sign-off workload with the assertions and the activity monitor bound
gate-activity:
	@mkdir -p $(GATE_DIR)
	test -n "$(DESIGN_FILES)" && test -n "$(BENCH_FILES)"
	$(call gate_simulation,$(GATE_DIR)/activity.log,$(DESIGN_FILES),$(GATE_ASSERTIONS) $(GATE_ACTIVITY),workload:1) \
	    || { tail -n 20 $(GATE_DIR)/activity.log; exit 1; }
	grep -x "BENCH PASS" $(GATE_DIR)/activity.log
	grep "^ACTIVITY " $(GATE_DIR)/activity.log | sort -k 2,2 -s > $(GATE_DIR)/activity.txt
	test $$(wc -l < $(GATE_DIR)/activity.txt) -eq $(GATE_LINES)
	cat $(GATE_DIR)/activity.txt

# ============================================================================
# Failing copies
# ============================================================================

# Each gate has a copy whose enable is stuck at 1, which the closed check
# must catch, and a copy whose enable misses a cycle that it needs, which
# the open check must catch. A copy runs the shortest test that reaches its
# case and must fail there with the expected message.
GATE_FAILS := pair_stuck pair_read_only l2_stuck l2_late l3_stuck l3_late l4_stuck l4_early \
              drained_stuck drained_late entry_stuck entry_push_only count_stuck count_no_event \
              count_events_only snapshot_stuck snapshot_no_copy replay_stuck replay_no_park

# Way macro pair
fail_file_pair_stuck          := fsf_bank.v
fail_edit_pair_stuck          := s/\(way0_ce \|\| way1_ce\)/(1\x27b1)/
fail_run_pair_stuck           := workload:1
fail_message_pair_stuck       := pair gate open in a cycle without access

fail_file_pair_read_only      := fsf_bank.v
fail_edit_pair_read_only      := s/\(way0_ce \|\| way1_ce\)/(!scan_en \&\& l1_valid)/
fail_run_pair_read_only       := workload:1
fail_message_pair_read_only   := pair gate closed in a cycle that accesses a way macro

# Lookup stages
fail_file_l2_stuck            := fsf_bank.v
fail_edit_l2_stuck            := s/\.enable  \(l1_valid\)/.enable  (1\x27b1)/
fail_run_l2_stuck             := workload:1
fail_message_l2_stuck         := L2 gate open in a cycle without a lookup into L2

fail_file_l2_late             := fsf_bank.v
fail_edit_l2_late             := s/\.enable  \(l1_valid\)/.enable  (l2_valid)/
fail_run_l2_late              := workload:1
fail_message_l2_late          := L2 gate closed in a cycle that takes a lookup into L2

fail_file_l3_stuck            := fsf_bank.v
fail_edit_l3_stuck            := s/\.enable  \(l2_valid\)/.enable  (1\x27b1)/
fail_run_l3_stuck             := workload:1
fail_message_l3_stuck         := L3 gate open in a cycle without a lookup into L3

fail_file_l3_late             := fsf_bank.v
fail_edit_l3_late             := s/\.enable  \(l2_valid\)/.enable  (l3_valid)/
fail_run_l3_late              := workload:1
fail_message_l3_late          := L3 gate closed in a cycle that takes a lookup into L3

fail_file_l4_stuck            := fsf_bank.v
fail_edit_l4_stuck            := s/\.enable  \(l3_valid\)/.enable  (1\x27b1)/
fail_run_l4_stuck             := workload:1
fail_message_l4_stuck         := L4 gate open in a cycle without a lookup into L4

fail_file_l4_early            := fsf_bank.v
fail_edit_l4_early            := s/\.enable  \(l3_valid\)/.enable  (l2_valid)/
fail_run_l4_early             := workload:1
fail_message_l4_early         := L4 gate closed in a cycle that takes a lookup into L4

# Last drained entry
fail_file_drained_stuck       := fsf_bank.v
fail_edit_drained_stuck       := s/\.enable  \(drain\)/.enable  (1\x27b1)/
fail_run_drained_stuck        := workload:1
fail_message_drained_stuck    := drained gate open in a cycle without a drain

fail_file_drained_late        := fsf_bank.v
fail_edit_drained_late        := s/\.enable  \(drain\)/.enable  (drained_valid)/
fail_run_drained_late         := workload:1
fail_message_drained_late     := drained gate closed in a cycle that drains

# Write buffer entries
fail_file_entry_stuck         := fsf_bank.v
fail_edit_entry_stuck         := s/\(push_slot\[slot\] \|\| drain\)/(1\x27b1)/
fail_run_entry_stuck          := workload:1
fail_message_entry_stuck      := entry gate open in a cycle without a push into its slot or a drain

fail_file_entry_push_only     := fsf_bank.v
fail_edit_entry_push_only     := s/\(push_slot\[slot\] \|\| drain\)/(push_slot[slot])/
fail_run_entry_push_only      := workload:1
fail_message_entry_push_only  := entry gate closed in a cycle that drains

# Event counters
fail_file_count_stuck         := fsf_csr.v
fail_edit_count_stuck         := s/\(!core_reset_n \|\| clear_counters \|\| \(\|increment\)\)/(1\x27b1)/
fail_run_count_stuck          := workload:1
fail_message_count_stuck      := count gate open in a cycle without an event, a clear or a reset

fail_file_count_no_event      := fsf_csr.v
fail_edit_count_no_event      := s/\(!core_reset_n \|\| clear_counters \|\| \(\|increment\)\)/(!core_reset_n || clear_counters)/
fail_run_count_no_event       := review:1
fail_message_count_no_event   := count gate closed in a cycle with a counter event

# The counter gate without its reset and clear terms, as the surviving
# mutant of the sign-off draw (rtl/fsf_csr.v, control 94) has it
fail_file_count_events_only      := fsf_csr.v
fail_edit_count_events_only      := s/\(!core_reset_n \|\| clear_counters \|\| \(\|increment\)\)/((|increment))/
fail_run_count_events_only       := workload:1
fail_message_count_events_only   := count gate closed in a core reset cycle

# Snapshots
fail_file_snapshot_stuck      := fsf_csr.v
fail_edit_snapshot_stuck      := s/\(!core_reset_n \|\| copy_counters\)/(1\x27b1)/
fail_run_snapshot_stuck       := workload:1
fail_message_snapshot_stuck   := snapshot gate open in a cycle without a copy or a reset

fail_file_snapshot_no_copy    := fsf_csr.v
fail_edit_snapshot_no_copy    := s/\(!core_reset_n \|\| copy_counters\)/(!core_reset_n)/
fail_run_snapshot_no_copy     := workload:1
fail_message_snapshot_no_copy := snapshot gate closed in a cycle with a copy command

# Replay macros
fail_file_replay_stuck        := fsf_serializer.v
fail_edit_replay_stuck        := s/= !scan_en \&\& \(park_write \|\| slots_used != 7.d0\)/= 1\x27b1/
fail_run_replay_stuck         := workload:1
fail_message_replay_stuck     := replay gate open in a cycle without a park write or a used slot

fail_file_replay_no_park      := fsf_serializer.v
fail_edit_replay_no_park      := s/= !scan_en \&\& \(park_write \|\| slots_used != 7.d0\)/= !scan_en \&\& slots_used != 7\x27d0/
fail_run_replay_no_park       := review:1
fail_message_replay_no_park   := replay gate closed in a cycle that accesses a replay macro

gate-assertions-fails: $(addprefix gate-fail-,$(GATE_FAILS)) gate-cases-fails

# The workload alone has no counter event, so its counts must fail.
gate-cases-fails: gate-run-workload
	! $(call gate_cases,$(GATE_DIR)/runs/workload.log) > $(GATE_DIR)/runs/workload_cases.txt
	grep "never met: .*u_csr\.u_gate_assertions\.g_counter\[5\]\.u_event open" $(GATE_DIR)/runs/workload_cases.txt

gate-fail-%:
	@mkdir -p $(GATE_DIR)/fails/$*
	test -n "$(DESIGN_FILES)" && test -n "$(BENCH_FILES)" && test -n "$(fail_file_$*)"
	perl -0pe '$(fail_edit_$*)' rtl/$(fail_file_$*) > $(GATE_DIR)/fails/$*/$(fail_file_$*)
	! cmp -s rtl/$(fail_file_$*) $(GATE_DIR)/fails/$*/$(fail_file_$*)
	! $(call gate_simulation,$(GATE_DIR)/fails/$*/run.log, \
	    $(patsubst rtl/$(fail_file_$*),$(GATE_DIR)/fails/$*/$(fail_file_$*),$(DESIGN_FILES)),$(GATE_ASSERTIONS),$(fail_run_$*))
	grep -m 1 "u_gate_assertions.*: $(fail_message_$*) (" $(GATE_DIR)/fails/$*/run.log
