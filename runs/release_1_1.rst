Release 1.1
===========

One ``make signoff`` rebuilt all three levels from a fresh checkout of commit 100b001 into an empty build folder,
with an empty ``HOME`` and the default thread count of 8. It synthesized the RTL, ran the flow to the routed A0
database and GDS, applied the B0 ECO, laid out the 1.0 GHz grade from A0's netlist with A0's pins, wrote and read back
the views of the three levels, ran ``signoff run --release`` on ``signoff/rpq.toml``, ``signoff/rpq_b0.toml`` and
``signoff/rpq_1ghz.toml``, and then the project's own checks on every level. It ended with exit 0 after 1 hour 55
minutes (from 16:51 to 18:46 UTC), and the largest single process held 14.0 GB. A CI run (``.ci/run``, 4 threads)
went beside it for the first 13 minutes.

Release 1.1 is named by commit 100b001. The commits after it change only the README, doc/, runs/ and
tools/README.rst, and add the grade's layout picture with its make rule. A comment of ``flow/config_1ghz.mk`` was
changed after it and restored, so no flow input differs from 100b001.

Verdicts
--------

::

    SIGNOFF PASS rpq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rpq_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rpq_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make signoff passed every part

All three ran under the release bars, and the ``record`` check passed in each: A0 and B0 against the figures of
release 1.0, the grade against those of its ``--record`` run on commit 08bc754. The routed DEFs of A0 and B0 are
identical byte for byte to those of release 1.0, and the grade's to that of the ``--record`` run. The pending list was
empty, so the grade's path without the bars (review finding SG-4) did not run.

Worst paths
-----------

=========  ====================  =========  ==========================================================================
level      check                 slack      path
=========  ====================  =========  ==========================================================================
A0         setup, func, SS       +69.4 ps   ``u_arbiter.exe_replay[0]`` to ``u_arbiter.replay_count[31]``
A0         hold, func, FF        +12.1 ps   ``u_capture.g_stage[3].op_q[305]`` to the scan input of
                                            ``u_capture.g_stage[1].op_q[305]``
B0         setup, func, SS       +69.4 ps   ``u_arbiter.exe_replay[0]`` to ``u_arbiter.replay_count[31]``
B0         hold, func, FF        +6.4 ps    ``u_marker.history_tag_q[0][0][8]`` to the scan input of
                                            ``u_arbiter.g_fifo_bank[0].g_fifo_entry[2].entry_record[215]``
grade      setup, func, SS       +60.4 ps   ``u_arbiter.flight_info[0][21]`` to ``u_arbiter.fifo_hold[0][1][3]``
grade      hold, func, FF        +4.6 ps    ``u_arbiter.g_fifo_bank[1].g_fifo_entry[1].entry_record[95]`` to the
                                            scan input of the same bit of ``g_fifo_entry[0]``
grade      hold, func, SS        +14.2 ps   the same path
=========  ====================  =========  ==========================================================================

Hold is judged with 5 ps of uncertainty in A0 and 10 ps in B0 and the grade. The worst transitions are 144.7 ps in
A0 (limit 150 ps), 94.9 ps in B0 and 96.8 ps in the grade (limit 100 ps, ``load_slew92345/A``).

=====================  ==========  ==========  ==========
figure                 A0          B0          grade
=====================  ==========  ==========  ==========
static drop, VDD       1.02%       1.02%       1.08%
static drop, VSS       1.34%       1.34%       1.42%
power at the workload  96.52 mW    96.53 mW    102.78 mW
SLVT cells             2.08%       2.1%        9.21%
hold-buffer area       6.44%       6.44%       5.56%
cells                  76,807      76,929      80,039
=====================  ==========  ==========  ==========

Views
-----

The SPEF views of every level now come from sign-off's own extraction, and the netlist timed with each meets
sign-off's setup figure exactly; the SPEF with every capacitance doubled fails as it should::

    PASS: setup WNS at SS +69.40 ps from rpq_a0_ss.spef, sign-off +69.40 ps, 0.00 ps apart (at most 0.5)
    PASS: setup WNS at SS +69.39 ps from rpq_b0_ss.spef, sign-off +69.39 ps, 0.00 ps apart (at most 0.5)
    PASS: setup WNS at SS +60.39 ps from rpq_1ghz_ss.spef, sign-off +60.39 ps, 0.00 ps apart (at most 0.5)
    caught as expected: setup WNS at SS -114.47 ps from doubled_cap.spef, sign-off +60.39 ps, 174.86 ps apart

Own checks
----------

On A0 and B0, and the failing twins, as in release 1.0::

    SCAN PASS: 16 chains shifted at 10 ns
    XPROP PASS: no unknown control output in 1205 cycles after reset
    clock pin transition worst 68.1 ps at clkbuf_4_4__f_clk/A (limit 90 ps), 12628 pins
    touched_pct 0.21 (limit 4.0)
    worst_move_um 1.620 at hold24251 (limit 2.0)
    seed 3: pass  seed 10: pass  seed 26: pass  seed 100: pass
    b0 boundary is the same as a0's

On the grade (``make GRADE=1ghz``)::

    PASS: 16 chains, 11164 scan flops
    SCAN PASS: 16 chains shifted at 10 ns
    SLVT share (%)               9.21      <= 35
    hold area share (%)          5.56        < 8
    clock pin transition worst 64.9 ps at clkbuf_4_11__f_clk/A (limit 90 ps), 12666 pins
    bump sites in signoff/rpq_common.toml match build/rpq_1ghz/final.def
    utilization 54.7%, keep-out 8.03% of the outline, 12 register files, 11164 scan flops
    floorplan check passed
    1ghz outline, keep-out, pins and straps are the same as a0's

The clock insertion delays and the allowed offsets between the clock pins of the three levels are in *Replay queue
integration*, section Clocks. With the hand-off SPEF, A0's figures moved by up to 5.1 ps from those of release 1.0,
which had been timed with the router's extraction (run record *Hand-off views*).

Not in this run
---------------

``make signoff`` does not run CI or the Murphi models. CI (``make ci``, which now also places the grade and runs its
early sign-off) passed on the same commit in a fresh checkout with an empty ``HOME`` in 13 minutes at 4 threads. The
models were not run again, since no RTL or model changed. The mutant survivors of *Mutants* remain.
