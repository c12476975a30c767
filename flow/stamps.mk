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
