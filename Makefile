LEVELS := rfc_coder rfc_frontend rfc_top
PARTITIONS := rfc_coder rfc_frontend

# LANES overrides the front end's lane count for sizing runs only, which
# then build in a folder of their own; the committed default is the RTL's.
LANES ?=
BUILD ?= $(if $(LANES),build/lanes$(LANES),build)
BLOCK_BUILD ?= $(BUILD)
RTL ?= rtl
THREADS ?= 4
# A layout repeats exactly only at a fixed thread count, so each level's
# stages run at their own pinned count; THREADS serves the rest.
THREADS_rfc_coder ?= 7
THREADS_rfc_frontend ?= 7
THREADS_rfc_top ?= 10
level_threads = $(or $(THREADS_$1),$(THREADS))
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout

export FLOW_HOME PLATFORM_DIR THREADS BLOCK_BUILD LANES KLAYOUT OPENROAD

.PHONY: all synth floorplan place ci-flow clean-flow
.PHONY: $(foreach target,synth floorplan gpl place views,$(addprefix $(target)-,$(LEVELS)))
.PHONY: $(foreach target,cts route final,$(addprefix $(target)-,$(LEVELS)))
.DELETE_ON_ERROR:
.NOTINTERMEDIATE:

all: place

# flow

# sources of each level; the top parses the partitions but keeps them as black boxes
common_rtl = $(filter-out $(RTL)/rfc_coder% $(RTL)/rfc_frontend% $(RTL)/rfc_top%,$(sort $(wildcard $(RTL)/*.sv)))
rtl_rfc_coder = $(common_rtl) $(sort $(wildcard $(RTL)/rfc_coder*.sv))
rtl_rfc_frontend = $(common_rtl) $(sort $(wildcard $(RTL)/rfc_frontend*.sv))
rtl_rfc_top = $(sort $(wildcard $(RTL)/*.sv))
constraints = constraints/$1.func.sdc constraints/$1.shift.sdc constraints/$1.sdc

# inputs of each stage, beside the stamp of the stage before
inputs_synth = flow/synth.tcl flow/reset_gates.v flow/$1/settings.tcl $(rtl_$1)
# The top's layout reads the partitions' abstracts and timing views, and its
# stream their layouts: their content, not the partitions' stamps, so that a
# partition change that leaves its views as they were redoes no top stage.
block_views = $(foreach block,$(PARTITIONS),$(BLOCK_BUILD)/$(block)/views/$(block).lef \
  $(foreach corner,ss tt ff,$(BLOCK_BUILD)/$(block)/views/$(block)_$(corner).lib))
block_layouts = $(foreach block,$(PARTITIONS),$(BLOCK_BUILD)/$(block)/6_final.gds)
inputs_floorplan = flow/util.tcl flow/floorplan.tcl flow/scan_replace.tcl flow/$1/settings.tcl flow/$1/macros.tcl \
  $(wildcard flow/$1/outline.tcl) \
  $(call constraints,$1) $(if $(filter rfc_top,$1),$(block_views))
inputs_pins = flow/util.tcl flow/pins.tcl flow/$1/settings.tcl flow/$1/pins.tcl
inputs_halos = flow/util.tcl flow/halos.tcl flow/$1/settings.tcl $(wildcard flow/$1/halos.tcl)
inputs_pdn = flow/util.tcl flow/pdn.tcl flow/$1/settings.tcl flow/partition_grid.tcl $(wildcard flow/$1/grid.tcl)
inputs_global_place = flow/util.tcl flow/global_place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/$1/settings.tcl $(call constraints,$1)
inputs_detail_place = flow/util.tcl flow/detail_place.tcl flow/timing_reports.tcl flow/$1/settings.tcl $(call constraints,$1)
inputs_image = flow/util.tcl flow/image.tcl
inputs_views = flow/util.tcl flow/corners.tcl flow/views.tcl flow/view_constraints.tcl flow/gate_views.tcl flow/$1/settings.tcl $(call constraints,$1)
inputs_cts = flow/util.tcl flow/corners.tcl flow/cts.tcl flow/clock_skew.tcl flow/port_balance.tcl flow/$1/settings.tcl $(wildcard flow/$1/clock_balance.tcl flow/$1/port_registers.tcl) $(call constraints,$1)
inputs_global_route = flow/util.tcl flow/corners.tcl flow/global_route.tcl flow/long_nets.tcl flow/port_balance.tcl \
  flow/$1/settings.tcl $(wildcard flow/$1/route_balance.tcl flow/$1/port_registers.tcl) $(call constraints,$1)
inputs_detail_route = flow/util.tcl flow/corners.tcl flow/detail_route.tcl flow/$1/settings.tcl $(call constraints,$1)
inputs_eco = flow/util.tcl flow/corners.tcl flow/eco.tcl flow/references.tcl flow/hold_insert.tcl flow/extract.tcl flow/hold_swap.tcl flow/$1/settings.tcl $(call constraints,$1) \
  $(wildcard flow/$1/route_fix.tcl)
inputs_final = flow/util.tcl flow/corners.tcl flow/final.tcl flow/stream.py flow/$1/settings.tcl $(call constraints,$1) \
  $(if $(filter rfc_top,$1),$(block_layouts))

# Stamps are brought up to date while make reads this file, the partitions
# before the top and each stage after the one it follows.
follows_floorplan := synth
follows_pins := floorplan
follows_halos := pins
follows_pdn := halos
follows_global_place := pdn
follows_detail_place := global_place
follows_image := detail_place
follows_cts := detail_place
follows_global_route := cts
follows_detail_route := global_route
follows_eco := detail_route
follows_final := eco
follows_views := final
stamp_text_synth = lanes $(LANES)
update_stamp = $(shell flow/stamp.sh $(BUILD)/$1/stamps/$2 "$(stamp_text_$2)" $(call inputs_$2,$1) \
  $(if $(follows_$2),$(BUILD)/$1/stamps/$(follows_$2)))
stages := synth floorplan pins halos pdn global_place detail_place image cts global_route detail_route eco final
$(foreach level,$(PARTITIONS),$(foreach stage,$(stages) views,$(call update_stamp,$(level),$(stage))))
$(foreach stage,$(stages) views,$(call update_stamp,rfc_top,$(stage)))

define run_stage
	@mkdir -p $(BUILD)/$*/logs
	@echo "$* $1"
	@start=$$(date +%s); \
	THREADS=$(call level_threads,$*) LEVEL=$* BUILD_DIR=$(BUILD)/$* $2 > $(BUILD)/$*/logs/$1.log 2>&1 || \
	  { tail -n 40 $(BUILD)/$*/logs/$1.log; echo "$* $1 failed, see $(BUILD)/$*/logs/$1.log"; exit 1; }; \
	echo "$1 $$(($$(date +%s) - start)) s" > $(BUILD)/$*/logs/$1.time
endef
openroad_stage = $(call run_stage,$1,$(OPENROAD) -no_init -exit flow/$1.tcl)

# synthesis
$(BUILD)/%/1_synth.v: $(BUILD)/%/stamps/synth
	$(call run_stage,synth,RTL_FILES="$(rtl_$*)" $(YOSYS) -c flow/synth.tcl)

# floorplan: outline, tracks, scan flops, macros
$(BUILD)/%/2_1_floorplan.odb: $(BUILD)/%/stamps/floorplan | $(BUILD)/%/1_synth.v
	$(call openroad_stage,floorplan)

# pins
$(BUILD)/%/2_2_pins.odb: $(BUILD)/%/stamps/pins | $(BUILD)/%/2_1_floorplan.odb
	$(call openroad_stage,pins)

# halos and blockages
$(BUILD)/%/2_3_halos.odb: $(BUILD)/%/stamps/halos | $(BUILD)/%/2_2_pins.odb
	$(call openroad_stage,halos)

# taps and power grid
$(BUILD)/%/2_4_pdn.odb: $(BUILD)/%/stamps/pdn | $(BUILD)/%/2_3_halos.odb
	$(call openroad_stage,pdn)

# global placement, scan stitching and electrical repair
$(BUILD)/%/3_1_global_place.odb: $(BUILD)/%/stamps/global_place | $(BUILD)/%/2_4_pdn.odb
	$(call openroad_stage,global_place)

# detailed placement, setup repair and the placed reports
$(BUILD)/%/3_2_detail_place.odb: $(BUILD)/%/stamps/detail_place | $(BUILD)/%/3_1_global_place.odb
	$(call openroad_stage,detail_place)

$(BUILD)/%/reports/placed.png: $(BUILD)/%/stamps/image | $(BUILD)/%/3_2_detail_place.odb
	$(call run_stage,image,QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/image.tcl)

$(BUILD)/%/reports/final.png: flow/image_final.tcl $(BUILD)/%/6_final.gds
	$(call run_stage,image_final,QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/image_final.tcl)

# Hand-off views of a routed level, of which the top reads the partitions':
# timing views one corner a session, abstract, netlist, parasitics, layout
# and constraints.
$(BUILD)/%/views/done: $(BUILD)/%/stamps/views | $(BUILD)/%/6_final.gds
	$(call run_stage,views_ss,CORNER=SS $(OPENROAD) -no_init -exit flow/views.tcl)
	$(call run_stage,views_tt,CORNER=TT $(OPENROAD) -no_init -exit flow/views.tcl)
	$(call run_stage,views_ff,CORNER=FF $(OPENROAD) -no_init -exit flow/views.tcl)
	$(call run_stage,views_func,MODE=func $(OPENROAD) -no_init -exit flow/view_constraints.tcl)
	$(call run_stage,views_shift,MODE=shift $(OPENROAD) -no_init -exit flow/view_constraints.tcl)
	@touch $@

# clock tree and timing repair at both corners
$(BUILD)/%/4_cts.odb: $(BUILD)/%/stamps/cts | $(BUILD)/%/3_2_detail_place.odb
	$(call openroad_stage,cts)

# global route with repair on its parasitics, then detailed route
$(BUILD)/%/5_1_global_route.odb: $(BUILD)/%/stamps/global_route | $(BUILD)/%/4_cts.odb
	$(call openroad_stage,global_route)

$(BUILD)/%/5_2_route.odb: $(BUILD)/%/stamps/detail_route | $(BUILD)/%/5_1_global_route.odb
	$(call openroad_stage,detail_route)

# what the routed wires still miss, and at the top what sign-off reads
# beyond that
$(BUILD)/%/5_3_eco.odb: $(BUILD)/%/stamps/eco | $(BUILD)/%/5_2_route.odb
	$(call openroad_stage,eco)
	$(if $(wildcard flow/$*/route_fix.tcl),$(call run_stage,route_fix,$(OPENROAD) -no_init -exit flow/$*/route_fix.tcl))

# filler, antennas, the final database and its GDS
$(BUILD)/%/6_final.gds: $(BUILD)/%/stamps/final | $(BUILD)/%/5_3_eco.odb
	$(call openroad_stage,final)

# The top places the partitions by their views, built here unless
# BLOCK_BUILD names a folder of finished ones. Since the top's stamps read
# the views' content while make reads this file, the top's targets first
# build the partitions and then make the top in a make of its own.
layout_targets := floorplan gpl place views cts route final
ifeq ($(BLOCK_BUILD),$(BUILD))
$(BUILD)/rfc_top/2_1_floorplan.odb: | $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/views/done)
ifeq ($(TOP_PASS),)
$(addsuffix -rfc_top,$(layout_targets)): %-rfc_top: $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/views/done)
	$(MAKE) TOP_PASS=1 $@
layout_levels := $(PARTITIONS)
endif
endif
layout_levels ?= $(LEVELS)

# targets by level
$(addprefix synth-,$(LEVELS)): synth-%: $(BUILD)/%/1_synth.v
$(addprefix floorplan-,$(layout_levels)): floorplan-%: $(BUILD)/%/2_4_pdn.odb
$(addprefix gpl-,$(layout_levels)): gpl-%: $(BUILD)/%/3_1_global_place.odb
$(addprefix place-,$(layout_levels)): place-%: $(BUILD)/%/3_2_detail_place.odb $(BUILD)/%/reports/placed.png
$(addprefix views-,$(layout_levels)): views-%: $(BUILD)/%/views/done $(BUILD)/%/reports/final.png
$(addprefix cts-,$(layout_levels)): cts-%: $(BUILD)/%/4_cts.odb
$(addprefix route-,$(layout_levels)): route-%: $(BUILD)/%/5_2_route.odb
$(addprefix final-,$(layout_levels)): final-%: $(BUILD)/%/6_final.gds

synth: $(addprefix synth-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))

# CI: the main partition through global placement, from a clean folder
ci-flow:
	rm -rf $(BUILD)/rfc_coder
	$(MAKE) THREADS_rfc_coder=4 gpl-rfc_coder

clean-flow:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

include $(sort $(wildcard mk/*.mk))
