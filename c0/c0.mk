# C0 stepping. Its RTL is the released one with c0/rtl.patch applied to a copy, and its bench is the locked one.

C0_STAMPS := $(C0_BUILD)/stamps
C0_TWIN := $(C0_BUILD)/twin

# patched copy of the RTL
$(C0_STAMPS)/src: $(wildcard rtl/*.sv) c0/rtl.patch FORCE
	$(stamp)

$(C0_SRC)/patched: $(C0_STAMPS)/src
	rm -rf $(C0_SRC) && mkdir -p $(C0_SRC)
	cp -r rtl $(C0_SRC)/
	patch -d $(C0_SRC) -p1 --fuzz=0 --no-backup-if-mismatch < c0/rtl.patch
	touch $@

c0-src: $(C0_SRC)/patched

# The locked bench must fail on a copy whose read gates open on the previous cycle's eligibility. A fill that makes
# the only row of an idle bank eligible is then read on a closed gate, and the read FIFO takes the bank's old record.
$(C0_TWIN)/patched: $(C0_SRC)/patched c0/previous_eligibility.patch
	rm -rf $(C0_TWIN) && mkdir -p $(C0_TWIN)/src
	cp -r $(C0_SRC)/rtl $(C0_TWIN)/src/
	patch -d $(C0_TWIN)/src -p1 --fuzz=0 --no-backup-if-mismatch < c0/previous_eligibility.patch
	sed 's#$(C0_SRC)/rtl/#$(C0_TWIN)/src/rtl/#' design_c0.json > $(C0_TWIN)/design.json
	printf '%s\n' 'include = ["signoff/rpq_c0.limits.toml", "signoff/rpq_common.toml"]' 'name = "rpq_c0_twin"' \
		'design = "$(C0_TWIN)/design.json"' > $(C0_TWIN)/rpq_c0_twin.toml
	touch $@

c0-twin-bench: $(C0_TWIN)/patched
	@if signoff run $(C0_TWIN)/rpq_c0_twin.toml --only design,bench --out $(C0_TWIN)/signoff > $(C0_TWIN)/bench.log 2>&1; then \
		echo "the locked bench passed read gates on the previous cycle's eligibility"; exit 1; fi
	@grep -q '^PASS  design' $(C0_TWIN)/bench.log && grep -q '^FAIL  bench' $(C0_TWIN)/bench.log \
		|| { echo "the twin did not reach the bench"; tail -5 $(C0_TWIN)/bench.log; exit 1; }
	@sed -n '/^FAIL  bench/,/^[A-Z]/p' $(C0_TWIN)/bench.log | grep -v '^[A-Z]' | head -5 | sed 's/^ */caught as expected: /'

.PHONY: c0-src c0-twin-bench

include c0/duty.mk
include c0/checks.mk
