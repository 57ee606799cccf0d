include = ["signoff/rpq.limits.toml", "signoff/rpq_common.toml"]
name = "rpq_b0"
design = "design.json"

# the b0 eco changes no rtl, so the a0 synthesis netlist stays the reference for equivalence
[files]
synth = "build/rpq/synth/rpq.v"
def = "build/rpq_b0/final.def"
gds = "build/rpq_b0/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rpq_func_b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpq_shift_b0.sdc"]

[timing]
max_slew_ns = 0.100

# the fast-corner hold guidance of the b0 stepping raises the hold uncertainty to 10 ps
[[timing.clock]]
name = "clk"
uncertainty_ns = [0.010, 0.032]

[[timing.clock]]
name = "axi_clk"
uncertainty_ns = [0.010, 0.032]

# the clock tree, the macros, the ports and the outline stay as taped out; logic may change only by sizing and buffers
[frozen]
start = "build/rpq/final.def"
keep = ["logic", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "b0 is a hold and transition eco on the routed a0 database"
