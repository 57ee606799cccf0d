# deliberate test input: the functional constraints and one port that the design lacks
source constraints/rpq_func.sdc
set_input_delay -clock clk -max 100 [get_ports fill_tag]
