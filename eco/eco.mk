# b0 hold and transition eco on the routed a0 database, then its report, DEF and GDS as a variant of the flow

B0_BUILD := build/rpq_b0
B0_RESULTS := $(ORFS_DIR)/results/asap7/rpq/b0
B0_REPORTS := $(B0_BUILD)/reports
B0_FUNC_SDC := constraints/rpq_func_b0.sdc
B0_SHIFT_SDC := constraints/rpq_shift_b0.sdc
B0_FILL_CELLS := $(foreach vt,L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
	DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))

# A margin just under zero fixes only true hold misses. With any margin of zero or more the router also pads every
# endpoint that meets hold narrowly, which touched 3.99% of the instances for no miss on the first b0 run.
B0_HOLD_MARGIN_PS := -0.01

# the specification's disturbance limits
B0_TOUCHED_PCT := 4
B0_MOVE_UM := 2

$(STAMPS)/b0: $(RESULTS)/6_final.gds eco/b0.tcl eco/eco.mk $(B0_FUNC_SDC) $(FUNC_SDC) flow/rc.tcl FORCE
	$(stamp)

$(B0_RESULTS)/6_1_fill.odb: $(STAMPS)/b0
	rm -rf $(B0_RESULTS) $(B0_REPORTS) && mkdir -p $(B0_RESULTS) $(B0_REPORTS) $(ORFS_DIR)/logs/asap7/rpq/b0
	A0_ODB=$(RESULTS)/6_final.odb B0_ODB=$@ B0_DEF=$(B0_REPORTS)/eco.def B0_SDC=$(B0_FUNC_SDC) \
		B0_TREE_SDC=$(B0_RESULTS)/6_1_fill.sdc \
		SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
		SETRC_TCL=flow/rc.tcl PLATFORM_DIR=$(PLATFORM_DIR) HOLD_MARGIN_PS=$(B0_HOLD_MARGIN_PS) FILL_CELLS="$(B0_FILL_CELLS)" \
		REPORT_DIR=$(B0_REPORTS) $(ROUTER) eco/b0.tcl > $(LOG_DIR)/b0_eco.log 2>&1 \
		|| { tail -40 $(LOG_DIR)/b0_eco.log; exit 1; }

$(B0_BUILD)/final.def: $(B0_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=b0 do-6_report do-gds
	cp $(B0_RESULTS)/6_final.def $@
	cp $(B0_RESULTS)/6_final.gds $(B0_BUILD)/final.gds

b0: $(B0_BUILD)/final.def

# measured disturbance against the a0 layout
b0-disturbance: $(B0_BUILD)/final.def
	python3 scripts/eco_disturbance.py $(FINAL_DEF) $(B0_BUILD)/final.def $(B0_TOUCHED_PCT) $(B0_MOVE_UM)

# the same measurement must fail on a layout with one cell moved 3 um
b0-disturbance-bad: $(B0_BUILD)/final.def
	@python3 tests/cases/move_cell.py $(FINAL_DEF) $(B0_BUILD)/moved.def 3.0
	@if python3 scripts/eco_disturbance.py $(FINAL_DEF) $(B0_BUILD)/moved.def $(B0_TOUCHED_PCT) $(B0_MOVE_UM) \
		> $(B0_BUILD)/disturbance_bad.log; then echo "eco_disturbance passed a 3 um move"; exit 1; fi
	@grep -m1 '^FAIL' $(B0_BUILD)/disturbance_bad.log | sed 's/^FAIL: /caught as expected: /'

.PHONY: b0 b0-disturbance b0-disturbance-bad

# hand-off views of b0, read back against sign-off's setup figure on the b0 layout
B0_VIEWS := $(B0_BUILD)/views
B0_VIEWS_WORK := $(B0_BUILD)/views_work
B0_VIEWS_SLACK := build/views-slack-b0

$(STAMPS)/views_b0: $(B0_BUILD)/final.def flow/views.tcl flow/spef.tcl $(B0_FUNC_SDC) $(B0_SHIFT_SDC) $(FUNC_SDC) \
	$(SHIFT_SDC) $(STAMPS)/layout_tool FORCE
	$(stamp)

$(B0_VIEWS)/done: $(STAMPS)/views_b0
	$(call write_views,b0,$(B0_RESULTS),$(B0_FUNC_SDC),$(B0_SHIFT_SDC),$(B0_VIEWS),$(B0_VIEWS_WORK))
	touch $@

$(STAMPS)/views_slack_b0: $(B0_BUILD)/final.def signoff/rpq_b0.toml signoff/rpq.limits.toml signoff/rpq_common.toml \
	$(B0_FUNC_SDC) $(B0_SHIFT_SDC) $(FUNC_SDC) $(SHIFT_SDC) FORCE
	$(stamp)

$(B0_VIEWS_WORK)/signoff_setup_ps.txt: $(STAMPS)/views_slack_b0
	$(call signoff_setup,signoff/rpq_b0.toml,$(B0_VIEWS_SLACK))

$(STAMPS)/views_check_b0: $(STAMPS)/views_b0 $(B0_VIEWS_WORK)/signoff_setup_ps.txt $(VIEW_CHECKS) FORCE
	$(stamp)

$(B0_VIEWS_WORK)/checked: $(B0_VIEWS)/done $(STAMPS)/views_check_b0
	$(call check_views,b0,$(B0_VIEWS),$(B0_VIEWS_WORK))
	touch $@

views-check-b0: $(B0_VIEWS_WORK)/checked

views-b0: $(B0_VIEWS)/done views-check-b0

.PHONY: views-b0 views-check-b0
