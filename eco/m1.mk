# Metal-only revision rpq_1ghz_m1 of the grade. Its RTL and testbench are the released ones with the patches of
# eco/ applied to copies, and its layout is the grade's routed database with spare cells rewired.

M1_STAMPS := $(M1_BUILD)/stamps
M1_SRC := $(M1_BUILD)/src
M1_LOGS := $(M1_BUILD)/logs
M1_PATCHES := $(sort $(wildcard eco/m1_*.patch))
M1_RTL_FILES := $(patsubst rtl/%,$(M1_SRC)/rtl/%,$(RTL_FILES))
M1_SYNTH_DIR := $(M1_BUILD)/synth
M1_SYNTH_NETLIST := $(M1_SYNTH_DIR)/rpq.v

# patched copies of the RTL and the testbench
$(M1_STAMPS)/src: $(RTL_FILES) $(wildcard tb/*) $(M1_PATCHES) FORCE
	$(stamp)

$(M1_SRC)/patched: $(M1_STAMPS)/src
	rm -rf $(M1_SRC) && mkdir -p $(M1_SRC)
	cp -r rtl tb $(M1_SRC)/
	@for patch in $(M1_PATCHES); do \
		patch -d $(M1_SRC) -p1 --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

m1-src: $(M1_SRC)/patched

# synthesis of the patched RTL with A0's settings, the reference for the revision's equivalence
$(M1_STAMPS)/synthesis_tool: FORCE
	@mkdir -p $(dir $@)
	@{ echo '$(SYNTHESIZE)'; $(TOOL_VERSIONS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(M1_STAMPS)/synth: $(M1_SRC)/patched constraints/rpq_func.sdc tools/synth.tcl $(M1_STAMPS)/synthesis_tool FORCE
	$(stamp)

$(M1_SYNTH_NETLIST): SYNTH_DIR := $(M1_SYNTH_DIR)
$(M1_SYNTH_NETLIST): RTL_FILES := $(M1_RTL_FILES)
$(M1_SYNTH_NETLIST): FUNC_SDC := constraints/rpq_func.sdc
$(M1_SYNTH_NETLIST): LOG_DIR := $(M1_LOGS)
$(M1_SYNTH_NETLIST): $(M1_STAMPS)/synth
	@mkdir -p $(M1_SYNTH_DIR) $(M1_LOGS)
	$(SYNTHESIZE)
	@grep -E '^(cells|registers|area|worst slack)' $(M1_SYNTH_DIR)/results.txt

m1-synth: $(M1_SYNTH_NETLIST)

.PHONY: m1-src m1-synth

# The revision's layout: spare cells rewired on the grade's routed database, the changed nets routed with every other
# net held, and the report stage and GDS of the flow as variant m1 of the grade.
M1_WORK := $(M1_BUILD)/eco
GRADE_RESULTS := $(GRADE_BUILD)/orfs/results/asap7/rpq/base
M1_RESULTS := $(GRADE_BUILD)/orfs/results/asap7/rpq/m1

include eco/m1_settings.mk

$(M1_STAMPS)/eco: $(GRADE_BUILD)/final.def eco/m1.tcl eco/m1_route.tcl eco/m1_splice.py eco/m1_finish.tcl \
	$(GRADE_FUNC_SDC) flow/rc.tcl eco/m1_settings.mk FORCE
	$(stamp)

$(M1_RESULTS)/6_1_fill.odb: $(M1_STAMPS)/eco
	rm -rf $(M1_WORK) $(M1_RESULTS) && mkdir -p $(M1_WORK) $(M1_RESULTS) $(M1_LOGS) $(GRADE_BUILD)/orfs/logs/asap7/rpq/m1
	BASE_ODB=$(GRADE_RESULTS)/6_final.odb LIBS="$(SLOW_LIBS)" SDC=$(GRADE_FUNC_SDC) SETRC_TCL=flow/rc.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
		RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules CORE_RESET_SLEW_PS=$(M1_CORE_RESET_SLEW_PS) OUT_DEF=$(M1_WORK)/patched.def CHANGED_NETS=$(M1_WORK)/changed_nets.txt \
		REPORT=$(M1_WORK)/spares_used.txt REPEATER_SPACING_UM=$(M1_REPEATER_SPACING_UM) \
		REPEATER_COST_UM=$(M1_REPEATER_COST_UM) GATE_REACH_UM=$(M1_GATE_REACH_UM) \
		INVERTER_SPACING_UM=$(M1_INVERTER_SPACING_UM) \
		$(ROUTER) eco/m1.tcl > $(M1_LOGS)/m1_netlist.log 2>&1 || { tail -30 $(M1_LOGS)/m1_netlist.log; exit 1; }
	LEFS="$(LEFS)" PATCHED_DEF=$(M1_WORK)/patched.def CHANGED_NETS=$(M1_WORK)/changed_nets.txt \
		ROUTED_DEF=$(M1_WORK)/routed.def REPORT_DIR=$(M1_WORK) \
		$(ROUTER) eco/m1_route.tcl > $(M1_LOGS)/m1_route.log 2>&1 || { tail -30 $(M1_LOGS)/m1_route.log; exit 1; }
	python3 eco/m1_splice.py $(M1_WORK)/patched.def $(M1_WORK)/routed.def $(M1_WORK)/changed_nets.txt \
		$(M1_WORK)/spliced.def
	LEFS="$(LEFS)" SPLICED_DEF=$(M1_WORK)/spliced.def M1_ODB=$@ \
		$(ROUTER) eco/m1_finish.tcl > $(M1_LOGS)/m1_finish.log 2>&1 || { tail -30 $(M1_LOGS)/m1_finish.log; exit 1; }
	cp $(GRADE_RESULTS)/6_1_fill.sdc $(M1_RESULTS)/6_1_fill.sdc
	@tail -1 $(M1_WORK)/spares_used.txt

$(M1_BUILD)/final.def: FLOW_CONFIG := flow/config_1ghz.mk
$(M1_BUILD)/final.def: ORFS_DIR := $(GRADE_BUILD)/orfs
$(M1_BUILD)/final.def: $(M1_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=m1 do-6_report do-gds
	cp $(M1_RESULTS)/6_final.def $@
	cp $(M1_RESULTS)/6_final.gds $(M1_BUILD)/final.gds

m1: $(M1_BUILD)/final.def

.PHONY: m1

# the held nets against the base: every net that the change does not name keeps its wiring
m1-wires: $(M1_BUILD)/final.def
	python3 scripts/compare_wires.py $(GRADE_BUILD)/final.def $(M1_BUILD)/final.def $(M1_WORK)/changed_nets.txt

# the same comparison must fail on a copy of the revision with the first wire of the clock port's net moved
m1-wires-bad: $(M1_BUILD)/final.def
	@awk '/^NETS / {nets = 1} nets && /^    - / {clock = ($$2 == "clk")} clock && !done && / M[0-9] (TAPER )?\( [0-9]+ / \
		{sub(/\( [0-9]+ /, "( 36 "); done = 1} {print}' $(M1_BUILD)/final.def > $(M1_BUILD)/moved_wire.def
	@if python3 scripts/compare_wires.py $(GRADE_BUILD)/final.def $(M1_BUILD)/moved_wire.def \
		$(M1_WORK)/changed_nets.txt > $(M1_LOGS)/wires_bad.log; then echo "compare_wires passed a moved wire"; exit 1; fi
	@grep -m1 '^FAIL' $(M1_LOGS)/wires_bad.log | sed 's/^FAIL: /caught as expected: /'

.PHONY: m1-wires m1-wires-bad

# hand-off views of the revision, read back against sign-off's setup figure on its layout
M1_VIEWS_WORK := $(M1_BUILD)/views_work
M1_VIEWS_SLACK := build/views-slack-1ghz_m1
GRADE_SHIFT_SDC := constraints/rpq_1ghz_shift.sdc

$(M1_STAMPS)/views: $(M1_BUILD)/final.def flow/views.tcl flow/spef.tcl $(GRADE_FUNC_SDC) $(GRADE_SHIFT_SDC) FORCE
	$(stamp)

$(M1_VIEWS)/done: $(M1_STAMPS)/views
	$(call write_views,1ghz_m1,$(M1_RESULTS),$(GRADE_FUNC_SDC),$(GRADE_SHIFT_SDC),$(M1_VIEWS),$(M1_VIEWS_WORK))
	touch $@

$(M1_STAMPS)/views_slack: $(M1_BUILD)/final.def $(M1_SYNTH_NETLIST) signoff/rpq_1ghz_m1.toml signoff/rpq_1ghz.limits.toml \
	signoff/rpq_common.toml $(GRADE_FUNC_SDC) $(GRADE_SHIFT_SDC) FORCE
	$(stamp)

$(M1_VIEWS_WORK)/signoff_setup_ps.txt: $(M1_STAMPS)/views_slack
	$(call signoff_setup,signoff/rpq_1ghz_m1.toml,$(M1_VIEWS_SLACK))

$(M1_STAMPS)/views_check: $(M1_STAMPS)/views $(M1_VIEWS_WORK)/signoff_setup_ps.txt $(VIEW_CHECKS) FORCE
	$(stamp)

$(M1_VIEWS_WORK)/checked: $(M1_VIEWS)/done $(M1_STAMPS)/views_check
	$(call check_views,1ghz_m1,$(M1_VIEWS),$(M1_VIEWS_WORK))
	touch $@

views-m1: $(M1_VIEWS)/done $(M1_VIEWS_WORK)/checked

.PHONY: views-m1

# the own checks of the grade, on the revision's layout, its patched RTL and its netlist
m1-checks: $(M1_BUILD)/final.def $(M1_SRC)/patched
	@$(MAKE) --no-print-directory GRADE=1ghz CHECK_DEF=$(M1_BUILD)/final.def CLOCK_SPEF=$(M1_RESULTS)/6_final.spef \
		CHECKS_DIR=$(M1_BUILD)/checks RTL_FILES="$(M1_RTL_FILES)" RESET_NETLIST=$(M1_SYNTH_NETLIST) \
		check-scan check-xprop check-cells check-clocks check-resets
	python3 scripts/bumps.py $(M1_BUILD)/final.def signoff/rpq_common.toml --check
	DEF=$(M1_BUILD)/final.def LEFS="$(LEFS)" $(ROUTER) scripts/check_floorplan.tcl

.PHONY: m1-checks

# Worst paths and slews of the new wires at SS and FF, timed with the revision's hand-off SPEF. The transition limit
# is the grade's 100 ps.
M1_PATHS_DIR := $(M1_BUILD)/paths
eco_paths = DEF=$(M1_BUILD)/final.def LEFS="$(LEFS)" LIBS="$(2)" SDC=$(GRADE_FUNC_SDC) SPEF=$(3) CORNER=$(1) \
	SLEW_LIMIT_PS=100 openroad -no_splash -threads $(THREADS) -exit scripts/eco_paths.tcl > $(4) 2>&1

m1-paths: $(M1_VIEWS)/done
	@mkdir -p $(M1_PATHS_DIR)
	@$(call eco_paths,ss,$(SLOW_LIBS),$(M1_VIEWS)/rpq_1ghz_m1_ss.spef,$(M1_PATHS_DIR)/ss.log) \
		|| { grep -E '^(FAIL|Error)' $(M1_PATHS_DIR)/ss.log; exit 1; }
	@$(call eco_paths,ff,$(FAST_LIBS),$(M1_VIEWS)/rpq_1ghz_m1_ff.spef,$(M1_PATHS_DIR)/ff.log) \
		|| { grep -E '^(FAIL|Error)' $(M1_PATHS_DIR)/ff.log; exit 1; }
	@sed -n '/^corner/,$$p' $(M1_PATHS_DIR)/ss.log $(M1_PATHS_DIR)/ff.log

# the same report must fail on the SS SPEF with every capacitance doubled
m1-paths-bad: $(M1_VIEWS)/done
	@mkdir -p $(M1_PATHS_DIR)
	@awk '/^\*D_NET/ {$$3 *= 2} /^\*CAP/ {cap = 1} /^\*(RES|END)/ {cap = 0} cap && NF >= 3 {$$NF *= 2} {print}' \
		$(M1_VIEWS)/rpq_1ghz_m1_ss.spef > $(M1_PATHS_DIR)/doubled_cap.spef
	@if $(call eco_paths,ss,$(SLOW_LIBS),$(M1_PATHS_DIR)/doubled_cap.spef,$(M1_PATHS_DIR)/bad.log); then \
		echo "eco_paths passed a SPEF with doubled capacitance"; exit 1; fi
	@grep -m1 '^FAIL' $(M1_PATHS_DIR)/bad.log | sed 's/^FAIL: /caught as expected: /'

.PHONY: m1-paths m1-paths-bad
