1.0 GHz grade
=============

The grade ``rpq_1ghz`` is a new layout of the frozen RTL at a 1.000 ns core clock, on A0's outline, with B0's hold
uncertainty (10 ps) and transition limit (100 ps) from the start. This record follows it from the timing of A0's
routed layout at the new period to the layout that closed.

A0 at 1.0 GHz
-------------

Before any layout of the grade, A0's routed layout of the release (commit 703d953, build/rpq/final.def) was timed
by sign-off with the grade's limits and constraints: a configuration in the build folder that was the grade's own
with A0's files, run as ``signoff run ... --only slack,electrical,clocks -j 4``. The failing setup paths at SS were
sorted into classes by ``scripts/path_classes.py`` from sign-off's timing table of the functional mode::

    fail setup/func/SS: -0.001898 ns (at least 0), u_arbiter.exe_replay[0]$_SDFF_PP0_/QN to
         u_arbiter.replay_count[31]$_SDFF_PP0_/D; 1 of 34666 endpoints miss, by 0.001898 ns in all
    fail slew/func/SS: 140 pins over; worst rebuffer2600/A 0.1447 ns (at most 0.1)

=============================================  =========  =======  =========  ==========
class                                          endpoints  failing  under 30   worst (ps)
=============================================  =========  =======  =========  ==========
replay and stall counters                      192        1        4          −1.9
starvation counter                             24         0        2          +18.9
queue head, tail and row state                 4,874      0        4          +9.9
arbiter inside (requeue bookkeeping)           3,852      0        2          +11.5
capture stages (from the output register)      3,577      0        5          +17.0
marker inside                                  2,269      0        0          +33.9
marker from ``ld_`` results                    39         0        0          +72.8
picker and queue to SRAM pins                  936        0        0          +94.2
scheduler ports                                331        0        0          +98.4
read buffer and output register to ``exe_``    396        0        0          +127.4
issue slots from ``iss_``                      364        0        0          +154.3
fill fan-out from ``fill_``                    4          0        0          +241.1
SRAM read to read buffer                       114        0        0          +492.2
AXI ports                                      80         0        0          +624.2
=============================================  =========  =======  =========  ==========

Endpoints are counted in the class of their worst path. The fill class holds the paths from the ``fill_`` pins to
the fill register. The fan-out from that register to every row's mask and the shadow masks is the worst path of 18
endpoints, at +398.6 ps or more (``u_marker.fill_slot_q[0]`` to ``u_marker.history_live_q[3][0]``), so it is far
from critical at 1.0 ns. Only the 32-bit replay counter misses, by 1.9 ps, which
A0's own +69.4 ps less the 71.3 ps that every ``clk`` path loses predicts. Every port class keeps over 70 ps, so the
specification's budgets need no skew at the port registers. The transition limit is the larger gap: 140 pins at SS
lie over 100 ps, the worst at 144.7 ps. Hold at FF reads +7.1 ps with 10 ps of uncertainty. The grade therefore
needs a layout that repairs transition against 100 ps from placement on, and little more for setup.

Where the repair buffers come from
----------------------------------

A0's routed layout has 13,462 setup and limit buffers (``rebuffer*``), 352 slew buffers (``load_slew*``) and 8,460
hold buffers. ``scripts/repair_sources.tcl`` counts them by name in the database of each stage, and on the layout
before timing-driven placement it runs the electrical repair alone to see which limits it meets there.

==================================  ============  ============  ==============  ==============
stage                               A0 repair     A0 hold       grade repair    grade hold
==================================  ============  ============  ==============  ==============
floorplan (setup repair)            75            24            96              19
timing-driven global placement      14,947        0             19,749          0
repair after placement              15,344        0             20,251          0
clock tree and its repair           13,804        6,934         19,964          5,906
global route and its repair         13,785        8,460         19,975          6,904
==================================  ============  ============  ==============  ==============

The repair column adds the ``rebuffer*`` and ``load_slew*`` cells. Timing-driven global placement puts in almost
all of them: it runs the electrical repair twice while cells still move and keeps what it added. On the placement
before it, the same repair meets these limits:

=====================================  ==============  ================  ================
limit met by the repair                A0, 150 ps      grade, 100 ps     grade, 100 ps,
                                                                         5% margin
=====================================  ==============  ================  ================
slew violations                        2,642           3,738             3,983
capacitance violations                 6               2                 2
fan-out violations                     0 (no limit)    0 (no limit)      0 (no limit)
buffers inserted                       7,144           10,875            10,585
=====================================  ==============  ================  ================

Neither Liberty nor the constraints limit fan-out, and capacitance binds on a handful of nets, so the electrical
repair is driven by slew. Setup repair after the tree removes more buffers than it adds in both layouts (A0: 3,038
removed, 1,363 added). The 5% slew margin costs no buffers at this stage, and it is kept because the B0 ECO showed
that routed wires add to what placement estimates.

The grade's first layout (commit 6885820) spent 1,604 um² at timing-driven placement, 18.3% of the movable area
against 12.0% in A0, and the floorplan check then failed on it::

    utilization 57.8%, keep-out 8.03% of the outline, 12 register files, 11164 scan flops
    FAIL: utilization 57.8%, expected 50% at the start and at most 6 points more once placed

Timing-driven placement now keeps none of its buffers (``GPL_KEEP_OVERFLOW = 0``) and still weights nets by slack.
The repair after placement meets the limits of the finished placement (5,254 slew and 180 capacitance violations
on the last layout), and setup repair after the tree buffers for timing from a placement WNS of −198 ps to +29 ps
with its margin. The buffers of the last layout by the repair that put them in:

=====================================  ============  ============
class                                  A0            grade
=====================================  ============  ============
slew (``load_slew*``)                  352           7,344
capacitance (``max_cap*``)             0             104
fan-out                                0 (no limit)  0 (no limit)
setup and placement (``rebuffer*``)    13,462        9,231
hold (``hold*``)                       8,460         7,767
port buffers                           907           1,231
=====================================  ============  ============

The hold target falls from 20 ps (15 ps of margin over 5 ps of uncertainty) in A0 to 15 ps (5 ps over 10 ps) in
the grade, and the hold buffers fall from 8,460 to 7,767, from 6.44% to 5.56% of the cell area. The first layout of
the grade needed 6,904 at the same margin. Why the last placement needs more was not examined further.

Layouts
-------

Each layout was built with ``make GRADE=1ghz THREADS=8 final`` from the commit named, and judged by sign-off's
``slack`` and ``electrical`` checks and by the project's floorplan check and boundary comparison.

==========================  ===============  ===============  ===============
figure                      first layout     placement keeps  A0's pins
                                             no buffers
==========================  ===============  ===============  ===============
commit                      6885820          1c1a5f0          08bc754
placed utilization          57.8% (fails)    54.8%            54.7%
setup WNS at SS, flow       +41.5 ps         +63.5 ps         +43.7 ps
hold WNS, flow              +2.7 ps          +5.3 ps          +4.5 ps
setup WNS at SS, sign-off   +49.5 ps         not run          +60.4 ps
hold WNS at FF, sign-off    +2.6 ps          not run          +4.6 ps
worst transition, sign-off  91.5 ps          not run          96.8 ps
repair buffers              19,975           17,697           16,679
hold buffers                6,904            6,436            7,767
pins against A0's           not compared     differ (fails)   the same
==========================  ===============  ===============  ===============

The second layout placed its own pins on A0's edges and spans, so the comparison with A0 failed on the pins of
every edge, for example::

    <   west   iss_valid            input  M4      6  36.780 to 37.836
    >   west   iss_valid            input  M4      6  86.604 to 87.276

The grade now places A0's pins, as A0's pin placement writes them, with its floorplan (``FOOTPRINT_TCL``), so the
flow places none of its own. Its sign-off run on the second layout was stopped when this was found. The same
commit built twice at 8 threads gave the same DEF byte for byte (the GDS differs only in its time stamp).

Whole run
---------

The whole sign-off run of the third layout, ``signoff run signoff/rpq_1ghz.toml --record -j 8`` on commit 08bc754,
took 34 minutes and wrote the grade's rows of ``runs/signoff.csv``::

    PASS  slack        42 of 42 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS rpq_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ===================  ===================
figure                             A0 at 1.0 GHz        grade
=================================  ===================  ===================
setup WNS at SS                    −1.9 ps              +60.4 ps
hold WNS at FF, 10 ps              +7.1 ps              +4.6 ps
worst transition at SS             144.7 ps             96.8 ps
pins over 100 ps at SS             140                  0
static drop, VDD and VSS           not run              1.08% and 1.42%
power at the workload              not run              102.8 mW (A0 96.5 mW)
=================================  ===================  ===================

The worst setup path of every class keeps more than 60 ps (``scripts/path_classes.py`` on the run's timing table):
the arbiter's hold bookkeeping +60.4 ps, the queue pointers +61.7 ps, the starvation counter +61.6 ps, the replay
counter +93.2 ps, the picker to the SRAM address +135.4 ps, the ``exe_`` ports +207.7 ps and the AXI ports +655.3 ps.
The static drop rose from A0's 1.02% and 1.34% with the 6.5% of power, as planned.

Each class of *A0 at 1.0 GHz* was met in layout, without an RTL change and without skew at the port registers. The
replay counter, the only path that missed, and the transition misses were both taken by the fresh layout's sizing
and threshold choice against the grade's own period and limit: SLVT rose from 2.08% of the cells in A0 to 9.21%,
and the counter's worst path from −1.9 ps to +93.2 ps. Every port class already kept over 70 ps at 1.0 ns, so the
port registers are clocked with the tree as built (port skew 13.6 ps at SS against a bar of 50 ps).

Own checks
----------

On the same layout, with ``make GRADE=1ghz``::

    PASS: 16 chains, 11164 scan flops
    SCAN PASS: 16 chains shifted at 10 ns
    SLVT share (%)               9.21      <= 35
    hold area share (%)          5.56        < 8
    clock pin transition worst 64.9 ps at clkbuf_4_11__f_clk/A (limit 90 ps), 12666 pins
    utilization 54.7%, keep-out 8.03% of the outline, 12 register files, 11164 scan flops
    bump sites in signoff/rpq_common.toml match build/rpq_1ghz/final.def
    1ghz outline, keep-out, pins and straps are the same as a0's
    PASS: setup WNS at SS +60.39 ps from rpq_1ghz_ss.spef, sign-off +60.39 ps, 0.00 ps apart (at most 0.5)

The boundary comparison leaves out only the signal wires over and beside the keep-out on M5 to M7, which a fresh
route places anew. The DEF of this layout was built a second time at 8 threads from the same commit into another
folder, and came out identical byte for byte.

Cells by class, from ``scripts/cell_breakdown.py`` on the routed layouts (shares of the cell area):

=====================  ==========  ==========  ==========  ==========
class                  A0 cells    A0 um2      grade       grade um2
=====================  ==========  ==========  ==========  ==========
logic                  40,940      4,444.8     41,656      4,523.2
flops                  11,168      4,078.6     11,168      4,096.8
clock tree and gates   718         128.6       737         133.7
hold buffers           8,460       686.2       7,767       619.2
repair buffers         13,814      1,199.2     16,679      1,577.4
port buffers           907         77.7        1,231       143.1
tie cells              800         35.0        801         35.0
cells                  76,807      10,650.0    80,039      11,128.4
=====================  ==========  ==========  ==========  ==========

The grade spends 478 um² more than A0, 4.5%, most of it in repair buffers for the 100 ps transition limit and in
larger and faster cells: SLVT cells are 9.21% of the grade against 2.08% of A0.

Not run
-------

A netlist synthesized for 1.0 ns was not tried, since A0's netlist closed. The grade's Liberty views are timed with
the router's extraction, as A0's and B0's are, and were not compared with timing on the hand-off SPEF.
