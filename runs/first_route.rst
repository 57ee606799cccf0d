First route
===========

The clock-tree database was routed globally and in detail, filled and streamed (``make final``). Signals use M2 to
M7, and clocks M4 to M7.

Pin access
----------

The first global route stopped before it began, because the router found no access point on any of the 2,496
signal pins of the register files. Every one of them lies on M4, whose tracks run every 48 nm from an offset of
12 nm, and the rows had been placed on the row grid alone. The floorplan now moves each register file toward the
band by less than one track pitch, until its pins lie on M4 tracks.

Congestion
----------

With the platform's reserve of 25% on every layer, the first full global route overflowed by 79 tracks, and 55
gcell edges were still over capacity after repair. Nearly all of them lay over the west end of the south register file row
(x 50 to 60 um, y 0 to 30 um), on horizontal edges with a capacity of six tracks. M6 is the only horizontal layer
over a register file, and two groups of nets cross the south row on it: the output register of the capture unit,
placed in the south-west, on its way to the issue ports on the east edge, and the read data of the odd bank on its
way to the read buffers placed beside it. M6 and M7 now keep a reserve of 10% and M2 to M5 keep 25%.

======================================  ==================  ==================
figure                                  reserve 25%         M6 and M7 at 10%
======================================  ==================  ==================
overflow of the full route (tracks)     79                  0
edges over capacity after repair        55                  0
detailed route violations               not run             0 (5 iterations)
======================================  ==================  ==================

The detailed router went from 6,459 violations in its first pass to none in the fifth, in under a minute on ten
threads.

Result
------

The figures are those of the layout that went to sign-off, after the port buffers and the wider M5 straps over the
register files described in *First sign-off*. Its global route again had no overflow, and after repair one gcell
edge in the west logic (x 38.8 um, y 31.4 um) held 24 wires for a capacity of 23, with free tracks beside it. The
detailed router left no violation.

==================================  ====================
figure                              value
==================================  ====================
setup WNS, flow's final report      +55.0 ps
hold WNS, flow's final report       +10.9 ps
cells (no taps, fill or decap)      75,659
cell area                           10,661.3 um2
SLVT cells                          1,344 (1.8%)
hold buffers                        8,456, 6.4% of cell area
worst clock slew at SS, extracted   65.4 ps
==================================  ====================

The flow's slacks come from its own extraction with both corners loaded in one session. Sign-off's figures are in
*First sign-off*.
