Metal-only revision
===================

``rpq_1ghz_m1`` adds the outstanding miss slots to STATUS bits 23:16 with spare cells of the grade's base (commit
46ce7ac), on M1 to M7 alone. ``make m1`` runs the netlist edit (``eco/m1.tcl``), the routing of the changed nets
with every other net held (``eco/m1_route.tcl``), the splice (``eco/m1_splice.py``) and the flow's report stage and
GDS, about 3 minutes in all. Each attempt below was judged by the route's violations, by sign-off's electrical and
slack checks on the result and by ``scripts/eco_paths.tcl`` with sign-off's extraction.

Attempts
--------

The first layouts put two slots in each of four gate sets in the two clusters nearest the read-data register, with
an AO22 for the fourth slot of each, and each gate cluster made its own read enable. On the first base this routed
clean, but on the base of commit 3c74933 the AO22's four pins beside the used XOR2 left the router no access
between the held wires::

    violation type: Lef58EolKeepOut
        srcs: net:m1_slot3 net:m1_status_read_n_30
        bbox = (159.7190, 14.1120) - (159.7270, 14.1120) on Layer M2
    detailed route call 4: 7 violations

The gates moved to three clusters, three slots in the first two and two in the third, without the AO22, and the
third drives its data pins through its buffers. Two further layouts failed the route on pin access within one
cluster, once where both inverters of cluster 7 were repeaters (a short on M2, M3 and V2 between the two nets of one
inverter) and once where the first inverter of cluster 31, beside its tie cell, was one. A cluster now gives
repeaters its buffers and its second inverter only, and every later layout routed in one call.

That layout passed sign-off's equivalence, frozen and slack checks, but the electrical check failed 33 pins at SS::

    FAIL  electrical   7 of 13 items passed, 530 s
            fail slew/func/SS: 33 pins over; worst spare_13_buf_0/A 0.1618 ns (at most 0.1), spare_35_nor2_0/B 0.161 ns

Three causes stood out in the report. The three gate clusters each loaded the core reset and the STATUS select with
their own NOR2, which took the core reset's net to 161 ps at the gates and existing pins over the limit with it.
The slot registers were tapped on their QN nets, and a tap 30 um away took ``outstanding_q[7]`` to 162 ps. An
inverter drove 60 um to the next repeater at 104 ps. The nearest gate cluster now makes the enable and its complement
once and drives them through its two buffers. Each slot is tapped on the output of the strongest buffer that its
register already drives, which carries the same value, so the QN nets are not touched.

The next sign-off run of the revision, stopped once its electrical check had failed, found one pin over, the
enable's core-reset input, at 123.9 ps::

    FAIL  electrical   9 of 13 items passed, 605 s
            fail slew/func/SS: 1 pins over; worst spare_30_nor2_0/B 0.1239 ns (at most 0.1)

The name of the net that the script had taken on the first base belonged to another tree on the base of commit
3c74933, and the core reset's own net next to the read-data register carried 91.6 ps already. The core reset is
now taken from the nearest net of its tree with at most 60 ps with the router's extraction, which lies 101 um away,
and brought to the enable through repeaters like a slot. The repeater chain became a search whose state holds the
kind of each driver and the polarity, so that a buffer drives at most 55 um and an inverter at most 35 um and each
chain ends with the polarity its gates want. A first try with the inverter's reach only preferred, not held, left
an inverter driving a long wire at 115.9 ps (``make m1-paths``).

Result
------

The revision uses 65 of the 600 spare cells, in 24 of the 40 clusters, and routes 107 nets: 65 new nets, the 8 old
read-data nets, the 8 tapped buffer outputs and the core reset's tapped net, the STATUS select and the tie nets of
the clusters used.

======================  =====  ==================================================================
cells                   count  use
======================  =====  ==================================================================
BUFx4                   40     9 taps, 27 repeaters, the two enable drivers, 2 data-pin drivers
INVx2                   11     8 repeaters where the polarity needs them, the enable's complement,
                               the old data of the two nand2 sets
NAND2x1, NOR2x1         4, 4   the enable, the xor2 and nand2 sets
AO21x1, XOR2x1          3, 3   the ao21 and xor2 sets
======================  =====  ==================================================================

``make m1-wires`` compares the revision's DEF with the base's::

    nets: 84524 in the base, 84589 in the revision, 107 changed (65 of them new), 84482 held
    held nets with the base's routing: 84482 of 84482
    specialnets: unchanged
    components: unchanged
    pins: unchanged

``make m1-paths`` times the new wires with the revision's hand-off SPEF, which is sign-off's extraction:

==============================================  ===============  ===============
figure                                          SS               FF
==============================================  ===============  ===============
worst setup through the new wires               +170.2 ps        +517.9 ps
worst setup from a slot register                +390.5 ps        +648.3 ps
worst hold through the new wires                +77.3 ps         +38.7 ps
worst hold from a slot register                 +269.6 ps        +143.6 ps
worst transition, new and tapped nets           79.8 ps          61.5 ps
==============================================  ===============  ===============

The worst setup paths through the new wires start at the core-reset synchronizer and end at
``u_axi.s_axi_rdata[23]``, in the third gate cluster, and the worst hold paths run from the stall counter through
the old read data into the same registers, which the new gates only lengthen. The worst transition is at
``spare_37_buf_0/A`` on the last repeater of slot 6. The tapped buffer outputs read 54.4 to 77.0 ps at SS, against
35.7 to 51.2 ps on the base, and the core reset's tapped net 51.2 ps.

Sign-off
--------

The revision's first whole run (``signoff run signoff/rpq_1ghz_m1.toml --record``, on the layout of commit 365f3a1)
passed 29 checks and wrote its rows of ``runs/signoff.csv``. Its only failure was the pending row that had stood for
the missing record, which sign-off asked to remove::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row rpq_1ghz_m1:record: remove the row

Its frozen check found no change to the base layers, the clock tree, the ports, the pins and their order, the
outline and the layers V7, M8, V8 and M9, with 0 cells added, removed, resized or moved and 107 nets rerouted. The
bench passed all twelve runs of the patched testbench, coverage reached 100% of lines and branches, and 29 of 30
mutants and 16 of 20 in control logic were caught. The survivors are 18, 102, 103 and 108 of the grade's runs and
109, the reset of ``fifo_wait`` in the arbiter stuck at 0, which the patched sources' draw adds.

Stopping rule
-------------

``make signoff`` runs a level with rows in ``signoff/pending`` without the release bars and requires SIGNOFF OPEN
(review finding RV-4). The path ran through ``make signoff-level LEVEL=rpq_1ghz_m1``, the same macro, with the row
``rpq_1ghz_m1:record`` pending and the revision's rows absent from ``runs/signoff.csv``::

    OPEN  record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for rpq_1ghz_m1: run once with --record, and commit it [open: ...]
    SIGNOFF OPEN rpq_1ghz_m1 (not signed off): 29 passed; open: record; not applicable: antenna, rebuilt, levels, faults
    make signoff-level passed

A first try of the same path ran beside the ``--record`` run, which wrote the revision's rows before the path's run
read them. That run then found nothing failing under the row and ended in SIGNOFF FAIL, which the path reported as a
level that did not end open, as it should. The pending row and the rows of the first try were restored afterwards.
