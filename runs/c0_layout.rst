C0 layout
=========

C0 was laid out with ``make GRADE=c0 THREADS=8 final`` (about 7 minutes from the synthesis netlist) and judged on
the final report of the flow, on ``scripts/repair_sources.tcl`` and ``scripts/cell_breakdown.py``, and on sign-off's
``slack``, ``electrical``, ``power`` and ``goals`` checks. The settings that differ from the grade's were tried in
build folders of their own with a copy of ``flow/config_c0.mk`` that changed one thing, which the table names. The
layout figures below are the flow's final report at SS with the router's parasitics, unless sign-off is named.

Register-file clocks
--------------------

The first layout (commit a1ddcef's hooks with one BUFx16f for each gate) reached GDS. Its register-file pins landed
at 225.2 to 257.1 ps, but sign-off failed the transition limit on all 24 pins and the four drivers::

    FAIL  electrical   7 of 13 items passed, 552 s
            fail slew/func/SS: 28 pins over; worst u_queue.u_sram_even_0.u_macro/rclk 0.1558 ns (at most 0.1),
            even_write_clock_driver/Y 0.1545 ns (at most 0.1)

A gate's six pins take 150 fF. BUFx16f has a transition of 161 ps at 184 fF in the SS Liberty table, and BUFx24,
the strongest buffer of the kit, 129 ps, so no single driver can meet the limit (review finding PC-6). Each gate now
drives two BUFx16f, one for each three register files. The next layout read 143 ps at the drivers' inputs, the wire
of about 40 um between them driven by the wrapper's ICGx1 (136 ps at 11.5 fF in its table), so the gate is sized up
to ICGx4 in layout (39 ps at 11.5 fF).

The hook first chose the tree net that landed the pins within A0's 235 to 261 ps on the placement estimate. With the
two drivers no net did: the root net landed the odd read gate's pins at 222.6 to 233.7 ps and the next at 253.1 to
264.1 ps, because the tree's levels are 30 to 100 ps apart near the root. A BUFx2 in front of the gate adds about
25 ps, so each net is now tried with the count of delay buffers that centres its pins, and with one more and one
fewer, since a chain is faster than its count times one buffer.

=====================================  ==============  ==============  ==============
figure                                 one BUFx16f     two BUFx16f,    two BUFx16f,
                                                       ICGx1           ICGx4, delays
=====================================  ==============  ==============  ==============
register-file pins, SS                 225.2-257.1 ps  241.4-254.4 ps  243.6-251.6 ps
worst clock transition, flow           156.4 ps        143.2 ps        81.6 ps
sign-off transition                    155.8 ps        not run         see below
=====================================  ==============  ==============  ==============

Scan order and hold buffers
---------------------------

``flow/scan_order.tcl`` found 3,621 of the 11,190 scan links between two flops on one clock net and left 10,216,
and removed 22 buffers that the old scan paths no longer needed. On the first layout with two drivers hold repair
inserted 3,677 buffers, against 9,640 in the grade's base. ``make hold-endpoints`` traces them to the pins they
protect::

    build/rpq_1ghz:                                  build/rpq_c0:
    class                chains  buffers             class                chains  buffers
    logic input             562      988             logic input             175      332
    register data (D)       679      807             register data (D)      1262     1695
    register file input     374      995             register file input     316      746
    scan input (SI)        5247     6650             scan input (SI)         675      874
    all chains                      9440             all chains                      3647

The scan inputs take 87% fewer hold buffers. On the final layout, traced in the release run, they take 1,046 of
3,185 hold buffers, 84% fewer than the grade's base, and the register-file inputs 179 against 995. The data inputs take more than in the grade, whose tree is a different
one at another period, and they are now the largest class.

Area
----

The first layouts with two drivers held 10,862 to 10,879 um² of cells, about 220 um² over A0's 10,650 um². Against
A0, by ``scripts/cell_breakdown.py``, the spares add 70.6 um², the port buffers 33 um² and the repair buffers
325 to 367 um², while the hold buffers take 385 um² less. ``scripts/repair_sources.tcl`` reads the repair buffers by
stage::

    stage 3_3_place_gp:      hold 0    port 1273 slew 0    capacitance 0   rebuffer 38
    stage 3_4_place_resized: hold 0    port 1273 slew 8498 capacitance 512 rebuffer 38
    stage 4_1_cts:           hold 3236 port 1273 slew 6662 capacitance 206 rebuffer 9761
    stage 5_1_grt:           hold 4468 port 1273 slew 6638 capacitance 206 rebuffer 9829

Global placement keeps none of its own buffers on the grade's settings, so the repair of the placement buffers the
nets of wide fan-out (4,875 nets over 100 ps, many of them at several hundred ps), and the setup repair after the
tree buffers for timing from a worst slack of -189 ps. A0 buffered the same nets in timing-driven placement. The
routed layouts kept 40 to 50 ps of setup slack at SS, where the repairs aimed at 10 ps over the placement's estimate.
The settings below were tried one at a time on that layout, each for a cause read from these reports.

=======================================================  =============  ==========================================
change                                                   cells (um²)    reading
=======================================================  =============  ==========================================
none (two drivers, ICGx4)                                10,862         the base of the table
power recovery before the global route, on the           10,670         5,790 cells sized down, slack 41 to 25 ps
placement estimate                                                      on the estimate
the flow's power recovery after the route's repair       10,858         4 um² gained, slack 50 to 35 ps
global placement keeps its buffers (A0's placement)      10,918 (GRT)   as many buffers, placed earlier
placement repair at A0's 150 ps, 100 ps after the tree   10,900 (GRT)   4,925 slew buffers, then more for timing
setup margin 0 ps, no recovery                           10,924 (GRT)   no fewer buffers
recovery and setup margin -10 ps                         10,804         fewer rebuffers, more sizing
recovery and skew bounded to 10 ps in the tree           10,738         hold buffers unchanged, tree 32 ps later
recovery and threshold swaps before the setup repair     10,791         more SLVT, no fewer buffers
recovery and planned buffering of the placement          10,743         as many slew buffers
recovery and scan flops sized by repair                  10,673         hold buffers up to 4,335
recovery, scan flops sized and hold margin 10 ps         10,649         within the bound by 0.9 um²
recovery, hold margin 10 ps                              10,753
recovery with the hold buffers (HB*xp67) in all repairs  10,442         hold buffers 188 um², but HB cells also
                                                                        in the axi_clk tree and port buffers
=======================================================  =============  ==========================================

Rows marked (GRT) were stopped at the global route, where the three settings already held more cells than the
base. Small changes of a setting moved the area by up to 80 um² either way, so none of the settings that gained
less than that was kept on its own. Two causes stood out. The recovery before the route gave up slack that the
routed layouts kept, and the hold repair used BUFx2 where the kit has HB1xp67, a hold buffer of 0.058 um² with more
delay. In the last row the tree builder had taken HB cells as well, so the tree is now held to the LVT BUF cells
(``CTS_BUF_LIST``), while every repair may take the HB cells. The recovery may take every size of the kit but the
clock gates and latches (``flow/c0_global_route.tcl``). The port buffers, which the placement repair sizes, are
HB1xp67 at 454 ports, and the port budgets are judged by sign-off's ``slack`` check below.

Transition on the routed wires
------------------------------

The layout above passed sign-off's ``slack``, ``electrical`` and ``power`` checks (``signoff run
signoff/rpq_c0.toml --only slack,electrical,power,goals``), but its worst transition stood over the reserve of 95 ps
that a production base keeps for metal-only fixes::

    PASS  electrical   13 of 13 items passed, 777 s
    slew/func/SS: 0 pins over; worst hold107031/A 0.09986 ns (at most 0.1)

The same extraction with a 95 ps limit found two nets over it: a BUFx2 repair buffer (``load_slew84654``) driving
55 um of M7 down to a hold buffer at the far end (99.86 ps), and a logic output (``_060010_/Y``, 97.05 ps). The
repairs had judged them on the global route's estimate, 10% inside the limit, and the extraction of the routed wires
read them about 11% higher. ``flow/c0_route_repair.tcl`` now runs after detailed routing: it extracts the routed
wires, repairs transition 7% inside the limit with the clock nets and register files held, legalizes the new and
resized cells around the others and routes again only the nets whose pins changed::

    [INFO RSZ-0034] Found 7 slew violations.
    [INFO RSZ-0039] Resized 5 instances.
    [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
    route repair: 15 nets to route again
    [INFO DRT-0199]   Number of violations = 0.

The cell area rose by 0.2 um².

Power by group
--------------

Sign-off's power check gave 38.17 mW at the workload, against 38.2 mW expected from the gate duty (run record *C0
register-file gate duty*).

==================================  ==========  ==========
group                               B0          C0
==================================  ==========  ==========
register files, 12 (estimate)       76.25 mW    17.93 mW
combinational cells                 10.04 mW    10.21 mW
sequential cells                    6.82 mW     6.94 mW
clock network                       3.42 mW     3.09 mW
total (estimate)                    96.53 mW    38.17 mW
==================================  ==========  ==========

The register files keep 14.4 mW of the limits and 1.55 mW of Liberty leakage, so their gated clock pins draw about
2 mW. The standard cells leak 0.21 mW, 0.13 mW of it in the SLVT cells. The registers were then read against the
workload's activity, which sign-off writes for its power run: for each register group the toggle rate of its outputs
and the share of cycles in which its clock pins see an edge. The registers behind the RTL's own gates (the queue
rows, the arbiter's FIFO entries, the capture stages) see an edge in 1% to 76% of cycles. 1,700 registers see one in
every cycle while their outputs change in fewer than 2% of cycles, and draw 2.04 mW, 5.3% of the total:

=============================  =====  ===============  ========
register group                 flops  output toggles   power
                                      a cycle
=============================  =====  ===============  ========
``u_marker.mask_q``              432  0.0042           0.519 mW
``u_marker.lane_tag_q``          270  0.0049           0.325 mW
``u_marker.ancestor_q``          216  0.0119           0.264 mW
``u_marker.history_tag_q``       108  0.0158           0.133 mW
``u_queue.eligible``              96  0.0013           0.115 mW
``u_arbiter.recent_row``          98  0.0169           0.112 mW
``u_queue.after_head``            96  0.0014           0.108 mW
``u_arbiter.flight_info``         54  0.0156           0.068 mW
18 smaller groups                330  under 0.02       0.392 mW
total                          1,700                   2.037 mW
=============================  =====  ===============  ========

The figures come from a short Python reading of sign-off's activity file and its power by instance, run once on
this layout and not kept as a make target. The largest groups are the shadow marker's per-stage registers
(``mask_q``, ``lane_tag_q``, ``ancestor_q`` and ``history_tag_q``, 1.24 mW). They shift with the shadow in every
cycle and hold zeros while no missed load is in it, so a gate would open on a term that the marker computes in the
same cycle, an OR over the previous stage's masks and the new misses, and sit on its one-cycle mark chain. That is
a change of the marker, outside the patch of ``rpq_sram`` and ``rpq_queue``, for at most 2 mW where the goal is met
by 26 mW, and it was first left out. It was made after release 1.3's run (section Marker gates).

Layout of release 1.3's run
---------------------------

The layout of commit 85762c8, built with ``make GRADE=c0 THREADS=4 final`` in the working build folder:

=========================================  ==============  ==============
figure                                     first layout    final layout
=========================================  ==============  ==============
cell area                                  10,862 um²      10,405.3 um²
hold buffers (share of cell area)          3,677 (2.76%)   3,185 (1.95%)
SLVT cells                                 not counted     13.86%
register-file pins, SS                     244.6-251.8 ps  241.1-254.0 ps
worst setup slack, flow, SS                not recorded    +41.99 ps
=========================================  ==============  ==============

The figures come from ``make GRADE=c0 check-cells`` and the flow's final report. The whole sign-off run on this
layout, ``signoff run signoff/rpq_c0.toml --record`` (commit 42952cb records its figures), ended::

    figures: ... cell_area_um2=10406 ... power_mw=38.175 period_ns=1.0713 setup_slack_ns=0.057006 hold_slack_ns=0.005302
    SIGNOFF PASS rpq_c0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its worst transition was 91.94 ps at SS (``load_slew84600/A``), within the reserve's 95 ps, and its hold at FF
5.30 ps over the 10 ps uncertainty, within the reserve's 5 ps by 0.30 ps. The release run rebuilt the layout at 8
threads (run record *Release 1.3*).

Marker gates
------------

The enables of the marker's eight gates start at the marker's own registers (*Replay queue plan*, section Gated
marker registers), and their duty was measured before the layout (run record *C0 register-file gate duty*, section
Marker gates), from which C0 was expected at about 37.2 mW. The layout of commit 8ed8fcd was built with ``make
GRADE=c0 THREADS=8 final`` (about 10 minutes from synthesis) and run through sign-off's ``slack``, ``electrical``,
``power`` and ``goals`` checks, and then through a whole ``signoff run signoff/rpq_c0.toml --record``, whose
figures are in ``runs/signoff.csv``. No setting changed.

==================================  ==================  ==================
figure                              commit 85762c8      commit 8ed8fcd
==================================  ==================  ==================
power at the workload (estimate)    38.17 mW            36.81 mW
register files                      17.93 mW            17.93 mW
combinational cells                 10.21 mW            10.28 mW
sequential cells                    6.94 mW             5.86 mW
clock network                       3.09 mW             2.74 mW
setup slack, func, SS               +57.0 ps            +50.0 ps
hold slack, func, FF                +5.30 ps            +8.66 ps
worst transition, SS                91.9 ps             88.8 ps
cell area                           10,405.5 um²        10,603.6 um²
repair buffers (area)               13,743 (1,337 um²)  16,747 (1,528 um²)
hold buffers (share of cell area)   3,185 (1.95%)       3,083 (1.83%)
SLVT cells                          13.86%              10.94%
static drop, VDD and VSS            0.52%, 0.56%        0.48%, 0.52%
synthesized cells                   53,407              53,096
==================================  ==================  ==================

The registers and the clock network draw 1.43 mW less, against 1.01 mW expected from the duty. The leaf buffers
behind the gates switch with their gates, which the estimate did not credit. The cell area rose by 198 um² and ends
46 um² under A0's 10,650 um². By ``scripts/repair_sources.tcl`` the setup repair after the tree inserted 10,690
buffers against 7,043 on commit 85762c8 (9,533 rebuffers left at the tree against 6,426), while the placement's
repair and the hold repair were about as before::

    stage 3_4_place_resized: hold 0    port 1273 slew 8953 capacitance 498 rebuffer 32
    stage 4_1_cts:           hold 1474 port 1651 slew 7078 capacitance 177 rebuffer 9533
    stage 5_1_grt:           hold 3083 port 1642 slew 7100 capacitance 177 rebuffer 9467

The setup repair after the tree started from a worst slack of -296.6 ps and a total of -106.7 ns on 2,521 endpoints,
against -201.3 ps and -60.5 ns on 1,030 before, both worst at the enable of a queue row group's clock gate
(``u_queue.g_bank[0].g_group[3].u_gate.u_icg`` and ``g_group[0]``). After its sizing pass it stood at -81.5 ps,
where the earlier layout was already at +36.2 ps, and the buffering passes then took the extra buffers. The tree
landed the ``clk`` registers at 252.0 ps on average against 243.2 ps, and ``axi_clk``'s 73 at 266.9 ps against 239.5
ps for 72, one spare flop in the AXI region of this placement included. The repair's worst endpoint at the end moved
from the marker's masks to ``u_arbiter.flight_requeue``, and its final slack from +53.9 to +35.7 ps on the
placement's estimate. The gates add about 2 um² of their own. Counted by place on the routed DEFs, in bins of 40 x
44 um, the rebuffers rose by 12% to 207% in 14 of the 15 bins, not in the marker's west quarter alone, so the gates
do not crowd one region. Which of those paths took the extra buffers was not traced further, and the area was not
recovered, since it meets the bound. The hold at FF now keeps 3.66 ps over the reserve's 5 ps, where the earlier
layout kept 0.30 ps.

The whole run ended::

    FAIL  mutants      1 of 2 items passed, 2358 s
            fail control: 65 % (at least 70), 13 of 20 caught (4 others proved equivalent)
    figures: ... cell_area_um2=10604 ... power_mw=36.811 period_ns=1.0713 setup_slack_ns=0.05002 hold_slack_ns=0.008662
    SIGNOFF FAIL rpq_c0 (not signed off): 27 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed. Two of the new survivors hold the marker's left-row gate open, which changes no register,
and sign-off's proof does not replace them (run record *Mutants*, section C0's patched RTL). The item stands in
``signoff/pending`` as a fault of the command, and C0 is not signed off while it stands.

Own checks on this layout: scan shift through 16 chains of 11,206 scan flops, the four-state reset simulation, the
SLVT and hold-buffer shares (10.94% and 1.83%), the clock check (port registers within 8.0 ps of the mean, clock-pin
transition 81.5 ps at ``even_read_clock_driver_0/Y``), the bump sites, the floorplan check on the placed and routed
layout with its failing twins, spare reach (24.95 um placed, 24.92 um routed) and its twin, the locked testbench's
failure on the read-gate twin, the gate duty and the marker gates' proof with their twins, and the reserve from
the whole run's report by ``scripts/reserve.py`` (hold 8.66 ps at FF, worst transition 88.8 ps at SS). The
register-file pins land at 249.0 to 256.2 ps at SS in the flow's final report. All passed. The hold buffers by the
pin they protect (``scripts/hold_endpoints.tcl`` on this layout alone) are 446 on logic inputs, 1,421 on register
data inputs, 82 on register-file inputs, 1 on a scan enable and 1,091 on scan inputs, 3,083 in all, against 1,046
scan-input buffers of 3,185 before. The views were written and read back (``make GRADE=c0 views``, setup at SS
+50.02 ps through the SS SPEF, 0.00 ps from sign-off's), and their failing twin failed; each Liberty view against
the netlist, port by port, came within -4.43 ps at ss, -2.90 ps at tt and -2.14 ps at ff, the view the more
pessimistic (``make view-arcs``'s rule for C0 alone).


Rebuild from a fresh checkout
-----------------------------

C0 alone was then rebuilt in a fresh checkout of commit 8c39911, outside the project's folder, with an empty build
folder: ``make GRADE=c0 THREADS=8 place final views views-check-bad`` (22 minutes), ``make signoff-whole-c0
SIGNOFF_JOBS=8`` (37 minutes), which runs C0's whole sign-off by the rule of ``make signoff``, and C0's own checks
as ``make signoff`` lists them (3 minutes). The routed DEF is identical byte for byte to that of the working build
above. The GDS differs in its header's date. The run ended::

    OPEN  mutants      1 of 2 items passed, 1994 s
            fail control: 65 % (at least 70), 13 of 20 caught (4 others proved equivalent); ... [open: tool: ...]
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF OPEN rpq_c0 (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults

With the pending row, the run went without the release bars and ended open, as the rule of ``make signoff`` asks of
a level with pending rows, and the record check held every figure of the ``--record`` run. The same survivors were
drawn. Every own check passed, and every failing twin failed, the reserve's among them on the run's own report.
The lock check read not applicable, since no locked copy stands beside that checkout.
