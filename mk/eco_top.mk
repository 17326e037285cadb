# The ECO top is the routed base top with the ECO coder in all four coder
# copies. Its database is the base top's with the coders bound to the ECO
# coder's abstract, and is checked to hold the base top's instances, nets,
# pins, wires and vias unchanged, so its netlist must come out as the base
# top's and the base top's parasitics stand. The stream and the timing views
# read the ECO coder's own.
ECO_TOP_BASE ?= $(BUILD)/rfc_top
ECO_TOP_CODER ?= $(BUILD)/rfc_coder_eco
ECO_TOP := $(BUILD)/rfc_top_eco
# partitions as the ECO top's views read them
ECO_TOP_BLOCKS := $(ECO_TOP)/blocks

.PHONY: final-rfc_top_eco views-rfc_top_eco

# The base top's final stamp stands for its database and layouts, the ECO
# coder's views and layout for what replaces the base coder's.
eco_top_coder_libs = $(foreach corner,ss tt ff,$(ECO_TOP_CODER)/views/rfc_coder_$(corner).lib)
$(shell flow/stamp.sh $(ECO_TOP)/stamps/final "" scripts/eco_abstract.tcl flow/util.tcl flow/eco_wires.tcl flow/eco_top.tcl \
  flow/rfc_top/settings.tcl flow/stream.py \
  $(ECO_TOP_CODER)/views/rfc_coder.lef $(ECO_TOP_CODER)/6_final.gds $(ECO_TOP_BASE)/stamps/final $(ECO_TOP)/stamps/synth)
$(shell flow/stamp.sh $(ECO_TOP)/stamps/views "" $(call inputs_views,rfc_top) $(eco_top_coder_libs) $(ECO_TOP)/stamps/final)

define eco_top_step
	@mkdir -p $(ECO_TOP)/logs $(ECO_TOP)/reports
	@echo "rfc_top_eco $1"
	@start=$$(date +%s); \
	LEVEL=rfc_top BUILD_DIR=$(ECO_TOP) BLOCK_BUILD=$(ECO_TOP_BLOCKS) $2 > $(ECO_TOP)/logs/$1.log 2>&1 || \
	  { tail -n 40 $(ECO_TOP)/logs/$1.log; echo "rfc_top_eco $1 failed, see $(ECO_TOP)/logs/$1.log"; exit 1; }; \
	echo "$1 $$(($$(date +%s) - start)) s" > $(ECO_TOP)/logs/$1.time
endef

# The database is built only where the top's synthesis is the base's and
# the coder's abstract is the one that the base database holds. The
# abstract check prints every pin, outline or obstruction line that
# differs, and the last outputs are removed first so that none outlives a
# failed check. The parasitics are the base top's, since the comparison
# shows every wire and via as the base has them.
eco_top_database = TOP_DB=$1 BASE_DB=$(ECO_TOP_BASE)/6_final.odb ECO_LEF=$(ECO_TOP_CODER)/views/rfc_coder.lef \
  $(OPENROAD) -no_init -exit flow/eco_top.tcl

$(ECO_TOP)/6_final.odb: $(ECO_TOP)/stamps/final | $(ECO_TOP_BASE)/6_final.gds $(ECO_TOP_CODER)/views/done $(ECO_TOP)/1_synth.v
	@echo "rfc_top_eco abstract"
	@rm -f $@ $(ECO_TOP)/6_final.gds $(ECO_TOP)/6_final.v $(ECO_TOP)/6_final.spef
	@cmp $(ECO_TOP_BASE)/1_synth.v $(ECO_TOP)/1_synth.v || \
	  { echo "rfc_top_eco: the top's synthesis differs from the base top's"; exit 1; }
	@MASTER=rfc_coder BASE_DB=$(ECO_TOP_BASE)/6_final.odb ECO_LEF=$(ECO_TOP_CODER)/views/rfc_coder.lef \
	  $(OPENROAD) -no_init -no_splash -exit scripts/eco_abstract.tcl
	$(call eco_top_step,database,$(call eco_top_database,$(ECO_TOP_BASE)/6_final.odb))
	@cmp $(ECO_TOP_BASE)/6_final.v $(ECO_TOP)/6_final.v || \
	  { echo "rfc_top_eco: the netlist written from the database differs from the base top's"; exit 1; }
	cp $(ECO_TOP_BASE)/6_final.spef $(ECO_TOP)/

# A copy of the base top with one cell moved by a site and one segment of
# a signal wire removed must fail the comparison on both.
ECO_TOP_FAULT := $(ECO_TOP)/fault

.PHONY: eco-top-fault
eco-top-fault:
	rm -rf $(ECO_TOP_FAULT)
	mkdir -p $(ECO_TOP_FAULT)
	BASE_DB=$(ECO_TOP_BASE)/6_final.odb FAULTY_DB=$(ECO_TOP_FAULT)/faulty.odb \
	  $(OPENROAD) -no_init -exit tests/faults/disturb_top.tcl
	if LEVEL=rfc_top BUILD_DIR=$(ECO_TOP_FAULT) $(call eco_top_database,$(ECO_TOP_FAULT)/faulty.odb) \
	  > $(ECO_TOP_FAULT)/database.log 2>&1; then \
	  echo "the ECO top's comparison passed a moved cell and a cut wire"; exit 1; \
	else \
	  grep "^differs: instance" $(ECO_TOP_FAULT)/database.log && \
	  grep "^differs: signal wire" $(ECO_TOP_FAULT)/database.log && \
	  grep "FLW-0134" $(ECO_TOP_FAULT)/database.log; \
	fi
	rm -f $(ECO_TOP_FAULT)/faulty.odb

# the base top's DEF streamed with the ECO coder's layout, from the lists
# that the final stage gives the stream
eco_top_space := $(subst ,, )
eco_top_comma := ,
eco_top_list = $(subst $(eco_top_space),$(eco_top_comma),$(strip $1))
eco_top_setting = $(shell printf 'source flow/rfc_top/settings.tcl\nputs $$$1\n' | tclsh)
eco_top_masters = $(call eco_top_setting,macro_masters) $(call eco_top_setting,nested_macro_masters)
eco_top_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(foreach master,$(call eco_top_setting,macro_masters),$(PLATFORM_DIR)/lef/$(master).lef) \
  $(ECO_TOP_CODER)/views/rfc_coder.lef $(BLOCK_BUILD)/rfc_frontend/views/rfc_frontend.lef
eco_top_layouts = $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) \
  $(wildcard $(foreach master,$(eco_top_masters),$(PLATFORM_DIR)/gds/$(master).gds)) \
  $(ECO_TOP_CODER)/6_final.gds $(BLOCK_BUILD)/rfc_frontend/6_final.gds
eco_top_empty = $(foreach master,$(eco_top_masters),$(if $(wildcard $(PLATFORM_DIR)/gds/$(master).gds),,$(master)))

$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.odb
	$(call eco_top_step,stream,$(KLAYOUT) -zz -r flow/stream.py \
	  -rd technology=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def=$(ECO_TOP_BASE)/6_final.def -rd top=rfc_top \
	  -rd lefs=$(call eco_top_list,$(eco_top_lefs)) -rd gds=$(call eco_top_list,$(eco_top_layouts)) \
	  -rd empty=$(call eco_top_list,$(eco_top_empty)) -rd output=$@)

# Views as the base top writes them, timed with the ECO coder's views and
# the base front end's, one corner a session.
$(ECO_TOP)/views/done: $(ECO_TOP)/stamps/views | $(ECO_TOP)/6_final.gds
	@mkdir -p $(ECO_TOP_BLOCKS)
	ln -sfn $(abspath $(ECO_TOP_CODER)) $(ECO_TOP_BLOCKS)/rfc_coder
	ln -sfn $(abspath $(BLOCK_BUILD)/rfc_frontend) $(ECO_TOP_BLOCKS)/rfc_frontend
	$(call eco_top_step,views_ss,CORNER=SS $(OPENROAD) -no_init -exit flow/views.tcl)
	$(call eco_top_step,views_tt,CORNER=TT $(OPENROAD) -no_init -exit flow/views.tcl)
	$(call eco_top_step,views_ff,CORNER=FF $(OPENROAD) -no_init -exit flow/views.tcl)
	$(call eco_top_step,views_func,MODE=func $(OPENROAD) -no_init -exit flow/view_constraints.tcl)
	$(call eco_top_step,views_shift,MODE=shift $(OPENROAD) -no_init -exit flow/view_constraints.tcl)
	@touch $@

$(ECO_TOP)/reports/final.png: flow/image_final.tcl $(ECO_TOP)/6_final.gds
	$(call eco_top_step,image_final,QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/image_final.tcl)

# As for the base top, the stamps read content that the prerequisites
# build, so these targets build them first and then make the ECO top in a
# make of its own. They follow views-rfc_top, the one target that makes the
# base top, so that a parallel make never runs two makes of it at once.
ifeq ($(ECO_TOP_PASS),)
final-rfc_top_eco views-rfc_top_eco: views-rfc_top views-rfc_coder_eco
	$(MAKE) ECO_TOP_PASS=1 $@
else
final-rfc_top_eco: $(ECO_TOP)/6_final.gds
views-rfc_top_eco: $(ECO_TOP)/views/done $(ECO_TOP)/reports/final.png
endif
