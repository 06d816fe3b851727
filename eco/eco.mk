# Release 1.2: metal-only ECO on release 1.1's final database (included by the Makefile)
ECO_SRC = build/eco/src

# patched copies of rtl/ and tb/, made anew each time since they are small
.PHONY: eco-sources
eco-sources:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -s -p1 -d $(ECO_SRC) <eco/credit_in.patch
	patch -s -p1 -d $(ECO_SRC) <eco/credit_tb.patch

# The ECO's results are ORFS's variant eco beside the base variant, 1.1's.
ECO_RESULTS = $(FLOW_BUILD)/results/asap7/niu/eco
ECO_REPORTS = $(FLOW_BUILD)/reports/asap7/niu/eco
ECO_ORFS    = $(ORFS) FLOW_VARIANT=eco
ECO_THREADS ?= 4
ECO_CHECKS  = build/eco/checks

# $(call eco_run,SCRIPT,LOG_STEM,SETTINGS): an ECO session from a copy of its script
eco_run = mkdir -p $(RUN_COPIES) && cp eco/$(1) $(RUN_COPIES)/$(2)$(suffix $(1)) && \
	$(ECO_ORFS) run $(3) RUN_SCRIPT=$(RUN_COPIES)/$(2)$(suffix $(1)) RUN_LOG_NAME_STEM=$(2)

.PHONY: credit-eco-edit
credit-eco-edit:
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	$(call eco_run,credit_edit.tcl,6_0_eco_edit,NUM_CORES=1 NIU_ECO_START=$(abspath $(RESULTS))/6_final.odb \
	  NIU_ECO_REPORT=$(abspath $(ECO_REPORTS))/eco_change.txt NIU_ECO_NETS=$(abspath $(ECO_RESULTS))/eco_nets.txt)

.PHONY: credit-eco-route
credit-eco-route:
	$(call eco_run,credit_route.py,6_0_eco_route,NUM_CORES=$(ECO_THREADS) NIU_ECO_NETS=$(abspath $(ECO_RESULTS))/eco_nets.txt \
	  NIU_ECO_KEEPOUTS=$(CURDIR)/eco/route_keepouts.txt)

# ORFS's final report and GDS on the ECO's database, as on 1.1's
.PHONY: credit-eco-final
credit-eco-final: DONT_USE_CELLS = $(DONT_USE_CELLS_LATE)
credit-eco-final:
	cp $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_ORFS) do-6_report NUM_CORES=$(ECO_THREADS)
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-gds NUM_CORES=$(ECO_THREADS)
	python3 flow/gds_dateless.py $(ECO_RESULTS)/6_1_merged.gds $(ECO_RESULTS)/6_final.gds

# the patched RTL through 1.1's synthesis, for sign-off's equiv and size
ECO_RTL = $(abspath $(shell jq -r '.files[]' eco/design.json))

.PHONY: credit-eco-synth
credit-eco-synth:
	rm -f $(ECO_RESULTS)/1_*
	$(ECO_ORFS) synth NIU_RTL='$(ECO_RTL)'

# the credit port paths on 1.1's database and on the ECO's, func at SS, TT and FF
CREDIT_PATH_RUNS = $(foreach label,release_1_1 eco,$(foreach corner,slow typical fast,$(label)_$(corner)))

.PHONY: credit-paths $(CREDIT_PATH_RUNS:%=credit-paths-%)
credit-paths:
	@$(MAKE) --no-print-directory -k -j3 CHECK_THREADS=2 CHECK_BUILD=$(ECO_CHECKS) $(CREDIT_PATH_RUNS:%=credit-paths-%) || \
	  { echo "FAIL credit-paths: a session failed"; exit 1; }
	@cat $(CREDIT_PATH_RUNS:%=$(ECO_CHECKS)/credit_paths_%.txt) | grep -v '^#' | sort -k4,4 -k3,3 -k2,2 -k1,1

$(CREDIT_PATH_RUNS:%=credit-paths-%): credit-paths-%:
	@$(call check_tcl,../eco/credit_paths,credit_paths_$*,CHECK_LABEL=$(subst _$(lastword $(subst _, ,$*)),,$*) \
	  CHECK_CORNER=$(lastword $(subst _, ,$*)) CHECK_TABLE=$(ECO_CHECKS)/credit_paths_$*.txt \
	  CHECK_DB=$(if $(filter eco_%,$*),$(ECO_RESULTS),$(RESULTS))/6_final.odb \
	  CHECK_SPEF=$(if $(filter eco_%,$*),$(ECO_RESULTS),$(RESULTS))/6_final.spef)

# Release 1.1's rebuilt GDS and netlist must be the released ones (digests
# from 1.1's views/README.md), or the ECO would start from another layout.
.PHONY: credit-eco-start
credit-eco-start:
	@cd $(RESULTS) && sha256sum --check --strict $(CURDIR)/eco/start.sha256 || \
	  { echo "FAIL credit-eco-start: $(RESULTS) differs from release 1.1"; exit 1; }

# hand-off views of the ECO's database
.PHONY: credit-eco-views
credit-eco-views:
	$(MAKE) views FLOW_VARIANT=eco VIEWS_DB=$(ECO_RESULTS)/6_final.odb VIEWS_GDS=$(ECO_RESULTS)/6_final.gds \
	  VIEWS_DIR=build/eco/views

.PHONY: credit-eco-image
credit-eco-image:
	$(call eco_run,credit_image.tcl,6_0_eco_image,NUM_CORES=1 NIU_ECO_NETS=$(abspath $(ECO_RESULTS))/eco_nets.txt)

# The whole ECO. It is redone in full each time (16 minutes in r18), so no
# result of an older input can survive it.
.PHONY: credit-eco
credit-eco:
	$(MAKE) eco-sources
	$(MAKE) credit-eco-start
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) build/eco/views
	$(MAKE) credit-eco-edit
	$(MAKE) credit-eco-route
	$(MAKE) credit-eco-final
	$(MAKE) credit-eco-image
	$(MAKE) credit-eco-synth
	$(MAKE) credit-eco-views

# Own checks on the ECO: the four-state run of the patched RTL, every scan
# chain shifted through the ECO's netlist, hold cell area, SLVT share, size,
# clock trees, the credit port paths beside 1.1's, the five worst paths of
# each mode and corner, and the hold report
ECO_CHECK_SETTINGS = CHECK_RESULTS=$(ECO_RESULTS) CHECK_BUILD=$(ECO_CHECKS) NETLIST=$(ECO_RESULTS)/1_2_yosys.v \
	SCAN_REPORT=$(REPORTS)/scan_chains.rpt

.PHONY: credit-eco-checks
credit-eco-checks:
	XPROP_RTL="$(ECO_RTL)" scripts/xprop_sim.sh $(ECO_CHECKS)/xprop
	$(MAKE) --no-print-directory -k $(ECO_CHECK_SETTINGS) check-scan check-hold check-vt check-size check-clocks \
	  credit-paths worst-paths credit-eco-hold-report

# The hand-off's hold report, doc/hold_report.rst, on the ECO's database. The
# ECO adds and removes no cell, so the stage databases that date each hold
# cell and the threshold-voltage report are 1.1's.
.PHONY: credit-eco-hold-report
credit-eco-hold-report:
	$(MAKE) --no-print-directory hold-report CHECK_BUILD=$(ECO_CHECKS) HOLD_REPORT=doc/hold_report.rst \
	  HOLD_REPORT_DB=$(ECO_RESULTS)/6_final.odb HOLD_REPORT_LABEL="release 1.2, the credit ECO" \
	  HOLD_REPORT_STAGES='$(addprefix $(RESULTS)/,4_1_cts.odb 4_2_cts_shift_hold.odb 5_1_grt_orfs.odb 5_1_grt_eco.odb)' \
	  HOLD_REPORT_VT_DB=$(RESULTS)/5_3_fillcell.odb HOLD_REPORT_VT_RPT=$(REPORTS)/niu_eco_vt.txt

signoff-eco:
	status=0; \
	signoff run signoff/niu_eco.toml -j $(NUM_CORES) --record --out build/signoff/niu-eco || status=1; \
	$(MAKE) -k credit-eco-checks || status=1; \
	exit $$status
