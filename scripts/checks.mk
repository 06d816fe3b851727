# Own checks of the targets that signoff does not measure (included by the Makefile)
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

CHECK_RESULTS ?= $(or $(FLOW_BUILD),build/flow)/results/asap7/niu/base
CHECK_BUILD   ?= build/checks
CHECK_THREADS ?= 4

NETLIST      ?= $(CHECK_RESULTS)/1_2_yosys.v
FLOORPLAN_DB ?= $(CHECK_RESULTS)/2_floorplan.odb
PLACE_DB     ?= $(CHECK_RESULTS)/3_place.odb
FINAL_DB     ?= $(CHECK_RESULTS)/6_final.odb
HOLD_DB      ?= $(FINAL_DB)
VT_DB        ?= $(FINAL_DB)
SIZE_DB      ?= $(FINAL_DB)
CLOCK_DB     ?= $(FINAL_DB)
# Both stay empty until the flow has routed. The floorplan check then leaves
# the wires out with a note, and the clock check estimates parasitics.
ROUTE_DB     ?= $(wildcard $(CHECK_RESULTS)/5_route.odb)
CLOCK_SPEF   ?= $(wildcard $(basename $(CLOCK_DB)).spef)
CLOCK_RUNS   ?= func:slow func:typical func:fast shift:slow shift:typical shift:fast

CHECK_OPENROAD = timeout 3600 openroad -no_splash -exit -threads $(CHECK_THREADS)

# $(call check_tcl,SCRIPT,LOG,SETTINGS): runs one check, shows its figures and
# verdict, and fails when the verdict is missing.
define check_tcl
mkdir -p $(CHECK_BUILD); \
$(3) $(CHECK_OPENROAD) scripts/$(1).tcl >$(CHECK_BUILD)/$(2).log 2>&1; \
status=$$?; \
grep -E '^(FIGURE|NOTE|MACRO|PASS|FAIL) ' $(CHECK_BUILD)/$(2).log; \
if [ $$status -ne 0 ] && ! grep -q '^FAIL ' $(CHECK_BUILD)/$(2).log; then \
  echo "FAIL $(1): openroad stopped with status $$status, see $(CHECK_BUILD)/$(2).log"; \
fi; \
[ $$status -eq 0 ] && tail -1 $(CHECK_BUILD)/$(2).log | grep -q '^PASS '
endef

.PHONY: checks check-hold check-clocks check-vt check-floorplan check-size check-xprop check-scan \
	check-shift-cells hold-report check-reset-edge

checks: check-xprop check-scan check-size check-floorplan check-vt check-hold hold-report check-clocks \
	check-shift-cells check-reset-edge

# every domain reset asserted on a clock edge (scripts/reset_edge.tcl)
check-reset-edge:
	@$(call check_tcl,reset_edge,reset_edge,CHECK_NETLIST=$(NETLIST))

check-hold:
	@$(call check_tcl,hold_area,hold_area,CHECK_DB=$(HOLD_DB))

# Hold cells by the paths they serve, one session for each mode and corner
# and two sessions at a time, gathered into one document with the flow step
# that inserted each cell, the ECO's slew buffers behind hold cells, the
# other buffers by generator and the threshold-voltage steps after the route.
# A session that fails leaves the document as it was. The document names the
# digest of the database's DEF, which repeats from one rebuild to the next
# where the database's own does not. The committed doc/hold_report.rst is
# the released database's (make hold-report-doc).
HOLD_REPORT_DB     ?= $(FINAL_DB)
HOLD_REPORT_SPEF   ?= $(wildcard $(basename $(HOLD_REPORT_DB)).spef)
HOLD_REPORT_DEF    ?= $(basename $(HOLD_REPORT_DB)).def
HOLD_REPORT_STAGES ?= $(addprefix $(dir $(HOLD_REPORT_DB)),4_1_cts.odb 4_2_cts_shift_hold.odb \
	5_1_grt_orfs.odb 5_1_grt_eco.odb)
# the routed database before the threshold-voltage ECO, and that ECO's report
HOLD_REPORT_VT_DB  ?= $(dir $(HOLD_REPORT_DB))5_3_fillcell.odb
HOLD_REPORT_VT_RPT ?= $(dir $(HOLD_REPORT_DB))../../../../reports/asap7/niu/base/niu_eco_vt.txt
HOLD_REPORT        ?= $(CHECK_BUILD)/hold_report.rst
HOLD_REPORT_LABEL  ?=
HOLD_SESSIONS       = func_slow func_typical func_fast shift_slow shift_typical shift_fast
HOLD_TABLES         = $(HOLD_SESSIONS:%=$(CHECK_BUILD)/hold_cause_%.txt)
HOLD_STAGE_TABLE    = $(CHECK_BUILD)/hold_stages.txt

hold-report:
	@rm -f $(HOLD_TABLES) $(HOLD_STAGE_TABLE)
	@$(MAKE) --no-print-directory -k -j2 CHECK_THREADS=2 $(HOLD_SESSIONS:%=hold-cause-%) hold-stages || \
	  { echo "FAIL hold-report: a session failed, $(HOLD_REPORT) left as it was"; exit 1; }
	@python3 scripts/hold_report.py --database $(HOLD_REPORT_DB) --def $(HOLD_REPORT_DEF) \
	  --stages $(HOLD_STAGE_TABLE) --vt-report $(HOLD_REPORT_VT_RPT) --out $(HOLD_REPORT) \
	  --label '$(HOLD_REPORT_LABEL)' $(HOLD_TABLES)

.PHONY: hold-report-doc
hold-report-doc:
	@$(MAKE) --no-print-directory hold-report HOLD_REPORT=doc/hold_report.rst HOLD_REPORT_LABEL="release 1.3.3"

.PHONY: hold-stages
hold-stages:
	@$(call check_tcl,hold_stages,hold_stages,CHECK_DB=$(HOLD_REPORT_DB) \
	  CHECK_STAGE_DBS='$(HOLD_REPORT_STAGES)' CHECK_VT_DB=$(HOLD_REPORT_VT_DB) CHECK_TABLE=$(HOLD_STAGE_TABLE))

.PHONY: $(HOLD_SESSIONS:%=hold-cause-%)
$(HOLD_SESSIONS:%=hold-cause-%): hold-cause-%:
	@$(call check_tcl,hold_cause,hold_cause_$*,CHECK_DB=$(HOLD_REPORT_DB) CHECK_SPEF=$(HOLD_REPORT_SPEF) \
	  CHECK_SDC=constraints/$(firstword $(subst _, ,$*)).sdc CHECK_MODE=$(firstword $(subst _, ,$*)) \
	  CHECK_CORNER=$(lastword $(subst _, ,$*)) CHECK_TABLE=$(CHECK_BUILD)/hold_cause_$*.txt)

check-vt:
	@$(call check_tcl,vt_share,vt_share,CHECK_DB=$(VT_DB))

check-size:
	@$(call check_tcl,size_report,size_report,CHECK_DB=$(SIZE_DB) CHECK_NETLIST=$(NETLIST))

check-floorplan:
	@$(call check_tcl,floorplan_targets,floorplan_targets,CHECK_DB=$(PLACE_DB) \
	  CHECK_FLOORPLAN_DB=$(FLOORPLAN_DB) CHECK_ROUTED_DB=$(ROUTE_DB))

# Every mode and corner runs, and the target fails if any of them fails.
check-clocks:
	@failed=0; \
	for run in $(CLOCK_RUNS); do \
	  mode=$${run%%:*}; corner=$${run##*:}; \
	  ( $(call check_tcl,clock_tree,clock_tree_$${mode}_$${corner},CHECK_DB=$(CLOCK_DB) \
	    CHECK_SPEF=$(CLOCK_SPEF) CHECK_SDC=constraints/$${mode}.sdc CHECK_MODE=$${mode} \
	    CHECK_CORNER=$${corner}) ) || failed=1; \
	done; \
	exit $$failed

# func paths through the shift-mode delay cells, one corner a session
SHIFT_CELLS_DB     ?= $(FINAL_DB)
SHIFT_CELLS_SPEF   ?= $(basename $(SHIFT_CELLS_DB)).spef
SHIFT_CELLS_CORNERS ?= slow typical fast

check-shift-cells:
	@failed=0; \
	for corner in $(SHIFT_CELLS_CORNERS); do \
	  ( $(call check_tcl,shift_cells_func,shift_cells_func_$${corner},CHECK_DB=$(SHIFT_CELLS_DB) \
	    CHECK_SPEF=$(SHIFT_CELLS_SPEF) CHECK_SDC=constraints/func.sdc CHECK_CORNER=$${corner} \
	    CHECK_LIST=$(CHECK_BUILD)/shift_cells_func_$${corner}.txt) ) || failed=1; \
	done; \
	exit $$failed

# five worst setup and hold paths of each mode and corner, for the run record
WORST_DB      ?= $(FINAL_DB)
WORST_RUNS    ?= func:slow func:typical func:fast shift:slow shift:typical shift:fast

.PHONY: worst-paths
worst-paths:
	@failed=0; \
	for run in $(WORST_RUNS); do \
	  mode=$${run%%:*}; corner=$${run##*:}; \
	  ( $(call check_tcl,worst_paths,worst_paths_$${mode}_$${corner},CHECK_DB=$(WORST_DB) \
	    CHECK_SPEF=$(basename $(WORST_DB)).spef CHECK_SDC=constraints/$${mode}.sdc CHECK_MODE=$${mode} \
	    CHECK_CORNER=$${corner} CHECK_LIST=$(CHECK_BUILD)/worst_paths_$${mode}_$${corner}.txt) ) || failed=1; \
	done; \
	exit $$failed

check-xprop:
	@scripts/xprop_sim.sh $(CHECK_BUILD)/xprop

# Shift through every chain of the final netlist, against the stitch report
SCAN_NETLIST ?= $(CHECK_RESULTS)/6_final.v
SCAN_REPORT  ?= $(CHECK_RESULTS)/../../../../reports/asap7/niu/base/scan_chains.rpt

check-scan:
	@mkdir -p $(CHECK_BUILD)
	@python3 scripts/scan_shift_sim.py $(SCAN_NETLIST) $(SCAN_REPORT) --work $(CHECK_BUILD)/scan_sim \
	  >$(CHECK_BUILD)/scan_sim.log 2>&1; status=$$?; \
	grep -E 'SCAN SIM|passed|failed' $(CHECK_BUILD)/scan_sim.log | tail -5; \
	[ $$status -eq 0 ] && tail -1 $(CHECK_BUILD)/scan_sim.log | grep -q '^SCAN SIM PASS$$'

# Clock arrival at each scan flop after the tree (placement estimate) and at
# the end (extracted), by mode and corner, compared leaf by leaf. Eight
# sessions, four at a time.
LEAF_ARRIVAL_CTS_DB   ?= $(CHECK_RESULTS)/4_1_cts.odb
LEAF_ARRIVAL_FINAL_DB ?= $(FINAL_DB)
LEAF_ARRIVAL_SPEF     ?= $(basename $(LEAF_ARRIVAL_FINAL_DB)).spef
LEAF_ARRIVAL_DIR      ?= $(CHECK_BUILD)/leaf_arrival
LEAF_ARRIVAL_RUNS     ?= func_typical func_fast shift_typical shift_fast
LEAF_ARRIVAL_SESSIONS  = $(foreach run,$(LEAF_ARRIVAL_RUNS),$(run)_cts $(run)_final)

.PHONY: leaf-arrival $(LEAF_ARRIVAL_SESSIONS:%=leaf-arrival-%)
leaf-arrival:
	@mkdir -p $(LEAF_ARRIVAL_DIR)
	@rm -f $(LEAF_ARRIVAL_SESSIONS:%=$(LEAF_ARRIVAL_DIR)/%.txt)
	@$(MAKE) --no-print-directory -k -j4 CHECK_THREADS=1 $(LEAF_ARRIVAL_SESSIONS:%=leaf-arrival-%) || \
	  { echo "FAIL leaf-arrival: a session failed"; exit 1; }
	@python3 scripts/leaf_arrival.py --out $(LEAF_ARRIVAL_DIR)/leaf_arrival.txt \
	  $(LEAF_ARRIVAL_SESSIONS:%=$(LEAF_ARRIVAL_DIR)/%.txt)

$(LEAF_ARRIVAL_SESSIONS:%=leaf-arrival-%): leaf-arrival-%:
	@$(call check_tcl,leaf_arrival,leaf_arrival_$*,CHECK_MODE=$(word 1,$(subst _, ,$*)) \
	  CHECK_CORNER=$(word 2,$(subst _, ,$*)) CHECK_STAGE=$(word 3,$(subst _, ,$*)) \
	  CHECK_SDC=constraints/$(word 1,$(subst _, ,$*)).sdc CHECK_TABLE=$(LEAF_ARRIVAL_DIR)/$*.txt \
	  $(if $(filter cts,$(word 3,$(subst _, ,$*))),CHECK_WIRES=placement CHECK_DB=$(LEAF_ARRIVAL_CTS_DB), \
	    CHECK_WIRES=extracted CHECK_DB=$(LEAF_ARRIVAL_FINAL_DB) CHECK_SPEF=$(LEAF_ARRIVAL_SPEF)))

# Hold of the chain links within one tree right after the tree, before any
# repair, in the placement order (4_1_cts_trees.odb) and in the order by leaf
# (4_1_cts_ordered.odb), in both modes at SS, TT and FF.
CHAIN_HOLD_DIR     ?= $(CHECK_BUILD)/chain_hold
CHAIN_HOLD_MARGIN  ?= 5
CHAIN_HOLD_RUNS     = $(foreach order,trees ordered,$(foreach mode,func shift,$(foreach corner,slow typical fast,$(order)_$(mode)_$(corner))))

.PHONY: chain-hold $(CHAIN_HOLD_RUNS:%=chain-hold-%)
chain-hold:
	@mkdir -p $(CHAIN_HOLD_DIR)
	@$(MAKE) --no-print-directory -k -j4 CHECK_THREADS=1 CHECK_BUILD=$(CHAIN_HOLD_DIR) \
	  $(CHAIN_HOLD_RUNS:%=chain-hold-%) || { echo "FAIL chain-hold: a session failed"; exit 1; }
	@for run in $(CHAIN_HOLD_RUNS); do \
	  grep '^NOTE' $(CHAIN_HOLD_DIR)/chain_hold_$$run.log | sed "s/^NOTE/$$run:/"; done

$(CHAIN_HOLD_RUNS:%=chain-hold-%): chain-hold-%:
	@$(call check_tcl,chain_hold,chain_hold_$*,CHECK_DB=$(CHECK_RESULTS)/4_1_cts_$(word 1,$(subst _, ,$*)).odb \
	  CHECK_MODE=$(word 2,$(subst _, ,$*)) CHECK_CORNER=$(word 3,$(subst _, ,$*)) CHECK_MARGIN=$(CHAIN_HOLD_MARGIN))

# Worst load-pin slew of every signal net at SS on the global route's
# estimate (after the ECO) and on the final extraction, and their ratio
# against the ECO's slew margin.
SLEW_RATIO_GRT_DB   ?= $(CHECK_RESULTS)/5_1_grt.odb
SLEW_RATIO_FINAL_DB ?= $(FINAL_DB)
SLEW_RATIO_DIR      ?= $(CHECK_BUILD)/slew_ratio
SLEW_RATIO_MARGIN   ?= $(shell sed -n 's/^export NIU_ECO_SLEW_MARGIN *= *//p' flow/config_eco.mk)
SLEW_RATIO_LIMIT    ?= $(shell sed -n 's/^export NIU_ECO_SLEW_LIMIT *= *//p' flow/config_eco.mk)

.PHONY: slew-ratio slew-ratio-grt slew-ratio-final
slew-ratio:
	@mkdir -p $(SLEW_RATIO_DIR)
	@rm -f $(SLEW_RATIO_DIR)/grt.txt $(SLEW_RATIO_DIR)/final.txt
	@$(MAKE) --no-print-directory -k -j2 CHECK_THREADS=1 slew-ratio-grt slew-ratio-final || \
	  { echo "FAIL slew-ratio: a session failed"; exit 1; }
	@python3 scripts/slew_ratio.py $(SLEW_RATIO_DIR)/grt.txt $(SLEW_RATIO_DIR)/final.txt \
	  --limit $(SLEW_RATIO_LIMIT) --margin $(SLEW_RATIO_MARGIN) >$(SLEW_RATIO_DIR)/slew_ratio.txt
	@cat $(SLEW_RATIO_DIR)/slew_ratio.txt

slew-ratio-grt:
	@$(call check_tcl,slew_ratio,slew_ratio_grt,CHECK_CORNER=slow CHECK_SDC=constraints/func.sdc \
	  CHECK_DB=$(SLEW_RATIO_GRT_DB) CHECK_SPEF= CHECK_TABLE=$(SLEW_RATIO_DIR)/grt.txt)

slew-ratio-final:
	@$(call check_tcl,slew_ratio,slew_ratio_final,CHECK_CORNER=slow CHECK_SDC=constraints/func.sdc \
	  CHECK_DB=$(SLEW_RATIO_FINAL_DB) CHECK_SPEF=$(basename $(SLEW_RATIO_FINAL_DB)).spef \
	  CHECK_TABLE=$(SLEW_RATIO_DIR)/final.txt)
