# Stages are redone when the content of their inputs changes: each stage depends on a stamp file that holds the
# sums of its inputs and is rewritten only when one of them differs.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD := build/rpq
LOG_DIR := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/rpq.v
ORFS_DIR := $(BUILD)/orfs
RESULTS := $(ORFS_DIR)/results/asap7/rpq/base
EQ_DIR := $(BUILD)/equivalence
FUNC_SDC := constraints/rpq_func.sdc
SHIFT_SDC := constraints/rpq_shift.sdc
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

include tools/flow.mk

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SLOW_LIBS := $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib, \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
EQ_LIBS := $(SLOW_LIBS)
LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

FLOORPLAN_HOOKS := flow/config.mk flow/outline.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl flow/layer_rc.tcl
PLACE_HOOKS := flow/config.mk flow/pins.tcl flow/scan_stitch.tcl
PLACED_DEF := $(BUILD)/place.def
DEF ?= $(PLACED_DEF)

.PHONY: all synth floorplan place ci-flow equivalence early check-floorplan check-floorplan-bad check-stage-bad ci versions clean FORCE
all: place

# sums of the named files; the stamp keeps its date unless they change
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# tool commands and versions, so that a change to either redoes the steps that use them
$(STAMPS)/synthesis_tool: FORCE
	@mkdir -p $(dir $@)
	@{ echo '$(SYNTHESIZE)'; $(TOOL_VERSIONS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/layout_tool: FORCE
	@mkdir -p $(dir $@)
	@{ echo '$(ORFS)'; echo '$(ROUTER)'; $(TOOL_VERSIONS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# synthesis
$(STAMPS)/synth: design.json $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl $(STAMPS)/synthesis_tool FORCE
	$(stamp)

$(SYNTH_NETLIST): $(STAMPS)/synth
	@mkdir -p $(SYNTH_DIR) $(LOG_DIR)
	$(SYNTHESIZE)
	@grep -E '^(cells|registers|area|worst slack)' $(SYNTH_DIR)/results.txt

synth: $(SYNTH_NETLIST)

# floorplan: outline, scan swap, register files, keep-out, taps and grid
$(STAMPS)/floorplan: $(SYNTH_NETLIST) $(FUNC_SDC) $(FLOORPLAN_HOOKS) $(STAMPS)/layout_tool FORCE
	$(stamp)

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	@mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

floorplan: $(RESULTS)/2_floorplan.odb

# global placement: first pass, chains, pins, second pass
$(STAMPS)/global_place: $(RESULTS)/2_floorplan.odb $(PLACE_HOOKS) $(STAMPS)/layout_tool FORCE
	$(stamp)

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/global_place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# repair and detailed placement
$(STAMPS)/place: $(RESULTS)/3_3_place_gp.odb flow/config.mk $(STAMPS)/layout_tool FORCE
	$(stamp)

$(RESULTS)/3_place.odb: $(STAMPS)/place
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(STAMPS)/place_def: $(RESULTS)/3_place.odb flow/export.tcl FORCE
	$(stamp)

$(PLACED_DEF): $(STAMPS)/place_def
	ODB=$(RESULTS)/3_place.odb DEF=$@ $(ROUTER) flow/export.tcl > $(LOG_DIR)/export_place.log 2>&1
	@ODB=$(RESULTS)/3_place.odb SDC=$(FUNC_SDC) LIBS="$(SLOW_LIBS)" REPORT=$(BUILD)/place_timing.txt \
		$(ROUTER) flow/report_timing.tcl > $(LOG_DIR)/report_place.log 2>&1
	@head -4 $(BUILD)/place_timing.txt

place: $(PLACED_DEF)

# flow checks on the placed design, in both modes
$(STAMPS)/ci_flow: $(RESULTS)/3_place.odb flow/check_stage.tcl $(FUNC_SDC) $(SHIFT_SDC) FORCE
	$(stamp)

$(BUILD)/ci-flow.done: $(STAMPS)/ci_flow
	@ODB=$(RESULTS)/3_place.odb SDC=$(FUNC_SDC) MODE=func LIBS="$(SLOW_LIBS)" $(ROUTER) flow/check_stage.tcl \
		> $(LOG_DIR)/check_func.log 2>&1 || { grep FAIL $(LOG_DIR)/check_func.log; exit 1; }
	@ODB=$(RESULTS)/3_place.odb SDC=$(SHIFT_SDC) MODE=shift LIBS="$(SLOW_LIBS)" $(ROUTER) flow/check_stage.tcl \
		> $(LOG_DIR)/check_shift.log 2>&1 || { grep FAIL $(LOG_DIR)/check_shift.log; exit 1; }
	@tail -qn1 $(LOG_DIR)/check_func.log $(LOG_DIR)/check_shift.log
	touch $@

ci-flow: $(BUILD)/ci-flow.done $(PLACED_DEF)

# the last netlist of the CI flow against the RTL
$(STAMPS)/eq_netlist: $(RESULTS)/3_place.odb flow/export.tcl FORCE
	$(stamp)

$(BUILD)/eq_net.v: $(STAMPS)/eq_netlist
	ODB=$(RESULTS)/3_place.odb NETLIST=$@ $(ROUTER) flow/export.tcl > $(LOG_DIR)/export_netlist.log 2>&1

$(STAMPS)/equivalence: $(BUILD)/eq_net.v $(SYNTH_NETLIST) design.json $(RTL_FILES) tools/flow.mk FORCE
	$(stamp)

$(EQ_DIR)/pass: EQ_NETLIST = $(BUILD)/eq_net.v
$(EQ_DIR)/pass: $(STAMPS)/equivalence
	$(EQUIVALENCE)
	touch $@

equivalence: $(EQ_DIR)/pass

# sign-off's early checks on the placed layout
early: $(DEF)
	signoff run signoff/rpq.toml --early $(DEF)

# floorplan and scan targets
check-floorplan: $(DEF)
	DEF=$(DEF) LEFS="$(LEFS)" $(ROUTER) scripts/check_floorplan.tcl

# the same check must fail on a register file turned R90
check-floorplan-bad: $(DEF)
	@python3 tests/cases/turn_macro.py $(DEF) $(BUILD)/turned_r90.def
	@if DEF=$(BUILD)/turned_r90.def LEFS="$(LEFS)" $(ROUTER) scripts/check_floorplan.tcl > $(LOG_DIR)/check_turned.log 2>&1; then \
		echo "check_floorplan passed a register file turned R90"; exit 1; fi
	@grep -m1 -F 'orientation' $(LOG_DIR)/check_turned.log | sed 's/^FAIL: /caught as expected: /'

# and the stage checks on a constraint that names a missing port, outputs left without a delay, a register file cut
# from VDD and one moved onto its neighbour
check-stage-bad: $(RESULTS)/3_place.odb
	@for fault in supply macro; do \
		ODB=$< OUT=$(BUILD)/broken_$$fault.odb FAULT=$$fault $(ROUTER) tests/cases/break_layout.tcl \
			> $(LOG_DIR)/break_$$fault.log 2>&1 || exit 1; \
	done
	@for case in $<:unmatched_port:'matches nothing' $<:unconstrained_outputs:'unconstrained' \
		$(BUILD)/broken_supply.odb:rpq_func:'not on a POWER net' $(BUILD)/broken_macro.odb:rpq_func:'overlaps'; do \
		odb=$${case%%:*}; rest=$${case#*:}; sdc=$${rest%%:*}; phrase=$${rest#*:}; \
		sdc=$$(ls tests/cases/$$sdc.sdc constraints/$$sdc.sdc 2> /dev/null | head -1); \
		if ODB=$$odb SDC=$$sdc MODE=func LIBS="$(SLOW_LIBS)" $(ROUTER) flow/check_stage.tcl > $(LOG_DIR)/check_bad.log 2>&1; then \
			echo "check_stage passed $$odb with $$sdc"; exit 1; fi; \
		grep -m1 -E "^FAIL: .*$$phrase" $(LOG_DIR)/check_bad.log | sed "s/^FAIL: /caught as expected: /" || exit 1; \
	done

ci: versions
	signoff run signoff/rpq.toml --only lock,design,bench --out build/signoff-ci
	$(MAKE) ci-flow
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check-floorplan check-floorplan-bad check-stage-bad

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)

FORCE:
