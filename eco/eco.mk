# release 1.4: release 1.3 with the 802.1ad service tag, as an ECO on its routed database
# The RTL and test changes are patches applied to a copy in build/eco/src, and the frozen flow builds release
# 1.3 as before. The ECO block is built in build/eco/flow, whose results hold the resynthesized netlist of the
# patched RTL (for equiv) and the ECO's databases.
FHC_ECO = build/eco
FHC_ECO_SRC = $(FHC_ECO)/src
FHC_ECO_WORK = $(FHC_ROOT)/$(FHC_ECO)/flow
FHC_ECO_RESULTS = $(FHC_ECO_WORK)/results/asap7/fhc/base
FHC_ECO_LOGS = $(FHC_ECO_WORK)/logs/asap7/fhc/base
FHC_ECO_REPORTS = $(FHC_ECO_WORK)/reports/asap7/fhc/base
FHC_ECO_PATCHES = eco/stag_rtl.patch eco/stag_tests.patch
FHC_ECO_STAMP = $(FHC_ECO_SRC)/patched
FHC_ECO_VERILOG = $(FHC_ROOT)/$(FHC_ECO_SRC)/rtl/fhc_pkg.sv \
  $(patsubst %,$(FHC_ROOT)/$(FHC_ECO_SRC)/%,$(filter-out rtl/fhc_pkg.sv,$(sort $(wildcard rtl/*.sv))))
FHC_STAG_SIGNOFF = signoff/fhc_stag.toml
FHC_RELEASE_RESULTS = $(FHC_ROOT)/build/flow/results/asap7/fhc/base
FHC_ECO_REPORT = $(FHC_ECO_REPORTS)/eco_stag.rpt
FHC_ECO_NETS = $(FHC_ECO_RESULTS)/stag_nets.txt

FHC_ECO_ORFS = $(MAKE) -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FHC_ROOT)/flow/config.mk \
  FHC_ROOT=$(FHC_ROOT) \
  WORK_HOME=$(FHC_ECO_WORK) \
  NUM_CORES=$(FHC_THREADS) \
  DONT_USE_CELLS='$(FHC_DONT_USE)' \
  VERILOG_FILES='$(FHC_ECO_VERILOG)'

.PHONY: eco-sources eco-function eco-synth eco eco-timing eco-views eco-views-update eco-signoff \
  eco-signoff-command eco-own-checks

# patched copy of the RTL, bench, model and tests, with the bench cases generated from the patched model
eco-sources: $(FHC_ECO_STAMP)

$(FHC_ECO_STAMP): $(FHC_ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/generate.py)
	rm -rf $(FHC_ECO_SRC)
	mkdir -p $(FHC_ECO_SRC)
	cp -r rtl tb model tests $(FHC_ECO_SRC)/
	for patch in $(FHC_ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(FHC_ECO_SRC) < $$patch || exit 1; done
	cd $(FHC_ECO_SRC) && $(PYTHON) tests/cases/generate.py
	touch $@

# the command's function checks of the ECO configuration, for CI
eco-function: $(FHC_ECO_STAMP)
	$(SIGNOFF) run $(FHC_STAG_SIGNOFF) --only lock,design,bench --out build/signoff/eco-function -j $(THREADS)

# Patched RTL through the frozen synthesis settings. Synthesis numbers the cells that have no RTL name, and the
# patch shifts those numbers, so 103 unnamed registers of release 1.3's netlist share their names with other
# registers of the new synthesis, and equiv paired them by name and failed (1,367 registers in run eco-1). The
# copy that equiv reads gives the new synthesis' numbered names a prefix, so that those registers are paired
# by their logic.
FHC_ECO_SYNTH = $(FHC_ECO)/synth/fhc_top.v

# The flow's synthesis rule names two files, which make would build twice at once under -j, so it runs alone.
eco-synth: $(FHC_ECO_STAMP)
	$(MAKE) -j1 -f $(firstword $(MAKEFILE_LIST)) synth FHC_WORK=$(FHC_ECO_WORK) FHC_VERILOG='$(FHC_ECO_VERILOG)'
	mkdir -p $(dir $(FHC_ECO_SYNTH))
	sed -E 's/\b_([0-9]+)_\b/resynth_\1_/g' $(FHC_ECO_RESULTS)/1_2_yosys.v > $(FHC_ECO_SYNTH)

# The ECO on release 1.3's final database, then the flow's own final report and GDS steps on its result, which
# write 6_final.* as they did for the release. The chains are those of the release.
eco: $(FHC_ECO_RESULTS)/6_final.gds

# The router may stop with DRT-1231 on a pin of an untouched net (eco/stag.tcl, section on routing). The ECO
# then runs again with that pin's net routed too, up to four times, from the committed list of such pins.
FHC_ECO_REROUTE = $(FHC_ECO_RESULTS)/stag_reroute.txt

$(FHC_ECO_RESULTS)/6_1_fill.odb: $(FHC_RELEASE_RESULTS)/6_final.odb eco/stag.tcl eco/stag_reroute.txt
	mkdir -p $(FHC_ECO_RESULTS) $(FHC_ECO_LOGS) $(FHC_ECO_REPORTS)
	cp eco/stag_reroute.txt $(FHC_ECO_REROUTE)
	for attempt in 1 2 3 4; do \
	  log=$(FHC_ECO_LOGS)/5_4_eco_stag_$$attempt.log; \
	  FHC_ECO_START=$(FHC_RELEASE_RESULTS)/6_final.odb FHC_ECO_OUT=$(FHC_ECO_RESULTS)/6_1_fill.odb \
	    FHC_ECO_GRT=$(FHC_ECO_RESULTS)/5_1_grt.odb FHC_ECO_REPORT=$(FHC_ECO_REPORT) FHC_ECO_NETS=$(FHC_ECO_NETS) \
	    FHC_ECO_REROUTE=$(FHC_ECO_REROUTE) FHC_THREADS=$(FHC_THREADS) \
	    flock $(FHC_HEAVY_LOCK) openroad -no_init -no_splash -exit eco/stag.tcl > $$log 2>&1 && break; \
	  rm -f $@; \
	  pins=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log); \
	  if [ -z "$$pins" ]; then tail -20 $$log; exit 1; fi; \
	  echo "ECO attempt $$attempt: DRT-1231 on $$pins, routed again in the next attempt"; \
	  printf '%s\n' $$pins >> $(FHC_ECO_REROUTE); \
	done; \
	test -f $@ || { echo "ECO: no attempt routed"; exit 1; }
	@if ! diff -q eco/stag_reroute.txt $(FHC_ECO_REROUTE) > /dev/null; then \
	  echo "ECO: pins found by the router that eco/stag_reroute.txt does not list:"; \
	  diff eco/stag_reroute.txt $(FHC_ECO_REROUTE) | sed -n 's/^> //p'; fi
	cp $(FHC_RELEASE_RESULTS)/6_1_fill.sdc $(FHC_ECO_RESULTS)/6_1_fill.sdc
	cp $(FHC_RELEASE_RESULTS)/scan_chains.txt $(FHC_ECO_RESULTS)/scan_chains.txt

$(FHC_ECO_RESULTS)/6_final.odb: $(FHC_ECO_RESULTS)/6_1_fill.odb
	$(FHC_ECO_ORFS) do-6_report

$(FHC_ECO_RESULTS)/6_final.gds: $(FHC_ECO_RESULTS)/6_final.odb
	$(FHC_ECO_ORFS) do-gds

# setup and hold of the tag comparison's cone before and after the ECO, appended to the ECO report
eco-timing: $(FHC_ECO_RESULTS)/6_final.odb
	for corner in ss ff; do \
	  libs='$(FHC_SS_LIBS)'; if [ $$corner = ff ]; then libs='$(FHC_FF_LIBS)'; fi; \
	  for label in release eco; do \
	    results=$(FHC_RELEASE_RESULTS); if [ $$label = eco ]; then results=$(FHC_ECO_RESULTS); fi; \
	    FHC_ODB=$$results/6_final.odb FHC_SPEF=$$results/6_final.spef FHC_LIBS="$$libs" FHC_SDC=constraints/fhc_func.sdc \
	      FHC_ECO_NETS=$(FHC_ECO_NETS) FHC_CORNER=$$corner FHC_LABEL=$$label $(FHC_OPENROAD) eco/stag_timing.tcl \
	      > $(FHC_ECO_LOGS)/eco_timing_$${label}_$$corner.log 2>&1 || { tail -20 $(FHC_ECO_LOGS)/eco_timing_$${label}_$$corner.log; exit 1; }; \
	    grep -E '^(setup|hold) at ' $(FHC_ECO_LOGS)/eco_timing_$${label}_$$corner.log | tee -a $(FHC_ECO_REPORT); \
	  done; \
	done

# hand-off views of the ECO block, by the release's rules
eco-views: $(FHC_ECO_RESULTS)/6_final.gds
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) views FHC_RESULTS=$(FHC_ECO_RESULTS) FHC_VIEWS=$(FHC_ECO)/views

eco-views-update: eco-views
	mkdir -p views/stag
	cp $(addprefix $(FHC_ECO)/views/,fhc_top.lef fhc_top_ss.lib fhc_top_ss_early.lib fhc_top_ff.lib \
	  fhc_top_ff_early.lib) views/stag/

eco-signoff-command: $(FHC_ECO_STAMP)
	flock $(FHC_HEAVY_LOCK) $(SIGNOFF) run $(FHC_STAG_SIGNOFF) -j $(THREADS) $(SIGNOFF_ARGS)

# the project's own checks on the ECO block, with the release's rules
eco-own-checks:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k own-checks FHC_RESULTS=$(FHC_ECO_RESULTS) FHC_VIEWS=$(FHC_ECO)/views \
	  FHC_CHECKS=$(FHC_ECO)/checks

# The ECO block is built first, with the patched RTL's synthesis beside it. Then its timing report and views,
# and then the command and the project's checks, run two at a time. Every step runs even when one before it
# fails, and the target fails if any did.
eco-signoff:
	@status=0; \
	$(MAKE) --no-print-directory -j2 -k eco-synth eco || status=1; \
	test -f $(FHC_ECO_RESULTS)/6_final.gds || { echo "make eco-signoff: the ECO block was not built"; exit 1; }; \
	$(MAKE) --no-print-directory -j2 -k eco-timing eco-views || status=1; \
	$(MAKE) --no-print-directory -j2 -k eco-signoff-command eco-own-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "make eco-signoff: a check failed"; fi; \
	exit $$status
