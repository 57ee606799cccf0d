# the 1.0 ghz grade: a0's flow and hooks, with the differences below
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/rpq_1ghz_func.sdc
export FUNC_SDC = $(PROJECT_DIR)/constraints/rpq_1ghz_func.sdc

# A0's outline, given rather than derived from the netlist, so that pins, keep-out, straps and bump sites land
# where A0 has them and either grade fits the same place in the core
export PRE_FLOORPLAN_TCL =
export DIE_AREA = 0 0 195.858 130.68
export CORE_AREA = 1.08 1.08 194.778 129.6

# Hold is repaired 11 ps over the 10 ps uncertainty of the constraints. The base keeps 5 ps of that for metal-only
# fixes, which can add no hold buffer, and sign-off read 3.6 ps less than the repair's aim on the first base with
# spare cells.
export HOLD_SLACK_MARGIN = 11

# Repair holds slew 10% inside the 100 ps limit, so that the base keeps its worst transition under 95 ps for
# metal-only fixes. Release 1.1 repaired 5% inside and sign-off read 96.8 ps.
export SLEW_MARGIN = 10

# Timing-driven global placement weights nets but keeps none of its own buffers. On the grade's first layout its
# two repair passes, run while cells still move, left 19,749 buffers, where one repair of the finished placement
# meets the same limits with about 10,600; setup repair after the tree then buffers for timing.
export GPL_KEEP_OVERFLOW = 0

# transition repaired on the extracted routed wires, 7% inside the limit, within the reserve's 95 ps
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)route_repair.tcl
export ROUTE_SLEW_MARGIN = 7

# port buffers more than 10 um from their pins are put back beside them before repair
export PRE_RESIZE_TCL = $(FLOW_DIR)port_buffers.tcl
export PORT_BUFFER_REACH_UM = 10

# spare cells on a grid of 8 by 5 clusters after global placement, their flops kept from repair once the tree is built
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)spares.tcl
export SPARE_COLUMNS = 8
export SPARE_ROWS = 5
export SPARE_VT = L
export POST_CTS_TCL = $(FLOW_DIR)spares_tree.tcl

# A0's pins as its pin placement left them, placed with the floorplan, so that either grade fits the same place in
# the core; with these the flow places no pins of its own
export FOOTPRINT_TCL = $(PROJECT_DIR)/build/rpq/orfs/results/asap7/rpq/base/3_2_place_iop.tcl
