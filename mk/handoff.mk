HANDOFF_DIR ?= $(BUILD)/handoff

.PHONY: handoff-base handoff-eco $(foreach revision,base eco,$(addprefix handoff-$(revision)-,$(LEVELS)))

# One level of one revision: its views, built by make where they are missing
# or old, and its final database, copied with a manifest.
define handoff_level
handoff-$1-$2: views-$3
	scripts/handoff.sh $2 $(BUILD)/$3 $(HANDOFF_DIR)/$1/$2 $1
endef

# The ECO revision has its own coder and a top built on it; its front end is
# the base one.
$(eval $(call handoff_level,base,rfc_coder,rfc_coder))
$(eval $(call handoff_level,base,rfc_frontend,rfc_frontend))
$(eval $(call handoff_level,base,rfc_top,rfc_top))
$(eval $(call handoff_level,eco,rfc_coder,rfc_coder_eco))
$(eval $(call handoff_level,eco,rfc_frontend,rfc_frontend))
$(eval $(call handoff_level,eco,rfc_top,rfc_top_eco))

handoff-base: $(addprefix handoff-base-,$(LEVELS))
handoff-eco: $(addprefix handoff-eco-,$(LEVELS))

# The ECO's stages start from the base revision's databases, which their
# prerequisites build first (the ECO coder's from the base coder's layout,
# the ECO top's from views-rfc_top), so both revisions build in one
# parallel make.
