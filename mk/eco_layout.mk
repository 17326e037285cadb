# The ECO coder's layout: the routed base coder with the patch that makes it
# the patched RTL's synthesis, then the base's own final and view stages.
ECO_LAYOUT_BASE ?= $(BUILD)/rfc_coder
ECO_LAYOUT := $(BUILD)/rfc_coder_eco
PYTHON ?= python3

.PHONY: eco-layout final-rfc_coder_eco views-rfc_coder_eco

eco_liberty = $(filter-out %FAKE.lib,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_*.lib*))
inputs_eco_layout = flow/util.tcl flow/corners.tcl flow/eco_patch.py flow/eco_layout.tcl flow/eco_route.tcl flow/eco_wires.tcl flow/eco_timing.tcl flow/eco_swap.tcl flow/eco_count.tcl \
  flow/rfc_coder/settings.tcl $(call constraints,rfc_coder)

# The base's final stamp stands for its database, so that the ECO is redone
# whenever the base is.
$(shell flow/stamp.sh $(ECO_LAYOUT)/stamps/eco_layout "" $(inputs_eco_layout) \
  $(ECO_LAYOUT_BASE)/stamps/final $(ECO_LAYOUT)/stamps/synth)
$(shell flow/stamp.sh $(ECO_LAYOUT)/stamps/final "" $(call inputs_final,rfc_coder) $(ECO_LAYOUT)/stamps/eco_layout)
$(shell flow/stamp.sh $(ECO_LAYOUT)/stamps/views "" $(call inputs_views,rfc_coder) $(ECO_LAYOUT)/stamps/final)

define eco_layout_step
	@mkdir -p $(ECO_LAYOUT)/logs $(ECO_LAYOUT)/reports
	@echo "rfc_coder_eco $1"
	@start=$$(date +%s); \
	LEVEL=rfc_coder BUILD_DIR=$(ECO_LAYOUT) ECO_BASE=$(ECO_LAYOUT_BASE) $2 > $(ECO_LAYOUT)/logs/$1.log 2>&1 || \
	  { tail -n 40 $(ECO_LAYOUT)/logs/$1.log; echo "rfc_coder_eco $1 failed, see $(ECO_LAYOUT)/logs/$1.log"; exit 1; }; \
	echo "$1 $$(($$(date +%s) - start)) s" > $(ECO_LAYOUT)/logs/$1.time
endef

# patch from the two netlists, its layout on the base database, then setup
# repair by threshold swaps on the routed patch's parasitics
$(ECO_LAYOUT)/5_3_eco.odb: $(ECO_LAYOUT)/stamps/eco_layout | $(ECO_LAYOUT_BASE)/6_final.gds $(ECO_LAYOUT)/1_synth.v
	$(call eco_layout_step,eco_patch,$(PYTHON) flow/eco_patch.py --base $(ECO_LAYOUT_BASE)/6_final.v \
	  --revised $(ECO_LAYOUT)/1_synth.v --liberty $(eco_liberty) --macro-liberty-dir $(PLATFORM_DIR)/lib/NLDM \
	  --hold scan_en test_mode --ignore-output 'scan_out*' \
	  --out $(ECO_LAYOUT)/eco_patch.tcl --report $(ECO_LAYOUT)/reports/eco_patch.txt)
	$(call eco_layout_step,eco_layout,ECO_PATCH=$(ECO_LAYOUT)/eco_patch.tcl $(OPENROAD) -no_init -exit flow/eco_layout.tcl)
	$(call eco_layout_step,eco_timing,$(OPENROAD) -no_init -exit flow/eco_timing.tcl)
	$(call eco_layout_step,eco_swap,$(OPENROAD) -no_init -exit flow/eco_swap.tcl)

$(ECO_LAYOUT)/6_final.gds: $(ECO_LAYOUT)/stamps/final | $(ECO_LAYOUT)/5_3_eco.odb
	$(call eco_layout_step,final,$(OPENROAD) -no_init -exit flow/final.tcl)

$(ECO_LAYOUT)/views/done: $(ECO_LAYOUT)/stamps/views | $(ECO_LAYOUT)/6_final.gds
	$(call eco_layout_step,views_ss,CORNER=SS $(OPENROAD) -no_init -exit flow/views.tcl)
	$(call eco_layout_step,views_tt,CORNER=TT $(OPENROAD) -no_init -exit flow/views.tcl)
	$(call eco_layout_step,views_ff,CORNER=FF $(OPENROAD) -no_init -exit flow/views.tcl)
	$(call eco_layout_step,views_func,MODE=func $(OPENROAD) -no_init -exit flow/view_constraints.tcl)
	$(call eco_layout_step,views_shift,MODE=shift $(OPENROAD) -no_init -exit flow/view_constraints.tcl)
	@touch $@

final-rfc_coder_eco: $(ECO_LAYOUT)/6_final.gds
views-rfc_coder_eco: $(ECO_LAYOUT)/views/done
eco-layout: views-rfc_coder_eco
