Release 1.0
===========

One ``make signoff`` rebuilt both revisions from a fresh checkout of commit f6c4787 into an empty build folder, with
an empty ``HOME`` and the default thread count of 8, as a new user would run it. It synthesized the RTL, ran the flow
to the routed A0 database and GDS, applied the B0 ECO, wrote and read back the views of both revisions, ran
``signoff run --release`` on ``signoff/rpq.toml`` and ``signoff/rpq_b0.toml``, and then the project's own checks. It
ended with exit 0 after 68 minutes (4,088 s, from 11:49 to 12:57 UTC). The largest single process held 13.1 GB, and
the machine as a whole, other work included, never used more than 26.2 GB.

Release 1.0 is named by its last commit, 7ee5258. The commits after f6c4787 change only the README, doc/, runs/ and
the Murphi pipeline model, which ``make signoff`` does not run.

Verdicts
--------

::

    SIGNOFF PASS rpq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rpq_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both runs applied the release bars, so nothing was open and ``signoff/pending`` is empty. The ``record`` check
passed in both. All 20 recorded figures of each revision equal those of the ``--record`` runs on a separate fresh
checkout of commit 6804237, whose flow inputs are the same. The routed A0 DEF was identical byte for byte in three
builds (that checkout, this run, and the working build), and so was the B0 DEF in the two checkouts.

Worst paths
-----------

=========  ====================  =========  ==========================================================================
revision   check                 slack      path
=========  ====================  =========  ==========================================================================
A0         setup, func, SS       +69.4 ps   ``u_arbiter.exe_replay[0]`` to ``u_arbiter.replay_count[31]``
A0         hold, func, FF        +12.1 ps   ``u_capture.g_stage[3].op_q[305]`` to the scan input of
                                            ``u_capture.g_stage[1].op_q[305]``
A0         hold, func, SS        +22.9 ps   ``iss_op[128]`` to ``u_capture.issue_op[128]``
B0         setup, func, SS       +69.4 ps   ``u_arbiter.exe_replay[0]`` to ``u_arbiter.replay_count[31]``
B0         hold, func, FF        +6.4 ps    ``u_marker.history_tag_q[0][0][8]`` to the scan input of
                                            ``u_arbiter.g_fifo_bank[0].g_fifo_entry[2].entry_record[215]``
B0         hold, func, SS        +16.9 ps   ``iss_op[128]`` to ``u_capture.issue_op[128]``
=========  ====================  =========  ==========================================================================

Hold in B0 is judged with 10 ps of uncertainty, in A0 with 5 ps. The worst transition is 144.7 ps in A0 (limit
150 ps, ``rebuffer2600/A``) and 94.9 ps in B0 (limit 100 ps, ``rebuffer16649/Y``). Static drop is 1.02% on VDD and
1.34% on VSS in both, and power at the workload 96.52 mW (A0) and 96.53 mW (B0), with the register files counted at
6.4 mW each.

Own checks
----------

Every own check passed, and every failing twin failed on its broken input::

    PASS: 16 chains, 11164 scan flops
    SCAN PASS: 16 chains shifted at 10 ns
    XPROP PASS: no unknown control output in 1205 cycles after reset
    SLVT share (%)               2.08      <= 35
    hold area share (%)          6.44        < 8
    clock pin transition worst 68.1 ps at clkbuf_4_4__f_clk/A (limit 90 ps), 12628 pins
    bump sites in signoff/rpq_common.toml match build/rpq/final.def
    outline 195.86 x 130.68 um, 25595 um2, aspect 1.499
    floorplan check passed
    touched_pct 0.21 (limit 4.0)
    worst_move_um 1.620 at hold24251 (limit 2.0)
    seed 3: pass
    seed 10: pass
    seed 26: pass
    seed 100: pass
    PASS: setup WNS at SS +62.53 ps from rpq_a0_ss.spef, sign-off +69.40 ps, 6.87 ps apart (at most 10)
    PASS: setup WNS at SS +62.53 ps from rpq_b0_ss.spef, sign-off +69.39 ps, 6.86 ps apart (at most 10)
    b0 boundary is the same as a0's

The B0 ECO added 122 cells (121 transition buffers and one hold buffer), resized 42 and moved 2, 0.21% of the
instances, the furthest by 1.62 um. SLVT in B0 is 2.1% of the cells and hold buffers 6.44% of the cell area (the
ECO's own report).

Cells by class
--------------

``make cell-breakdown`` in the same run. Shares are of the cell area, and cells are counted as sign-off counts them,
without register files, taps and fill.

=====================  ==========  ==========  ==========  ==========
class                  A0 cells    A0 um2      B0 cells    B0 um2
=====================  ==========  ==========  ==========  ==========
logic                  40,940      4,444.8     40,940      4,444.8
flops                  11,168      4,078.6     11,168      4,078.6
clock tree and gates   718         128.6       718         128.6
hold buffers           8,460       686.2       8,461       685.9
repair buffers         13,814      1,199.2     13,935      1,207.6
port buffers           907         77.7        907         77.7
tie cells              800         35.0        800         35.0
cells                  76,807      10,650.0    76,929      10,658.2
register files         12          2,809.0     12          2,809.0
taps and end caps      2,516       73.4        2,516       73.4
fill and decap         74,230      6,393.7     74,275      6,385.5
=====================  ==========  ==========  ==========  ==========

Not in this run
---------------

``make signoff`` does not run CI (``make ci``) or the Murphi models (``make model``). Both were run separately: the
models on commit c6a82f9 (nine runs pass), and CI as noted in the README. The mutant survivors 18 (all) and 102, 103
and 108 (control) remain, with reasons in *Mutants*.
