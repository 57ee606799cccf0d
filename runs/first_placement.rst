First placement
===============

The depth-128 netlist was placed on the designed floorplan (``make place`` at commit 6668712): scan flops swapped
in after the floorplan, 16 chains stitched after the first global placement, SRAM rows facing the centre band,
keep-out east of the north row.

================================  ======================
figure                            value
================================  ======================
cell area after scan swap (um2)   9,297 and 2,809 of SRAM
outline (um)                      201.64 x 134.46 (3:2)
keep-out (um)                     43.3 x 50.2, 8.02% of the outline
SRAM band width (um)              86.2
utilization after placement       55.0%
cells after placement             72,850
WNS / TNS at SS, ideal clocks     +44.7 ps / 0
================================  ======================

The worst paths were the pick from the eligible rows through the oldest-first search to the SRAM read address
(+44.7 ps, about 240 ps of it in six buffers carrying the address across the 86 um band to the six SRAMs of a bank),
the replayed-miss compare from the left-row tags to every row's mask (+49 ps, about 350 ps of buffering for the
broadcast to 128 rows), and the marker's slot-mask registers (+71 ps). ``scan_en`` needed a buffer tree of 1,197
buffers in 16 levels, and its functional-mode input delay of half the period leaves it +71 ps.

Placed timing is within the stage's goal (no worse than -54 ps), so no RTL change was made for timing. The outline
came out larger than the plan's 177 x 118 um because the design is larger than planned. The depth then moved to 96
(see *First synthesis*), and the next placement is at that depth.

Not run at this stage: clock tree, global route, hold, power and IR drop.
