# Tools of each step. The root Makefile names only the variables below.

export FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8

# synthesis
SYNTHESIZE = gatesyn tools/synth.tcl $(SYNTH_DIR) $(FUNC_SDC) $(RTL_FILES) > $(LOG_DIR)/synth.log 2>&1 \
	|| { tail -40 $(LOG_DIR)/synth.log; exit 1; }

# ORFS steps on the router
ROUTER_EXE := $(shell command -v laypnr)
FLOW_CONFIG ?= flow/config.mk
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
	WORK_HOME=$(abspath $(ORFS_DIR)) OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=$(THREADS) FLOW_HOME=$(FLOW_HOME)
ROUTER = $(ROUTER_EXE) -threads $(THREADS) -exit

# equivalence of the last netlist with the RTL, scan held off and its outputs removed from both sides;
# where the reference holds x (reads past the end of an array), an x may match any value
define EQUIVALENCE
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	cp $(EQ_NETLIST) $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	@gatesyn ref --top rpq $(foreach lib,$(EQ_LIBS),--lib $(lib)) --remove-port scan_out \
		--findings $(EQ_DIR)/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(LOG_DIR)/eqcheck_ref.log 2>&1
	@printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: 'rpq'" \
		"verilog_design2_top: 'rpq'" \
		"liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQ_LIBS),'$(lib)')))]" \
		"mode: replace" \
		"golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case)\b' $(EQ_DIR)/findings.txt && echo dont_care || echo free)" \
		"coarse_cells: true" \
		"clock: ['clk', 'axi_clk']" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"hints: ['in/stages']" \
		"threads: $(THREADS)" \
		"budget_wall_s: 1200" \
		"report_json: 'report.json'" > $(EQ_DIR)/job.yaml
	@echo eqcheck --config $(EQ_DIR)/job.yaml
	@cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml > $(abspath $(LOG_DIR))/eqcheck.log 2>&1 \
		|| { tail -40 $(abspath $(LOG_DIR))/eqcheck.log; exit 1; }
	@grep -m1 Verdict $(LOG_DIR)/eqcheck.log
endef
comma := ,
space := $(subst ,, )

TOOL_VERSIONS = gatesyn --version && laypnr -version && eqcheck --version
