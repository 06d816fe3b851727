# ORFS configuration of the NIU (asap7)
NIU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
NIU_FLOW := $(NIU_ROOT)/flow
export NIU_FLOW

export PLATFORM        = asap7
export DESIGN_NAME     = niu
export DESIGN_NICKNAME = niu

# sources and constraints
# The flow's SDC is the functional one with scan_en and test_mode released
# (flow.sdc). The report after placement reads both modes' files as they are.
NIU_RTL ?= $(addprefix $(NIU_ROOT)/,$(shell jq -r '.files[]' $(NIU_ROOT)/design.json))
export VERILOG_FILES      = $(NIU_RTL)
export SYNTH_HDL_FRONTEND = slang
NIU_SDC_FUNC  ?= $(NIU_ROOT)/constraints/func.sdc
NIU_SDC_SHIFT ?= $(NIU_ROOT)/constraints/shift.sdc
export NIU_SDC_FUNC NIU_SDC_SHIFT
export SDC_FILE = $(NIU_FLOW)/flow.sdc

# macros
export NIU_MACRO       = fakeregfile_128x64
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(NIU_MACRO).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(NIU_MACRO).lib
export GDS_ALLOW_EMPTY = fake.*

# corners
# Synthesis maps at the slow corner. The later stages see slow and fast, and
# the macro's only view (typical) stands in at both.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export ASAP7_USE_VT             = LVT RVT SLVT
export SYNTH_SCRIPT             = $(NIU_FLOW)/synth.tcl
export SYNTH_HIERARCHICAL       = 1
export SYNTH_MINIMUM_KEEP_SIZE  = 0
export SYNTH_ARGS               = -noabc
export ADDER_MAP_FILE           =
export ABC_CLOCK_PERIOD_IN_PS   = 937
export NIU_KEEP_MODULES         = niu_sync niu_reset_sync niu_clock_mux niu_clock_gate niu_sram_128x64
export NIU_CLOCK_GATE           = ICGx1_ASAP7_75t_R ENA:CLK:GCLK
export NIU_CLOCK_GATE_MIN_FLOPS = 4

# floorplan: outline
export PRE_FLOORPLAN_TCL = $(NIU_FLOW)/floorplan.tcl
export NIU_UTILIZATION   = 0.53
export NIU_ASPECT        = 2.0
export NIU_CORE_MARGIN   = 2.16
export NIU_WRAPPERS      = niu_sync niu_reset_sync niu_clock_mux niu_sram_128x64

# floorplan: pins
# West and east pins take every second M4 and M6 track, north and south pins
# every fourth M5 track. Corners of the core stay clear.
export FOOTPRINT_TCL     = $(NIU_FLOW)/pins.tcl
export NIU_PIN_STRIDE    = 2
export NIU_PIN_STRIDE_NS = 4
export NIU_PIN_CORNER    = 2.16

# floorplan: macros
# The west units' cells go west of the macro rows, the east units' east of them.
export MACRO_PLACEMENT_TCL = $(NIU_FLOW)/macros.tcl
export NIU_INJECT_PATTERN  = *u_inject_buffer*
export NIU_EJECT_PATTERN   = *u_eject_buffer*
export NIU_UNITS_WEST      = u_adapter u_ring_node
export NIU_UNITS_EAST      = u_engine
export NIU_MACRO_HALO      = 2.16
export MACRO_PLACE_HALO    = $(NIU_MACRO_HALO) $(NIU_MACRO_HALO)
export MACRO_ROWS_HALO_X   = $(NIU_MACRO_HALO)
export MACRO_ROWS_HALO_Y   = $(NIU_MACRO_HALO)

# floorplan: scan flops
# scan_replace does not work on ASAP7, so our own script swaps every flop for
# its SDFH twin once the floorplan exists.
export POST_FLOORPLAN_TCL = $(NIU_FLOW)/scan_swap.tcl

# floorplan: power grid
export PDN_TCL      = $(NIU_FLOW)/pdn.tcl
export POST_PDN_TCL = $(NIU_FLOW)/pdn_check.tcl
# The band's rails are fed only along the rows. At 10.8 um r08 lost 19 to
# 20 mV across it at the east edge; at 5.4 um a probe of the same database
# gave about half that.
export NIU_PIN_BAND = 5.4

# bumps
# 40 um on each rail. In signoff's ASAP7 notes a mesh to M9 dropped 1.3% at
# 1.6 W/mm2 with 50 um per rail and points under 16 um pads, and drop grows
# with power density and with the square of the pitch. The plan's figure was
# about 50 mW (24 mW in the eight macros, the logic a guess) in 0.022 mm2,
# 2.2 W/mm2, or about 1.2% at 40 um. r09's sign-off measured 93.07 mW on
# test=workload at TT (macros 70.55, clock tree 9.03, registers 9.04, the
# rest 4.45; runs/r09-power-groups.txt), about 4.2 W/mm2, and a drop of 3.58%
# at 40 um on the grid before the macros' M5 stripes (DR-11).
export NIU_BUMP_PITCH = 40
export NIU_BUMP_PAD   = 16

# placement
export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# placement: scan chains
# Pins are placed with the floorplan, so ORFS skips the placement without IOs
# and the chains are stitched by location after global placement instead.
export POST_GLOBAL_PLACE_TCL = $(NIU_FLOW)/scan_stitch.tcl
export NIU_PLACE_IMAGE        = $(WORK_HOME)/niu_place.png

# clock tree: roots, gates and tree builder
# Each mux, with a port buffer and a root buffer, is fixed at its clock's
# entry, the gates are split to drive their registers directly, and the
# macros' clock pins come off before the tree is built (cts_roots.tcl).
export PRE_CTS_TCL            = $(NIU_FLOW)/cts_roots.tcl
export NIU_CLOCK_PORTS        = aclk fclk rclk
export NIU_ROOT_INSET         = 1.0
export NIU_PORT_BUFFER        = BUFx4f_ASAP7_75t_L
export NIU_CLOCK_WIRE_LAYER   = M5
export NIU_CLOCK_BUFFER       = BUFx12f_ASAP7_75t_SL
export NIU_GATE_SIZE          = ICGx4
export NIU_GATE_FANOUT        = 16
export NIU_GATE_SPAN          = 25
export NIU_LEAF_BUFFER        = BUFx2_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 12 \
  -sink_clustering_max_diameter 25 -no_insertion_delay \
  -repair_clock_nets -apply_ndr none \
  -buf_list $(NIU_CLOCK_BUFFER) -root_buf $(NIU_CLOCK_BUFFER)

# clock tree: macro clocks, test clock trunk, clock rule (post_cts.tcl)
export POST_CTS_TCL             = $(NIU_FLOW)/post_cts.tcl
export NIU_MACRO_CLOCK_LEAD     = 12
export NIU_MACRO_LEAD_TOLERANCE = 4
export NIU_MACRO_LEAD_MAX       = 25
export NIU_MACRO_CLOCK_BUFFER   = $(NIU_CLOCK_BUFFER)
export NIU_MACRO_CLOCK_BUFFERS  = BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL \
  BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL \
  BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL
export NIU_MACRO_BUFFER_DELAY   = 25
export NIU_MACRO_WIRE_PS_PER_UM = 0.25
export NIU_TEST_CLOCK_PORT      = tclk
export NIU_TRUNK_BUFFER         = BUFx6f_ASAP7_75t_L
export NIU_TRUNK_SPACING        = 60
export NIU_TRUNK_TOLERANCE      = 10
export NIU_TRUNK_DELAY_CELLS    = HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L \
  HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L
export NIU_CLOCK_LAYERS         = M4 M5 M6 M7

# clock tree: scan chains ordered by leaf (scan_restitch.tcl)
# Right after the tree, each chain takes its flops in falling order of their
# leaf's fast-corner clock arrival, the nearest first within a band of
# NIU_SCAN_LEAF_TOLERANCE ps. A step to a flop that is clocked later costs
# NIU_SCAN_LATE_COST um of wire per ps, and a step to another leaf counts
# from NIU_SCAN_EXTRACTION_MARGIN ps before the current arrival: on r14's
# build, extraction moved the arrival difference of two leaves within 30 um
# by 4.4 ps at the 90th percentile and 9.5 ps at the 99th (make
# leaf-arrival). On r14's tree these settings left 501 of 18,996 links
# below 5 ps of hold slack before repair, for 2.6 times the placement
# order's wire. The order stops the flow beyond NIU_SCAN_WIRE_LIMIT times
# that wire.
export NIU_SCAN_LEAF_TOLERANCE    = 5
export NIU_SCAN_LATE_COST         = 10
export NIU_SCAN_EXTRACTION_MARGIN = 4.5
export NIU_SCAN_WIRE_LIMIT        = 3.0

# clock tree: timing repair
# Repair runs in POST_CTS_TCL once the SDC is read again with the tree built,
# from its own path since SDC_FILE is unset by then. A block's hold reads 4
# to 6 ps worse in flat timing at the top, hence the 5 ps margin.
export SKIP_CTS_REPAIR_TIMING = 1
export NIU_FLOW_SDC           = $(NIU_FLOW)/flow.sdc
export HOLD_SLACK_MARGIN      = 5

# routing
# Global route is judged before detailed route (route_check.tcl): no
# overflow, and slack within the limits below at both corners.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL  = $(NIU_FLOW)/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(NIU_FLOW)/route_global_repair.tcl
export PRE_DETAIL_ROUTE_TCL  = $(NIU_FLOW)/route_detail_prepare.tcl
export NIU_GRT_SLEW_MARGIN   = 20
export NIU_GRT_SETUP_LIMIT   = -30
export NIU_GRT_HOLD_LIMIT    = -5

# run time
export SKIP_REPORT_METRICS = 1

# settings that only the ECO and the final stage read: kept apart, so that a
# change there redoes only those stages (scripts/stage_inputs.py)
include $(NIU_FLOW)/config_eco.mk
