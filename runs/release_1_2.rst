Release 1.2
===========

Two runs of ``make signoff`` were made, each from a fresh checkout into an empty build folder with ``THREADS=8``.
Each synthesized the RTL, ran the flow to the routed A0 database and GDS, applied the B0 ECO, laid out the grade's
base with its spare cells from A0's netlist with A0's pins, applied the revision's patches and ECO on the grade's
routed database, synthesized the patched RTL, wrote and read back the views of the four levels, ran ``signoff run
--release`` on the four configurations, two at a time with six jobs each, and then the project's own checks on every
level.

The first, from commit 2223bd8 (00:55 to 02:57 UTC, 2 hours 2 minutes, 10.1 GB in the largest process), ended with
``make signoff failed: reports``. Every sign-off run and every own check passed, but the boundary report compared
the revision with the grade including the lengths of signal wire over the keep-out, where the revision's new wires
add 25.9 um on M5 and 17.0 um on M6::

    < signal wires over the keep-out: M5 265.9 um of 56 nets, M6 483.2 um of 65 nets, M7 75.3 um of 25 nets
    > signal wires over the keep-out: M5 291.8 um of 58 nets, M6 500.2 um of 67 nets, M7 75.3 um of 25 nets

The keep-out blocks M1 to M4 only, and the grade's comparison with A0 leaves those lines out for the same reason.
Commit bdd04d3 leaves them out of the revision's comparison as well, and changes no flow input.

The second, from commit 6a9284b (03:35 to 05:44 UTC, 2 hours 9 minutes, 10.3 GB in the largest process), ended
with ``make signoff passed every part``. Its four routed DEFs are identical byte for byte to those of the first run,
and the figures line of each sign-off run is the same. Its boundary report ended::

    b0 boundary is the same as a0's
    1ghz outline, keep-out, pins and straps are the same as a0's
    1ghz_m1 outline, keep-out, pins and straps are the same as 1ghz's

Release 1.2 is named by commit 6a9284b. The verdicts, figures and own checks below are those of the second run, and
each equals the first run's.

Verdicts
--------

::

    SIGNOFF PASS rpq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rpq_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rpq_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rpq_1ghz_m1: 30 passed; not applicable: antenna, rebuilt, levels, faults

All four ran under the release bars with nothing pending, and the ``record`` check passed in each: A0 and B0 against
the figures of release 1.0, the grade against its ``--record`` run on the layout of commit 3c74933 (recorded in
46ce7ac), and the revision against its ``--record`` run on the layout of commit 365f3a1. The routed DEFs of A0 and
B0 are identical byte for byte to those of releases 1.0 and 1.1, and those of the grade and the revision to those of
their ``--record`` runs.

Figures
-------

=====================  ==========  ==========  ==========  ==========
figure                 A0          B0          grade       revision
=====================  ==========  ==========  ==========  ==========
setup, func, SS        +69.4 ps    +69.4 ps    +53.1 ps    +53.1 ps
hold, func, FF         +12.1 ps    +6.4 ps     +7.50 ps    +7.42 ps
worst transition, SS   144.7 ps    94.9 ps     91.6 ps     91.6 ps
static drop, VDD       1.02%       1.02%       1.08%       1.08%
static drop, VSS       1.34%       1.34%       1.42%       1.42%
power at the workload  96.52 mW    96.53 mW    103.62 mW   103.63 mW
SLVT cells             2.08%       2.1%        13.14%      13.14%
hold-buffer area       6.44%       6.44%       6.94%       6.94%
cells                  76,807      76,929      83,194      83,194
=====================  ==========  ==========  ==========  ==========

The worst setup path of the grade and the revision runs from ``u_arbiter.flight_info[1][21]`` to
``u_arbiter.fifo_hold[1][2][4]``, and their worst hold path at FF from ``u_arbiter.replay_count[2]`` to the scan
input of ``u_arbiter.g_fifo_bank[1].g_fifo_entry[0].entry_info[22]``, 7.50 ps in the grade and 7.42 ps in the
revision: the new wires beside it took 0.08 ps of the base's reserve. The revision's frozen check found 0 cells
added, removed, resized or moved, 107 nets rerouted, and no change to the base layers, the clock tree, the ports, the
pins and their order, the outline and the layers V7, M8, V8 and M9.

Own checks
----------

Every own check passed on all four levels, and every failing twin failed as it should. Among them:

- scan shift through every chain: A0 and B0 16 chains of 11,164 scan flops, the grade and the revision 11,204 with
  the 40 spare flops; four-state reset simulation on each level's RTL, the revision's patched;
- SLVT and hold-buffer shares (A0 2.08% and 6.44%, grade and revision 13.14% and 6.94%), clock skew at the port
  registers and clock-pin transition (68.1 ps A0, 63.1 ps grade, 63.6 ps revision, limit 90 ps);
- spare reach 24.92 um on the placed and the routed base, and the base's reserve from its whole run (hold 7.50 ps at
  FF against 5 ps, transition 91.6 ps against 95 ps);
- the revision: 84,482 of 84,482 held nets with the base's routing, and the new wires' worst transition 79.8 ps at
  SS and 61.5 ps at FF;
- the B0 disturbance (0.21%, worst move 1.62 um), the bump sites and the floorplan checks of the routed layouts;
- the view read-back of every level against sign-off's setup figure, 0.00 ps apart.

A CI run (``.ci/run`` in a fresh checkout of commit 2223bd8 with an empty ``HOME``, ``THREADS=3``) passed in 1,020
seconds beside other runs, before the first run started. The commits from 2223bd8 to 6a9284b change no input of
``make ci``.

Liberty views against the netlist
---------------------------------

The Liberty views had been read back only for their ports, and the netlist with the hand-off SPEF against sign-off's
setup figure. ``make view-arcs`` (``scripts/view_arcs.tcl``) now times each view inside a wrapper of the block's
ports and its netlist with the SPEF, at the view's own corner, with the clocks ideal at the ports and every port
delay zero, and compares the setup and hold slack of every port. It was run after the second release run on that
run's build and views, with the Makefile of the commit that adds it, and is part of ``make signoff`` from then on::

    PASS: rpq_a0_ss_0p63v_100c.lib: 2542 port slacks compared, largest difference -5.19 ps (s_axi_wvalid hold), at most 10
    PASS: rpq_1ghz_ss_0p63v_100c.lib: 2542 port slacks compared, largest difference -4.44 ps (s_axi_awvalid hold), at most 10
    PASS: rpq_1ghz_m1_ff_0p77v_0c.lib: 2542 port slacks compared, largest difference -2.14 ps (s_axi_awvalid hold), at most 10
    caught as expected: rpq_a0_ff_0p77v_0c.lib: 2542 port slacks compared, largest difference +250.83 ps (exe_op[303] setup), at most 10, 2424 beyond it

=======  ==========  ==========  ==========
level    ss          tt          ff
=======  ==========  ==========  ==========
A0       -5.19 ps    -3.36 ps    -2.62 ps
B0       -5.19 ps    -3.36 ps    -2.62 ps
grade    -4.44 ps    -2.86 ps    -2.13 ps
revision -4.45 ps    -2.87 ps    -2.14 ps
=======  ==========  ==========  ==========

Each figure is the largest difference of a port's slack, view less netlist, over 1,273 ports and both checks. Every
one is negative, so the view is never the more optimistic. The failing twin, the fast view against the netlist's
slacks at the slow corner, failed on 2,424 of 2,542 slacks, as a view written with several corners loaded would.
The 37 inputs that nothing reads have no arc in the view and none in the netlist.

Two findings came with it. The views hold no on-chip variation: timed without the constraints' derates on the view,
A0's ss view read up to 27.0 ps more setup slack than the netlist, in a run by hand, so a parent must derate the
block's arcs as it derates its own cells. And the bound on ``rst_n`` and ``axi_rst_n``, set with
``-ignore_clock_latency``, cannot be compared. The view's check arc on a reset input already counts from the clock at
the synchronizer less the insertion delay, and a bound that ignores the clock latency also leaves out the view's
clock-tree arc, so the view reads 107 to 202 ps more slack on that bound than the netlist does. These two setup
slacks are printed and left out of the comparison, and *Replay queue integration*, section Timing views, tells a
parent how to bound the reset inputs.

