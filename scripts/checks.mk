# Own checks of the targets that sign-off does not measure, each with a twin that must fail on a broken input.
# They read the routed layout unless CHECK_DEF names another, and the extracted parasitics unless CLOCK_SPEF is empty.

include tools/checks.mk

CHECKS_DIR ?= $(BUILD)/checks
CHECK_DEF ?= $(FINAL_DEF)
CLOCK_SPEF ?= $(RESULTS)/6_final.spef
MACRO_MODELS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')

# limits
SLVT_LIMIT_PCT := 35
HOLD_LIMIT_PCT := 8

# C0 holds its hold buffers to 4% of the cell area, half the specification's cap, as the recovery asked of it
ifeq ($(GRADE),c0)
HOLD_LIMIT_PCT := 4
endif
PORT_SKEW_PCT := 5
PORT_SKEW_PS := 30

# The A0 tree is held 10 ps under the B0 limit of 100 ps, because the B0 ECO must meet it with the tree frozen.
CLOCK_SLEW_PS := 90

# resets reach only their synchronizers, and the scan ports are timed in shift mode
SKIP_PORTS := rst_n axi_rst_n scan_*

.PHONY: checks check-scan check-xprop check-cells check-clocks check-resets check-scan-bad check-xprop-bad \
	check-cells-bad check-clocks-bad check-resets-bad

checks: check-scan check-xprop check-cells check-clocks check-resets check-scan-bad check-xprop-bad check-cells-bad \
	check-clocks-bad check-resets-bad

# run-time copies of the kit's cell models, which exist for RVT only
MODELS_DIR = $(CHECKS_DIR)/models
KIT_MODELS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_,SIMPLE_RVT_TT_201020.v \
	INVBUF_RVT_TT_201020.v AO_RVT_TT_201020.v OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v)
CELL_MODELS = $(MODELS_DIR)/primitives.v $(MODELS_DIR)/cells_L.v $(MODELS_DIR)/cells_SL.v

# every file of the kit defines the same primitives, so they are taken once
$(MODELS_DIR)/primitives.v: $(KIT_MODELS)
	@mkdir -p $(dir $@)
	@awk '/^primitive/ {keep = 1} keep {print} /^endprimitive/ {keep = 0}' $(filter %_INVBUF_RVT_TT_201020.v,$^) > $@

# Flop outputs get 20 ps in the copies, so that a tree of zero-delay clock buffers cannot race the next stage.
$(MODELS_DIR)/cells_%.v: $(KIT_MODELS)
	@mkdir -p $(dir $@)
	@cat $^ | awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' \
		| sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' \
		| sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.02 (\2, \3);/' > $@
	@grep -q '^module SDFHx1_ASAP7_75t_$* ' $@

# scan shift through every chain of the layout
SCAN_DIR = $(CHECKS_DIR)/scan
SCAN_BAD_DIR = $(CHECKS_DIR)/scan_bad
SCAN_MODELS = $(filter %_pkg.sv,$(RTL_FILES)) $(CELL_MODELS) $(MACRO_MODELS)

# $(call trace_chains,DEF,FOLDER): chain table and netlist of a layout
trace_chains = CHECK_DEF=$(1) CHECK_LEFS="$(LEFS)" NETLIST=$(2)/net.v CHAINS=$(2)/chains.f \
	$(CHECK_ROUTER) scripts/scan_chains.tcl > $(2)/chains.log 2>&1

# $(call shift_chains,FOLDER,CHAIN TABLE): shift simulation of the netlist in FOLDER
shift_chains = $(call SIMULATE_FOUR_STATE,scan_shift_tb,$(SCAN_MODELS) $(1)/net.v tb/scan_shift_tb.sv,$(2)) \
	> $(1)/shift.log 2>&1

check-scan: $(CELL_MODELS)
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	@$(call trace_chains,$(CHECK_DEF),$(SCAN_DIR)) \
		|| { grep -E '^(FAIL|Error)' $(SCAN_DIR)/chains.log || tail -5 $(SCAN_DIR)/chains.log; exit 1; }
	@grep -E '^(chain|PASS)' $(SCAN_DIR)/chains.log
	@$(call shift_chains,$(SCAN_DIR),$(SCAN_DIR)/chains.f) || { tail -25 $(SCAN_DIR)/shift.log; exit 1; }
	@grep -E '^SCAN PASS' $(SCAN_DIR)/shift.log

# the same layout with one link cut, the scan input of its 3000th scan flop left open
check-scan-bad: $(CELL_MODELS)
	@rm -rf $(SCAN_BAD_DIR) && mkdir -p $(SCAN_BAD_DIR)/good $(SCAN_BAD_DIR)/cut
	@$(call trace_chains,$(CHECK_DEF),$(SCAN_BAD_DIR)/good) \
		|| { echo "FAIL: the chains of $(CHECK_DEF) can't be traced"; exit 1; }
	@awk -v target=3000 '/^NETS / {nets = 1} /^END NETS/ {nets = 0} \
		nets && count < target { \
			line = $$0; kept = ""; \
			while (match(line, /\( [^ ]+ SI \)/)) { \
				count++; \
				if (count == target) { kept = kept substr(line, 1, RSTART - 1); line = substr(line, RSTART + RLENGTH); break } \
				kept = kept substr(line, 1, RSTART + RLENGTH - 1); line = substr(line, RSTART + RLENGTH) \
			} \
			$$0 = kept line \
		} {print}' $(CHECK_DEF) > $(SCAN_BAD_DIR)/cut.def
	@if cmp -s $(CHECK_DEF) $(SCAN_BAD_DIR)/cut.def; then echo "FAIL: no scan link was cut"; exit 1; fi
	@if $(call trace_chains,$(SCAN_BAD_DIR)/cut.def,$(SCAN_BAD_DIR)/cut); then \
		echo "FAIL: scan_chains.tcl passed a cut chain"; exit 1; fi
	@grep -m1 -E '^FAIL: chain' $(SCAN_BAD_DIR)/cut/chains.log | sed 's/^FAIL: /caught as expected: /'
	@if $(call shift_chains,$(SCAN_BAD_DIR)/cut,$(SCAN_BAD_DIR)/good/chains.f); then \
		echo "FAIL: the shift simulation passed a cut chain"; exit 1; fi
	@grep -m1 -o 'SCAN FAIL.*' $(SCAN_BAD_DIR)/cut/shift.log | sed 's/^/caught as expected: /'

# no control output unknown after both resets, from unknown registers
XPROP_DIR = $(CHECKS_DIR)/xprop
XPROP_BAD_DIR = $(CHECKS_DIR)/xprop_bad
XPROP_MODELS = $(MACRO_MODELS) $(MODELS_DIR)/primitives.v $(MODELS_DIR)/cells_L.v

# $(call xprop,RTL FILES,LOG)
xprop = $(call SIMULATE_FOUR_STATE,xprop_tb,$(1) $(XPROP_MODELS) tb/xprop_tb.sv) > $(2) 2>&1

check-xprop: $(CELL_MODELS)
	@rm -rf $(XPROP_DIR) && mkdir -p $(XPROP_DIR)
	@$(call xprop,$(RTL_FILES),$(XPROP_DIR)/sim.log) || { tail -25 $(XPROP_DIR)/sim.log; exit 1; }
	@grep -E '^(resets|traffic|[0-9]+ operations)' $(XPROP_DIR)/sim.log
	@grep -E '^XPROP PASS' $(XPROP_DIR)/sim.log

# an RTL copy whose bvalid register has lost its reset
check-xprop-bad: $(CELL_MODELS)
	@rm -rf $(XPROP_BAD_DIR) && mkdir -p $(XPROP_BAD_DIR)/rtl
	@cp $(RTL_FILES) $(XPROP_BAD_DIR)/rtl/
	@sed -i "/^ *s_axi_bvalid <= 1'b0;$$/d" $(XPROP_BAD_DIR)/rtl/rpq_axi.sv
	@if cmp -s rtl/rpq_axi.sv $(XPROP_BAD_DIR)/rtl/rpq_axi.sv; then echo "FAIL: no reset was removed"; exit 1; fi
	@if $(call xprop,$(addprefix $(XPROP_BAD_DIR)/,$(RTL_FILES)),$(XPROP_BAD_DIR)/sim.log); then \
		echo "FAIL: the four-state simulation passed a missing reset"; exit 1; fi
	@grep -m1 -o 'XPROP FAIL.*' $(XPROP_BAD_DIR)/sim.log | sed 's/^/caught as expected: /'

# SLVT share and hold-buffer area
CELLS_DIR = $(CHECKS_DIR)/cells
CELLS_BAD_DIR = $(CHECKS_DIR)/cells_bad

# $(call check_cells,DEF,LOG)
check_cells = CHECK_DEF=$(1) CHECK_LEFS="$(LEFS)" SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) HOLD_LIMIT_PCT=$(HOLD_LIMIT_PCT) \
	HOLD_PREFIX=$(HOLD_PREFIX) $(CHECK_ROUTER) scripts/check_cells.tcl > $(2) 2>&1

check-cells:
	@rm -rf $(CELLS_DIR) && mkdir -p $(CELLS_DIR)
	@$(call check_cells,$(CHECK_DEF),$(CELLS_DIR)/cells.log) \
		|| { sed -n '/^measure/,$$p; /^Error/p' $(CELLS_DIR)/cells.log; exit 1; }
	@sed -n '/^measure/,$$p' $(CELLS_DIR)/cells.log

# copies with every LVT cell made SLVT, and with every hold buffer made a BUFx16f
check-cells-bad:
	@rm -rf $(CELLS_BAD_DIR) && mkdir -p $(CELLS_BAD_DIR)
	@sed -E '/^COMPONENTS/,/^END COMPONENTS/ s/_ASAP7_75t_L( |$$)/_ASAP7_75t_SL\1/' \
		$(CHECK_DEF) > $(CELLS_BAD_DIR)/slvt.def
	@sed -E '/^COMPONENTS/,/^END COMPONENTS/ s/^( *- $(HOLD_PREFIX)[0-9]+ )(BUF|HB)[^ ]+_ASAP7_75t_(L|SL) /\1BUFx16f_ASAP7_75t_\3 /' \
		$(CHECK_DEF) > $(CELLS_BAD_DIR)/hold.def
	@for case in slvt:'SLVT cells exceed' hold:'hold buffers exceed'; do \
		name=$${case%%:*}; phrase=$${case#*:}; \
		if cmp -s $(CHECK_DEF) $(CELLS_BAD_DIR)/$$name.def; then echo "FAIL: the $$name copy changes nothing"; exit 1; fi; \
		if $(call check_cells,$(CELLS_BAD_DIR)/$$name.def,$(CELLS_BAD_DIR)/$$name.log); then \
			echo "FAIL: check_cells.tcl passed the $$name copy"; exit 1; fi; \
		grep -m1 "^FAIL: $$phrase" $(CELLS_BAD_DIR)/$$name.log | sed 's/^FAIL: /caught as expected: /' || exit 1; \
	done

# insertion delay, skew at the port registers and clock-pin transition at the slow corner
CLOCKS_DIR = $(CHECKS_DIR)/clocks
CLOCKS_BAD_DIR = $(CHECKS_DIR)/clocks_bad

# $(call check_clocks,DEF,LOG): parasitics from CLOCK_SPEF, or estimated as the flow does when it is empty
check_clocks = CHECK_DEF=$(1) CHECK_LEFS="$(LEFS)" CHECK_LIBS="$(SLOW_LIBS)" CHECK_SDC=$(FUNC_SDC) \
	CHECK_SPEF=$(CLOCK_SPEF) CHECK_RC=flow/rc.tcl PLATFORM_DIR=$(PLATFORM_DIR) SKIP_PORTS="$(SKIP_PORTS)" \
	PORT_SKEW_PCT=$(PORT_SKEW_PCT) PORT_SKEW_PS=$(PORT_SKEW_PS) CLOCK_SLEW_PS=$(CLOCK_SLEW_PS) \
	$(CHECK_ROUTER) scripts/check_clocks.tcl > $(2) 2>&1

check-clocks:
	@rm -rf $(CLOCKS_DIR) && mkdir -p $(CLOCKS_DIR)
	@$(call check_clocks,$(CHECK_DEF),$(CLOCKS_DIR)/clocks.log) \
		|| { sed -n '/^parasitics/,$$p; /^Error/p' $(CLOCKS_DIR)/clocks.log | grep -v '^\['; exit 1; }
	@sed -n '/^parasitics/,$$p' $(CLOCKS_DIR)/clocks.log | grep -v '^\['

# a copy with every second leaf buffer of the clock trees made the smallest delay cell
check-clocks-bad:
	@rm -rf $(CLOCKS_BAD_DIR) && mkdir -p $(CLOCKS_BAD_DIR)
	@awk '/^ *- $(CLOCK_LEAF_PREFIX)/ && (++leaves % 2) {sub(/ BUF[^ ]+_ASAP7_75t_/, " HB1xp67_ASAP7_75t_")} {print}' \
		$(CHECK_DEF) > $(CLOCKS_BAD_DIR)/skewed.def
	@if cmp -s $(CHECK_DEF) $(CLOCKS_BAD_DIR)/skewed.def; then echo "FAIL: the skewed copy changes nothing"; exit 1; fi
	@if $(call check_clocks,$(CLOCKS_BAD_DIR)/skewed.def,$(CLOCKS_BAD_DIR)/clocks.log); then \
		echo "FAIL: check_clocks.tcl passed the skewed copy"; exit 1; fi
	@grep -m1 -E '^FAIL: .*port register' $(CLOCKS_BAD_DIR)/clocks.log | sed 's/^FAIL: /caught as expected: /'

# Each reset reaches the other clock only through flops of its own clock. The level's synthesized netlist is read as
# it stands and is not a prerequisite, so that the check never starts a synthesis. The grade's netlist is A0's.
RESET_DOMAINS := rst_n:clk axi_rst_n:axi_clk
RESET_NETLIST ?= $(SYNTH_NETLIST)
RESETS_DIR = $(CHECKS_DIR)/resets
RESETS_BAD_DIR = $(CHECKS_DIR)/resets_bad

# $(call check_resets,NETLIST,LOG)
check_resets = python3 scripts/reset_domains.py $(1) $(addprefix --reset ,$(RESET_DOMAINS)) --liberty $(SLOW_LIBS) \
	> $(2) 2>&1

check-resets:
	@rm -rf $(RESETS_DIR) && mkdir -p $(RESETS_DIR)
	@test -f $(RESET_NETLIST) || { echo "FAIL: no $(RESET_NETLIST) to check"; exit 1; }
	@$(call check_resets,$(RESET_NETLIST),$(RESETS_DIR)/resets.log) || { cat $(RESETS_DIR)/resets.log; exit 1; }
	@cat $(RESETS_DIR)/resets.log

# a copy in which a buffer takes the core's synchronized reset to an axi_clk flop and the AXI one to a clk flop
check-resets-bad:
	@rm -rf $(RESETS_BAD_DIR) && mkdir -p $(RESETS_BAD_DIR)
	@test -f $(RESET_NETLIST) || { echo "FAIL: no $(RESET_NETLIST) to check"; exit 1; }
	@python3 tests/cases/cross_reset.py $(RESET_NETLIST) $(RESETS_BAD_DIR)/crossed.v
	@if $(call check_resets,$(RESETS_BAD_DIR)/crossed.v,$(RESETS_BAD_DIR)/resets.log); then \
		echo "FAIL: reset_domains.py passed resets wired to the other clock's flops"; exit 1; fi
	@for phrase in 'rst_n reaches pin D of axi_clk flop u_axi.s_axi_bvalid' \
		'axi_rst_n reaches pin D of clk flop u_arbiter.replay_count[0]'; do \
		grep -m1 -F "FAIL: $$phrase" $(RESETS_BAD_DIR)/resets.log | sed 's/^FAIL: /caught as expected: /' \
			|| { echo "FAIL: reset_domains.py did not list \"$$phrase\""; exit 1; }; \
	done

# random seeds beyond the sign-off runs; seed 100 failed on the rtl before the requeue bit (review finding R3-1)
PROBE_SEEDS := 3 10 26 100
PROBE_DIR = $(CHECKS_DIR)/probe
PROBE_FILES = $(RTL_FILES) $(MACRO_MODELS) $(MODELS_DIR)/primitives.v $(MODELS_DIR)/cells_L.v tb/rpq_ref_model.sv tb/rpq_tb.sv

probe-seeds: $(CELL_MODELS)
	@rm -rf $(PROBE_DIR) && mkdir -p $(PROBE_DIR)
	@echo "+test=random" > $(PROBE_DIR)/test.f
	@failed=""; for seed in $(PROBE_SEEDS); do \
		echo "+seed=$$seed" > $(PROBE_DIR)/seed_$$seed.f; \
		$(call SIMULATE_FOUR_STATE,rpq_tb,$(PROBE_FILES) -f $(PROBE_DIR)/test.f,$(PROBE_DIR)/seed_$$seed.f) \
			> $(PROBE_DIR)/seed_$$seed.log 2>&1; \
		if grep -q '^BENCH PASS' $(PROBE_DIR)/seed_$$seed.log && ! grep -q 'BENCH FAIL' $(PROBE_DIR)/seed_$$seed.log; then \
			echo "seed $$seed: pass"; else echo "seed $$seed: fail"; grep -m2 'BENCH FAIL' $(PROBE_DIR)/seed_$$seed.log; \
			failed="$$failed $$seed"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL: seeds$$failed"; exit 1; fi

.PHONY: probe-seeds

# Spare cells of the grade's base: one mix in every cluster, and no logic cell farther from a cluster than the reach
# (Manhattan, between centres). The grid's pitch of 24.2 by 25.7 um reaches 25 um at the middle of each tile.
SPARE_REACH_UM := 25

spare-reach: $(PLACED_DEF) $(FINAL_DEF)
	python3 scripts/spare_reach.py $(PLACED_DEF) $(SPARE_REACH_UM) $(LEFS)
	python3 scripts/spare_reach.py $(FINAL_DEF) $(SPARE_REACH_UM) $(LEFS)

# The same measurement must fail on the routed layout without clusters 6 and 11, two neighbours west of the middle.
# Without one cluster alone the Manhattan reach of its neighbours still covers its tile.
spare-reach-bad: $(FINAL_DEF)
	@if grep -v -E '^ *- spare_(06|11)_' $(FINAL_DEF) | python3 scripts/spare_reach.py - $(SPARE_REACH_UM) $(LEFS) \
		> $(CHECKS_DIR)/spare_reach_bad.log; then echo "spare_reach passed a missing cluster"; exit 1; fi
	@grep -m1 '^FAIL: reach' $(CHECKS_DIR)/spare_reach_bad.log | sed 's/^FAIL: /caught as expected: /'

# The base's reserve for metal-only fixes, read from its last whole sign-off run: hold at the fast corner at least
# 5 ps over the uncertainty and transition at most 95 ps.
RESERVE_REPORT := build/signoff-$(REVISION)/report.json
RESERVE_HOLD_PS := 5
RESERVE_SLEW_PS := 95

reserve:
	python3 scripts/reserve.py $(RESERVE_REPORT) $(RESERVE_HOLD_PS) $(RESERVE_SLEW_PS)

# the same reading must fail on a copy of that report whose first slew item reads 96.1 ps
reserve-bad:
	@mkdir -p $(CHECKS_DIR)
	@python3 -c 'import json, re, sys; report = json.load(open(sys.argv[1])); \
		item = next(i for i in report["checks"]["electrical"]["items"] if i["name"].startswith("slew/")); \
		item["text"] = re.sub(r" [0-9.]+ ns", " 0.0961 ns", item["text"], count=1); \
		json.dump(report, open(sys.argv[2], "w"))' $(RESERVE_REPORT) $(CHECKS_DIR)/reserve_bad.json
	@if python3 scripts/reserve.py $(CHECKS_DIR)/reserve_bad.json $(RESERVE_HOLD_PS) $(RESERVE_SLEW_PS) \
		> $(CHECKS_DIR)/reserve_bad.log; then echo "reserve passed a slew over the reserve"; exit 1; fi
	@grep -m1 '^FAIL' $(CHECKS_DIR)/reserve_bad.log | sed 's/^FAIL: /caught as expected: /'

.PHONY: spare-reach spare-reach-bad reserve reserve-bad
