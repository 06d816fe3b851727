# ORFS configuration of the NIU, part 2: the ECO and the final stage
# (included by config.mk)

# ECO at global route (eco_shift_pins.tcl, eco.tcl)
# Delay cells for shift-mode hold pins, each with its Liberty delay at the
# fast corner (LVT, rising, 20 ps slew, about 1 fF), in rising order.
export NIU_ECO_SHIFT_PINS   = $(RESULTS_DIR)/5_1_eco_shift_pins.txt
# Hold margins in ps, for func (repair_timing) and for shift (delay cells).
# At r08's global route, 5,950 endpoints at FF in func and 6,398 in shift
# had less than 10 ps, against 543 within 6 ps in func, so the func margin
# stays at 5 and what the extracted wires take from it is left to the
# threshold-voltage ECO after the route. In shift each class of path has its
# own margin, set from what the extracted wires took from the global route's
# estimate (make shift-hold-delta) on r08 and on r12, whichever took more,
# since the two runs differed two- to threefold in both directions. Worst
# path, r08 and r12: ring node 35.3 and 12.7 ps, macro pins 15.7 and 6.9,
# input ports to D 21.8 and 9.9, input ports to SI 5.0 and 14.9. The two
# register classes (chain SI, register to D) keep 5 ps, their first
# percentile, because about 3,000 endpoints at FF lie between 5 and 8 ps and
# padding them would cost more area than the tail that the threshold-voltage
# ECO takes. The slew margin (percent) covers one u_axi_mgr net that
# went from 5 misses at global route to 54 on extracted wires (405 ps
# against 320). At 30 it stayed open on r10: that net (97 loads on a
# BUFx10 within 17 x 8 um) read 205 ps at its farthest load on the global
# route's wires at SS and 329 ps extracted, 1.6 times as much, so the margin
# must be at least 1 - 1/1.6 = 37.5%. Over 3,360 nets of r17 from 100 ps
# (make slew-ratio) the largest ratio was 1.595, which needs 37.3%.
export NIU_ECO_HOLD_MARGIN  = 5
export NIU_ECO_SHIFT_MARGINS = ring_node 40 macro 16 port_to_D 22 port_to_SI 15 \
  chain_SI 5 register_to_D 5
export NIU_ECO_SLEW_MARGIN  = 40
export NIU_ECO_PORT_BUFFER  = BUFx2_ASAP7_75t_L
# The slew limit (ps) is the Liberty's default_max_transition, which sign-off
# checks; a delay cell whose wire misses it with the margin gets this buffer.
export NIU_ECO_SLEW_LIMIT   = 320
export NIU_ECO_SLEW_BUFFER  = BUFx4f_ASAP7_75t_L
# A hold buffer closer than this (um) to its port serves as the port's buffer.
export NIU_ECO_PORT_HOLD_DISTANCE = 20
export NIU_ECO_DELAY_CELLS  = HB1xp67_ASAP7_75t_L 14 HB2xp67_ASAP7_75t_L 20 \
  HB3xp67_ASAP7_75t_L 27 HB4xp67_ASAP7_75t_L 34
# Hold cells that no session needs, taken out after the ECO (eco_prune.tcl)
export NIU_ECO_PRUNE_LIST = $(RESULTS_DIR)/5_1_eco_prune.txt
# Macro clock leaves (eco_macro_leaves.tcl): rounds of tap choice on the
# global route's wires, then rounds of one size step slower for a pin that
# still leads (five sizes lie below the tree's BUFx12f), and how far (um) a
# tap net's pin may stand from the buffer
export NIU_MACRO_LEAF_ROUNDS = 4
export NIU_MACRO_LEAF_SIZE_STEPS = 5
# The halos close the channels between the macros of a row, so the inject
# read clocks' buffers of slices 0 and 1 land at the row's west end, where
# no fclk net but the root has a pin within 30 um.
export NIU_MACRO_LEAF_REACH  = 60
# A pin that still leads after the size steps gets one buffer ahead of its
# own, of the size among these that brings it nearest its target (largest
# first)
export NIU_MACRO_DELAY_STAGES = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
  BUFx4f_ASAP7_75t_SL BUFx2_ASAP7_75t_SL

# The threshold-voltage ECO (eco_vt.tcl) also loads the typical corner. A
# tree whose skew over its registers at SS exceeds the limit (ps) gets up to
# that many steps on the clock cell of its latest registers. The limit keeps
# 2 ps below the requirement's 80 ps for the difference between the flow's
# SDC and the own clock check's func.sdc.
export NIU_ECO_VT_SKEW_LIMIT  = 78
export NIU_ECO_VT_SKEW_ROUNDS = 4
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TC_NLDM_DFF_LIB_FILE) $(ADDITIONAL_LIBS)

# final report
export PRE_FINAL_REPORT_TCL = $(NIU_FLOW)/final_rc.tcl
export POST_FINAL_REPORT_TCL = $(NIU_FLOW)/final_report.tcl
export NIU_IMAGE_DB = 6_final.odb
