# The flow's parasitics against sign-off's on a routed build (RC_BUILD, with its sign-off run), both levels
# timed on each file at sign-off's slow corner and period. With RC_EXTRACT set, the flow's side is extracted
# again from the final database by that script, and RC_FLOW_SCALE is the slow corner's factor on its file.
RC_BUILD      ?= build
RC_OUT        ?= build/rc_correlation
RC_PERIOD     ?= 7.407
RC_EXTRACT    ?=
RC_FLOW_SCALE ?= 1
RC_NETS       ?= 50
RC_PATHS      ?= 20
RC_LIMIT_PS   ?=

RC_SPEF_bsp_top        = $(RC_BUILD)/bsp_top/final/bsp_top.spef
RC_SPEF_bsp_beamformer = $(RC_BUILD)/bsp_beamformer/views/bsp_beamformer.spef
RC_LIBS_bsp_top        = $(FLAT_SLOW_LIBS) $(RC_BUILD)/bsp_beamformer/views/bsp_beamformer_slow.lib
RC_LIBS_bsp_beamformer = $(FLAT_SLOW_LIBS)
RC_SIGNOFF_SPEF        = $(RC_BUILD)/signoff/$(1)/parasitics/slow_1p08V_125C.spef

RC_TIME = RC_LIBS="$(RC_LIBS_$(1))" RC_ODB=$(RC_BUILD)/$(1)/final/$(1).odb \
	RC_SDC="constraints/$(1)_func.sdc constraints/$(1).sdc" RC_PERIOD=$(RC_PERIOD) PLATFORM_DIR=$(PLATFORM_DIR)

.PHONY: rc-correlation rc-correlation-bsp_top rc-correlation-bsp_beamformer

rc-correlation: rc-correlation-bsp_top rc-correlation-bsp_beamformer

rc-correlation-bsp_top rc-correlation-bsp_beamformer: rc-correlation-%:
	mkdir -p $(RC_OUT)
	$(call RC_TIME,$*) RC_SPEF=$(call RC_SIGNOFF_SPEF,$*) RC_EXTRACT= RC_OUT=$(RC_OUT)/$*_signoff.tsv \
	    $(PNR_RUN) scripts/rc_correlation.tcl > $(RC_OUT)/$*_signoff.log
	$(call RC_TIME,$*) RC_SPEF=$(RC_SPEF_$*) RC_EXTRACT=$(RC_EXTRACT) RC_SPEF_OUT=$(RC_OUT)/$*_flow.spef \
	    RC_OUT=$(RC_OUT)/$*_flow.tsv $(PNR_RUN) scripts/rc_correlation.tcl > $(RC_OUT)/$*_flow.log
	python3 scripts/rc_correlation.py --name $* --def $(RC_BUILD)/$*/final/$*.def \
	    --flow-spef $(if $(RC_EXTRACT),$(RC_OUT)/$*_flow.spef,$(RC_SPEF_$*)) --flow-scale $(RC_FLOW_SCALE) \
	    --signoff-spef $(call RC_SIGNOFF_SPEF,$*) --nets $(RC_NETS) --paths $(RC_PATHS) \
	    $(if $(RC_LIMIT_PS),--limit-ps $(RC_LIMIT_PS)) \
	    --slacks flow=$(RC_OUT)/$*_flow.tsv signoff=$(RC_OUT)/$*_signoff.tsv > $(RC_OUT)/$*.txt; \
	    status=$$?; cat $(RC_OUT)/$*.txt; exit $$status
