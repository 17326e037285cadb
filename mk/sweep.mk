# reset_sweep at every clk_core cycle, on the top's bench outside sign-off

SWEEP_DIR ?= $(BUILD)/sweep
SWEEP_SEEDS ?= 1 2

.PHONY: reset-sweep reset-sweep-fault

# The committed reset_sweep resets at every 13th clk_core cycle of its
# six-tile frame to keep the bench within its time budget. These runs take
# the same run from the generator with a stride of 1, and each log must show
# that stride and one sweep step for every cycle that the bench swept.
define sweep_runs
	rm -rf $(2)
	mkdir -p $(2)
	python3 tests/gen_cases.py --out $(2)/cases --sweep-stride 1 reset_sweep > $(2)/cases.log
	grep -q -- "--sweep-stride 1 " $(2)/cases/reset_sweep.ctl.hex
	RTL=$(1) scripts/reset_runs.sh $(2)/runs reset_sweep "$(3)" '+define+RFC_CASES="$(2)/cases/"' $(4) > $(2)/summary.txt 2>&1; \
	  echo $$? > $(2)/status
	cat $(2)/summary.txt
endef

reset-sweep:
	$(call sweep_runs,$(RTL),$(SWEEP_DIR)/committed,$(SWEEP_SEEDS))
	test "$$(cat $(SWEEP_DIR)/committed/status)" -eq 0
	for seed in $(SWEEP_SEEDS); do \
	  log=$(SWEEP_DIR)/committed/runs/reset_sweep.seed$$seed.log; \
	  awk '/^sweep: reset kind/ { stride = $$7; cycles = $$11 } /^run reset_sweep:/ { steps = $$(NF - 2) } \
	    END { printf "seed %s: stride %s, %s cycles swept, %s sweep steps\n", seed, stride, cycles, steps; \
	          exit !(stride == 1 && cycles > 0 && steps == cycles + 1) }' seed=$$seed $$log \
	    || { echo "reset sweep: FAIL, seed $$seed did not reset at every cycle (log $$log)"; exit 1; }; \
	done

# The fault must fail the sweep. size_due_kept leaves the merge's pending
# size record set through a core reset, which the merge's own assertion
# catches within the sweep at a stride of 1 and which seed 1 at the
# committed stride of 13 does not reach.
SWEEP_FAULT ?= size_due_kept
SWEEP_FAULT_ARGUMENTS ?=
SWEEP_FAULT_MESSAGE ?= Assertion failed

reset-sweep-fault:
	rm -rf $(SWEEP_DIR)/$(SWEEP_FAULT)
	mkdir -p $(SWEEP_DIR)/$(SWEEP_FAULT)
	cp -r $(RTL) $(SWEEP_DIR)/$(SWEEP_FAULT)/rtl
	patch -d $(SWEEP_DIR)/$(SWEEP_FAULT) -p1 < tests/faults/$(SWEEP_FAULT).patch
	$(call sweep_runs,$(SWEEP_DIR)/$(SWEEP_FAULT)/rtl,$(SWEEP_DIR)/$(SWEEP_FAULT)/sweep,1,$(SWEEP_FAULT_ARGUMENTS))
	grep ': FAIL, exit' $(SWEEP_DIR)/$(SWEEP_FAULT)/sweep/summary.txt | grep -q '$(SWEEP_FAULT_MESSAGE)' \
	  || { echo "the sweep passed the fault $(SWEEP_FAULT)"; exit 1; }
