# Stages are redone when the content of their inputs changes: each stage depends on a stamp file that holds the
# sums of its inputs and is rewritten only when one of them differs.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# A0 by default. GRADE=1ghz lays out the 1.0 GHz grade from A0's synthesis netlist with the same stages and hooks,
# in a build folder of its own, with its own constraints and the few settings of flow/config_1ghz.mk. GRADE=c0 lays
# out the C0 stepping from its own synthesis of the patched RTL (c0/c0.mk), with B0's constraints and the settings
# of flow/config_c0.mk.
GRADE ?=
ifeq ($(GRADE),)
REVISION := a0
BUILD := build/rpq
FUNC_SDC := constraints/rpq_func.sdc
SHIFT_SDC := constraints/rpq_shift.sdc
LAYOUT_SETTINGS := flow/config.mk
SIGNOFF_CONFIG := signoff/rpq.toml
SIGNOFF_FILES := signoff/rpq.toml signoff/rpq.limits.toml signoff/rpq_common.toml
else ifeq ($(GRADE),1ghz)
REVISION := 1ghz
BUILD := build/rpq_1ghz
FUNC_SDC := constraints/rpq_1ghz_func.sdc
SHIFT_SDC := constraints/rpq_1ghz_shift.sdc
LAYOUT_SETTINGS := flow/config.mk flow/config_1ghz.mk
FLOW_CONFIG := flow/config_1ghz.mk
GIVEN_PINS := build/rpq/orfs/results/asap7/rpq/base/3_2_place_iop.tcl
SIGNOFF_CONFIG := signoff/rpq_1ghz.toml
SIGNOFF_FILES := signoff/rpq_1ghz.toml signoff/rpq_1ghz.limits.toml signoff/rpq_common.toml
else ifeq ($(GRADE),c0)
REVISION := c0
BUILD := build/rpq_c0
FUNC_SDC := constraints/rpq_func_b0.sdc
SHIFT_SDC := constraints/rpq_shift_b0.sdc
LAYOUT_SETTINGS := flow/config.mk flow/config_c0.mk
FLOW_CONFIG := flow/config_c0.mk
GIVEN_PINS := build/rpq/orfs/results/asap7/rpq/base/3_2_place_iop.tcl
SIGNOFF_CONFIG := signoff/rpq_c0.toml
SIGNOFF_FILES := signoff/rpq_c0.toml signoff/rpq_c0.limits.toml signoff/rpq_common.toml
else
$(error GRADE is empty for A0, 1ghz or c0, not $(GRADE))
endif

GRADE_BUILD := build/rpq_1ghz
GRADE_FUNC_SDC := constraints/rpq_1ghz_func.sdc
M1_BUILD := build/rpq_1ghz_m1
C0_BUILD := build/rpq_c0
C0_SRC := $(C0_BUILD)/src
C0_VIEWS := $(C0_BUILD)/views
C0_VIEWS_WORK := $(C0_BUILD)/views_work
M1_VIEWS := $(M1_BUILD)/views

LOG_DIR := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
SYNTH_DIR := build/rpq/synth
ORFS_DIR := $(BUILD)/orfs
RESULTS := $(ORFS_DIR)/results/asap7/rpq/base
EQ_DIR := $(BUILD)/equivalence
DESIGN_FILE := design.json
ifeq ($(GRADE),c0)
SYNTH_DIR := $(BUILD)/synth
DESIGN_FILE := design_c0.json
endif
SYNTH_NETLIST := $(SYNTH_DIR)/rpq.v
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')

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

FLOORPLAN_HOOKS := $(LAYOUT_SETTINGS) flow/rc.tcl flow/outline.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl $(GIVEN_PINS)
PLACE_HOOKS := $(LAYOUT_SETTINGS) flow/pins.tcl flow/scan_stitch.tcl
ifneq ($(GRADE),)
PLACE_HOOKS += flow/spares.tcl
REPAIR_HOOKS := flow/port_buffers.tcl
endif
PLACED_DEF := $(BUILD)/place.def
DEF ?= $(PLACED_DEF)

.PHONY: all synth floorplan place cts grt route final bumps check-bumps check-bumps-bad views picture signoff-level hold-endpoints floorplan-picture cell-breakdown cell-breakdown-bad ci-flow equivalence early check-floorplan check-floorplan-bad check-floorplan-routed check-floorplan-routed-bad check-stage-bad ci signoff versions clean FORCE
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

# synthesis, which the grade takes from A0; C0 synthesizes its patched RTL
ifneq ($(GRADE),1ghz)
SYNTH_SDC := $(FUNC_SDC)
ifeq ($(GRADE),c0)
$(RTL_FILES): $(C0_SRC)/patched

# C0 is synthesized with A0's constraints. B0's 100 ps transition limit added about 1,000 buffers (91 um2) on the
# fan-out estimates of synthesis, where the layout's repair meets it on the real wires.
SYNTH_SDC := constraints/rpq_func.sdc
$(SYNTH_NETLIST): FUNC_SDC := $(SYNTH_SDC)
endif

$(STAMPS)/synth: $(DESIGN_FILE) $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl $(STAMPS)/synthesis_tool FORCE
	$(stamp)

$(SYNTH_NETLIST): $(STAMPS)/synth
	@mkdir -p $(SYNTH_DIR) $(LOG_DIR)
	$(SYNTHESIZE)
	@grep -E '^(cells|registers|area|worst slack)' $(SYNTH_DIR)/results.txt

synth: $(SYNTH_NETLIST)
else
$(SYNTH_NETLIST): FORCE
	@$(MAKE) --no-print-directory GRADE= BUILD=build/rpq FLOW_CONFIG=flow/config.mk synth

synth: $(SYNTH_NETLIST)
endif

# the pins of the grade and of C0 are A0's, as A0's pin placement writes them
ifneq ($(GRADE),)
$(GIVEN_PINS): FORCE
	@$(MAKE) --no-print-directory GRADE= BUILD=build/rpq FLOW_CONFIG=flow/config.mk place
endif

# floorplan: outline, scan swap, register files, keep-out, taps and grid
$(STAMPS)/floorplan: $(SYNTH_NETLIST) $(FUNC_SDC) $(FLOORPLAN_HOOKS) $(STAMPS)/layout_tool FORCE
	$(stamp)

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	@mkdir -p $(RESULTS) $(LOG_DIR)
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
$(STAMPS)/place: $(RESULTS)/3_3_place_gp.odb $(LAYOUT_SETTINGS) $(REPAIR_HOOKS) $(STAMPS)/layout_tool FORCE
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
CTS_HOOKS := $(LAYOUT_SETTINGS) flow/rc.tcl flow/cts_prepare.tcl flow/cts_finish.tcl flow/clock_report.tcl
ifeq ($(GRADE),1ghz)
CTS_HOOKS += flow/spares_tree.tcl
ROUTE_HOOKS := flow/route_repair.tcl
endif
ifeq ($(GRADE),c0)
FINAL_HOOKS := flow/c0_final_report.tcl flow/register_file_report.tcl
CTS_HOOKS += flow/c0_tree_prepare.tcl flow/c0_tree.tcl flow/scan_order.tcl flow/register_file_clocks.tcl \
	flow/register_file_report.tcl
GRT_HOOKS := flow/c0_global_route.tcl
ROUTE_HOOKS := flow/route_repair.tcl
endif

$(STAMPS)/cts: $(RESULTS)/3_place.odb $(CTS_HOOKS) $(FUNC_SDC) $(STAMPS)/layout_tool FORCE
	$(stamp)

$(RESULTS)/4_cts.odb: $(STAMPS)/cts
	$(ORFS) do-4_1_cts do-4_cts

cts: $(RESULTS)/4_cts.odb

# global route with repair, judged by its congestion report before detailed routing
$(STAMPS)/grt: $(RESULTS)/4_cts.odb $(LAYOUT_SETTINGS) flow/fastroute.tcl $(GRT_HOOKS) $(STAMPS)/layout_tool FORCE
	$(stamp)

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt
	rm -f $(ORFS_DIR)/reports/asap7/rpq/base/congestion*.rpt
	$(ORFS) do-5_1_grt
	@grep -h -A11 'GRT-0096' $(ORFS_DIR)/logs/asap7/rpq/base/5_1_grt.log | tail -11
	@ls $(ORFS_DIR)/reports/asap7/rpq/base/congestion_post_*.rpt 2> /dev/null \
		&& echo "overflow after repair: see the reports above" || echo "no overflow after repair"

grt: $(RESULTS)/5_1_grt.odb

# detailed route and fill
$(STAMPS)/route: $(RESULTS)/5_1_grt.odb $(LAYOUT_SETTINGS) $(ROUTE_HOOKS) $(STAMPS)/layout_tool FORCE
	$(stamp)

$(RESULTS)/5_route.odb: $(STAMPS)/route
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

route: $(RESULTS)/5_route.odb

# final database, DEF, netlist and the GDS with the register files as black boxes
FINAL_DEF := $(BUILD)/final.def
FINAL_GDS := $(BUILD)/final.gds

$(STAMPS)/final: $(RESULTS)/5_route.odb $(LAYOUT_SETTINGS) flow/layer_rc.tcl flow/final_report.tcl flow/clock_report.tcl $(FINAL_HOOKS) \
	$(STAMPS)/layout_tool FORCE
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

# Hand-off views. The SPEF comes from flow/spef.tcl in openroad on the routed DEF, the extraction that sign-off times
# with, and the Liberty views are timed on it. The router's own extraction puts about 9% more capacitance on the
# wires. ASAP7 has one set of extraction rules, with no corner in them, so one extraction is the SPEF of every corner
# and is copied to the three names. Each corner's Liberty view is written in a router session of its own, because
# with several corners loaded a view takes the slow clock to output at the fast corner too. The Liberty views are
# timed without the driving cell of the constraints, which would otherwise be counted into every arc from the clock
# port.
VIEWS := $(BUILD)/views
VIEWS_WORK := $(BUILD)/views_work
VIEWS_SLACK := build/views-slack-$(REVISION)

# The read-back's setup WNS at SS must lie within 0.5 ps of sign-off's figure. The hand-off SPEF is sign-off's own
# extraction, and the read-back gave sign-off's figure to within 0.01 ps on A0 and B0, so 0.5 ps covers the rounding
# of both figures and nothing else. The router's extraction, with about 9% more capacitance on the wires, read about
# 7 ps low, so a SPEF with about 0.7% more or less capacitance than sign-off's would already fail.
VIEW_TOLERANCE_PS := 0.5

VIEW_CHECKS := scripts/read_gds.py scripts/read_view.tcl scripts/view_timing.tcl

# the constraints as read, with the files that they source from constraints/ written out in place
flat_sdc = awk '$$1 == "source" && $$2 ~ /^constraints\// {while ((getline line < $$2) > 0) print line; next} {print}' $(1)

# $(call write_views,REVISION,RESULTS,FUNC SDC,SHIFT SDC,VIEW FOLDER,WORK FOLDER)
define write_views
	rm -rf $(5) && mkdir -p $(5) $(6)
	@echo "$(1) SPEF"
	LEFS="$(LEFS)" DEF=$(2)/6_final.def RULES=$(PLATFORM_DIR)/rcx_patterns.rules SPEF=$(5)/rpq_$(1)_ss.spef \
		openroad -no_splash -threads $(THREADS) -exit flow/spef.tcl > $(6)/write_spef.log 2>&1 \
		|| { tail -20 $(6)/write_spef.log; exit 1; }
	$(call flat_sdc,$(3)) | grep -v '^set_driving_cell' > $(6)/liberty_func.sdc
	@for corner in ss tt ff; do \
		case $$corner in \
			ss) libs="$(SLOW_LIBS)"; pvt=0p63v_100c;; \
			tt) libs="$(TYPICAL_LIBS)"; pvt=0p70v_25c;; \
			ff) libs="$(FAST_LIBS)"; pvt=0p77v_0c;; \
		esac; \
		lef=; [ $$corner = ss ] && lef=$(5)/rpq_$(1).lef; \
		echo "$(1) views at $$corner"; \
		ODB=$(2)/6_final.odb LIBS="$$libs" SDC=$(6)/liberty_func.sdc SPEF=$(5)/rpq_$(1)_ss.spef \
			LIBERTY=$(5)/rpq_$(1)_$${corner}_$$pvt.lib LEF=$$lef \
			$(ROUTER) flow/views.tcl > $(6)/write_$$corner.log 2>&1 || { tail -20 $(6)/write_$$corner.log; exit 1; }; \
	done
	cp $(5)/rpq_$(1)_ss.spef $(5)/rpq_$(1)_tt.spef
	cp $(5)/rpq_$(1)_ss.spef $(5)/rpq_$(1)_ff.spef
	cp $(2)/6_final.gds $(5)/rpq_$(1).gds
	cp $(2)/6_final.v $(5)/rpq_$(1).v
	$(call flat_sdc,$(3)) > $(5)/rpq_$(1)_func.sdc
	$(call flat_sdc,$(4)) > $(5)/rpq_$(1)_shift.sdc
endef

# $(call signoff_setup,CONFIGURATION,FOLDER): sign-off's slack check alone, and its setup figure into the target in ps
define signoff_setup
	@mkdir -p $(dir $@)
	signoff run $(1) --only slack -j $(THREADS) --out $(2) > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
	@sed -n 's/^figures: .*setup_slack_ns=\([-0-9.]*\).*/\1/p' $(2).log | awk '{printf "%.2f\n", 1000 * $$1} END {exit NR != 1}' > $@ \
		|| { echo "FAIL: no setup figure in $(2).log"; exit 1; }
	@echo "sign-off setup slack $$(cat $@) ps"
endef

# $(call read_back,REVISION,VIEW FOLDER,WORK FOLDER,SPEF,LOG): the netlist timed at SS in a session of its own.
# It runs in openroad, whose timer sign-off uses. The standalone sta puts the mean clock arrival a few femtoseconds
# elsewhere, and where two registers lie that close to the mean it names the other one as the reference of the port
# budgets. In C0 their late arrivals differ by 2.35 ps, which moved every port path by that much.
read_back = LEFS="$(LEFS)" NETLIST=$(2)/rpq_$(1).v LIBS="$(SLOW_LIBS)" SPEF=$(4) SDC=$(2)/rpq_$(1)_func.sdc \
	SIGNOFF_PS=$$(cat $(3)/signoff_setup_ps.txt) TOLERANCE_PS=$(VIEW_TOLERANCE_PS) \
	openroad -no_splash -threads $(THREADS) -exit scripts/view_timing.tcl > $(5) 2>&1

# $(call check_views,REVISION,VIEW FOLDER,WORK FOLDER): the GDS, the abstract, each Liberty and the shift SDC read
# back in a session of their own, then the timing of the netlist, the SS SPEF and the functional SDC
define check_views
	@klayout -b -rd view=$(2)/rpq_$(1).gds -r scripts/read_gds.py > $(3)/read_rpq_$(1).gds.log 2>&1 \
		|| { echo "FAIL: $(2)/rpq_$(1).gds does not read back"; tail -5 $(3)/read_rpq_$(1).gds.log; exit 1; }
	@cat $(3)/read_rpq_$(1).gds.log
	@for view in $(2)/rpq_$(1).lef $(2)/rpq_$(1)_*.lib $(2)/rpq_$(1)_shift.sdc; do \
		log=$(3)/read_$$(basename $$view).log; \
		VIEW=$$view LEFS="$(LEFS)" LIBS="$(SLOW_LIBS)" NETLIST=$(2)/rpq_$(1).v openroad -no_splash -exit scripts/read_view.tcl \
			> $$log 2>&1 \
			&& ! grep -q -E '^(\[ERROR|Error)' $$log || { echo "FAIL: $$view does not read back"; tail -5 $$log; exit 1; }; \
		grep '^read back' $$log; \
	done
	@$(call read_back,$(1),$(2),$(3),$(2)/rpq_$(1)_ss.spef,$(3)/timing.log) \
		|| { grep -E '^(FAIL|Error)' $(3)/timing.log || tail -20 $(3)/timing.log; exit 1; }
	@grep -h '^read back' $(3)/timing.log
	@cat $(3)/read_*.log $(3)/timing.log | sed -n 's/.* \([0-9][0-9]*\) ports$$/\1/p' | sort -u | awk 'END {if (NR != 1) {print "FAIL: the views differ in their count of ports"; exit 1}}'
	@grep -h '^PASS' $(3)/timing.log
endef

$(STAMPS)/views: $(RESULTS)/6_final.gds flow/views.tcl flow/spef.tcl $(FUNC_SDC) $(SHIFT_SDC) $(STAMPS)/layout_tool FORCE
	$(stamp)

$(VIEWS)/done: $(STAMPS)/views
	$(call write_views,$(REVISION),$(RESULTS),$(FUNC_SDC),$(SHIFT_SDC),$(VIEWS),$(VIEWS_WORK))
	touch $@

# sign-off's setup figure on the same layout
$(STAMPS)/views_slack: $(FINAL_DEF) $(SIGNOFF_FILES) $(FUNC_SDC) $(SHIFT_SDC) FORCE
	$(stamp)

$(VIEWS_WORK)/signoff_setup_ps.txt: $(STAMPS)/views_slack
	$(call signoff_setup,$(SIGNOFF_CONFIG),$(VIEWS_SLACK))

$(STAMPS)/views_check: $(STAMPS)/views $(VIEWS_WORK)/signoff_setup_ps.txt $(VIEW_CHECKS) FORCE
	$(stamp)

$(VIEWS_WORK)/checked: $(VIEWS)/done $(STAMPS)/views_check
	$(call check_views,$(REVISION),$(VIEWS),$(VIEWS_WORK))
	touch $@

views-check: $(VIEWS_WORK)/checked

# the same comparison must fail on the SS SPEF with every capacitance doubled
views-check-bad: $(VIEWS)/done $(VIEWS_WORK)/signoff_setup_ps.txt
	@awk '/^\*D_NET/ {$$3 *= 2} /^\*CAP/ {cap = 1} /^\*(RES|END)/ {cap = 0} cap && NF >= 3 {$$NF *= 2} {print}' \
		$(VIEWS)/rpq_$(REVISION)_ss.spef > $(VIEWS_WORK)/doubled_cap.spef
	@if $(call read_back,$(REVISION),$(VIEWS),$(VIEWS_WORK),$(VIEWS_WORK)/doubled_cap.spef,$(VIEWS_WORK)/timing_bad.log); then \
		echo "views-check passed a SPEF with doubled capacitance"; exit 1; fi
	@grep -m1 '^FAIL: .*differs from sign-off' $(VIEWS_WORK)/timing_bad.log | sed 's/^FAIL: /caught as expected: /'

views: $(VIEWS)/done views-check

.PHONY: views-check views-check-bad

# layout picture for the documents
doc/layout.png: $(FINAL_DEF) scripts/layout_picture.tcl
	DEF=$(FINAL_DEF) LEFS="$(LEFS)" PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit \
		scripts/layout_picture.tcl > $(LOG_DIR)/layout_picture.log 2>&1 || { tail -20 $(LOG_DIR)/layout_picture.log; exit 1; }
	@ls -l $@

# the grade's routed layout, drawn the same way
doc/layout_1ghz.png: $(GRADE_BUILD)/final.def scripts/layout_picture.tcl
	DEF=$(GRADE_BUILD)/final.def LEFS="$(LEFS)" PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit \
		scripts/layout_picture.tcl > $(LOG_DIR)/layout_picture_1ghz.log 2>&1 \
		|| { tail -20 $(LOG_DIR)/layout_picture_1ghz.log; exit 1; }
	@ls -l $@

# C0's routed layout, drawn the same way
doc/layout_c0.png: $(C0_BUILD)/final.def scripts/layout_picture.tcl
	DEF=$(C0_BUILD)/final.def LEFS="$(LEFS)" PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit \
		scripts/layout_picture.tcl > $(LOG_DIR)/layout_picture_c0.log 2>&1 \
		|| { tail -20 $(LOG_DIR)/layout_picture_c0.log; exit 1; }
	@ls -l $@

# the revision's new nets in yellow over the spare clusters in green
doc/layout_1ghz_m1.png: $(M1_BUILD)/final.def scripts/revision_picture.tcl
	DEF=$(M1_BUILD)/final.def LEFS="$(LEFS)" PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit \
		scripts/revision_picture.tcl > $(LOG_DIR)/layout_picture_m1.log 2>&1 || { tail -20 $(LOG_DIR)/layout_picture_m1.log; exit 1; }
	@ls -l $@

# floorplan picture for the README: units coloured from the placed layout, then cut to a palette
doc/floorplan.png: $(PLACED_DEF) scripts/floorplan_picture.tcl scripts/indexed_png.py
	rm -f $@
	DEF=$(PLACED_DEF) LEFS="$(LEFS)" PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit \
		scripts/floorplan_picture.tcl > $(LOG_DIR)/floorplan_picture.log 2>&1 || { tail -20 $(LOG_DIR)/floorplan_picture.log; exit 1; }
	QT_QPA_PLATFORM=offscreen klayout -zz -rd picture=$@ -r scripts/indexed_png.py
	@grep -E '^\w+ +[0-9]+ cells$$' $(LOG_DIR)/floorplan_picture.log
	@ls -l $@

floorplan-picture: doc/floorplan.png

picture: doc/layout.png doc/layout_1ghz.png doc/layout_1ghz_m1.png doc/layout_c0.png doc/floorplan.png

# cells of the routed layouts by class
cell-breakdown: $(FINAL_DEF) b0 $(GRADE_BUILD)/final.def $(M1_BUILD)/final.def $(C0_BUILD)/final.def
	python3 scripts/cell_breakdown.py $(FINAL_DEF) $(LEFS)
	python3 scripts/cell_breakdown.py $(B0_BUILD)/final.def $(LEFS)
	python3 scripts/cell_breakdown.py $(GRADE_BUILD)/final.def $(LEFS)
	python3 scripts/cell_breakdown.py $(M1_BUILD)/final.def $(LEFS)
	python3 scripts/cell_breakdown.py $(C0_BUILD)/final.def $(LEFS)

# hold buffers of the grade's base and of C0 by the pin that each chain protects
hold-endpoints: $(GRADE_BUILD)/final.def $(C0_BUILD)/final.def
	@for build in $(GRADE_BUILD) $(C0_BUILD); do \
		ODB=$$build/orfs/results/asap7/rpq/base/6_final.odb $(ROUTER) scripts/hold_endpoints.tcl \
			> $$build/hold_endpoints.log 2>&1 || { tail -5 $$build/hold_endpoints.log; exit 1; }; \
		echo "$$build:"; sed -n '/^class/,$$p' $$build/hold_endpoints.log; \
	done

# the same count must fail on a copy of the A0 layout with one instance of an unknown name and master
cell-breakdown-bad: $(FINAL_DEF)
	@if result=$$(awk '/^COMPONENTS [0-9]+ ;/ {print "COMPONENTS " $$2 + 1 " ;"; \
		print "    - mystery_0 MYSTERYx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;"; next} {print}' $(FINAL_DEF) \
		| python3 scripts/cell_breakdown.py - $(LEFS)); then echo "cell_breakdown passed an unknown instance"; exit 1; fi; \
		grep -q '^FAIL: unclassified instance mystery_0 ' <<< "$$result" && grep '^FAIL' <<< "$$result" \
		| sed 's/^FAIL: /caught as expected: /'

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
	signoff run $(SIGNOFF_CONFIG) --early $(DEF)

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

# Three lanes run side by side, each in order: the RTL checks of A0 with its mutants; the benches of the patched
# RTL of C0 and the revision, and the revision's early checks; the layouts through placement, A0 first, since the
# grade and C0 take A0's netlist and pins. Each lane's log is printed when all have ended.
CI_LANES := rtl benches layouts
CI_LOGS := build/ci

ci: versions
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@$(MAKE) --no-print-directory c0-src m1-src
	@{ signoff run signoff/rpq.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff-ci \
		> $(CI_LOGS)/rtl.log 2>&1; echo $$? > $(CI_LOGS)/rtl.rc; } & \
	{ { signoff run signoff/rpq_c0.toml --only design,bench -j 2 --out build/signoff-ci-c0 \
		&& $(MAKE) --no-print-directory m1-synth \
		&& signoff run signoff/rpq_1ghz_m1.toml --only design,bench -j 2 --out build/signoff-ci-m1 \
		&& signoff run signoff/rpq_1ghz_m1.toml --early $(M1_SYNTH_NETLIST) -j 2; } \
		> $(CI_LOGS)/benches.log 2>&1; echo $$? > $(CI_LOGS)/benches.rc; } & \
	{ { $(MAKE) --no-print-directory ci-flow && $(MAKE) --no-print-directory equivalence \
		&& $(MAKE) --no-print-directory early \
		&& $(MAKE) --no-print-directory check-floorplan check-floorplan-bad check-stage-bad check-resets check-resets-bad \
		&& $(MAKE) --no-print-directory GRADE=1ghz ci-flow early check-floorplan \
		&& $(MAKE) --no-print-directory GRADE=c0 ci-flow early c0-check-floorplan; } \
		> $(CI_LOGS)/layouts.log 2>&1; echo $$? > $(CI_LOGS)/layouts.rc; } & \
	wait; \
	failed=""; \
	for lane in $(CI_LANES); do \
		echo "== $$lane"; cat $(CI_LOGS)/$$lane.log; \
		[ "$$(cat $(CI_LOGS)/$$lane.rc 2>/dev/null)" = 0 ] || failed="$$failed $$lane"; \
	done; \
	if [ -n "$$failed" ]; then echo "make ci failed:$$failed"; exit 1; fi; \
	echo "make ci passed every lane"

versions:
	@$(TOOL_VERSIONS)

# All four levels from the sources to GDS, then the sign-off command on each and the own checks. Every part runs
# even when an earlier one fails, and the target fails if any part did.
# The release bars are the default, so that nothing may stand open; SIGNOFF_FLAGS= gives a plain run, in which
# rows of signoff/pending leave the verdict open. While rows of a level stand in signoff/pending, that level runs
# without the bars, and its run must then end open rather than pass or fail.
SIGNOFF_FLAGS ?= --release

# $(call signoff_level,CONFIGURATION,NAME,FOLDER): one level's whole run by the rule above, its output in FOLDER.log
# and a failure noted in SIGNOFF_FAILED, so that levels can run side by side
SIGNOFF_JOBS ?= 7
SIGNOFF_FAILED := build/signoff-failed.txt
define signoff_level
	if ! grep -q '^$(2):' signoff/pending; then \
		signoff run $(1) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(3) > $(3).log 2>&1 \
			|| echo "$(2)-signoff" >> $(SIGNOFF_FAILED); \
	else \
		signoff run $(1) -j $(SIGNOFF_JOBS) --out $(3) > $(3).log 2>&1; \
		tail -1 $(3).log | grep -q '^SIGNOFF OPEN' || echo "$(2)-signoff-not-open" >> $(SIGNOFF_FAILED); \
	fi; \
	tail -1 $(3).log
endef

# one level's whole run by the same rule, for example LEVEL=rpq_1ghz_m1
signoff-level:
	@mkdir -p build && rm -f $(SIGNOFF_FAILED)
	@$(call signoff_level,signoff/$(LEVEL).toml,$(LEVEL),build/signoff-level-$(LEVEL))
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "make signoff-level failed: $$(cat $(SIGNOFF_FAILED))"; exit 1; fi
	@echo "make signoff-level passed"

# The whole runs of four levels, two at a time in this order, each with SIGNOFF_JOBS jobs, and then the revision's
# alone. Three side by side took 46.3 of the build machine's 47 GB in release 1.3, with 10.7 GB in the largest
# process. Beside the grade's run, the revision's RTL comparison once lowered its proof effort and left 72 renamed
# registers of the read buffers unmatched, so it failed, and it passed alone on the same build.
SIGNOFF_WHOLE := a0 c0 b0 1ghz

signoff-whole-a0:
	@$(call signoff_level,signoff/rpq.toml,rpq,build/signoff-a0)

signoff-whole-c0:
	@$(call signoff_level,signoff/rpq_c0.toml,rpq_c0,build/signoff-c0)

signoff-whole-b0:
	@$(call signoff_level,signoff/rpq_b0.toml,rpq_b0,build/signoff-b0)

signoff-whole-1ghz:
	@$(call signoff_level,signoff/rpq_1ghz.toml,rpq_1ghz,build/signoff-1ghz)

signoff-whole-1ghz-m1:
	@$(call signoff_level,signoff/rpq_1ghz_m1.toml,rpq_1ghz_m1,build/signoff-1ghz-m1)

.PHONY: $(addprefix signoff-whole-,$(SIGNOFF_WHOLE)) signoff-whole-1ghz-m1

# Each part keeps going past a failing target (-k), so that every check and failing twin of the part still runs,
# and the part fails at its end.
signoff:
	@failed=""; rm -f $(SIGNOFF_FAILED); \
	$(MAKE) -k final views b0 views-b0 views-check-bad || failed="$$failed a0-b0-build"; \
	$(MAKE) -k GRADE=1ghz final views views-check-bad || failed="$$failed 1ghz-build"; \
	$(MAKE) -k m1 views-m1 || failed="$$failed m1-build"; \
	$(MAKE) -k GRADE=c0 place final views views-check-bad || failed="$$failed c0-build"; \
	$(MAKE) --no-print-directory -j 2 $(addprefix signoff-whole-,$(SIGNOFF_WHOLE)); \
	$(MAKE) --no-print-directory signoff-whole-1ghz-m1; \
	[ -s $(SIGNOFF_FAILED) ] && failed="$$failed $$(cat $(SIGNOFF_FAILED) | tr '\n' ' ')"; \
	$(MAKE) -k checks check-bumps check-bumps-bad check-floorplan-routed check-floorplan-routed-bad b0-disturbance \
		b0-disturbance-bad probe-seeds || failed="$$failed a0-b0-checks"; \
	$(MAKE) -k GRADE=1ghz check-scan check-xprop check-cells check-clocks check-bumps check-floorplan \
		check-floorplan-routed spare-reach spare-reach-bad reserve reserve-bad || failed="$$failed 1ghz-checks"; \
	$(MAKE) -k m1-checks m1-wires m1-wires-bad m1-paths m1-paths-bad || failed="$$failed m1-checks"; \
	$(MAKE) -k GRADE=c0 check-scan check-xprop check-cells check-clocks check-resets check-bumps c0-check-floorplan \
		c0-check-floorplan-routed c0-check-gates-bad spare-reach spare-reach-bad reserve reserve-bad c0-duty c0-duty-bad c0-gate-proof c0-gate-proof-bad \
		c0-twin-bench || failed="$$failed c0-checks"; \
	$(MAKE) -k cell-breakdown cell-breakdown-bad boundary clock-insertion hold-endpoints view-arcs view-arcs-bad \
		|| failed="$$failed reports"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; \
	echo "make signoff passed every part"

clean:
	rm -rf $(BUILD)

FORCE:

# own checks of what sign-off does not measure
include scripts/checks.mk
include eco/eco.mk
include eco/m1.mk
include c0/c0.mk
include model/model.mk

# the grade's layout and views, for the reports that set the levels side by side
ifeq ($(GRADE),)
$(GRADE_BUILD)/final.def: FORCE
	@$(MAKE) --no-print-directory GRADE=1ghz BUILD=$(GRADE_BUILD) final

$(GRADE_BUILD)/views/done: FORCE
	@$(MAKE) --no-print-directory GRADE=1ghz BUILD=$(GRADE_BUILD) views

$(C0_BUILD)/final.def: FORCE
	@$(MAKE) --no-print-directory GRADE=c0 BUILD=$(C0_BUILD) FLOW_CONFIG=flow/config_c0.mk final

$(C0_VIEWS)/done: FORCE
	@$(MAKE) --no-print-directory GRADE=c0 BUILD=$(C0_BUILD) FLOW_CONFIG=flow/config_c0.mk views
endif

# What a parent sees of each level. The grade is routed afresh, so only its own signal wires over and beside the
# keep-out may differ from A0's, and the revision's new wires may cross the keep-out on M5 to M7 as the grade's do.
boundary: $(PLACED_DEF) $(FINAL_DEF) $(B0_BUILD)/final.def $(GRADE_BUILD)/final.def $(M1_BUILD)/final.def $(C0_BUILD)/final.def
	@python3 scripts/boundary.py $(PLACED_DEF) | grep '^keep-out routing' | sed 's/^/placed layout: /'
	python3 scripts/boundary.py $(FINAL_DEF)
	python3 scripts/boundary.py $(B0_BUILD)/final.def | diff <(python3 scripts/boundary.py $(FINAL_DEF)) - \
		&& echo "b0 boundary is the same as a0's"
	python3 scripts/boundary.py $(GRADE_BUILD)/final.def | grep -v -E '^(signal wires over|north of|east of) the keep-out' \
		| diff <(python3 scripts/boundary.py $(FINAL_DEF) | grep -v -E '^(signal wires over|north of|east of) the keep-out') - \
		&& echo "1ghz outline, keep-out, pins and straps are the same as a0's"
	python3 scripts/boundary.py $(M1_BUILD)/final.def | grep -v -E '^(signal wires over|north of|east of) the keep-out' \
		| diff <(python3 scripts/boundary.py $(GRADE_BUILD)/final.def | grep -v -E '^(signal wires over|north of|east of) the keep-out') - \
		&& echo "1ghz_m1 outline, keep-out, pins and straps are the same as 1ghz's"
	python3 scripts/boundary.py $(C0_BUILD)/final.def | grep -v -E '^(signal wires over|north of|east of) the keep-out' \
		| diff <(python3 scripts/boundary.py $(FINAL_DEF) | grep -v -E '^(signal wires over|north of|east of) the keep-out') - \
		&& echo "c0 outline, keep-out, pins and straps are the same as a0's"

# insertion delay of each clock at each corner, and the offset allowed between the clk and axi_clk pins
INSERTION_DIR ?= build/insertion

clock-insertion: $(VIEWS)/done $(B0_VIEWS)/done $(GRADE_BUILD)/views/done $(M1_VIEWS)/done $(C0_VIEWS)/done \
	scripts/clock_insertion.tcl
	@mkdir -p $(INSERTION_DIR)
	@for revision in a0 b0 1ghz 1ghz_m1 c0; do \
		case $$revision in \
			a0) def=$(FINAL_DEF); sdc=$(FUNC_SDC); views=$(VIEWS);; \
			b0) def=$(B0_BUILD)/final.def; sdc=$(B0_FUNC_SDC); views=$(B0_VIEWS);; \
			1ghz) def=$(GRADE_BUILD)/final.def; sdc=$(GRADE_FUNC_SDC); views=$(GRADE_BUILD)/views;; \
			1ghz_m1) def=$(M1_BUILD)/final.def; sdc=$(GRADE_FUNC_SDC); views=$(M1_VIEWS);; \
			c0) def=$(C0_BUILD)/final.def; sdc=$(B0_FUNC_SDC); views=$(C0_VIEWS);; \
		esac; \
		for corner in ss tt ff; do \
			case $$corner in ss) libs="$(SLOW_LIBS)";; tt) libs="$(TYPICAL_LIBS)";; ff) libs="$(FAST_LIBS)";; esac; \
			log=$(INSERTION_DIR)/$${revision}_$$corner.log; \
			DEF=$$def LEFS="$(LEFS)" LIBS="$$libs" SDC=$$sdc SPEF=$$views/rpq_$${revision}_$$corner.spef CORNER=$$corner \
				openroad -threads $(THREADS) -no_splash -exit scripts/clock_insertion.tcl > $$log 2>&1 \
				|| { grep -E '^(FAIL|Error)' $$log || tail -5 $$log; exit 1; }; \
			echo "$$revision:"; grep -v -E '^(\[|$$)' $$log; \
		done; \
	done

.PHONY: boundary clock-insertion

# Each level's Liberty view at each corner against its netlist and SPEF at the same corner, port by port, with the
# clocks ideal at the ports. The view's tables are looked up at the port's slew and load and reduce every path
# through a port to one arc, where the netlist is timed path by path. The largest difference seen on the four levels
# at the three corners was 5.2 ps, always with the view the more pessimistic, on AXI valid inputs with many loads.
# A view that took another corner's delays is off by about 100 ps, so 10 ps tells the two apart. The failing twin
# compares the fast view with the netlist's slacks at the slow corner.
VIEW_ARCS_DIR ?= build/view-arcs
VIEW_ARCS_TOLERANCE_PS := 10

# $(call view_arcs,REVISION,VIEW FOLDER,WORK FOLDER,NETLIST CORNER,LIBS,VIEW CORNER): a view that fails, or that
# can't be compared, is added to $(VIEW_ARCS_DIR)/failed, so that every view is compared before the target fails
define view_arcs
	@echo "$(1): $(6) view against the netlist at $(4)"
	@NETLIST=$(2)/rpq_$(1).v SPEF=$(2)/rpq_$(1)_$(4).spef LIBS="$(5)" SDC=$(3)/liberty_func.sdc \
		SLACKS=$(VIEW_ARCS_DIR)/$(1)_$(4).txt WRAPPER=$(VIEW_ARCS_DIR)/$(1)_wrapper.v \
		sta -no_splash -threads $(THREADS) -exit scripts/view_arcs.tcl > $(VIEW_ARCS_DIR)/$(1)_$(4)_netlist.log 2>&1 \
		&& grep -q ' ports timed$$' $(VIEW_ARCS_DIR)/$(1)_$(4)_netlist.log \
		|| { grep -E '^(FAIL|Error)' $(VIEW_ARCS_DIR)/$(1)_$(4)_netlist.log || tail -5 $(VIEW_ARCS_DIR)/$(1)_$(4)_netlist.log; \
			echo "$(1) $(6): netlist not timed" >> $(VIEW_ARCS_DIR)/failed; exit 0; } \
		&& VIEW=$$(ls $(2)/rpq_$(1)_$(6)_*.lib) TOLERANCE_PS=$(VIEW_ARCS_TOLERANCE_PS) LIBS="$(5)" SDC=$(3)/liberty_func.sdc \
		SLACKS=$(VIEW_ARCS_DIR)/$(1)_$(4).txt WRAPPER=$(VIEW_ARCS_DIR)/$(1)_wrapper.v \
		sta -no_splash -threads $(THREADS) -exit scripts/view_arcs.tcl > $(VIEW_ARCS_DIR)/$(1)_$(6)_view.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|Error)|not compared' $(VIEW_ARCS_DIR)/$(1)_$(6)_view.log; \
		[ $$status -eq 0 ] && grep -q '^PASS: ' $(VIEW_ARCS_DIR)/$(1)_$(6)_view.log \
		|| echo "$(1) $(6) view against the netlist at $(4)" >> $(VIEW_ARCS_DIR)/failed
endef

# the list of failed views, and the target's verdict
define view_arcs_verdict
	@if [ -s $(VIEW_ARCS_DIR)/failed ]; then echo "view-arcs failed on:"; sed 's/^/  /' $(VIEW_ARCS_DIR)/failed; exit 1; fi
	@echo "view-arcs passed on every view"
endef

view-arcs: $(VIEWS)/done $(B0_VIEWS)/done $(GRADE_BUILD)/views/done $(M1_VIEWS)/done $(C0_VIEWS)/done scripts/view_arcs.tcl
	@mkdir -p $(VIEW_ARCS_DIR) && rm -f $(VIEW_ARCS_DIR)/failed
	$(call view_arcs,a0,$(VIEWS),$(VIEWS_WORK),ss,$(SLOW_LIBS),ss)
	$(call view_arcs,a0,$(VIEWS),$(VIEWS_WORK),tt,$(TYPICAL_LIBS),tt)
	$(call view_arcs,a0,$(VIEWS),$(VIEWS_WORK),ff,$(FAST_LIBS),ff)
	$(call view_arcs,b0,$(B0_VIEWS),$(B0_VIEWS_WORK),ss,$(SLOW_LIBS),ss)
	$(call view_arcs,b0,$(B0_VIEWS),$(B0_VIEWS_WORK),tt,$(TYPICAL_LIBS),tt)
	$(call view_arcs,b0,$(B0_VIEWS),$(B0_VIEWS_WORK),ff,$(FAST_LIBS),ff)
	$(call view_arcs,1ghz,$(GRADE_BUILD)/views,$(GRADE_BUILD)/views_work,ss,$(SLOW_LIBS),ss)
	$(call view_arcs,1ghz,$(GRADE_BUILD)/views,$(GRADE_BUILD)/views_work,tt,$(TYPICAL_LIBS),tt)
	$(call view_arcs,1ghz,$(GRADE_BUILD)/views,$(GRADE_BUILD)/views_work,ff,$(FAST_LIBS),ff)
	$(call view_arcs,1ghz_m1,$(M1_VIEWS),$(M1_VIEWS_WORK),ss,$(SLOW_LIBS),ss)
	$(call view_arcs,1ghz_m1,$(M1_VIEWS),$(M1_VIEWS_WORK),tt,$(TYPICAL_LIBS),tt)
	$(call view_arcs,1ghz_m1,$(M1_VIEWS),$(M1_VIEWS_WORK),ff,$(FAST_LIBS),ff)
	$(call view_arcs,c0,$(C0_VIEWS),$(C0_VIEWS_WORK),ss,$(SLOW_LIBS),ss)
	$(call view_arcs,c0,$(C0_VIEWS),$(C0_VIEWS_WORK),tt,$(TYPICAL_LIBS),tt)
	$(call view_arcs,c0,$(C0_VIEWS),$(C0_VIEWS_WORK),ff,$(FAST_LIBS),ff)
	$(view_arcs_verdict)

# the fast view read with the fast cells, against the netlist's slacks at the slow corner
view-arcs-bad: $(VIEWS)/done scripts/view_arcs.tcl
	@mkdir -p $(VIEW_ARCS_DIR)/bad
	@if $(MAKE) --no-print-directory VIEW_ARCS_DIR=$(VIEW_ARCS_DIR)/bad view-arcs-bad-pair > $(VIEW_ARCS_DIR)/bad.log 2>&1; then \
		echo "view-arcs passed the fast view against the slow netlist"; exit 1; fi
	@grep -h '^FAIL: rpq' $(VIEW_ARCS_DIR)/bad.log | sed 's/^FAIL: /caught as expected: /'

view-arcs-bad-pair:
	@mkdir -p $(VIEW_ARCS_DIR) && rm -f $(VIEW_ARCS_DIR)/failed
	$(call view_arcs,a0,$(VIEWS),$(VIEWS_WORK),ss,$(SLOW_LIBS),ff)
	$(view_arcs_verdict)

.PHONY: view-arcs view-arcs-bad view-arcs-bad-pair
