# deliberate test input: the functional constraints with the issue ports left without an output delay
source constraints/rpq_func.sdc
unset_output_delay -clock clk [get_ports exe_*]
