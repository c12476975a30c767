# A stage's output depends on a stamp of its inputs, which holds the digest of each input file and of the
# stage's settings and is rewritten only when one of them changes. A checkout or a touched file therefore
# redoes nothing, and a changed file redoes its stage and those after it whose inputs then change.
STAMP_RUN = python3 scripts/content_stamp.py

.PHONY: FORCE
FORCE:

# $(call stage,OUTPUT,INPUT FILES,SETTINGS)
define stage
$(1): $(1).inputs
$(1).inputs: $(2) FORCE
	@$$(STAMP_RUN) $$@ $(2) --settings 'THREADS=$$(THREADS) $(subst ',,$(3))'
endef

# A layout stage, which a metal-only change takes from its base's build instead (flow/metal_eco.mk):
# there the output has no inputs and is copied before anything reads it.
define layout_stage
$(if $(LAYOUT_BASE),$(1): | $(dir $(1))base-copied,$(call stage,$(1),$(2),$(3)))
endef
