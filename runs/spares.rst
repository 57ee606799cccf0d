Spare cells
===========

Release 1.2 gives the 1.0 GHz grade's base 40 clusters of spare cells and a reserve for metal-only fixes: sign-off
hold at FF at least 5 ps over the 10 ps uncertainty, and a worst transition of at most 95 ps. The base was laid
out twice with ``make GRADE=1ghz THREADS=8 final``, about 7 minutes each, and judged by sign-off's ``slack`` and
``electrical`` checks (``signoff run signoff/rpq_1ghz.toml --only slack,electrical``) and by ``make GRADE=1ghz
spare-reach check-cells``.

Placement
---------

``flow/spares.tcl`` runs once global placement has spread the logic. On both layouts it placed 40 clusters of 15
cells, 600 cells in all, and moved 12 grid points off the grid::

    spare cluster 10 moved 12.4 um from 61.6 13.9
    spare cluster 15 moved 17.7 um from 85.8 13.9
    spare cluster 33 moved 10.8 um from 158.5 91.0
    spare cluster 38 moved 14.1 um from 182.7 91.0
    spare cells: 40 clusters, 600 cells, 12 clusters moved off the grid

The eight points in the register-file rows moved to the strips north and south of the rows, or beside the first and
last register file, and the four in the keep-out to its west or south side, or to the 3 um strip east of it. Each
spare flop takes the clock of most of the 16 registers nearest to it, and all 40 took ``clk``, since the AXI slave's
70 registers stand among the arbiter's even in the south-east corner. They joined chains 0 to 14, which now hold
11,134 flops, and ``make GRADE=1ghz check-scan`` traced and shifted all 16 chains with them (11,204 scan flops). Sign-off's equivalence check passed on the first layout with the spare flops in the chains (6 of 6 items,
scan held off).

``scripts/spare_reach.py`` measures the reach from the centre of every logic cell to the centre of its nearest
cluster::

    spare clusters 40, spare cells 600, logic cells 82594
    reach 24.92 um, from _077254_ at 25.4 103.8 um (at most 25)

The worst cell lies at a corner of its tile, as the grid's derivation expects (*Replay queue plan*, section Spare
cells). Without clusters 6 and 11, two neighbours west of the middle, the reach grows to 31.83 um and the check fails
(``make GRADE=1ghz spare-reach-bad``). Without one cluster alone it does not fail, because in Manhattan distance the
neighbours of a missing cluster still reach the middle of its tile within 25 um.

Reserve
-------

The first layout repaired hold 9 ps over the uncertainty and slew 10% inside the limit, with the settings of commit
3c74933 otherwise. It met hold with +5.36 ps at FF, but one input pin's wire failed the transition limit itself::

    FAIL  electrical   11 of 13 items passed, 427 s
            fail slew/func/SS: 1 pins over; worst input1166/A 0.1095 ns (at most 0.1)

``input1166`` buffers ``iss_op[319]`` and stood 67 um from its pin on the west edge. Timing-driven global placement
had pulled it toward the capture register it feeds. The port drives that wire directly and the buffer is kept from
repair, so no repair could shorten it. Release 1.1's base had 571 port buffers more than 20 um from their pins, and
its worst port wire passed by chance. ``flow/port_buffers.tcl`` now puts every port buffer that lies more than 10 um
from its pin back beside it before repair, and repair then buffers the buffer's own output where it needs to. On the
second layout it moved 776 buffers, and after legalization the farthest port buffer of a data port lies 10.8 um
from its pin. Sign-off read
3.6 ps less hold than the repair's aim of 9 ps, so the margin was raised to 11 ps.

===========================  ==============  ==============  ==============
figure                       release 1.1     first layout    second layout
===========================  ==============  ==============  ==============
commit                       100b001         3c74933, hold   3c74933
                                             margin 9 ps,
                                             no port step
hold margin of the repair    5 ps            9 ps            11 ps
slew margin of the repair    5%              10%             10%
setup WNS at SS, sign-off    +60.4 ps        +42.4 ps        +53.1 ps
hold WNS at FF, sign-off     +4.6 ps         +5.36 ps        +7.50 ps
worst transition, sign-off   96.8 ps         109.5 ps        91.6 ps
cells                        80,039          83,425          83,194
repair buffers               16,679          18,948          17,349
hold buffers                 7,767           8,311           9,640
hold area share              5.56%           5.87%           6.94%
SLVT share                   9.21%           not measured    13.14%
spare reach                  no spares       24.92 um        24.92 um
===========================  ==============  ==============  ==============

``scripts/reserve.py`` reads the reserve from a whole sign-off run's report (``make reserve``). On the first layout's
report it fails on the transition, as the table gives. It also fails on a copy of the second layout's report whose
first slew item reads 96.1 ps (``make reserve-bad``).

Hold buffers
------------

Release 1.1's last layout needed 7,767 hold buffers where its first layout (commit 6885820) needed 6,904 at the same
5 ps margin. That first layout was built again from its commit in a worktree of its own, and it gave the same 6,904.
``scripts/hold_endpoints.tcl`` follows every chain of hold buffers to the pin that it protects:

======================  ==================  ==================  ==================
pin behind the chain    1.1, first layout   1.1, last layout    1.2 base
======================  ==================  ==================  ==================
hold margin             5 ps                5 ps                11 ps
scan input (SI)         4,589 / 5,301       4,875 / 5,587       5,247 / 6,650
register data (D)       586 / 694           963 / 1,050         679 / 807
register file input     298 / 611           277 / 686           374 / 995
other logic inputs      147 / 243           221 / 373           562 / 988
endpoints under the     3,820               4,264               6,506
margin at the tree
hold buffers            6,904               7,767               9,640
======================  ==================  ==================  ==================

Each cell gives chains / buffers. Chains are counted once at their first buffer and followed through the first
branch, so a few buffers of branching chains are not counted (52 of 6,904, 71 of 7,767 and 200 of 9,640).

Four in five hold buffers protect a scan input. Every SI is wired to the QN of the flop before it in the chain,
with no logic between, so at FF the path is a clock-to-output and a short wire, and every link whose two flops hang
on leaves with a few picoseconds of skew falls under the 10 ps uncertainty and the margin. The chains are cut from
the first global placement by location, while the tree's leaves follow the final placement, so the number of links
across leaves changes from layout to layout (4,589 and 4,875 in the two layouts of release 1.1).

The larger part of the rise between the two layouts of release 1.1 is on register data and logic inputs: 486 more
buffers, against 286 on scan inputs. The last layout kept none of the buffers of timing-driven placement
(``GPL_KEEP_OVERFLOW = 0``) and ended with 16,679 repair buffers against 19,975, so fewer buffers sat on the short
register-to-register paths, and 444 more endpoints were under the hold target when the tree was built. The 1.2 base
adds the reserve: at 11 ps of margin 6,506 endpoints are under the target after the tree, and the hold buffers reach
6.94% of the cell area, under the 8% limit. A smaller share would need a chain order that follows the clock tree's
leaves, which was not tried.

Supply pins
-----------

The first CI run after the spare cells landed failed the stage check of the grade's placed layout, on every spare
cell::

    FAIL: spare_00_tie/VDD is not on a POWER net
    FAIL: spare_00_tie/VSS is not on a GROUND net

The grid's connection rules had been applied at the floorplan, before the spares existed, and a later stage of the
flow applied them again, so the routed base and sign-off's grid and LVS checks were not affected. ``flow/spares.tcl``
now applies the rules to the new cells at once. The base built again with that change (``make GRADE=1ghz
BUILD=build/rpq_1ghz_gc final``) gave a routed DEF identical byte for byte to the recorded one, and its placed layout
passed the stage checks in both modes.
