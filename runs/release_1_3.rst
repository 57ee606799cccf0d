Release 1.3
===========

One run of ``make signoff`` was made from a fresh checkout of commit 42952cb into an empty build folder with
``THREADS=8`` (11:27 to 16:39 UTC, 5 hours 12 minutes, 10.7 GB in the largest process and 46.3 GB in use on the
47 GB machine at the peak, with A0, B0 and C0 signed off side by side). It synthesized the RTL, ran the flow to
the routed A0 database and GDS, applied the B0 ECO, laid out the grade's base from A0's netlist with A0's pins,
applied the revision's patches and ECO on the grade's routed database, applied C0's patch to a copy of the RTL and
laid C0 out from its own synthesis with A0's outline and pins, wrote and read back the views of the five levels, ran
``signoff run --release`` on the five configurations, A0, B0 and C0 side by side and then the grade and the
revision, five jobs each, and then the project's own checks on every level and the reports that set the levels
side by side. It ended with ``make signoff passed every part``.

The routed DEFs of A0, B0, the grade and the revision are identical byte for byte to those built from commit
6a9284b, the commit of release 1.2, in a checkout of that commit with ``THREADS=8`` on the same day. C0's routed DEF
is identical to that of its ``--record`` run (layout of commit 4df6daa, built at 4 threads).

Verdicts
--------

::

    SIGNOFF PASS rpq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rpq_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS rpq_c0: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rpq_1ghz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rpq_1ghz_m1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Every level ran under the release bars with nothing pending, and the ``record`` check passed in each: A0 and B0
against the figures of release 1.0, the grade and the revision against their ``--record`` runs of release 1.2, and
C0 against its ``--record`` run (recorded in 42952cb). The fresh checkout stood outside the project's own folder
tree, where no locked copy is at hand, so sign-off's ``lock`` check had nothing to compare and read not applicable.
It was run on its own in the working checkout at commit fd64018, whose signoff/ and tb/ equal those of 42952cb::

    LOCK PASS
    PASS  lock         3 of 3 items passed, 0 s      (rpq, rpq_1ghz and rpq_c0; 2 of 2 for rpq_b0 and rpq_1ghz_m1)

Figures
-------

=====================  ==========  ==========  ==========  ==========  ==========
figure                 A0          B0          grade       revision    C0
=====================  ==========  ==========  ==========  ==========  ==========
setup, func, SS        +69.4 ps    +69.4 ps    +53.1 ps    +53.1 ps    +57.0 ps
hold, func, FF         +12.1 ps    +6.4 ps     +7.50 ps    +7.42 ps    +5.30 ps
worst transition, SS   144.7 ps    94.9 ps     91.6 ps     91.6 ps     91.9 ps
static drop, VDD       1.02%       1.02%       1.08%       1.08%       0.52%
static drop, VSS       1.34%       1.34%       1.42%       1.42%       0.56%
power at the workload  96.52 mW    96.53 mW    103.62 mW   103.63 mW   38.17 mW
cell area              10,650 um²  10,658 um²  11,355 um²  11,355 um²  10,406 um²
=====================  ==========  ==========  ==========  ==========  ==========

Power is an estimate at every level, since the register files have a typical-only Liberty view. The figures of
A0, B0, the grade and the revision equal those of release 1.2. C0's equal those of its ``--record`` run: its power
is 60% below B0's and 26 mW under the goal of 64 mW, its cell area 244 um² under A0's, and its hold at FF 0.30 ps
over the reserve of 5 ps. C0's mutant check drew from its patched RTL and caught 28 of 30 and 16 of 20, with the
survivors of run record *Mutants*, section C0's patched RTL.

Own checks
----------

Every own check passed on all five levels, and every failing twin failed as it should. Among them, for C0:

- scan shift through every chain, 16 chains of 11,206 scan flops with the 40 spare flops, and the four-state reset
  simulation of the patched RTL;
- SLVT and hold-buffer shares (13.86% and 1.95%, against 35% and C0's own 4%), clock skew at the port registers and
  clock-pin transition (81.4 ps at ``even_write_clock_driver_0/Y``, limit 90 ps);
- the floorplan check on the placed and the routed layout with every ``rclk`` and ``wclk`` traced to its own bank's
  gate, and its failing twins::

      caught as expected: u_queue.u_sram_even_0.u_macro rclk and wclk share net _011966_
      caught as expected: u_queue.u_sram_even_0.u_macro rclk traces back to port clk, not to a clock gate
      caught as expected: u_queue.u_sram_even_0.u_macro rclk is driven from u_queue.u_odd_read_gate.u_icg, expected u_even_read_gate

- spare reach 24.95 um on the placed and 24.89 um on the routed layout, and the reserve from its whole run::

      hold_slack_func_FF_ns: 5.30 ps (at least 5)
      hold_slack_shift_FF_ns: 5.30 ps (at least 5)
      slew/func/SS: 91.9 ps at load_slew84600/A (at most 95)

- the gate duty (3.31%, 3.39%, 3.15% and 3.15%) with its failing twin, and the locked testbench's failure on the
  read gates of the previous cycle's eligibility, two cycles after the first gate opening of each run;
- the boundary: ``c0 outline, keep-out, pins and straps are the same as a0's``, beside the same lines for B0, the
  grade and the revision as in release 1.2.

- the hold buffers by the pin they protect (``make hold-endpoints``), C0 beside the grade's base:

  ====================  ===============  ===============
  class                 grade, buffers   C0, buffers
  ====================  ===============  ===============
  logic input           988              489
  register data (D)     807              1,436
  register file input   995              179
  scan input (SI)       6,650            1,046
  output port buffer    0                1
  all hold buffers      9,640            3,185
  ====================  ===============  ===============

- the Liberty views against the netlist (``make view-arcs``), largest differences -4.44 ps at ss, -2.88 ps at tt
  and -2.12 ps at ff, every one on the pessimistic side, and the view read-back against sign-off's setup figure,
  0.00 ps apart.

For the other four levels the own checks gave the figures of release 1.2.

The run took more than twice as long as release 1.2's, and memory in use came within 1 GB of the machine's 47 GB
while three whole runs went side by side. A later release should run two at a time.

CI
--

``.ci/run`` in a fresh checkout of commit 2576a6a with an empty ``HOME``, at 8 threads, passed in 1,250 seconds
beside the end of C0's ``--record`` run and the start of this run. Its three lanes ended with C0's bench, its early
checks on the placed DEF and its register-file clock check passed. Commit 42952cb adds only C0's recorded figures,
which no check of ``make ci`` reads.

Not run
-------

``make model`` is outside ``make signoff`` and was not run for this release; no input of it changed.
