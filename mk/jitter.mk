# own reset checks, on the top's bench outside sign-off

RESET_DIR ?= $(BUILD)/reset_runs
JITTER_RUNS ?= reset_core reset_fab reset_both reset_sweep reset_transfer
JITTER_SEEDS ?= 1 2 3 4

.PHONY: reset-jitter reset-jitter-fault reset-chain reset-chain-fault reset-stall reset-stall-fault reset-stall-fab \
  reset-stall-fab-fault reset-overlap reset-overlap-fault reset-order reset-order-fault

# the reset runs on the synchronizer model in which each bit may take one clock more
reset-jitter:
	RTL=$(RTL) scripts/reset_runs.sh $(RESET_DIR)/jitter "$(JITTER_RUNS)" "$(JITTER_SEEDS)" +define+RFC_SYNC_JITTER tb/rfc_jitter_monitor.sv

# Two faults must fail them: one synchronizer bit three clocks late, and a
# pointer cleared at once by its own side's reset, the race that they guard.
JITTER_FAULTS ?= sync_late_bit pointer_clear_at_reset

reset-jitter-fault:
	for fault in $(JITTER_FAULTS); do \
	  rm -rf $(RESET_DIR)/$$fault; \
	  mkdir -p $(RESET_DIR)/$$fault; \
	  cp -r $(RTL) $(RESET_DIR)/$$fault/rtl; \
	  patch -d $(RESET_DIR)/$$fault -p1 < tests/faults/$$fault.patch || exit 1; \
	  if RTL=$(RESET_DIR)/$$fault/rtl scripts/reset_runs.sh $(RESET_DIR)/$$fault/runs "$(JITTER_RUNS)" 1 \
	      +define+RFC_SYNC_JITTER tb/rfc_jitter_monitor.sv; then \
	    echo "the jitter check passed the fault $$fault"; exit 1; \
	  fi; \
	done

# a second reset of clk_core alone at each cycle of the first one's handshake
reset-chain:
	RTL=$(RTL) scripts/reset_runs.sh $(RESET_DIR)/chain reset_chain "1 2"

# An abort beat for every reset of clk_core, covered or not, must fail it.
reset-chain-fault:
	rm -rf $(RESET_DIR)/abort_every_reset
	mkdir -p $(RESET_DIR)/abort_every_reset
	cp -r $(RTL) $(RESET_DIR)/abort_every_reset/rtl
	patch -d $(RESET_DIR)/abort_every_reset -p1 < tests/faults/abort_every_reset.patch
	if RTL=$(RESET_DIR)/abort_every_reset/rtl scripts/reset_runs.sh $(RESET_DIR)/abort_every_reset/runs reset_chain 1; then \
	  echo "the chain check passed the fault abort_every_reset"; exit 1; \
	fi

# A second reset of clk_core alone falls while the sink holds the abort beat
# of the first, and the sink raises m_axis_tready at each clk_fab edge from 2
# before that fall to 48 after it, one run an edge.
STALL_OFFSETS ?= $(shell seq -2 48)
STALL_SEEDS ?= 1 2

reset-stall:
	JOBS=2 RTL=$(RTL) scripts/reset_runs.sh $(RESET_DIR)/stall "$(addprefix reset_stall+stall=,$(STALL_OFFSETS))" "$(STALL_SEEDS)"

# A fault must fail every offset that the committed RTL passes, with the
# message given: abort_open_only_while_owed on a second abort beat for a reset
# that the presented one covers, and abort_withdrawn_at_core_reset on the
# stream rule that holds a presented beat until it is taken.
STALL_FAULT_OFFSETS ?= $(shell seq 2 48)

define stall_fault
	rm -rf $(RESET_DIR)/$(1)
	mkdir -p $(RESET_DIR)/$(1)
	cp -r $(RTL) $(RESET_DIR)/$(1)/rtl
	patch -d $(RESET_DIR)/$(1) -p1 < tests/faults/$(1).patch
	JOBS=2 RTL=$(RESET_DIR)/$(1)/rtl scripts/reset_runs.sh $(RESET_DIR)/$(1)/runs "$(addprefix reset_stall+stall=,$(STALL_FAULT_OFFSETS))" 1 \
	  | tee $(RESET_DIR)/$(1)/summary.txt || true
	test "$$(grep ': FAIL, exit' $(RESET_DIR)/$(1)/summary.txt | grep -c -E '$(2)')" -eq $(words $(STALL_FAULT_OFFSETS)) \
	  || { echo "the stall check did not fail the fault $(1) at every offset"; exit 1; }
endef

reset-stall-fault:
	$(call stall_fault,abort_open_only_while_owed,abort beat beyond the 1 owed)
	$(call stall_fault,abort_withdrawn_at_core_reset,m_axis_ beat withdrawn or changed before m_axis_tready)

# A reset of clk_fab alone falls while the sink holds the abort beat of a
# reset of clk_core alone, at each clk_fab edge from 0 to 40 after the beat
# appears, one run an edge.
STALL_FAB_OFFSETS ?= $(shell seq 0 40)
STALL_FAB_SEEDS ?= 1 2 3 4

reset-stall-fab:
	JOBS=2 RTL=$(RTL) scripts/reset_runs.sh $(RESET_DIR)/stall_fab "$(addprefix reset_stall_fab+stall=,$(STALL_FAB_OFFSETS))" "$(STALL_FAB_SEEDS)"

# A fault must fail every offset with the message given: abort_kept_at_fab_reset
# on the rule that keeps m_axis_tvalid low in reset, and resume_never_sent for
# want of the resume record.
define stall_fab_fault
	rm -rf $(RESET_DIR)/stall_fab_$(1)
	mkdir -p $(RESET_DIR)/stall_fab_$(1)
	cp -r $(RTL) $(RESET_DIR)/stall_fab_$(1)/rtl
	patch -d $(RESET_DIR)/stall_fab_$(1) -p1 < tests/faults/$(1).patch
	JOBS=2 RTL=$(RESET_DIR)/stall_fab_$(1)/rtl scripts/reset_runs.sh $(RESET_DIR)/stall_fab_$(1)/runs \
	  "$(addprefix reset_stall_fab+stall=,$(STALL_FAB_OFFSETS))" 1 | tee $(RESET_DIR)/stall_fab_$(1)/summary.txt || true
	test "$$(grep ': FAIL, exit' $(RESET_DIR)/stall_fab_$(1)/summary.txt | grep -c '$(2)')" -eq $(words $(STALL_FAB_OFFSETS)) \
	  || { echo "the stall check did not fail the fault $(1) at every offset"; exit 1; }
endef

reset-stall-fab-fault:
	$(call stall_fab_fault,abort_kept_at_fab_reset,m_axis_tvalid high while rst_fab_n is low)
	$(call stall_fab_fault,resume_never_sent,still in state CHECK_RESUME)

# A reset of clk_fab that falls at each clk_core edge from 8 before to 12
# after the first one that sees rst_core_n high, one run an edge.
OVERLAP_OFFSETS ?= -8 -7 -6 -5 -4 -3 -2 -1 0 1 2 3 4 5 6 7 8 9 10 11 12
OVERLAP_SEEDS ?= 1 2

reset-overlap:
	JOBS=2 RTL=$(RTL) scripts/reset_runs.sh $(RESET_DIR)/overlap "$(addprefix reset_overlap+overlap=,$(OVERLAP_OFFSETS))" "$(OVERLAP_SEEDS)"

# A fault must fail every edge given with it, each of which the committed RTL
# passes, with the message given: resume_never_sent the edges after the
# release, for want of a resume record, and resume_note_late, which notes a
# reset of clk_fab 12 clk_core cycles late, the earlier overlapping ones.
define overlap_fault
	rm -rf $(RESET_DIR)/$(1)
	mkdir -p $(RESET_DIR)/$(1)
	cp -r $(RTL) $(RESET_DIR)/$(1)/rtl
	patch -d $(RESET_DIR)/$(1) -p1 < tests/faults/$(1).patch
	JOBS=2 RTL=$(RESET_DIR)/$(1)/rtl scripts/reset_runs.sh $(RESET_DIR)/$(1)/runs "$(addprefix reset_overlap+overlap=,$(2))" 1 \
	  | tee $(RESET_DIR)/$(1)/summary.txt || true
	test "$$(grep ': FAIL, exit' $(RESET_DIR)/$(1)/summary.txt | grep -c '$(3)')" -eq $(words $(2)) \
	  || { echo "the overlap check did not fail the fault $(1) at every edge"; exit 1; }
endef

reset-overlap-fault:
	$(call overlap_fault,resume_never_sent,0 1 2 3 4 5 6 7 8 9 10 11 12,still in state CHECK_RESUME)
	$(call overlap_fault,resume_note_late,-8 -7 -6 -5 -4,resume record after resets of clk_core and clk_fab that overlap)

# A reset of clk_fab alone is followed by one of clk_core alone, whose
# rst_core_n falls at each step of 0.105 clk_fab cycles from one cycle before
# to six after the rise of rst_fab_n, and 1.26 and 2 cycles before it, one run
# a step.
ORDER_STEPS ?= -19 -12 $(shell seq -9 58)
ORDER_SEEDS ?= 1 2 3 4

reset-order:
	JOBS=2 RTL=$(RTL) scripts/reset_runs.sh $(RESET_DIR)/order "$(addprefix reset_order+order=,$(ORDER_STEPS))" "$(ORDER_SEEDS)"

# The fault core_reset_start_undelayed lets the release of a reset of clk_fab
# clear the start of a reset of clk_core that follows it, and must fail every
# step after the rise of rst_fab_n that it loses the abort beat at, each of
# which the committed RTL passes, on the missing abort beat.
ORDER_FAULT_STEPS ?= $(shell seq 1 18)

reset-order-fault:
	rm -rf $(RESET_DIR)/core_reset_start_undelayed
	mkdir -p $(RESET_DIR)/core_reset_start_undelayed
	cp -r $(RTL) $(RESET_DIR)/core_reset_start_undelayed/rtl
	patch -d $(RESET_DIR)/core_reset_start_undelayed -p1 < tests/faults/core_reset_start_undelayed.patch
	JOBS=2 RTL=$(RESET_DIR)/core_reset_start_undelayed/rtl scripts/reset_runs.sh $(RESET_DIR)/core_reset_start_undelayed/runs \
	  "$(addprefix reset_order+order=,$(ORDER_FAULT_STEPS))" 1 | tee $(RESET_DIR)/core_reset_start_undelayed/summary.txt || true
	test "$$(grep ': FAIL, exit' $(RESET_DIR)/core_reset_start_undelayed/summary.txt | grep -c '0 abort beats ahead of the new stream')" \
	  -eq $(words $(ORDER_FAULT_STEPS)) \
	  || { echo "the order check did not fail the fault core_reset_start_undelayed at every step"; exit 1; }
