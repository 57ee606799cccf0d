include = ["signoff/rpq_1ghz.limits.toml", "signoff/rpq_common.toml"]
design = "design_1ghz.json"

# the grade is laid out from the a0 synthesis netlist of the same rtl, which stays the reference for equivalence
[files]
synth = "build/rpq/synth/rpq.v"
def = "build/rpq_1ghz/final.def"
gds = "build/rpq_1ghz/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rpq_1ghz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpq_1ghz_shift.sdc"]
