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
