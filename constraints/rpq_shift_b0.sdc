# b0 stepping: the fast-corner hold guidance raises the hold margin, and the aging rule cuts the transition limit
source constraints/rpq_shift.sdc

set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 100 [current_design]
