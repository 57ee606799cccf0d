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
corner_libs = $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib, \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
SLOW_LIBS := $(call corner_libs,SS)
TYPICAL_LIBS := $(call corner_libs,TT)
FAST_LIBS := $(call corner_libs,FF)
EQ_LIBS := $(SLOW_LIBS)
LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

FLOORPLAN_HOOKS := flow/config.mk flow/rc.tcl flow/outline.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl
PLACE_HOOKS := flow/config.mk flow/pins.tcl flow/scan_stitch.tcl
PLACED_DEF := $(BUILD)/place.def
DEF ?= $(PLACED_DEF)

.PHONY: all synth floorplan place cts grt route final bumps check-bumps check-bumps-bad views picture ci-flow equivalence early check-floorplan check-floorplan-bad check-floorplan-routed check-floorplan-routed-bad check-stage-bad ci signoff versions clean FORCE
all: place

# sums of the named files; the stamp keeps its date unless they change
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# tool commands and versions, so that a change to either redoes the steps that use them; the thread count is left out
$(STAMPS)/synthesis_tool: FORCE
	@mkdir -p $(dir $@)
	@{ echo '$(SYNTHESIZE)'; $(TOOL_VERSIONS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/layout_tool: FORCE
	@mkdir -p $(dir $@)
	@{ echo '$(filter-out NUM_CORES=%,$(ORFS))'; echo '$(filter-out -threads $(THREADS),$(ROUTER))'; $(TOOL_VERSIONS); } > $@.new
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

# clock tree, with the register files hung on the register tree and timing repaired against the tree
CTS_HOOKS := flow/config.mk flow/rc.tcl flow/cts_prepare.tcl flow/cts_finish.tcl flow/clock_report.tcl

$(STAMPS)/cts: $(RESULTS)/3_place.odb $(CTS_HOOKS) $(FUNC_SDC) $(STAMPS)/layout_tool FORCE
	$(stamp)

$(RESULTS)/4_cts.odb: $(STAMPS)/cts
	$(ORFS) do-4_1_cts do-4_cts

cts: $(RESULTS)/4_cts.odb

# global route with repair, judged by its congestion report before detailed routing
$(STAMPS)/grt: $(RESULTS)/4_cts.odb flow/config.mk flow/fastroute.tcl $(STAMPS)/layout_tool FORCE
	$(stamp)

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt
	rm -f $(ORFS_DIR)/reports/asap7/rpq/base/congestion*.rpt
	$(ORFS) do-5_1_grt
	@grep -h -A11 'GRT-0096' $(ORFS_DIR)/logs/asap7/rpq/base/5_1_grt.log | tail -11
	@ls $(ORFS_DIR)/reports/asap7/rpq/base/congestion_post_*.rpt 2> /dev/null \
		&& echo "overflow after repair: see the reports above" || echo "no overflow after repair"

grt: $(RESULTS)/5_1_grt.odb

# detailed route and fill
$(STAMPS)/route: $(RESULTS)/5_1_grt.odb flow/config.mk $(STAMPS)/layout_tool FORCE
	$(stamp)

$(RESULTS)/5_route.odb: $(STAMPS)/route
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

route: $(RESULTS)/5_route.odb

# final database, DEF, netlist and the GDS with the register files as black boxes
FINAL_DEF := $(BUILD)/final.def
FINAL_GDS := $(BUILD)/final.gds

$(STAMPS)/final: $(RESULTS)/5_route.odb flow/config.mk flow/layer_rc.tcl flow/final_report.tcl flow/clock_report.tcl $(STAMPS)/layout_tool FORCE
	$(stamp)

$(RESULTS)/6_final.gds: $(STAMPS)/final
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

$(FINAL_DEF): $(RESULTS)/6_final.gds
	cp $(RESULTS)/6_final.def $@

$(FINAL_GDS): $(RESULTS)/6_final.gds
	cp $< $@

final: $(FINAL_DEF) $(FINAL_GDS)

# bump sites of the sign-off configuration, from the routed outline
bumps: $(FINAL_DEF)
	python3 scripts/bumps.py $(FINAL_DEF) signoff/rpq_common.toml

check-bumps: $(FINAL_DEF)
	python3 scripts/bumps.py $(FINAL_DEF) signoff/rpq_common.toml --check

# the same check must fail on a configuration whose first bump has moved
check-bumps-bad: $(FINAL_DEF)
	@sed '0,/\["M9", \([0-9.]*\), /s//["M9", 1.00, /' signoff/rpq_common.toml > $(BUILD)/moved_bump.toml
	@if python3 scripts/bumps.py $(FINAL_DEF) $(BUILD)/moved_bump.toml --check > $(LOG_DIR)/check_bumps_bad.log; then \
		echo "check-bumps passed a moved bump"; exit 1; fi
	@sed 's/^FAIL: /caught as expected: /' $(LOG_DIR)/check_bumps_bad.log

# Hand-off views. Each corner is written in a session of its own, because with several corners loaded a view takes
# the slow clock to output at the fast corner too. The Liberty views are timed without the driving cell of the
# constraints, which would otherwise be counted into every arc from the clock port.
VIEWS := $(BUILD)/views
VIEW_SDC := $(BUILD)/views_func.sdc

$(STAMPS)/views: $(RESULTS)/6_final.gds flow/views.tcl $(FUNC_SDC) FORCE
	$(stamp)

$(VIEWS)/done: $(STAMPS)/views
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	grep -v '^set_driving_cell' $(FUNC_SDC) > $(VIEW_SDC)
	@for corner in slow typical fast; do \
		case $$corner in slow) libs="$(SLOW_LIBS)";; typical) libs="$(TYPICAL_LIBS)";; fast) libs="$(FAST_LIBS)";; esac; \
		echo "views at the $$corner corner"; \
		ODB=$(RESULTS)/6_final.odb LIBS="$$libs" SDC=$(VIEW_SDC) CORNER=$$corner VIEWS=$(VIEWS) \
			PLATFORM_DIR=$(PLATFORM_DIR) $(ROUTER) flow/views.tcl > $(LOG_DIR)/views_$$corner.log 2>&1 \
			|| { tail -20 $(LOG_DIR)/views_$$corner.log; exit 1; }; \
	done
	cp $(RESULTS)/6_final.gds $(VIEWS)/rpq.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/rpq.v
	cp $(FUNC_SDC) $(SHIFT_SDC) $(VIEWS)/
	touch $@

views: $(VIEWS)/done

# layout picture for the documents
doc/layout.png: $(FINAL_DEF) scripts/layout_picture.tcl
	DEF=$(FINAL_DEF) LEFS="$(LEFS)" PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit \
		scripts/layout_picture.tcl > $(LOG_DIR)/layout_picture.log 2>&1 || { tail -20 $(LOG_DIR)/layout_picture.log; exit 1; }
	@ls -l $@

picture: doc/layout.png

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

# the routed layout, and a copy with a wire drawn across the keep-out that must fail
check-floorplan-routed: $(FINAL_DEF)
	DEF=$(FINAL_DEF) LEFS="$(LEFS)" $(ROUTER) scripts/check_floorplan.tcl

check-floorplan-routed-bad: $(FINAL_DEF)
	@python3 tests/cases/wire_over_keepout.py $(FINAL_DEF) $(BUILD)/wire_over_keepout.def
	@if DEF=$(BUILD)/wire_over_keepout.def LEFS="$(LEFS)" $(ROUTER) scripts/check_floorplan.tcl > $(LOG_DIR)/check_wire.log 2>&1; then \
		echo "check_floorplan passed a wire across the keep-out"; exit 1; fi
	@grep -m1 -F 'crosses the keep-out' $(LOG_DIR)/check_wire.log | sed 's/^FAIL: /caught as expected: /'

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
	signoff run signoff/rpq.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci
	$(MAKE) ci-flow
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check-floorplan check-floorplan-bad check-stage-bad

versions:
	@$(TOOL_VERSIONS)

# both revisions from the sources to GDS, then the sign-off command on each and the own checks
signoff: final views b0
	signoff run signoff/rpq.toml --out build/signoff-a0
	signoff run signoff/rpq_b0.toml --out build/signoff-b0
	$(MAKE) checks check-bumps check-bumps-bad check-floorplan-routed check-floorplan-routed-bad b0-disturbance b0-disturbance-bad probe-seeds

clean:
	rm -rf $(BUILD)

FORCE:

# own checks of what sign-off does not measure
include scripts/checks.mk
include eco/eco.mk
include model/model.mk
