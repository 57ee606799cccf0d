include = ["signoff/rpq_1ghz.limits.toml", "signoff/rpq_common.toml"]
name = "rpq_1ghz_m1"
design = "design_1ghz_m1.json"

# the rtl and the bench are the patched copies that make m1-src writes
[files]
synth = "build/rpq_1ghz_m1/synth/rpq.v"
def = "build/rpq_1ghz_m1/final.def"
gds = "build/rpq_1ghz_m1/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rpq_1ghz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpq_1ghz_shift.sdc"]

# a metal-only change on the grade's routed database: every cell stays as and where it is, with the clock tree, the
# ports, their pins and order and the outline, and the supply layers above the signal layers stay untouched
[frozen]
start = "build/rpq_1ghz/final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "rpq_1ghz_m1 rewires spare cells of the grade on M1 to M7 only; V7 to M9 carry the supply grid, and the base-layer comparison sees cells alone"
