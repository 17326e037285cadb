CELL_CLASSES_DIR ?= $(BUILD)/cell_classes

.PHONY: cell-classes cell-classes-fault

# every level's final cells by class and unit, and the whole design
cell-classes:
	mkdir -p $(CELL_CLASSES_DIR)
	BUILD=$(BUILD) LEVELS="$(LEVELS)" OUT=$(CELL_CLASSES_DIR) \
	  $(OPENROAD) -no_init -exit scripts/cell_classes.tcl

# A coder gate renamed to a name that no rule takes must fail the census.
cell-classes-fault:
	rm -rf $(CELL_CLASSES_DIR)/fault
	mkdir -p $(CELL_CLASSES_DIR)/fault/rfc_coder/reports
	ln -s $(abspath $(BUILD))/rfc_coder/1_synth.v $(CELL_CLASSES_DIR)/fault/rfc_coder/1_synth.v
	ln -s $(abspath $(BUILD))/rfc_coder/reports/6_final.txt $(CELL_CLASSES_DIR)/fault/rfc_coder/reports/6_final.txt
	FINAL_DB=$(BUILD)/rfc_coder/6_final.odb FAULTY_DB=$(CELL_CLASSES_DIR)/fault/rfc_coder/6_final.odb \
	  $(OPENROAD) -no_init -exit tests/faults/rename_cell.tcl
	if BUILD=$(CELL_CLASSES_DIR)/fault LEVELS=rfc_coder OUT=$(CELL_CLASSES_DIR)/fault \
	  $(OPENROAD) -no_init -exit scripts/cell_classes.tcl > $(CELL_CLASSES_DIR)/fault/census.log 2>&1; then \
	  echo "the cell census classed a gate that synthesis and the flow never named"; exit 1; \
	else \
	  grep "no class for misnamed_gate" $(CELL_CLASSES_DIR)/fault/census.log; \
	fi

.PHONY: level-power

# each level's own power at SS and TT, vectorless, on its final database
level-power:
	mkdir -p $(BUILD)/level_power
	rm -f $(BUILD)/level_power/power.txt
	for level in $(LEVELS); do \
	  LEVEL=$$level BUILD_DIR=$(BUILD)/$$level THREADS=$(THREADS) \
	    $(OPENROAD) -no_init -exit scripts/level_power.tcl > $(BUILD)/level_power/$$level.log 2>&1 || \
	    { tail -n 20 $(BUILD)/level_power/$$level.log; exit 1; }; \
	  grep '^power ' $(BUILD)/level_power/$$level.log >> $(BUILD)/level_power/power.txt || exit 1; \
	done
	cat $(BUILD)/level_power/power.txt
