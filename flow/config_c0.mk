# the c0 stepping: a0's flow and hooks at a0's clocks, with b0's rules and the grade's base, and the differences below
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/rpq_func_b0.sdc
export FUNC_SDC = $(PROJECT_DIR)/constraints/rpq_func_b0.sdc

# A0's outline and pins, given rather than derived, so that C0 fits A0's place in the core
export PRE_FLOORPLAN_TCL =
export DIE_AREA = 0 0 195.858 130.68
export CORE_AREA = 1.08 1.08 194.778 129.6
export FOOTPRINT_TCL = $(PROJECT_DIR)/build/rpq/orfs/results/asap7/rpq/base/3_2_place_iop.tcl

# the grade's reserve for metal-only fixes: hold repaired 11 ps over the 10 ps uncertainty, slew 10% inside the limit
export HOLD_SLACK_MARGIN = 11
export SLEW_MARGIN = 10

# one repair of the finished placement, and port buffers put back beside their pins, as on the grade
export GPL_KEEP_OVERFLOW = 0
export PRE_RESIZE_TCL = $(FLOW_DIR)port_buffers.tcl
export PORT_BUFFER_REACH_UM = 10

# the grade's spare-cell grid
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)spares.tcl
export SPARE_COLUMNS = 8
export SPARE_ROWS = 5
export SPARE_VT = L

# The register-file gates come off the clock with the register-file pins before the tree. After it the chains are
# ordered along the tree, and each gate is fed from the tree net that lands its pins in A0's latency range.
export PRE_CTS_TCL = $(FLOW_DIR)c0_tree_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)c0_tree.tcl
export REGISTER_FILE_LATENCY_PS = 235 261
export REGISTER_FILE_GATE_CELL = ICGx4_ASAP7_75t_L
export REGISTER_FILE_DRIVER = BUFx16f_ASAP7_75t_L
export REGISTER_FILE_PINS_PER_DRIVER = 3
export REGISTER_FILE_DELAY_BUFFER = BUFx2_ASAP7_75t_L

# Repair may use the kit's hold buffers (HB1xp67 to HB4xp67), which A0 barred with every other xp cell. An HB1xp67
# gives hold repair more delay than a BUFx2 in 0.058 um2 against 0.073 um2, and the other repairs take them where
# a weak buffer will do. The tree keeps to the BUF cells.
override export DONT_USE_CELLS = *x1p*_ASAP7* [A-G]*xp*_ASAP7* [I-Z]*xp*_ASAP7* HA*xp*_ASAP7* SDF* ICG* DFFHQx4* \
	DFFLQ* DHL* DLL*
export CTS_BUF_LIST = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L \
	BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
	BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L

# power recovery before the global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)c0_global_route.tcl
export RECOVER_DONT_USE_CELLS = *x1p*_ASAP7* ICG* DFFHQx4* DFFLQ* DHL* DLL*

# transition repaired on the extracted routed wires, 7% inside the limit, within the reserve's 95 ps
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)route_repair.tcl
export ROUTE_SLEW_MARGIN = 7

# the final report adds the register-file gates
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)c0_final_report.tcl
