Replay queue integration
========================

The replay queue (``rpq``) is delivered as one flat ASAP7 block of 195.858 x 130.680 um, with twelve register-file
macros inside. It has two clocks (``clk`` at 933.4 MHz and ``axi_clk`` at half that rate, divided outside), two
asynchronous resets and 1,312 signal pins on M4 and M5. It has no supply pins on its edges and is fed on the M9
straps of its own grid. A keep-out in the north-east corner is left for the core's thermal and droop sensor.
Revisions A0 and B0 share the outline, pins, clock tree and grid, and differ in their hold and transition repair.
The 1.0 GHz grade (``rpq_1ghz``) is a layout of its own for cores at 1.0 GHz, with the same outline, pins, keep-out,
grid and bump sites, so that either grade fits the same place in the core. Section 1.0 GHz grade gives what differs.
Stepping C0 (``rpq_c0``) is a new layout of the 933 MHz part with gated register-file clocks, a drop-in for A0 at
its pins. Section Stepping C0 gives what differs.

The behaviour of the ports is given in *Replay queue interface*, and the construction in *Replay queue plan*. The
figures below come from the layouts of commit 294480e, built from an empty build folder, unless stated otherwise. A0
and the grade were laid out again from the repaired RTL, B0 is the ECO on the new A0, the revision the metal-only ECO
on the new grade, and C0 a new layout of its patched RTL. The grade's figures are those of its base with spare
cells. Section Sources of the figures names the command behind each of them.

Outline and pins
----------------

======================  ================================================================================
item                    value
======================  ================================================================================
outline                 195.858 x 130.680 um (25,594.7 um²), origin at the south-west corner
core                    1.08 um inside the die on each side
signal layers           M2 to M7, nothing above M7
pin layers              M4 on the west and east edges, M5 on the north and south edges
supply layers           M8 and M9 carry VDD and VSS only
======================  ================================================================================

The pins sit on the die edge. Their spans are given along the edge, x on the north and south edges and y on the
west and east edges.

======  =====  =====  ==================  ===========================================================================
edge    layer  pins   span (um)           ports
======  =====  =====  ==================  ===========================================================================
west    M4     721    0.780 to 129.900    ``iss_*`` (390 in), ``sched_*`` (331 out)
east    M4     396    0.780 to 52.044     ``exe_*`` (396 out), all below the keep-out
north   M5     48     1.068 to 95.868     ``fill_*`` (4) at x 1.068 to 14.988, ``ld_*`` (42) at x 50.796 to
                                          54.732, ``clk`` and ``rst_n``
south   M5     147    5.484 to 194.988    ``scan_*`` (33) at x 5.484 to 54.732, ``axi_clk``, ``axi_rst_n`` and
                                          ``s_axi_*`` (112) at x 134.988 to 194.988
======  =====  =====  ==================  ===========================================================================

The bits of a bus are interleaved with other buses on the west, east and south edges. The clock, reset and scan
enable pins stand alone.

===============  =====  =====  ============
pin              edge   layer  x (um)
===============  =====  =====  ============
``clk``          north  M5     94.908
``rst_n``        north  M5     95.868
``axi_clk``      south  M5     134.988
``axi_rst_n``    south  M5     135.084
``scan_en``      south  M5     26.796
===============  =====  =====  ============

Keep-out
--------

The keep-out is the box from (149.742, 77.760) to (191.808, 126.630) um, 42.066 x 48.870 um or 2,055.8 um² (8.03%
of the outline). It lies 4.050 um from the north edge and 4.050 um from the east edge. It is a hard placement
blockage with routing blockages on M1 to M4. The block places no cell in it and draws no wire over it on M1 to M4.
The rows stop 0.81 um short of it above, 0.54 um below and 0.216 um at its sides. The routed DEF keeps only the
placement blockage, and ``make check-floorplan-routed`` shows that no wire of the block crosses the box on M1 to M4.

M5 to M9 over the keep-out belong to the block. The sensor must therefore fit within M1 to M4 and tolerate the
wires above it.

=====  =========================================  ==============================================
layer  signal wires over the keep-out             supply straps over the keep-out (VDD and VSS)
=====  =========================================  ==============================================
M5     2,510.0 um, 123 nets                       781.9 um
M6     950.2 um, 136 nets                         734.3 um
M7     749.1 um, 51 nets                          194.9 um
M8     none                                       742.5 um
M9     none                                       723.0 um
=====  =========================================  ==============================================

The strip of 4.050 um between the keep-out and the east edge holds no rows and no wire on M1 to M4. The strip to
the north edge holds eight rows of cells and 465.1 um of wire on M2 to M4. A connection to the sensor from outside
the block must cross one of these strips.

The abstract view (``rpq_a0.lef``, ``rpq_b0.lef``) obstructs the whole outline on M5 to M9. On M1 to M4 and the
threshold-implant layers it obstructs the outline less the keep-out, so that a parent's sensor can be placed and
wired there.

Supply
------

The block has no supply pins on its edges. VDD and VSS reach it through its own straps on M8 and M9, on which the
parent lands its feed. Both layers carry straps of 1.6 um every 5.4 um for each rail, VDD and VSS alternating every
2.7 um.

=====  ============  ======  ===============================================  ======
layer  direction     rail    strap centres (um)                               straps
=====  ============  ======  ===============================================  ======
M9     vertical      VSS     x = 3.080 + 5.4 k, to 192.080                    36
M9     vertical      VDD     x = 5.780 + 5.4 k, to 189.380                    35
M8     horizontal    VSS     y = 3.080 + 5.4 k, to 127.280                    24
M8     horizontal    VDD     y = 5.780 + 5.4 k, to 124.580                    23
=====  ============  ======  ===============================================  ======

Sign-off feeds each rail at bump sites on M9 and judges the static drop from there. ``scripts/bumps.py`` derives the
sites from the routed straps and writes them into ``signoff/rpq_common.toml``. The parent must hold each rail at
these sites, with a bump or with a grid of its own, and count the drop up to them in its own budget.

- The sites form a checkerboard of 21.6 um, six rows at y = 11.34 + 21.6 j (j = 0 to 5) and nine columns at
  x = 11.53 + 21.6 i (i = 0 to 8).
- A site is VDD where i + j is even and VSS where it is odd. Both rails appear in each row, with 27 sites each.
- Each site feeds the nearest M9 strap of its rail at three points, at the site's y and 6 um above and below it,
  under a pad of 16 um. The package must confirm the pitch of 21.6 um.

The block is flat, so the whole limit of 2% of each rail (14 mV at 0.7 V) is its own. The drops below are estimates,
because sign-off counts each register file at 6.4 mW, its Liberty clock power and the 1.2 mW of the limits together.

========  ===========================  ===========================  ==========================================================
rail      A0                           B0                           worst point in A0
========  ===========================  ===========================  ==========================================================
VDD       1.04% (7.25 mV)              1.04%                        clock buffer of register file ``u_sram_odd_5``, south row
VSS       1.34% (9.39 mV)              1.34%                        register file ``u_sram_odd_3``, south row
========  ===========================  ===========================  ==========================================================

Clocks
------

=============  ======================  =========  ==========================================================
clock          period                  duty       at the boundary
=============  ======================  =========  ==========================================================
``clk``        1.0713 ns (933.4 MHz)   50%        north pin, M5
``axi_clk``    2.1426 ns (466.7 MHz)   50%        south pin, M5, ``clk`` divided by two outside the block
=============  ======================  =========  ==========================================================

The constraints declare ``axi_clk`` as generated from the ``clk`` pin by two, with no latency between the pins. Each
rising edge of ``axi_clk`` at its pin must therefore coincide with a rising edge of ``clk`` at its pin, and each
falling edge with the rising ``clk`` edge between. Either of the two ``clk`` edges may be the one that ``axi_clk``
rises with. Paths between the domains are timed as synchronous, and an offset between the pins enters them directly.
A lag of ``axi_clk`` shortens the hold of paths from ``clk`` to ``axi_clk`` and the setup of paths back, and a lead
the other two. The offsets below are what the layout allows on top of the 32 ps of setup and the 5 ps (A0) or 10 ps
(B0 and the grade) of hold uncertainty, timed with the hand-off SPEF.

======  ==========  ==========  ==========  ==========  ============  ============
corner  A0 lag      A0 lead     B0 lag      B0 lead     grade lag     grade lead
======  ==========  ==========  ==========  ==========  ============  ============
ss      47.6 ps     132.6 ps    42.6 ps     127.5 ps    35.2 ps       129.7 ps
tt      32.3 ps     94.5 ps     27.3 ps     89.5 ps     19.9 ps       86.6 ps
ff      20.9 ps     69.0 ps     15.9 ps     64.0 ps     13.3 ps       59.5 ps
======  ==========  ==========  ==========  ==========  ============  ============

At every corner the lag is bound by the hold of paths from ``clk`` registers into the AXI registers, and the lead
by the hold of paths from ``axi_clk`` registers into the core. At ff these are the counter read-out from
``u_arbiter.stall_count[1]`` into ``u_axi.s_axi_rdata[1]`` and the ``LIMIT`` bit ``u_axi.limit_register[7]`` into
``u_arbiter.consecutive[0]``. Sign-off times the first of them at 20.9 ps in its shift-mode hold timing for A0 at
ff, where the clocks relate at that edge as they do here, which the hand-off SPEF gives exactly. The fast corner
sets the requirement. For B0 the ``axi_clk`` edge must reach its pin between 64.0 ps before and 15.9 ps after the
``clk`` edge at its pin, and for A0 between 69.0 ps before and 20.9 ps after. In the grade the lag is bound by the
read-out path from ``u_arbiter.stall_count[2]`` and the lead by the ``LIMIT`` path, at every corner. Its
``axi_clk`` edge must reach its pin between 59.5 ps before and 13.3 ps after the ``clk`` edge. The revision's
offsets lie within 1.0 ps of the grade's (``make clock-insertion``).

The insertion delay counts from the clock edge at the pin to the register clock pins, each taken midway between its
early and late arrival. The pins are driven by ``BUFx4_ASAP7_75t_L``, the driving cell of the sign-off constraints,
and its delay into the pin's net is part of the figure. A0 and B0 share the tree and give the same figures to 0.1 ps.

===========  ====================================  =================================  ==================================
corner       ``clk``, 11,355 registers             ``clk``, 24 register-file pins     ``axi_clk``, 72 registers
             min / mean / max                      min / mean / max (estimate)        min / mean / max
===========  ====================================  =================================  ==================================
ss           204.9 / 221.0 / 230.9 ps              211.0 / 223.0 / 230.4 ps           222.3 / 223.5 / 224.6 ps
tt           149.7 / 161.9 / 171.2 ps              155.5 / 167.2 / 174.4 ps           163.1 / 163.9 / 165.0 ps
ff           118.5 / 128.8 / 138.5 ps              124.5 / 136.0 / 143.3 ps           127.9 / 128.6 / 129.7 ps
grade, ss    210.2 / 226.4 / 240.3 ps              219.6 / 226.7 / 232.8 ps           220.5 / 225.9 / 231.1 ps
grade, tt    154.9 / 166.3 / 179.2 ps              162.8 / 168.9 / 173.5 ps           161.3 / 165.7 / 169.7 ps
grade, ff    123.4 / 132.4 / 145.9 ps              131.1 / 136.6 / 140.3 ps           126.2 / 130.0 / 133.6 ps
C0, ss       220.0 / 237.4 / 254.0 ps              229.7 / 237.7 / 245.8 ps           243.1 / 247.3 / 250.9 ps
C0, tt       161.0 / 174.0 / 189.1 ps              166.3 / 172.3 / 178.6 ps           178.7 / 181.8 / 184.5 ps
C0, ff       127.7 / 138.7 / 153.6 ps              131.6 / 135.6 / 140.3 ps           140.3 / 143.0 / 145.4 ps
===========  ====================================  =================================  ==================================

The register-file clock pins take their capacitance from the typical-only Liberty view at all three corners, and
their figures are therefore estimates. The first three rows are A0's. The
``axi_clk`` tree has six ``BUFx4`` delay buffers at its root, which bring its mean within 10 ps of the core tree's.
The mean of ``axi_clk`` lies 2.4 ps after that of ``clk`` at ss, 1.9 ps after it at tt and 0.2 ps before it at ff
in A0, and 0.5, 0.6 and 2.4 ps before it in the grade. The grade's ``clk`` rows count 11,395 registers, its 40 spare
flops included. C0's register-file rows count the pins behind the four gates, its ``clk`` rows 11,397 registers,
its 40 spare flops and the two gate-enable flops included, and its ``axi_clk`` rows 72. C0's ``axi_clk`` mean lies
10.0 ps after that of ``clk`` at ss, 7.8 ps at tt and 4.3 ps at ff, and at ff C0 allows ``axi_clk`` to lag ``clk``
at the ports by 14.6 ps and to lead it by 82.8 ps. The worst transition on a clock pin at ss is 68.6 ps in A0 and
66.2 ps in the grade, at inputs of clock-tree buffers, and 81.5 ps in C0, at a register-file driver. All rows come
from the layouts of commit 294480e.

Port budgets
------------

Each budget counts from the mean clock arrival at the registers of its clock. The constraints take it from
sign-off's ``at_mean_arrival``, which names as reference the register whose arrival lies nearest that mean at every
corner. The reference therefore follows the tree. In A0 and B0 the mean lies 221.0 ps (ss), 161.9 ps (tt) and
128.8 ps (ff) after the ``clk`` edge at its pin, and 223.5, 163.9 and 128.6 ps after the ``axi_clk`` edge. The port
registers lie close to it. At ss the 1,160 port registers of ``clk`` have a mean of 222.1 ps (207.0 to 230.3 ps) and
the 70 of ``axi_clk`` 225.0 ps.

An input budget is the latest arrival at the pin after the reference, and an output budget is the time that the
receiver needs before the next reference. The minimum delays are 0. An input may change from the reference on,
and an output holds its value until then. Inputs are driven by ``BUFx4_ASAP7_75t_L`` and outputs see 10 fF.

==================================  =====  ===========  ============  ============================================
ports                               edge   clock        budget        at ss, after the edge at the clock pin
==================================  =====  ===========  ============  ============================================
``iss_*``                           west   ``clk``      430 ps in     stable by 651.0 ps
``sched_*``                         west   ``clk``      540 ps out    valid by 752.3 ps
``exe_*``                           east   ``clk``      480 ps out    valid by 812.3 ps
``ld_*``                            north  ``clk``      590 ps in     stable by 811.0 ps
``fill_*``                          north  ``clk``      480 ps in     stable by 701.0 ps
``s_axi_*``                         south  ``axi_clk``  1,070 ps      inputs stable by 1,293.5 ps, outputs
                                                                      valid by 1,296.1 ps
``scan_en``, ``scan_in[0:14]``,     south  ``clk``      535.65 ps     half the period, functional mode
``scan_out[0:14]``
``scan_in[15]``, ``scan_out[15]``   south  ``axi_clk``  1,071.3 ps    half the period, functional mode
``rst_n``                           north               1,071.3 ps    to its synchronizer, clock latency ignored
``axi_rst_n``                       south               2,142.6 ps    to its synchronizer, clock latency ignored
==================================  =====  ===========  ============  ============================================

The derivation of the budgets is in *Replay queue plan*, section Timing.

Resets
------

``rst_n`` resets the ``clk`` domain and ``axi_rst_n`` the ``axi_clk`` domain. Each is active low and each domain
can be reset alone. A reset is asserted asynchronously and takes effect at the first rising edge of its own clock,
because every flop but the synchronizer resets synchronously. The clock must therefore run while the reset is low.

=============  ===========  ====================================================================================
reset          clock        rule
=============  ===========  ====================================================================================
``rst_n``      ``clk``      low for at least four rising edges of ``clk``
``axi_rst_n``  ``axi_clk``  low for at least four rising edges of ``axi_clk``
=============  ===========  ====================================================================================

The release passes a two-flop synchronizer in each domain. The reset state is left at the third rising edge after
the pin rises, or the fourth where the release falls in the synchronizer's setup window. Between the pin and the
synchronizer each reset is held to one period of its clock, and no hold check applies. The synchronizer flops are
not on a scan chain. Each synchronizer's output feeds the registers of its own domain alone. The core reads
``LIMIT`` from its AXI register, and the AXI read path takes the core's reset state from a ``clk`` register, so
neither reset reaches the other domain except through a register of its own domain. The parent need not order or
align the two resets. What each reset clears and how the ports behave during it is given in *Replay queue
interface*, section Resets.

Scan
----

The block has full scan in 16 chains, each inside one clock domain. The chains were traced through both routed
layouts, which agree. A chain marked inverting delivers the complement of the value shifted in.

=====  ===========  =====  ==========  ==============================================================
chain  clock        flops  polarity    last flop
=====  ===========  =====  ==========  ==============================================================
0      ``clk``      756    upright     ``u_arbiter.replay_count[30]``
1      ``clk``      757    inverting   ``u_arbiter.stall_count[20]``
2      ``clk``      757    inverting   ``u_arbiter.exe_op[45]``
3      ``clk``      757    inverting   ``u_arbiter.exe_op[2]``
4      ``clk``      757    inverting   ``u_capture.issue_op[43]``
5      ``clk``      757    inverting   ``u_arbiter.exe_op[72]``
6      ``clk``      757    inverting   ``u_capture.left_op_q[65]``
7      ``clk``      756    upright     ``u_arbiter.g_fifo_bank[1].g_fifo_entry[0].entry_record[78]``
8      ``clk``      757    inverting   ``u_capture.issue_op[186]``
9      ``clk``      757    inverting   ``u_arbiter.exe_op[241]``
10     ``clk``      757    inverting   ``u_arbiter.g_fifo_bank[1].g_fifo_entry[2].entry_record[162]``
11     ``clk``      757    inverting   ``u_capture.issue_op[244]``
12     ``clk``      757    inverting   ``u_capture.issue_op[231]``
13     ``clk``      757    inverting   ``u_capture.issue_op[256]``
14     ``clk``      757    inverting   ``u_arbiter.g_fifo_bank[1].g_fifo_entry[1].entry_record[359]``
15     ``axi_clk``  70     upright     ``u_axi.s_axi_rvalid``
=====  ===========  =====  ==========  ==============================================================

The 11,423 scan flops are every flop of the block but the four synchronizer flops. A full load takes 757 shift
cycles, 7.57 us at 100 MHz.

``scan_en`` selects the scan input of every scan flop and opens the test enable of every clock gate. It must be held
at 0 in functional mode, where sign-off holds it, and at 1 for the whole shift. In shift mode both clocks run at
10 ns (100 MHz), and the constraints declare ``axi_clk`` as ``clk`` divided by one, so the parent must bypass its
divider and run ``axi_clk`` in step with ``clk``. Every port then has a budget of 5 ns against the reference of its
clock, ``scan_in[15]`` and ``scan_out[15]`` against ``axi_clk``.

The offset that shift mode allows between the clock pins was not measured. With ``scan_en`` at 1 the timer carries
only the falling edge through most clock gates, and in that mode it reaches 2,448 of the 11,355 ``clk`` registers
and 30 of the 72 ``axi_clk`` registers.

Timing views
------------

``make views`` writes the A0 views into ``build/rpq/views`` and ``make views-b0`` the B0 views into
``build/rpq_b0/views``. Each corner has its Liberty view, written in a session of its own, and its SPEF. The Liberty
views are timed from the functional constraints without their driving cell, with the port budgets on the built tree.

======  ===============  ===============================  ===============================  ================
corner  conditions       A0 Liberty                       B0 Liberty                       used for
======  ===============  ===============================  ===============================  ================
ss      SS, 0.63 V,      ``rpq_a0_ss_0p63v_100c.lib``     ``rpq_b0_ss_0p63v_100c.lib``     setup, hold
        100 C
tt      TT, 0.70 V,      ``rpq_a0_tt_0p70v_25c.lib``      ``rpq_b0_tt_0p70v_25c.lib``      power, IR drop
        25 C
ff      FF, 0.77 V,      ``rpq_a0_ff_0p77v_0c.lib``       ``rpq_b0_ff_0p77v_0c.lib``       hold
        0 C
======  ===============  ===============================  ===============================  ================

The SPEF of a corner is ``rpq_a0_ss.spef`` and so on. It is the extraction that sign-off times with: openroad on the
routed DEF, with the platform's extraction rules and via resistances. ASAP7 has one set of rules, so the three files
of a revision hold the same extraction, and each is identical to sign-off's SPEF of its corner apart from the date.
The netlist timed with the SS file in openroad, whose timer sign-off uses, gives sign-off's setup slack at ss to
within 0.11 ps for every level (the read-back of the views). The reference of the port budgets is the register whose
arrival lies nearest the mean, and a timer that computes the arrivals slightly differently can name another one. In
C0 two registers lie within 0.01 ps of the mean at ss with late arrivals 2.35 ps apart
(``u_capture.g_stage[0].op_q[284]`` and ``u_marker.ancestor_q[156]``), and the standalone ``sta`` names the second,
so every port path of C0 reads 2.35 ps worse there than in sign-off. The Liberty views are timed on the same SPEF. The insertion delays and the offsets between the clock pins in section Clocks are timed with
the hand-off SPEF. The other views are the abstract (``rpq_a0.lef``, written at ss), the routed netlist
(``rpq_a0.v``), the GDS with the register files as black boxes (``rpq_a0.gds``) and both constraint files
(``rpq_a0_func.sdc``, ``rpq_a0_shift.sdc``), and the same with ``b0`` for B0. The register files have a typical
Liberty view only, which timing uses with a 10% derate at every corner. Arcs of the ss and ff views that depend on
the register files are therefore estimates.

The Liberty views hold no on-chip variation. A parent applies its derates to the block's arcs as to any cell, and
timed so, each view gives every port the setup and hold slack that the netlist with its SPEF gives at the same
corner, always on the pessimistic side (``make view-arcs``, with the clocks ideal at the ports and every port delay
zero, on the five levels at the three corners). The views of the grade and the revision lie within 4.52 ps of their
netlists, at ``s_axi_wvalid``, and C0's within 6.24 ps. A0's and B0's lie within 11.85 ps, at the hold of
``s_axi_araddr[2]`` and ``s_axi_araddr[3]`` at ss. That is more than the 10 ps that ``make view-arcs`` allows, so the
target fails on the ss views of A0 and B0, at six ``s_axi_araddr`` bits each, and passes on the other thirteen views.
The view writer adds 9.7 to 12.5 ps to the hold arc of a rising read-address input, which no path of the netlist
accounts for, and the miss stands in signoff/pending (``view_arcs``) with what was tried. A parent that times these
inputs with the ss views of A0 or B0 therefore asks for up to 12.5 ps more hold than the block needs.
The reset inputs are the exception. Their bound in section Port budgets ignores the clock latency, but the view's
check arc at ``rst_n`` and ``axi_rst_n`` already counts from the clock at the synchronizer, less the insertion delay.
A parent that sets the same bound with ``-ignore_clock_latency`` on the view therefore reads 107 to 221 ps more slack
than the block has. Bound the reset inputs in the parent with the clock latency counted, or check them against the
block's own figures.

Power
-----

Sign-off's power check runs the testbench's workload on the routed netlist at the typical corner, in the functional
mode with ``clk`` at its constrained period, for 6,857.6 ns in A0, B0 and C0 and 6,403.0 ns in the grade. The
register files count at 6.4 mW each at 933 MHz and 6.7 mW at 1.0 GHz, their Liberty clock power and the 1.2 mW of
the limits, so their share and the totals are estimates. In C0 their clock pins see only the edges that the gates
pass, about 3.3% of the cycles in this workload.

=================================  ==========  ==========  ==========  ==========
group                              A0          B0          grade       C0
=================================  ==========  ==========  ==========  ==========
register files, 12 (estimate)      76.25 mW    76.25 mW    80.54 mW    17.93 mW
combinational cells                9.69 mW     9.70 mW     11.87 mW    10.46 mW
sequential cells                   7.10 mW     7.09 mW     7.76 mW     6.17 mW
clock network                      3.48 mW     3.48 mW     3.75 mW     2.82 mW
total (estimate)                   96.52 mW    96.53 mW    103.92 mW   37.39 mW
=================================  ==========  ==========  ==========  ==========

The standard cells draw 20.27 mW in A0, 20.27 mW in B0, 23.38 mW in the grade and 19.45 mW in C0, of which 0.11 mW,
0.11 mW, 0.20 mW and 0.20 mW is leakage. The workload takes 661.9 nJ in A0 and B0, 665.4 nJ in the grade and
256.4 nJ in C0. All four columns come from the layouts of commit 294480e.

A0 and B0
---------

B0 is an ECO on the routed A0 database, and its boundary is A0's. ``make boundary`` gives the same outline, keep-out,
pins and straps for both DEFs, and sign-off's frozen check keeps them.

=============================  ===================================  ===================================
item                           A0                                   B0
=============================  ===================================  ===================================
constraints                    ``rpq_func.sdc``, ``rpq_shift.sdc``  ``rpq_func_b0.sdc``,
                                                                    ``rpq_shift_b0.sdc``, which read the
                                                                    A0 files and change two lines
hold uncertainty               5 ps                                 10 ps
setup uncertainty              32 ps                                32 ps
maximum transition             150 ps                               100 ps
frozen                                                              logic, clock tree, register files,
                                                                    ports, pins and their order, outline
ECO cells                                                           53 added (52 transition buffers,
                                                                    1 hold buffer), 40 resized, none
                                                                    removed, 1 moved by 0.810 um,
                                                                    0.12% of 79,158 instances
setup slack at ss              +61.9 ps                             +60.8 ps
hold slack at ff               +12.0 ps                             +6.8 ps
worst transition at ss         116.9 ps                             95.7 ps
``axi_clk`` lag allowed, ff    20.9 ps                              15.9 ps
power at the workload          96.52 mW                             96.53 mW
views                          ``build/rpq/views/rpq_a0_*``         ``build/rpq_b0/views/rpq_b0_*``
=============================  ===================================  ===================================

The B0 rules and the repair are described in *Replay queue plan*, section B0 ECO.

1.0 GHz grade
-------------

The grade ``rpq_1ghz`` is a second layout of the same netlist for cores at 1.0 GHz, with the hold and transition
rules of B0 from the start. Its outline, keep-out, pins and their order, supply straps and bump sites are A0's, which
``make boundary`` compares, so the parent's floorplan, grid and bumps serve either grade. Only its own signal wires on
M5 to M7 over and beside the keep-out differ.

===============================  ===================================  ===================================
item                             A0                                   grade
===============================  ===================================  ===================================
``clk``                          1.0713 ns (933.4 MHz)                1.000 ns (1.0 GHz)
``axi_clk``                      2.1426 ns, ``clk`` divided by two    2.000 ns, ``clk`` divided by two
constraints                      ``rpq_func.sdc``, ``rpq_shift.sdc``  ``rpq_1ghz_func.sdc``,
                                                                      ``rpq_1ghz_shift.sdc``
hold uncertainty                 5 ps                                 10 ps
maximum transition               150 ps                               100 ps
scan ports, functional mode      535.65 ps, chain 15 1,071.3 ps       500 ps, chain 15 1,000 ps
reset bounds                     1,071.3 ps, 2,142.6 ps               1,000 ps, 2,000 ps
setup slack at ss                +61.9 ps                             +38.3 ps
hold slack at ff                 +12.0 ps                             +8.8 ps
worst transition at ss           116.9 ps                             83.3 ps
``axi_clk`` offset allowed, ff   69.0 ps lead, 20.9 ps lag            59.5 ps lead, 13.3 ps lag
SLVT cells                       1.10%                                7.25%
power at the workload            96.52 mW                             103.92 mW
static drop, VDD and VSS         1.04%, 1.34%                         1.08%, 1.42%
views                            ``build/rpq/views/rpq_a0_*``         ``build/rpq_1ghz/views/rpq_1ghz_*``
===============================  ===================================  ===================================

The port budgets are the specification's, as in A0, against the grade's shorter period. At ss the grade's reference
lies 226.4 ps after the ``clk`` edge at its pin and 225.9 ps after the ``axi_clk`` edge.

==============  ===========  ============  ============================================
ports           clock        budget        at ss, after the edge at the clock pin
==============  ===========  ============  ============================================
``iss_*``       ``clk``      430 ps in     stable by 656.4 ps
``sched_*``     ``clk``      540 ps out    valid by 686.4 ps
``exe_*``       ``clk``      480 ps out    valid by 746.4 ps
``ld_*``        ``clk``      590 ps in     stable by 816.4 ps
``fill_*``      ``clk``      480 ps in     stable by 706.4 ps
``s_axi_*``     ``axi_clk``  1,070 ps      inputs stable by 1,295.9 ps, outputs valid by 1,155.9 ps
==============  ===========  ============  ============================================

The scan chains have the clocks of A0's and end on other flops, since the grade was stitched on its own placement.
The table is that of the base with spare cells, whose chains 0 to 14 hold 11,393 flops, the 40 spare flops among
them, and chain 15 the 70 ``axi_clk`` flops. ``make GRADE=1ghz check-scan`` traces them and shifts every chain in
simulation.

=====  ===========  =====  ==========  ==============================================================
chain  clock        flops  polarity    last flop
=====  ===========  =====  ==========  ==============================================================
0      ``clk``      760    upright     ``u_capture.issue_op[231]``
1      ``clk``      759    inverting   ``u_capture.issue_op[21]``
2      ``clk``      760    upright     ``u_capture.g_stage[2].op_q[48]``
3      ``clk``      757    inverting   ``u_capture.g_stage[2].op_q[6]``
4      ``clk``      763    inverting   ``u_capture.issue_op[309]``
5      ``clk``      759    inverting   ``u_capture.issue_op[347]``
6      ``clk``      760    upright     ``u_capture.issue_op[315]``
7      ``clk``      757    inverting   ``u_arbiter.g_fifo_bank[1].g_fifo_entry[0].entry_record[254]``
8      ``clk``      760    upright     ``u_capture.issue_op[258]``
9      ``clk``      761    inverting   ``u_capture.issue_op[296]``
10     ``clk``      761    inverting   ``u_capture.issue_op[263]``
11     ``clk``      758    upright     ``u_capture.issue_op[262]``
12     ``clk``      758    upright     ``u_arbiter.replay_count[20]``
13     ``clk``      759    inverting   ``u_arbiter.replay_count[30]``
14     ``clk``      761    inverting   ``u_arbiter.exe_op[247]``
15     ``axi_clk``  70     upright     ``u_axi.s_axi_rdata[29]``
=====  ===========  =====  ==========  ==============================================================

The grade's views are named as A0's with ``1ghz`` for ``a0`` (``rpq_1ghz_ss_0p63v_100c.lib``, ``rpq_1ghz_ss.spef``
and so on) and are written and read back by ``make GRADE=1ghz views``. Its Liberty views carry its own clock to
output and hold at the ports, so a parent must time the grade with its own views. Power rises with the clock and with
the grade's SLVT cells, which draw 0.20 mW of leakage against 0.11 mW in A0.

Spare cells and the revision rpq_1ghz_m1
----------------------------------------

From release 1.2 the grade's base carries 40 clusters of spare cells, and ``rpq_1ghz_m1`` is its first metal-only
revision. The revision has the grade's base layers, outline, pins and their order, clock tree, supply grid and bump
sites, so a parent that holds the grade takes the revision with new masks for M1 to M7 and V1 to V6 alone.

For software the revision differs in one register: STATUS bits 23:16 report the outstanding miss slots
(*Replay queue interface*, section Registers, the second register table). Every other port, register and latency is
the grade's. The revision's views are named as the grade's with ``1ghz_m1`` for ``1ghz``
(``rpq_1ghz_m1_ss_0p63v_100c.lib``, ``rpq_1ghz_m1_ss.spef`` and so on) and are written and read back by ``make
views-m1`` into build/rpq_1ghz_m1/views. Its Liberty views are timed on its own layout, so a parent must time the
revision with them.

The clusters stand on a grid of 8 columns by 5 rows, a pitch of 24.2 by 25.7 um, and twelve of them beside the
keep-out and the register-file rows (*Replay queue plan*, section Spare cells). Each holds two INVx2, two NAND2x1,
two NOR2x1, an AOI22x1, an OAI22x1, an AO21x1, an XOR2x1, an AO22x1 in place of a 2:1 mux, two BUFx4, one SDFHx1
and the TIELOx1 that holds all their inputs low. Every cell is LVT, and every logic cell lies within 24.92 um
(Manhattan) of a cluster's centre. The cells are named ``spare_NN_KIND`` by cluster and kind (``spare_13_buf_0``,
``spare_30_nand2_1``), and a spare flop ``spare_NN_flop`` is clocked by the clock of most registers around
it, which is ``clk`` for all 40, sits in a scan chain of that clock and has D tied low.

A later metal fix takes cells of the kinds it needs from the clusters nearest to its logic, moves their inputs
from the tie net to its own nets, and routes only the nets whose pins change, with every other net held as in
``eco/m1.tcl`` and ``eco/m1_route.tcl``. A used flop keeps its clock and chain and needs only its D rewired. The
router found no pin access between held wires where two abutting small cells of one cluster were both in use, or an
inverter beside the tie cell, so a fix should spread its cells over clusters. The base keeps at least 5 ps of hold
at FF over the 10 ps uncertainty and at most 95 ps of transition, since a metal fix can add no hold buffer.

``rpq_1ghz_m1`` used 60 of the 600 spare cells in 22 clusters: 34 buffers and 12 inverters as taps, repeaters and
drivers on the eight slot paths and the STATUS select, and 14 gates in the three clusters nearest the AXI read-data
register. The clusters still
free of any used cell, and the unused cells of the others, remain for the next fix. ``build/rpq_1ghz_m1/eco/spares_used.txt``
lists each used cell with its place and net.

Stepping C0
-----------

C0 replaces A0 and B0 in a core that holds the 933 MHz part. Its outline, keep-out, pins and their order, supply
straps and bump sites are A0's (``make boundary``), and so are its clocks, resets, port budgets and the behaviour of
every port and register. A parent changes nothing at the pins, and takes C0's own views for timing and power.

===============================  ===================================  ===================================
item                             B0                                   C0
===============================  ===================================  ===================================
``clk``, ``axi_clk``             1.0713 ns, 2.1426 ns                 1.0713 ns, 2.1426 ns
constraints                      ``rpq_func_b0.sdc``,                 the same files
                                 ``rpq_shift_b0.sdc``
hold uncertainty                 10 ps                                10 ps
maximum transition               100 ps                               100 ps
register-file clocks             on ``clk`` in every cycle            behind four clock gates, by bank
                                                                      and by read or write
shadow marker's registers        on ``clk`` in every cycle            behind eight clock gates, by age
setup slack at ss                +60.8 ps                             +50.5 ps
hold slack at ff                 +6.8 ps                              +8.6 ps
worst transition at ss           95.7 ps                              92.6 ps
power at the workload            96.53 mW                             37.39 mW (estimate)
standard-cell area               10,870 um²                           10,851 um², at most A0's 10,866 um²
sign-off                         SIGNOFF PASS                         SIGNOFF PASS
spare cells                      none                                 600 in 40 clusters, as in the grade
views                            ``build/rpq_b0/views/rpq_b0_*``      ``build/rpq_c0/views/rpq_c0_*``
===============================  ===================================  ===================================

The register files draw power on every edge of their clock pins, whether they read or write, so gating their
clocks takes C0's power at the workload from 96.5 mW to about 38 mW, and gating the shadow marker's idle registers
to about 37 mW. The figure follows the workload. The read gate
of a bank is open in every cycle in which the bank has an eligible row, and the write gate in every cycle in which
a row of the bank is written, so a drain of a full queue or a run of misses opens them more often. With all four
gates open in every cycle C0 draws about B0's power. The power figures are estimates, since the register files have
a typical-only Liberty view, and the grid and bumps, sized for B0, serve C0 with room to spare.

A scan test sees the same 16 chains and ports. The chains were stitched on C0's own placement and ordered again
along its clock tree, each keeping its last flop, so their last flops and polarity differ from A0's, and a test
program for C0 must be generated from C0's own netlist.
``make GRADE=c0 check-scan`` traces them and shifts every chain in simulation.

=====  ===========  =====  ==========  ==============================================================
chain  clock        flops  polarity    last flop
=====  ===========  =====  ==========  ==============================================================
0      ``clk``        759  inverting   ``u_capture.issue_op[72]``
1      ``clk``        760  upright     ``u_capture.g_stage[1].op_q[38]``
2      ``clk``        760  upright     ``u_capture.g_stage[2].op_q[2]``
3      ``clk``        759  inverting   ``u_capture.g_stage[2].op_q[70]``
4      ``clk``        762  upright     ``u_arbiter.exe_op[32]``
5      ``clk``        758  upright     ``u_capture.issue_op[315]``
6      ``clk``        761  inverting   ``u_arbiter.g_fifo_bank[1].g_fifo_entry[0].entry_record[212]``
7      ``clk``        758  upright     ``u_arbiter.g_fifo_bank[0].g_fifo_entry[0].entry_record[196]``
8      ``clk``        760  upright     ``u_arbiter.g_fifo_bank[1].g_fifo_entry[0].entry_record[283]``
9      ``clk``        757  inverting   ``u_capture.issue_op[341]``
10     ``clk``        761  inverting   ``u_capture.issue_op[264]``
11     ``clk``        759  inverting   ``u_arbiter.g_fifo_bank[1].g_fifo_entry[2].entry_record[262]``
12     ``clk``        759  inverting   ``u_arbiter.stall_count[30]``
13     ``clk``        759  inverting   ``u_capture.g_stage[1].op_q[260]``
14     ``clk``        763  inverting   ``u_arbiter.recent_row[5][1][4]``
15     ``axi_clk``     70  upright     ``u_axi.s_axi_rdata[26]``
=====  ===========  =====  ==========  ==============================================================

The views are named as A0's with ``c0`` for ``a0`` (``rpq_c0_ss_0p63v_100c.lib``, ``rpq_c0_ss.spef`` and so on) and
are written and read back by ``make GRADE=c0 views``. The clock gates open on a register-file read or write inside
the block, so no port of the views changes with them.

Sources of the figures
----------------------

The layouts are those of one build of commit 294480e from an empty build folder. It built the A0 database
``build/rpq/final.def`` (``make final``), the B0 database ``build/rpq_b0/final.def`` (``make b0``), the grade's
``build/rpq_1ghz/final.def`` (``make GRADE=1ghz final``), the revision's ``build/rpq_1ghz_m1/final.def`` (``make
m1``) and C0's ``build/rpq_c0/final.def`` (``make GRADE=c0 final``) with their views, and ``make signoff`` ran the
whole sign-off of each level on it. Sign-off's figures come from ``signoff run`` on these DEFs, and the project's
own checks and reports below ran on a copy of the same build.

==================================  ===========================================================================
figures                             command and database
==================================  ===========================================================================
outline, pins, keep-out, straps     ``make boundary``, which runs ``scripts/boundary.py`` on the five routed
                                    DEFs, and on the placed A0 DEF for the routing blockages, and the rows of
                                    the routed A0 DEF beside the keep-out
insertion delay, budget reference,  ``make clock-insertion``, which runs ``scripts/clock_insertion.tcl`` in
offsets between the clock pins and  openroad, one session for each level and corner, with the corner's
their bounding paths                Liberty, the level's functional constraints and the corner's SPEF from
                                    ``make views``, ``make views-b0``, ``make GRADE=1ghz views``, ``make
                                    views-m1`` and ``make GRADE=c0 views``
port registers, clock transition    ``make check-clocks`` at ss on A0, and by hand with ``CHECK_DEF`` and
                                    ``CLOCK_SPEF`` on B0, which gives the same figures to 0.1 ps
scan chains                         ``make check-scan`` on A0, and by hand with ``CHECK_DEF`` on B0, each
                                    tracing the chains with ``scripts/scan_chains.tcl`` and shifting them in
                                    simulation
slacks, transition, IR drop,        ``signoff run`` with ``signoff/rpq.toml`` (A0), ``signoff/rpq_b0.toml``
power, sign-off verdicts            (B0), ``signoff/rpq_1ghz.toml`` (grade), ``signoff/rpq_1ghz_m1.toml``
                                    (revision) and ``signoff/rpq_c0.toml`` (C0), checks slack, electrical,
                                    ir and power, and the whole runs of ``make signoff`` for the verdicts
grade's scan chains, SLVT share,    ``make GRADE=1ghz check-scan check-cells check-clocks``
clock transition
spare cells, their mix and reach    ``make GRADE=1ghz spare-reach``, on the placed and the routed base
revision's frozen figures           the whole sign-off run of the revision, check frozen
revision's held and new wires       ``make m1-wires m1-paths``, and ``build/rpq_1ghz_m1/eco/spares_used.txt``
                                    for the spare cells used
sign-off's hold of the read-out     the A0 sign-off run, ``timing/shift/FF/sta.tsv``
path
ECO cells                           ``make b0-disturbance``, and the ECO's log (``build/rpq/logs/b0_eco.log``)
                                    for the split into transition and hold buffers
shift-mode reach of the timer       ``scripts/clock_insertion.tcl`` by hand with ``constraints/rpq_shift.sdc`` at
                                    ff on A0, which stops at the registers that no rising edge reaches
read-back of the views              the timing read-back of ``make views``, ``make views-b0``, ``make GRADE=1ghz
                                    views``, ``make views-m1`` and ``make GRADE=c0 views``, in
                                    ``views_work/timing.log`` of each level's build folder
Liberty views against the netlist   ``make view-arcs``, which compares all fifteen views and then fails on the
                                    ss views of A0 and B0
C0's scan chains, cell shares,      ``make GRADE=c0`` with ``check-scan``, ``check-cells``, ``check-clocks``,
spare reach, register-file clocks   ``spare-reach`` and ``c0-check-floorplan-routed``
==================================  ===========================================================================
