Supply margin
=============

The layout of commit 16d6ca0 met the static drop limit of 2% on both rails, but VSS dropped 1.85% against 1.20% on
VDD, which left 0.15 points in hand. The aim was at least 10% of the limit in hand on each rail, so at most 1.80%.
Both figures come from ``signoff run signoff/rpq.toml --only ir`` on that commit's build. Its worst point was the
south-row register file ``u_sram_odd_3``.

Diagnosis
---------

The register files draw 9.1 mA each at sign-off's 6.4 mW. Each has the same stack on both rails. Within its outline
and halo, ``u_sram_odd_3`` has these supply vias, and each level of the stack carries the same 9.1 mA on both rails.
The figures come from sign-off's current map (``ir/VSS.current.csv`` and ``ir/VDD.current.csv``).

==========  =========  =========  =================================
vias        VDD        VSS        current through the level
==========  =========  =========  =================================
M4 to M5    72         76         9.1 mA on each rail
M5 to M6    24         24         9.1 mA on each rail
M6 to M7    12         12         9.1 mA on each rail
M7 to M8    10         10         9.7 mA VDD, 9.1 mA VSS
M8 to M9    10         12         spread to neighbours
==========  =========  =========  =================================

The difference lies above the stack. A VDD bump sits on the register file's own M9 strap (x 97.58 um, y 5.3 to
17.3 um), so its current drops straight down. The nearest VSS bumps are 12 um north (x 100.28 um, from y 26.9 um)
and 20 um east and west. The VSS current therefore runs along M9 and M8. Inside the register file's box, M9 carries
38 mA of summed segment current on VSS against 16 mA on VDD, and its largest segment current is 3.46 mA against
1.73 mA. The bump sites model the parent grid at a 21.6 um checkerboard, so they stay. Register files with a bump
directly above still drop 4.8 to 7 mV on VDD, which is the floor set by their own stack.

Fix
---

The M8 and M9 straps were widened from 1.2 um to 1.6 um at the same 5.4 um pitch, so the spacing fell from 1.5 um to
1.1 um. This stays under the 2 um maximum width and keeps the 1 um spacing that wide metal needs. The strap centres
did not move, so the bump sites stayed where they were. ``make bumps`` only moved the top points of four VDD bumps
from y 125.18 um to 125.34 um, where the longer straps now end.

The change was first judged without a new layout. The routed database of commit 16d6ca0 had its supply wires
removed and its grid rebuilt with each script, and sign-off's drop script was run again on each at the same powers.
The unchanged script reproduced 1.20% and 1.85%. The flow was then run again from the floorplan. Global routing had
no overflow after repair, as before, and the signal layers were untouched.

=====================================  ==================  ==================
figure                                 straps 1.2 um       straps 1.6 um
=====================================  ==================  ==================
VDD static drop                        1.20% (8.43 mV)     1.02% (7.15 mV)
VSS static drop                        1.85% (12.93 mV)    1.34% (9.39 mV)
worst register file, VSS               ``u_sram_odd_3``    ``u_sram_odd_3``
setup slack at SS, sign-off            +67.3 ps            +69.4 ps
hold slack at FF, sign-off             +11.9 ps            +12.1 ps
global-route wire length               887,379 um          881,715 um
global-route overflow after repair     0                   0
cells, as sign-off counts them         77,094              76,807
hold buffers, share of cell area       6.41%               6.44%
SLVT cells                             1.68%               2.1% (flow report)
=====================================  ==================  ==================

In the left column the drops come from ``--only ir`` on the build of commit 16d6ca0, and the slacks and cells from
the whole A0 run of *Requeue* on the same layout. The right column is ``signoff run --only ir,slack,electrical``
on a build of the new script before it was committed, with the flow's own reports for hold buffers and SLVT and
``scripts/cell_breakdown.py`` for the cells. Both rails now keep at least a third of the limit in hand.

Drop at each register file in mV, from the same two ``--only ir`` runs:

============  ======  ======  ======  ======
SRAM          VDD     VSS     VDD     VSS
              before  before  after   after
============  ======  ======  ======  ======
even_0        7.31    8.16    6.13    6.26
even_1        5.28    10.98   4.74    8.25
even_2        8.19    11.16   6.71    8.29
even_3        8.19    9.20    6.71    6.83
even_4        5.38    10.85   4.77    8.20
even_5        7.03    9.74    5.86    7.51
odd_0         6.89    11.14   5.95    8.21
odd_1         8.32    10.69   7.11    7.79
odd_2         8.43    11.73   7.15    8.51
odd_3         7.13    12.94   6.06    9.39
odd_4         8.34    10.76   7.07    7.90
odd_5         8.12    9.31    6.82    6.98
============  ======  ======  ======  ======

Not tried
---------

Denser straps over the register files (M6 every 2.7 um, more M7) would lower the floor of their own stack. They use
signal layers over the rows, where the capture-to-issue-port nets cross on M6. The wider top straps met the aim
without touching the signal layers, so that change was not made.
