# Every cell on a path with slack gives it up for power and area before the global route, on the placement's
# estimate. The recovery may also take the kit's smallest sizes (xp33, xp67), which synthesis uses throughout and
# which the other repairs leave out, since they size up. Clock gates and latches stay out of it. The flow's own
# recovery, after the route's repair and with the flow's list, gained 4 um2 on C0.
set_dont_use $::env(RECOVER_DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -recover_power 100 -verbose
