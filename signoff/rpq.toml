include = ["signoff/rpq.limits.toml", "signoff/rpq_common.toml"]
design = "design.json"

[files]
synth = "build/rpq/synth/rpq.v"
def = "build/rpq/final.def"
gds = "build/rpq/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rpq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpq_shift.sdc"]

[timing]
max_slew_ns = 0.150
