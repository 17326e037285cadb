FLAT_CORNERS ?= SS TT FF
FLAT_MODES ?= func shift
SIGNOFF_LEVELS := $(LEVELS) rfc_coder_eco rfc_top_eco
SIGNOFF_FLAGS ?=
OWN_CHECKS ?= flat-timing scan-flush four-state check-slvt cell-classes check-idle-power check-final-floorplan reset-jitter reset-chain reset-overlap reset-stall reset-stall-fab reset-order reset-sweep

.PHONY: signoff handoff flat-timing flat-timing-fault check-final-floorplan review-runs $(addprefix signoff-,$(SIGNOFF_LEVELS))

# Every level of both revisions from a clean build to GDS, signoff's whole
# run of each and the project's own scripts. Every part runs and a failure
# fails the target: within it, a level's run or a script that fails is
# written to signoff.failed and the rest go on. In a parallel make a level's
# run starts once its views are built, a top's after its partitions' runs
# (its levels check reads them), and the scripts that read layouts once
# both revisions are built.
SIGNOFF_FAILED := $(BUILD)/signoff.failed

signoff:
	mkdir -p $(BUILD)
	rm -f $(SIGNOFF_FAILED)
	status=0; \
	$(MAKE) -k SIGNOFF_ALL=1 signoff-all || status=1; \
	if [ -s $(SIGNOFF_FAILED) ]; then echo "failed:" $$(cat $(SIGNOFF_FAILED)); status=1; fi; \
	exit $$status

# every level's hand-off folder in both revisions (mk/handoff.mk)
handoff: handoff-base handoff-eco

$(addprefix signoff-,$(SIGNOFF_LEVELS)): signoff-%:
	$(SIGNOFF) run signoff/$*.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$* \
	  $(if $(SIGNOFF_ALL),|| echo signoff-$* >> $(SIGNOFF_FAILED))

ifneq ($(SIGNOFF_ALL),)
.PHONY: signoff-all $(addprefix own-,$(OWN_CHECKS) review-runs)
signoff-all: $(addprefix signoff-,$(SIGNOFF_LEVELS)) $(addprefix own-,$(OWN_CHECKS) review-runs)
signoff-rfc_coder: handoff-base-rfc_coder
signoff-rfc_frontend: handoff-base-rfc_frontend
signoff-rfc_top: handoff-base-rfc_top signoff-rfc_coder signoff-rfc_frontend
signoff-rfc_coder_eco: handoff-eco-rfc_coder
signoff-rfc_top_eco: handoff-eco-rfc_top signoff-rfc_coder_eco signoff-rfc_frontend
$(addprefix own-,$(OWN_CHECKS) review-runs): own-%:
	$(MAKE) $* || echo $* >> $(SIGNOFF_FAILED)
# the reset runs simulate the RTL and start at once; the rest read layouts
$(addprefix own-,$(filter-out reset-%,$(OWN_CHECKS)) review-runs): handoff
endif

# signoff's release bars on each level's built database, after make signoff
# has recorded the figures that the release compares with
.PHONY: release $(addprefix release-,$(SIGNOFF_LEVELS))
release: $(addprefix release-,$(SIGNOFF_LEVELS))
$(addprefix release-,$(SIGNOFF_LEVELS)): release-%:
	$(SIGNOFF) run signoff/$*.toml --release -j $(SIGNOFF_CORES) --out $(BUILD)/release/$*

# every level's final netlist and parasitics in one hierarchy, one corner and
# mode a session
flat-timing:
	mkdir -p $(BUILD)/flat
	status=0; \
	for corner in $(FLAT_CORNERS); do \
	  for mode in $(FLAT_MODES); do \
	    CORNER=$$corner MODE=$$mode BUILD=$(BUILD) OUT=$(BUILD)/flat/$${corner}_$$mode \
	      sta -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl > $(BUILD)/flat/$${corner}_$$mode.log 2>&1 || status=1; \
	    grep -v '^Warning' $(BUILD)/flat/$${corner}_$$mode.log; \
	  done; \
	done; \
	exit $$status

# The coder's parasitics twenty times too large must fail flat timing.
flat-timing-fault:
	rm -rf $(BUILD)/flat/fault
	mkdir -p $(BUILD)/flat/fault/rfc_coder $(BUILD)/flat/fault/rfc_frontend $(BUILD)/flat/fault/rfc_top
	for level in $(LEVELS); do \
	  ln -s $(abspath $(BUILD))/$$level/6_final.v $(BUILD)/flat/fault/$$level/6_final.v; \
	done
	ln -s $(abspath $(BUILD))/rfc_frontend/6_final.spef $(BUILD)/flat/fault/rfc_frontend/6_final.spef
	ln -s $(abspath $(BUILD))/rfc_top/6_final.spef $(BUILD)/flat/fault/rfc_top/6_final.spef
	python3 tests/faults/scale_spef.py $(BUILD)/rfc_coder/6_final.spef $(BUILD)/flat/fault/rfc_coder/6_final.spef
	if CORNER=SS MODE=func BUILD=$(BUILD)/flat/fault OUT=$(BUILD)/flat/fault/SS_func \
	  sta -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl > $(BUILD)/flat/fault/SS_func.log 2>&1; then \
	  echo "flat timing passed a coder with twenty times its capacitance"; exit 1; \
	else \
	  grep "flat timing fails" $(BUILD)/flat/fault/SS_func.log; \
	fi

# utilization and channels on the routed databases
check-final-floorplan:
	for level in $(LEVELS); do \
	  LEVEL=$$level FLOORPLAN_DB=$(BUILD)/$$level/2_1_floorplan.odb PLACED_DB=$(BUILD)/$$level/6_final.odb \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl || exit 1; \
	done

# the runs that the design review names: the range loop on the routed coder
# (R9), congestion along the top's spine (R10) and at INIT's edge (R11)
review-runs:
	mkdir -p $(BUILD)/review
	LEVEL=rfc_coder BUILD_DIR=$(BUILD)/rfc_coder OUT=$(BUILD)/review/range_loop.txt \
	  $(OPENROAD) -no_init -exit scripts/range_loop.tcl
	for level in rfc_top rfc_coder; do \
	  LEVEL=$$level BUILD_DIR=$(BUILD)/$$level OUT=$(BUILD)/review/$$level QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -gui scripts/congestion.tcl || exit 1; \
	done
