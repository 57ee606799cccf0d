# the 1.0 ghz grade: a0's flow and hooks, with the differences below
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/rpq_1ghz_func.sdc
export FUNC_SDC = $(PROJECT_DIR)/constraints/rpq_1ghz_func.sdc

# A0's outline, given rather than derived from the netlist, so that pins, keep-out, straps and bump sites land
# where A0 has them and either grade fits the same place in the core
export PRE_FLOORPLAN_TCL =
export DIE_AREA = 0 0 195.858 130.68
export CORE_AREA = 1.08 1.08 194.778 129.6

# Hold is repaired 5 ps over the 10 ps uncertainty of the constraints. A0's flow repaired to 15 ps over 5 ps and
# sign-off read 2.9 ps less at FF, so 5 ps covers that difference, where A0's 15 ps padded most of its 8,460 hold
# buffers onto paths that already met.
export HOLD_SLACK_MARGIN = 5

# Repair holds slew 5% inside the 100 ps limit, because routed wires add to what placement estimates. The B0 ECO
# repaired at the same margin and sign-off read 94.9 ps.
export SLEW_MARGIN = 5

# Timing-driven global placement weights nets but keeps none of its own buffers. On the grade's first layout its
# two repair passes, run while cells still move, left 19,749 buffers, where one repair of the finished placement
# meets the same limits with about 10,600; setup repair after the tree then buffers for timing.
export GPL_KEEP_OVERFLOW = 0

# A0's pins as its pin placement left them, placed with the floorplan, so that either grade fits the same place in
# the core; with these the flow places no pins of its own
export FOOTPRINT_TCL = $(PROJECT_DIR)/build/rpq/orfs/results/asap7/rpq/base/3_2_place_iop.tcl
