export DESIGN_NAME = rpq
export DESIGN_NICKNAME = rpq
export PLATFORM = asap7

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)..)

# libraries
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SDC_FILE = $(PROJECT_DIR)/constraints/rpq_func.sdc

# repair keeps off the scan flops and DFFHQx4; override because the platform sets the list after this file
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

# floorplan
export START_UTILIZATION = 0.50
export KEEPOUT_SHARE = 0.08
export SRAM_CHANNEL_UM = 6

# The outline that outline.tcl sized from the scan netlist at RTL freeze, 3:2 at 50% starting utilization, given
# since then so that the block keeps its place in the core; outline.tcl now reports its starting utilization. The
# repair of the replay links and the reset crossings added 211 um2 of scan cells, which would otherwise have grown
# it past the specification's outline area.
export DIE_AREA = 0 0 195.858 130.68
export CORE_AREA = 1.08 1.08 194.778 129.6
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)outline.tcl

export POST_FLOORPLAN_TCL = $(FLOW_DIR)scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)pdn.tcl

# pins and routing layers
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)scan_stitch.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# clock tree: clock wires on M5, register files hung on the register tree, axi_clk brought up to the core latency,
# slew aim in ps at the slow corner; timing is repaired in the hook, once the port budgets follow the tree
export LAYER_PARASITICS_FILE = $(FLOW_DIR)rc.tcl
export PRE_CTS_TCL = $(FLOW_DIR)cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_SLEW_AIM = 75
export SRAM_CLOCK_BUFFER = BUFx16f_ASAP7_75t_L
export CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export CLOCK_BALANCE_PS = 10
export PORT_BUFFER = BUFx4_ASAP7_75t_L
export FUNC_SDC = $(PROJECT_DIR)/constraints/rpq_func.sdc

# repair margins in ps, at both corners
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15

# global route
export FASTROUTE_TCL = $(FLOW_DIR)fastroute.tcl

# finish: the register files have no layout and stay black boxes in the GDS
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)final_report.tcl
