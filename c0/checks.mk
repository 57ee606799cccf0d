# own checks of C0

# The floorplan check with each register-file clock traced to its own bank's gate. The layouts are read as they
# stand and are not prerequisites, because naming them would redo any layout stage whose inputs have changed.
ifeq ($(GRADE),c0)
C0_CHECKS := $(BUILD)/checks

c0-check-floorplan:
	@test -f $(DEF) || { echo "FAIL: no $(DEF) to check"; exit 1; }
	DEF=$(DEF) LEFS="$(LEFS)" GATED_REGISTER_FILES=1 $(ROUTER) scripts/check_floorplan.tcl

c0-check-floorplan-routed:
	@test -f $(FINAL_DEF) || { echo "FAIL: no $(FINAL_DEF) to check"; exit 1; }
	DEF=$(FINAL_DEF) LEFS="$(LEFS)" GATED_REGISTER_FILES=1 $(ROUTER) scripts/check_floorplan.tcl

# the same check must fail with one rclk moved onto its own wclk's net, onto the ungated clk and onto the odd read gate
c0-check-gates-bad:
	@test -f $(DEF) || { echo "FAIL: no $(DEF) to check"; exit 1; }
	@mkdir -p $(C0_CHECKS) $(LOG_DIR)
	@for case in 'wclk:u_queue.u_sram_even_0.u_macro wclk:share net' 'clk:PIN clk:traces back to port clk' \
		'odd_read:u_queue.u_sram_odd_0.u_macro rclk:expected u_even_read_gate'; do \
		name=$${case%%:*}; rest=$${case#*:}; onto=$${rest%%:*}; phrase=$${rest#*:}; \
		python3 tests/cases/move_clock_pin.py $(DEF) $(C0_CHECKS)/rclk_on_$$name.def \
			u_queue.u_sram_even_0.u_macro rclk $$onto > /dev/null || exit 1; \
		if DEF=$(C0_CHECKS)/rclk_on_$$name.def LEFS="$(LEFS)" GATED_REGISTER_FILES=1 $(ROUTER) scripts/check_floorplan.tcl \
			> $(LOG_DIR)/check_rclk_on_$$name.log 2>&1; then \
			echo "check_floorplan passed u_sram_even_0 rclk on the net of $$onto"; exit 1; fi; \
		grep -m1 "^FAIL: .*$$phrase" $(LOG_DIR)/check_rclk_on_$$name.log | sed 's/^FAIL: /caught as expected: /' \
			|| { echo "check_floorplan failed u_sram_even_0 rclk on the net of $$onto without \"$$phrase\""; exit 1; }; \
	done
else
c0-check-floorplan c0-check-floorplan-routed c0-check-gates-bad:
	@$(MAKE) --no-print-directory GRADE=c0 $@
endif

.PHONY: c0-check-floorplan c0-check-floorplan-routed c0-check-gates-bad

# The marker's clock gates, proved by k-induction against the marker with every gate open. The twin leaves the
# registered miss out of the enables of ages 2 to 5, so that a miss that marks an op at age 1 is lost.
C0_PROOF := $(C0_BUILD)/proof
C0_PROOF_FILES := c0/marker_gates.sby c0/marker_gates.sv c0/open_clock_gate.sv rtl/rpq_pkg.sv

# $(call prove_marker_gates,MARKER SOURCE,FOLDER)
define prove_marker_gates
	rm -rf $(2) && mkdir -p $(2)
	{ cat c0/marker_gates.sby; printf '%s\n' '[files]' $(abspath rtl/rpq_pkg.sv) $(abspath c0/open_clock_gate.sv) \
		"rpq_marker.sv $(abspath $(1))" $(abspath c0/marker_gates.sv); } > $(2)/marker_gates.sby
	(cd $(2) && timeout 900 sby -f -d run marker_gates.sby > sby.log 2>&1); echo $$? > $(2)/status
	sed -n 's/^ *\([0-9][0-9]*\) *[$$]check$$/\1/p' $(2)/run/model/design.log | tail -1 > $(2)/assertions
endef

c0-gate-proof: $(C0_SRC)/patched $(C0_PROOF_FILES)
	@$(call prove_marker_gates,$(C0_SRC)/rtl/rpq_marker.sv,$(C0_PROOF)/gates)
	@test "$$(cat $(C0_PROOF)/gates/status)" = 0 && grep -q 'successful proof by k-induction' $(C0_PROOF)/gates/sby.log \
		|| { echo "FAIL: the marker's gates were not proved"; grep -E 'summary|ERROR' $(C0_PROOF)/gates/sby.log | tail -8; exit 1; }
	@test -s $(C0_PROOF)/gates/assertions && test "$$(cat $(C0_PROOF)/gates/assertions)" -gt 0 \
		|| { echo "FAIL: the proof holds no assertion"; exit 1; }
	@echo "marker gates proved by k-induction: $$(cat $(C0_PROOF)/gates/assertions) assertions"

c0-gate-proof-bad: $(C0_SRC)/patched $(C0_PROOF_FILES)
	@mkdir -p $(C0_PROOF)/twin
	@sed 's/(|mark_q\[a-1\]) | (|mark_q\[a\]) | (|miss_valid_q);/(|mark_q[a-1]) | (|mark_q[a]);/' \
		$(C0_SRC)/rtl/rpq_marker.sv > $(C0_PROOF)/twin/rpq_marker.sv
	@if cmp -s $(C0_SRC)/rtl/rpq_marker.sv $(C0_PROOF)/twin/rpq_marker.sv; then echo "FAIL: no enable was changed"; exit 1; fi
	@$(call prove_marker_gates,$(C0_PROOF)/twin/rpq_marker.sv,$(C0_PROOF)/twin/run_folder)
	@if [ "$$(cat $(C0_PROOF)/twin/run_folder/status)" = 0 ]; then echo "FAIL: the proof passed a twin without the miss in the enables"; exit 1; fi
	@failed=$$(grep -m1 'failed assertion .*marker_gates.sv:[0-9]' $(C0_PROOF)/twin/run_folder/sby.log) \
		|| { echo "FAIL: the twin stopped without a failed assertion"; tail -5 $(C0_PROOF)/twin/run_folder/sby.log; exit 1; }; \
		line=$$(echo "$$failed" | sed 's/.*marker_gates.sv:\([0-9]*\)\..*/\1/'); step=$$(echo "$$failed" | sed 's/.* step //'); \
		echo "caught as expected: in step $$step, $$(sed -n "$${line}p" c0/marker_gates.sv | sed 's/^ *//')"

.PHONY: c0-gate-proof c0-gate-proof-bad
