# Physical flow of the NIU through OpenROAD-flow-scripts
FLOW_HOME  ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
NUM_CORES  ?= 8
RESULTS     = $(FLOW_BUILD)/results/asap7/niu/base
REPORTS     = $(FLOW_BUILD)/reports/asap7/niu/base

# Content, not dates, decides what is redone (scripts/stage_inputs.py): an
# unchanged committed file keeps the date that it had at the last make, and
# each stage keeps a record of its inputs' content. A stage whose record
# differs loses its first result, so that ORFS redoes it and every later stage.
STAGE_INPUTS = python3 scripts/stage_inputs.py
ifeq ($(MAKELEVEL),0)
NIU_DATES := $(shell $(STAGE_INPUTS) dates >&2)
endif
NIU_RTL_FILES := $(shell jq -r '.files[]' design.json)
IN_synth     = flow/config.mk flow/synth.tcl flow/flow.sdc constraints/func.sdc \
	constraints/shift.sdc design.json $(NIU_RTL_FILES)
IN_floorplan = flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/scan_swap.tcl \
	flow/pdn.tcl flow/pdn_check.tcl flow/niu_util.tcl
IN_place     = flow/scan_stitch.tcl flow/place_report.tcl
IN_cts       = flow/cts_roots.tcl flow/cts_util.tcl flow/cts_macro_taps.tcl \
	flow/cts_test_trunk.tcl flow/post_cts.tcl flow/scan_restitch.tcl flow/stage_report.tcl \
	flow/cts_shift_hold.tcl
IN_grt       = flow/route_prepare.tcl flow/route_global_repair.tcl flow/route_check.tcl
IN_route     = flow/route_detail_prepare.tcl
IN_eco       = flow/config_eco.mk flow/eco.tcl flow/eco_leaves.tcl flow/eco_macro_leaves.tcl \
	flow/eco_shift_pins.tcl flow/eco_util.tcl flow/supply_connect.tcl flow/eco_prune.py \
	flow/eco_prune_session.tcl flow/eco_prune.tcl
IN_eco_route = flow/eco_route_extract.tcl flow/eco_route.tcl flow/route_prepare.tcl \
	flow/route_detail_prepare.tcl flow/supply_connect.tcl
IN_eco_vt    = flow/eco_vt_extract.tcl flow/eco_vt_shift.tcl flow/eco_vt.tcl flow/supply_connect.tcl
IN_finish    = flow/config_eco.mk flow/final_rc.tcl flow/final_report.tcl \
	flow/final_shift_report.tcl flow/final_image.tcl flow/layout_image.py flow/gds_dateless.py
FIRST_synth     = 1_1_yosys_canonicalize.rtlil
FIRST_floorplan = 2_1_floorplan.odb
FIRST_place     = 3_1_place_gp_skip_io.odb
FIRST_cts       = 4_1_cts.odb
FIRST_grt       = 5_1_grt.odb
FIRST_route     = 5_2_route.odb
FIRST_eco       = 5_1_grt_eco.odb
FIRST_eco_route = 5_4_eco_route.odb
FIRST_eco_vt    = 5_5_eco_vt.odb
FIRST_finish    = 6_1_fill.odb
stage_check  = $(STAGE_INPUTS) check $(1) $(RESULTS)/$(FIRST_$(1)) $(IN_$(1))
stage_record = $(STAGE_INPUTS) record $(1) $(IN_$(1))

# A script that OpenROAD runs as its main file is read a command at a time,
# so an edit during the run changes what the session reads next (an ECO
# session stopped at its end that way, its database unwritten). Each runs
# from a copy. $(call orfs_run,SCRIPT,LOG_STEM,SETTINGS)
RUN_COPIES = $(abspath $(FLOW_BUILD))/run_scripts
orfs_run = mkdir -p $(RUN_COPIES) && cp flow/$(1).tcl $(RUN_COPIES)/$(2).tcl && \
	$(ORFS) run $(3) RUN_SCRIPT=$(RUN_COPIES)/$(2).tcl RUN_LOG_NAME_STEM=$(2)

# The platform sets its own list, so ours goes on make's command line.
# DFFHQx4 has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# From the tree on, hold repair may use the HB delay cells, which the
# platform's *xp* bars, so the later stages name the other xp families instead.
DONT_USE_CELLS_LATE = *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* INV*xp*_ASAP7* \
	MAJ*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
cts shift-hold grt route eco eco-route eco-vt final: DONT_USE_CELLS = $(DONT_USE_CELLS_LATE)
# the stages' own file targets, which a make of their own builds
$(RESULTS)/4_2_cts_shift_hold.odb $(RESULTS)/5_1_grt_eco.odb $(RESULTS)/5_4_eco_route.odb \
	$(RESULTS)/5_5_eco_vt.odb: DONT_USE_CELLS = $(DONT_USE_CELLS_LATE)

# ORFS runs serially: its 2_1_floorplan.sdc comes out of the floorplan step
# without a rule of its own, so a parallel make (make -j3 ci) asks for it
# before that step has run and stops.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(FLOW_BUILD)) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

.PHONY: synth floorplan place shift-hold cts grt route route-check eco eco-route eco-vt final final-gds final-shift final-image place-report bumps

# Each stage makes the one before it first, by a make of its own, so that the
# stage's cell list does not pass to the earlier ones. ORFS then redoes only
# what is out of date.
synth:
	$(call stage_check,synth)
	$(ORFS) synth
	$(call stage_record,synth)

floorplan:
	$(MAKE) synth
	$(call stage_check,floorplan)
	$(ORFS) floorplan
	$(call stage_record,floorplan)

place:
	$(MAKE) floorplan
	$(call stage_check,place)
	$(ORFS) place
	$(MAKE) place-report
	$(call stage_record,place)

# placed timing in both modes at the slow corner, and the picture
place-report: $(REPORTS)/niu_place_timing_shift.txt

$(REPORTS)/niu_place_timing_shift.txt: $(RESULTS)/3_place.odb
	$(call orfs_run,place_report,3_7_place_report_func,NIU_MODE=func)
	$(call orfs_run,place_report,3_7_place_report_shift,NIU_MODE=shift)

# the tree, then hold repair in shift mode in a session of its own, which
# writes 4_cts.odb over the tree's copy (flow/cts_shift_hold.tcl)
cts:
	$(MAKE) place
	$(call stage_check,cts)
	$(ORFS) cts
	$(MAKE) shift-hold
	$(call stage_record,cts)

shift-hold: $(RESULTS)/4_2_cts_shift_hold.odb

$(RESULTS)/4_2_cts_shift_hold.odb: $(RESULTS)/4_1_cts.odb
	$(call orfs_run,cts_shift_hold,4_2_cts_shift_hold,)

grt:
	$(MAKE) cts
	$(call stage_check,grt)
	$(ORFS) grt
	$(call stage_record,grt)

# ECO at global route: shift-mode hold misses found in a session of their
# own, the macro clock leaves in another, then delay cells, port buffers and
# repair on the global route's wires (flow/eco_shift_pins.tcl,
# flow/eco_leaves.tcl, flow/eco.tcl). Hold cells that no mode and corner
# needs are then taken out one at a time (flow/eco_prune.py, timed in six
# sessions of flow/eco_prune_session.tcl, applied by flow/eco_prune.tcl). The ECO reads ORFS's global route
# from a copy (5_1_grt_orfs.odb) and writes its result over 5_1_grt.odb, from
# which ORFS's detailed route starts. The copy is taken again only when ORFS
# has written 5_1_grt.odb since the ECO last ended (5_1_grt_eco.done).
eco:
	$(MAKE) grt
	$(call stage_check,eco)
	$(MAKE) $(RESULTS)/5_1_grt_eco.odb
	$(call stage_record,eco)

$(RESULTS)/5_1_grt_eco.odb: $(RESULTS)/5_1_grt.odb
	if [ ! -f $(RESULTS)/5_1_grt_orfs.odb ] || [ $(RESULTS)/5_1_grt.odb -nt $(RESULTS)/5_1_grt_eco.done ]; then \
	  cp $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt_orfs.odb; fi
	$(call orfs_run,eco_shift_pins,5_1_eco_shift_pins,)
	$(call orfs_run,eco_leaves,5_1_eco_leaves,)
	$(call orfs_run,eco,5_1_eco,)
	mkdir -p $(RUN_COPIES) && cp flow/eco_prune_session.tcl $(RUN_COPIES)/5_1_eco_prune_session.tcl
	python3 flow/eco_prune.py --work $(abspath $(FLOW_BUILD))/prune --out $(RESULTS)/5_1_eco_prune.txt \
	  --logs $(abspath $(FLOW_BUILD))/logs/asap7/niu/base \
	  --run "$(ORFS) run NUM_CORES=1 RUN_SCRIPT=$(RUN_COPIES)/5_1_eco_prune_session.tcl" \
	  >$(REPORTS)/niu_eco_prune_order.txt 2>&1 || { cat $(REPORTS)/niu_eco_prune_order.txt; exit 1; }
	cat $(REPORTS)/niu_eco_prune_order.txt
	$(call orfs_run,eco_prune,5_1_eco_prune,)
	touch $(RESULTS)/5_1_grt_eco.done $(RESULTS)/5_1_grt_eco.odb

# detailed route only from a global route without overflow and with slack
# near the limits
route:
	$(MAKE) eco
	$(call stage_check,route)
	if [ ! $(RESULTS)/5_route.odb -nt $(RESULTS)/5_1_grt.odb ]; then $(MAKE) route-check; fi
	$(ORFS) route
	$(call stage_record,route)

route-check:
	$(call orfs_run,route_check,5_1_route_check,)

# ECO on the routed database: output port buffers, slew and shift-mode hold
# on extracted wires, then an incremental route (flow/eco_route.tcl). It is
# not part of make final yet: on r08's route its detailed route stopped
# twice on pins without access points (DRT-1231) and ended with 742
# violations (runs/r09-routed-eco.rst). Its result is 5_4_eco_route.odb,
# which no later stage reads.
eco-route:
	$(call stage_check,eco_route)
	$(MAKE) $(RESULTS)/5_4_eco_route.odb
	$(call stage_record,eco_route)

$(RESULTS)/5_4_eco_route.odb: $(RESULTS)/5_3_fillcell.odb
	$(call orfs_run,eco_route_extract,5_4_eco_route_extract,NIU_EXTRACT_DB=5_3_fillcell.odb NIU_EXTRACT_SPEF=5_4_eco_route.spef)
	$(call orfs_run,eco_route,5_4_eco_route,CORNERS='slow typical fast')

# threshold-voltage swaps on the routed database, which need no new route
# (flow/eco_vt.tcl); the result goes over 5_route.odb for the final stage
eco-vt:
	$(call stage_check,eco_vt)
	$(MAKE) $(RESULTS)/5_5_eco_vt.odb
	$(call stage_record,eco_vt)

$(RESULTS)/5_5_eco_vt.odb: $(RESULTS)/5_3_fillcell.odb
	$(call orfs_run,eco_vt_extract,5_5_eco_vt_extract,)
	$(call orfs_run,eco_vt_shift,5_5_eco_vt_shift,CORNERS='typical fast')
	$(call orfs_run,eco_vt,5_5_eco_vt,CORNERS='slow typical fast')

final:
	$(MAKE) route
	$(MAKE) eco-vt
	$(call stage_check,finish)
	$(ORFS) finish
	$(MAKE) final-gds final-shift final-image
	$(call stage_record,finish)

# KLayout's merge writes the date of the run into the library and every
# structure header, so 6_final.gds is written again from the merge with those
# dates at zero, and a rebuild of one database gives the same bytes.
final-gds:
	python3 flow/gds_dateless.py $(RESULTS)/6_1_merged.gds $(RESULTS)/6_final.gds

# shift-mode slack and the layout pictures of the final database
final-shift:
	$(call orfs_run,final_shift_report,6_final_shift,)

final-image:
	$(call orfs_run,final_image,6_final_image,)

# Static drop of a grid variant on the final database (flow/ir_probe.tcl),
# to judge a grid change before a run. IR_PROBE_PDN names the variant's grid
# script (empty keeps the database's grid), IR_PROBE_POWER a table of each
# instance's power, and IR_PROBE_SETTINGS any other setting, such as
# NIU_PIN_BAND. Each node's voltage goes to $(REPORTS)/ir_probe_NAME.txt.*.csv,
# and a picture of the drop, VDD above VSS, to $(REPORTS)/ir_probe_NAME.png.
# The power table must exist, since the probe reads no Liberty.
IR_PROBE_NAME     ?= grid
IR_PROBE_PDN      ?=
IR_PROBE_POWER    ?= build/signoff/niu/power/instances.tsv
IR_PROBE_SETTINGS ?=
IR_PROBE_MACRO_MW  = $(shell python3 -c "import tomllib; print(tomllib.load(open('signoff/niu.limits.toml', 'rb'))['power']['macro_mw']['fakeregfile_128x64'])")

.PHONY: ir-probe
ir-probe:
	python3 scripts/bump_points.py signoff/niu.bumps.toml >$(REPORTS)/ir_probe_bumps.txt
	test -f $(IR_PROBE_POWER)
	$(call orfs_run,ir_probe,7_3_ir_probe_$(IR_PROBE_NAME),NUM_CORES=2 $(IR_PROBE_SETTINGS) \
	  NIU_PROBE_PDN=$(if $(IR_PROBE_PDN),$(abspath $(IR_PROBE_PDN))) \
	  NIU_PROBE_BUMPS=$(abspath $(REPORTS))/ir_probe_bumps.txt \
	  NIU_PROBE_POWER=$(abspath $(IR_PROBE_POWER)) NIU_PROBE_MACRO_MW=$(IR_PROBE_MACRO_MW) \
	  NIU_PROBE_REPORT=$(abspath $(REPORTS))/ir_probe_$(IR_PROBE_NAME).txt)
	grep -E "^(Net|Supply voltage|Worstcase IR drop|Percentage drop)" \
	  $(FLOW_BUILD)/logs/asap7/niu/base/7_3_ir_probe_$(IR_PROBE_NAME).log >>$(REPORTS)/ir_probe_$(IR_PROBE_NAME).txt
	python3 scripts/ir_map.py $(REPORTS)/ir_probe_$(IR_PROBE_NAME).txt.VDD.csv \
	  $(REPORTS)/ir_probe_$(IR_PROBE_NAME).txt.VSS.csv $(REPORTS)/ir_probe_$(IR_PROBE_NAME).png \
	  --floorplan $(REPORTS)/niu_floorplan.txt

# picture of sign-off's own drop map, after make signoff
.PHONY: ir-map
ir-map:
	python3 scripts/ir_map.py build/signoff/niu/ir/VDD.voltage.csv build/signoff/niu/ir/VSS.voltage.csv \
	  build/ir_map.png --floorplan $(REPORTS)/niu_floorplan.txt

# Shift-mode hold slack of one build on its global route's estimated wires
# and on its final extraction, by class of path, to set the ECO's margins
# (flow/shift_hold_delta.tcl, scripts/shift_hold_delta.py)
DELTA_GRT_DB   ?= $(RESULTS)/5_1_grt.odb
DELTA_FINAL_DB ?= $(RESULTS)/6_final.odb
DELTA_LIMIT    ?= 40
DELTA_SETTINGS  = CORNERS='slow typical fast' NUM_CORES=1 NIU_DELTA_LIMIT=$(DELTA_LIMIT)

.PHONY: shift-hold-delta shift-hold-delta-grt shift-hold-delta-final
shift-hold-delta: shift-hold-delta-grt shift-hold-delta-final
	python3 scripts/shift_hold_delta.py $(REPORTS)/shift_hold_grt.txt $(REPORTS)/shift_hold_final.txt \
	  >$(REPORTS)/shift_hold_delta.txt
	cat $(REPORTS)/shift_hold_delta.txt

shift-hold-delta-grt:
	mkdir -p $(REPORTS)
	$(call orfs_run,shift_hold_delta,7_4_shift_hold_grt,$(DELTA_SETTINGS) \
	  NIU_DELTA_DB=$(abspath $(DELTA_GRT_DB)) NIU_DELTA_SPEF= NIU_DELTA_OUT=$(abspath $(REPORTS))/shift_hold_grt.txt)

shift-hold-delta-final:
	mkdir -p $(REPORTS)
	$(call orfs_run,shift_hold_delta,7_4_shift_hold_final,$(DELTA_SETTINGS) \
	  NIU_DELTA_DB=$(abspath $(DELTA_FINAL_DB)) NIU_DELTA_SPEF=$(abspath $(basename $(DELTA_FINAL_DB)).spef) \
	  NIU_DELTA_OUT=$(abspath $(REPORTS))/shift_hold_final.txt)

bumps:
	$(call orfs_run,bumps,2_5_bumps,)
	cp $(FLOW_BUILD)/reports/asap7/niu/base/niu_power_sources.toml signoff/niu.bumps.toml

# Own checks, protocol models, CI and sign-off

include scripts/checks.mk
include flow/trial.mk

.PHONY: model ci ci-function ci-place ci-early ci-floorplan ci-period signoff

model:
	model/murphi/run.sh

# Mutant 103 proof
PROOF_BUILD ?= build/proof

.PHONY: proof-ott
proof-ott:
	formal/proof_ott.sh $(PROOF_BUILD)

# CI: the locked limits, design and bench with mutants, and the flow through
# placement with its constraints, taps, floorplan and scan held to target.
# Placement goes on to legalization, since keep-outs are judged on legal cells.
ci: ci-function ci-early ci-floorplan ci-period

ci-function:
	signoff run signoff/niu.toml --only lock,design,bench,coverage,mutants --out build/ci/function

# the bench at the speed grade's fclk period of 0.833 ns
ci-period:
	scripts/bench_period.sh . 0.833 build/ci/period/rtl

ci-place:
	$(ORFS) $(abspath $(RESULTS))/3_place.odb
	FLOW_HOME=$(FLOW_HOME) scripts/check_sdc.sh $(RESULTS)/1_2_yosys.v
	$(MAKE) check-reset-edge NETLIST=$(RESULTS)/1_2_yosys.v CHECK_BUILD=build/ci/checks

ci-early: ci-place
	signoff run signoff/niu.toml --early $(RESULTS)/3_place.odb --out build/ci/early

ci-floorplan: ci-place
	$(MAKE) check-floorplan PLACE_DB=$(RESULTS)/3_place.odb

# sign-off: every stage from a clean build, the views, then the command and
# our own checks. The checks run whatever the command's verdict, and any
# failure fails the target. The views come first, since the command compares
# the committed ones with them.
signoff:
	$(MAKE) final
	$(MAKE) views
	$(MAKE) signoff-base

.PHONY: signoff-base
signoff-base:
	status=0; \
	signoff run signoff/niu.toml -j $(NUM_CORES) --record --out build/signoff/niu || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

# Hand-off views
# They come from the final database. A database that is not routed yet can
# stand in with VIEWS_WIRES=placement, which writes no SPEF and estimates the
# models' wires from placement.
VIEWS_DB      ?= $(RESULTS)/6_final.odb
VIEWS_GDS     ?= $(RESULTS)/6_final.gds
VIEWS_DIR     ?= build/views
VIEWS_CORNERS ?= slow fast typical
VIEWS_WIRES   ?= extracted
VIEWS_THREADS ?= 4

VIEWS_RUN = $(ORFS) run NUM_CORES=$(VIEWS_THREADS) \
	NIU_VIEWS_DB=$(abspath $(VIEWS_DB)) NIU_VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
	NIU_VIEWS_CORNERS='$(VIEWS_CORNERS)' NIU_VIEWS_WIRES=$(VIEWS_WIRES)

.PHONY: views

views:
	mkdir -p $(VIEWS_DIR)
	rm -f $(VIEWS_DIR)/niu*
	cp $(VIEWS_GDS) $(VIEWS_DIR)/niu.gds
	cp constraints/func.sdc $(VIEWS_DIR)/niu_func.sdc
	cp constraints/shift.sdc $(VIEWS_DIR)/niu_shift.sdc
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_1_views
	{ echo '# Generated by make views: constraints/func.sdc with set_driving_cell commented out for write_timing_model'; \
	  sed 's/^\( *\)set_driving_cell/\1# set_driving_cell/' constraints/func.sdc; } >$(VIEWS_DIR)/niu_model.sdc
	for corner in $(VIEWS_CORNERS); do \
	  $(VIEWS_RUN) NIU_VIEWS_CORNER=$$corner RUN_SCRIPT=$(CURDIR)/flow/views_timing.tcl \
	    RUN_LOG_NAME_STEM=7_2_views_$$corner || exit 1; \
	done
	gzip -n -9 -c $(VIEWS_DIR)/niu.gds >$(VIEWS_DIR)/niu.gds.gz
	gzip -n -9 -c $(VIEWS_DIR)/niu.v >$(VIEWS_DIR)/niu.v.gz
	gzip -n -9 -c $(VIEWS_DIR)/niu_pg.v >$(VIEWS_DIR)/niu_pg.v.gz
