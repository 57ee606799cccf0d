include = ["signoff/rpq_c0.limits.toml", "signoff/rpq_common.toml"]
design = "design_c0.json"

# the rtl is the released one with c0/rtl.patch applied to a copy by make c0-src, and the bench is the locked one
[files]
synth = "build/rpq_c0/synth/rpq.v"
def = "build/rpq_c0/final.def"
gds = "build/rpq_c0/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rpq_func_b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpq_shift_b0.sdc"]
