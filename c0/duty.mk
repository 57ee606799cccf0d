# activity of the register-file gates
C0_DUTY := $(C0_BUILD)/duty
C0_DUTY_MODELS = $(MODELS_DIR)/primitives.v $(MODELS_DIR)/cells_L.v

# expanded in the recipes only, so that other targets do not read the design file
C0_DUTY_FILES = $(shell python3 -c 'import json; d = json.load(open("design_c0.json")); \
	print(" ".join(d["files"] + d["macros"] + d["bench"]["files"]))')
C0_DUTY_PERIOD = $(shell python3 -c 'import json; print(json.load(open("design_c0.json"))["clocks"][0]["period_ns"])')

# whole workload run, with the probe beside the locked bench as a second top
$(C0_DUTY)/workload.vcd: $(C0_SRC)/patched $(C0_DUTY_MODELS) c0/duty_probe.sv design_c0.json tb/rpq_tb.sv \
		tb/rpq_ref_model.sv macros/fakeregfile_64x64.sv
	@mkdir -p $(C0_DUTY)
	@$(call SIMULATE_ACTIVITY,rpq_tb rpq_duty_probe,$(C0_DUTY_FILES) $(C0_DUTY_MODELS) c0/duty_probe.sv, \
		+test=workload +duty_vcd=$@ +period_ns=$(C0_DUTY_PERIOD)) > $(C0_DUTY)/workload.log 2>&1 \
		|| { tail -5 $(C0_DUTY)/workload.log; exit 1; }
	@grep -q '^BENCH PASS' $(C0_DUTY)/workload.log || { echo "FAIL: the workload run did not pass"; exit 1; }

$(C0_DUTY)/duty.txt: $(C0_DUTY)/workload.vcd scripts/gate_duty.py
	@python3 scripts/gate_duty.py $< --log $(C0_DUTY)/workload.log > $@ || { cat $@; exit 1; }

c0-duty: $(C0_SRC)/patched $(C0_DUTY)/duty.txt
	@cat $(C0_DUTY)/duty.txt

# a dump whose odd write gate has lost its enable under another name
c0-duty-bad: $(C0_DUTY)/workload.vcd
	@sed -E 's/^(\$$var wire 1 \S+ )odd_write_enable /\1odd_write_open /' $< > $(C0_DUTY)/renamed.vcd
	@if cmp -s $< $(C0_DUTY)/renamed.vcd; then echo "FAIL: no enable was renamed"; exit 1; fi
	@if python3 scripts/gate_duty.py $(C0_DUTY)/renamed.vcd > $(C0_DUTY)/renamed.txt; then \
		echo "FAIL: gate_duty.py passed a dump without odd_write_enable"; exit 1; fi
	@grep -m1 '^FAIL: ' $(C0_DUTY)/renamed.txt | sed 's/^FAIL: /caught as expected: /'

.PHONY: c0-duty c0-duty-bad
