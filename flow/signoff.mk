# sign-off of the routed block: the signoff command, then the project's own checks
FHC_FINAL_ODB = $(FHC_RESULTS)/6_final.odb
FHC_FINAL_V = $(FHC_RESULTS)/6_final.v
FHC_FINAL_SPEF = $(FHC_RESULTS)/6_final.spef
FHC_GRT_ODB = $(FHC_RESULTS)/5_1_grt.odb
FHC_CHAINS = $(FHC_RESULTS)/scan_chains.txt
FHC_CHECKS = build/checks
FHC_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
FHC_MACRO_LIBS = $(FHC_NLDM)/fakeram_256x64.lib $(FHC_NLDM)/fakeram_256x128.lib
FHC_SS_LIBS = $(sort $(wildcard $(FHC_NLDM)/asap7sc7p5t_*_[RL]VT_SS_nldm_2*.lib*) \
  $(wildcard $(FHC_NLDM)/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*)) $(FHC_MACRO_LIBS)
# The 250407 release of the SIMPLE cells redefines cells of the 211120 release that the flow maps to.
FHC_FF_LIBS = $(sort $(filter-out %_250407.lib.gz,$(wildcard $(FHC_NLDM)/asap7sc7p5t_*_[RL]VT_FF_nldm_2*.lib*) \
  $(wildcard $(FHC_NLDM)/asap7sc7p5t_*_SLVT_FF_nldm_2*.lib*))) $(FHC_MACRO_LIBS)
FHC_OPENROAD = openroad -no_init -no_splash -exit -threads 4
FHC_STA = sta -no_init -no_splash -exit

FHC_OWN_CHECKS = check-scan-shift check-reset-x check-reset-x-synth check-clock-tree-ss check-clock-tree-ff check-outline \
  check-vt-share check-network-overflow check-liberty-ss check-liberty-ff

.PHONY: signoff signoff-command own-checks $(FHC_OWN_CHECKS)

# The block's flow to GDS, then its views, the signoff command and the project checks. The views come first,
# since the command compares them with the committed ones. Every check runs even when one before it fails, and
# the target fails if any did.
signoff:
	@$(MAKE) --no-print-directory -j1 gds || { echo "make signoff: the block's flow failed"; exit 1; }
	@status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory signoff-command || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: a check failed"; exit 1; fi

signoff-command:
	$(SIGNOFF) run $(FHC_SIGNOFF) -j $(THREADS) $(SIGNOFF_ARGS)

own-checks: $(FHC_OWN_CHECKS)
	@grep -h -E '^(PASS|FAIL)' $(addprefix $(FHC_CHECKS)/,$(addsuffix .log,$(FHC_OWN_CHECKS)))

$(FHC_CHECKS):
	mkdir -p $@

check-scan-shift: | $(FHC_CHECKS)
	scripts/scan_shift.sh $(FHC_FINAL_V) $(FHC_CHAINS) --work build/sims/scan_shift_final > $(FHC_CHECKS)/$@.log 2>&1; \
	  status=$$?; tail -1 $(FHC_CHECKS)/$@.log; exit $$status

check-reset-x: | $(FHC_CHECKS)
	scripts/reset_x.sh $(FHC_FINAL_V) --work build/sims/reset_x_final > $(FHC_CHECKS)/$@.log 2>&1; \
	  status=$$?; tail -1 $(FHC_CHECKS)/$@.log; exit $$status

check-reset-x-synth: | $(FHC_CHECKS)
	scripts/reset_x.sh $(FHC_RESULTS)/1_2_yosys.v --work build/sims/reset_x_synth > $(FHC_CHECKS)/$@.log 2>&1; \
	  status=$$?; tail -1 $(FHC_CHECKS)/$@.log; exit $$status

check-clock-tree-ss: | $(FHC_CHECKS)
	FHC_ODB=$(FHC_FINAL_ODB) FHC_SPEF=$(FHC_FINAL_SPEF) FHC_CORNER=ss FHC_LIBS='$(FHC_SS_LIBS)' \
	  FHC_SDC=constraints/fhc_func.sdc $(FHC_OPENROAD) scripts/clock_tree.tcl > $(FHC_CHECKS)/$@.log 2>&1; \
	  status=$$?; tail -1 $(FHC_CHECKS)/$@.log; exit $$status

check-clock-tree-ff: | $(FHC_CHECKS)
	FHC_ODB=$(FHC_FINAL_ODB) FHC_SPEF=$(FHC_FINAL_SPEF) FHC_CORNER=ff FHC_LIBS='$(FHC_FF_LIBS)' \
	  FHC_SDC=constraints/fhc_func.sdc $(FHC_OPENROAD) scripts/clock_tree.tcl > $(FHC_CHECKS)/$@.log 2>&1; \
	  status=$$?; tail -1 $(FHC_CHECKS)/$@.log; exit $$status

check-outline: | $(FHC_CHECKS)
	FHC_ODB=$(FHC_FINAL_ODB) $(FHC_OPENROAD) scripts/outline.tcl > $(FHC_CHECKS)/$@.log 2>&1; \
	  status=$$?; tail -1 $(FHC_CHECKS)/$@.log; exit $$status

check-vt-share: | $(FHC_CHECKS)
	FHC_ODB=$(FHC_FINAL_ODB) $(FHC_OPENROAD) scripts/vt_share.tcl > $(FHC_CHECKS)/$@.log 2>&1; \
	  status=$$?; tail -1 $(FHC_CHECKS)/$@.log; exit $$status

# report of the clk tree by level and quarter, for the run records
.PHONY: clock-levels
clock-levels: | $(FHC_CHECKS)
	FHC_ODB=$(FHC_FINAL_ODB) FHC_SPEF=$(FHC_FINAL_SPEF) FHC_CORNER=ss FHC_LIBS='$(FHC_SS_LIBS)' \
	  FHC_SDC=constraints/fhc_func.sdc $(FHC_OPENROAD) scripts/clock_levels.tcl > $(FHC_CHECKS)/clock_levels_ss.log 2>&1
	FHC_ODB=$(FHC_FINAL_ODB) FHC_SPEF=$(FHC_FINAL_SPEF) FHC_CORNER=ff FHC_LIBS='$(FHC_FF_LIBS)' \
	  FHC_SDC=constraints/fhc_func.sdc $(FHC_OPENROAD) scripts/clock_levels.tcl > $(FHC_CHECKS)/clock_levels_ff.log 2>&1

check-network-overflow: | $(FHC_CHECKS)
	FHC_ODB=$(FHC_GRT_ODB) $(FHC_OPENROAD) scripts/network_overflow.tcl > $(FHC_CHECKS)/$@.log 2>&1; \
	  status=$$?; tail -1 $(FHC_CHECKS)/$@.log; exit $$status

# The models that make views wrote are timed at their ports as the chip times them and compared with the flat
# block at the same corner; the signoff command holds the committed copies equal to them. An empty early model
# times the late one for both sides.
FHC_LIBERTY_SS ?= $(FHC_VIEWS)/fhc_top_ss.lib
FHC_LIBERTY_FF ?= $(FHC_VIEWS)/fhc_top_ff.lib
FHC_EARLY_LIBERTY_SS ?= $(FHC_VIEWS)/fhc_top_ss_early.lib
FHC_EARLY_LIBERTY_FF ?= $(FHC_VIEWS)/fhc_top_ff_early.lib

check-liberty-ss: | $(FHC_CHECKS)
	{ FHC_ODB=$(FHC_FINAL_ODB) FHC_SPEF=$(FHC_FINAL_SPEF) FHC_LIBS='$(FHC_SS_LIBS)' FHC_SDC=$(FHC_MODEL_SDC) \
	    FHC_FIGURES=$(FHC_CHECKS)/liberty_ss_block.txt $(FHC_OPENROAD) scripts/liberty_block.tcl && \
	  FHC_LIBERTY=$(FHC_LIBERTY_SS) FHC_EARLY_LIBERTY=$(FHC_EARLY_LIBERTY_SS) \
	    FHC_FIGURES=$(FHC_CHECKS)/liberty_ss_block.txt FHC_CORNER=ss FHC_WRAPPER=$(FHC_CHECKS)/liberty_ss_wrapper.v \
	    $(FHC_STA) scripts/liberty_model.tcl; } > $(FHC_CHECKS)/$@.log 2>&1; \
	  status=$$?; tail -1 $(FHC_CHECKS)/$@.log; exit $$status

check-liberty-ff: | $(FHC_CHECKS)
	{ FHC_ODB=$(FHC_FINAL_ODB) FHC_SPEF=$(FHC_FINAL_SPEF) FHC_LIBS='$(FHC_FF_LIBS)' FHC_SDC=$(FHC_MODEL_SDC) \
	    FHC_FIGURES=$(FHC_CHECKS)/liberty_ff_block.txt $(FHC_OPENROAD) scripts/liberty_block.tcl && \
	  FHC_LIBERTY=$(FHC_LIBERTY_FF) FHC_EARLY_LIBERTY=$(FHC_EARLY_LIBERTY_FF) \
	    FHC_FIGURES=$(FHC_CHECKS)/liberty_ff_block.txt FHC_CORNER=ff FHC_WRAPPER=$(FHC_CHECKS)/liberty_ff_wrapper.v \
	    $(FHC_STA) scripts/liberty_model.tcl; } > $(FHC_CHECKS)/$@.log 2>&1; \
	  status=$$?; tail -1 $(FHC_CHECKS)/$@.log; exit $$status
