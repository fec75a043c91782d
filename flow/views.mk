# hand-off views of the routed block
# Every input is a result of the flow, and none has a rule here, so a missing one stops make instead of
# starting the flow.
FHC_VIEWS = build/views
FHC_VIEWS_WORK = $(FHC_VIEWS)/work
FHC_MODEL_SDC = $(FHC_VIEWS_WORK)/fhc_func_model.sdc
FHC_LIBERTY_FILES = $(addprefix $(FHC_VIEWS)/,fhc_top_ss.lib fhc_top_ss_early.lib fhc_top_ff.lib fhc_top_ff_early.lib)
FHC_VIEW_FILES = $(addprefix $(FHC_VIEWS)/,fhc_top.gds fhc_top.lef fhc_top.v scan_chains.txt fhc_top_ss.spef \
  fhc_top_ff.spef fhc_func.sdc fhc_shift.sdc) $(FHC_LIBERTY_FILES)

.PHONY: views views-update

# one OpenROAD session at a time, also under make -j
.NOTPARALLEL: views

views: $(FHC_VIEW_FILES)

$(FHC_VIEWS) $(FHC_VIEWS_WORK):
	mkdir -p $@

# layout and netlist as the flow wrote them
$(FHC_VIEWS)/fhc_top.gds: $(FHC_GDS) | $(FHC_VIEWS)
	cp $< $@

$(FHC_VIEWS)/fhc_top.v: $(FHC_FINAL_V) | $(FHC_VIEWS)
	cp $< $@

$(FHC_VIEWS)/scan_chains.txt: $(FHC_CHAINS) | $(FHC_VIEWS)
	cp $< $@

# The platform's extraction rules hold one RC corner, so the slow and fast files are both the flow's one
# extraction of the final database.
$(FHC_VIEWS)/fhc_top_ss.spef $(FHC_VIEWS)/fhc_top_ff.spef: $(FHC_FINAL_SPEF) | $(FHC_VIEWS)
	cp $< $@

$(FHC_VIEWS)/fhc_top.lef: $(FHC_FINAL_ODB) flow/views_lef.tcl | $(FHC_VIEWS_WORK)
	FHC_ODB=$(FHC_FINAL_ODB) FHC_LEF=$@ $(FHC_OPENROAD) flow/views_lef.tcl > $(FHC_VIEWS_WORK)/lef.log 2>&1 \
	  || { rm -f $@; tail -20 $(FHC_VIEWS_WORK)/lef.log; exit 1; }

# timing models
# The model's setup and hold would take in the delay of a driving cell, and its clock-to-output tables add
# the load to arrivals that already carry the port load, so both lines are dropped from the constraints.
$(FHC_MODEL_SDC): constraints/fhc_func.sdc | $(FHC_VIEWS_WORK)
	test $$(grep -c -E '^set_(driving_cell|load) ' $<) -eq 2
	grep -v -E '^set_(driving_cell|load) ' $< > $@

# the Liberty checks of flow/signoff.mk time the flat block from the same constraints
check-liberty-ss check-liberty-ff: $(FHC_MODEL_SDC)

# A late and an early model for each corner, written in one session of that corner.
define fhc_liberty_rule
$(FHC_VIEWS)/fhc_top_$(1).lib $(FHC_VIEWS)/fhc_top_$(1)_early.lib &: $(FHC_FINAL_ODB) $(FHC_FINAL_SPEF) $(FHC_MODEL_SDC) \
  flow/views_liberty.tcl | $(FHC_VIEWS_WORK)
	FHC_ODB=$(FHC_FINAL_ODB) FHC_SPEF=$(FHC_FINAL_SPEF) FHC_LIBS='$(2)' FHC_CORNER=$(1) FHC_SDC=$(FHC_MODEL_SDC) \
	  FHC_LIBERTY=$(FHC_VIEWS)/fhc_top_$(1).lib FHC_EARLY_LIBERTY=$(FHC_VIEWS)/fhc_top_$(1)_early.lib \
	  $(FHC_OPENROAD) flow/views_liberty.tcl > $(FHC_VIEWS_WORK)/liberty_$(1).log 2>&1 \
	  || { rm -f $(FHC_VIEWS)/fhc_top_$(1).lib $(FHC_VIEWS)/fhc_top_$(1)_early.lib; \
	  tail -20 $(FHC_VIEWS_WORK)/liberty_$(1).log; exit 1; }
endef
$(eval $(call fhc_liberty_rule,ss,$(FHC_SS_LIBS)))
$(eval $(call fhc_liberty_rule,ff,$(FHC_FF_LIBS)))

# constraints for the integrator
$(FHC_VIEWS)/fhc_%.sdc: constraints/fhc_%.sdc $(FHC_FINAL_ODB) $(FHC_FINAL_SPEF) flow/views_sdc.tcl | $(FHC_VIEWS_WORK)
	FHC_ODB=$(FHC_FINAL_ODB) FHC_SPEF=$(FHC_FINAL_SPEF) FHC_LIBS='$(FHC_SS_LIBS)' FHC_SDC=$< FHC_OUT=$@ \
	  $(FHC_OPENROAD) flow/views_sdc.tcl > $(FHC_VIEWS_WORK)/sdc_$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(FHC_VIEWS_WORK)/sdc_$*.log; exit 1; }

views-update: $(FHC_VIEWS)/fhc_top.lef $(FHC_LIBERTY_FILES)
	mkdir -p views
	cp $^ views/
