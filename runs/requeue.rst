Requeue
=======

The random test at seed 100, one of the probe seeds beyond the two of sign-off, failed on the RTL of commit
219829d::

    seed 100: fail
    random seed 100 fails: op 392 reads a cancelled value and is never cancelled

Operation 392's row had been picked and sat in a read buffer when the replayed load that it read missed again. The
load's row was marked as it entered the shadow and rewritten in place, while the reader's row left more than nine
cycles after the load's replay, beyond the reach of the entry compares. Nothing marked it, so it consumed the
cancelled result and retired. This is review finding R3-1.

Fix
---

A row in the SRAM read stage or in a read buffer whose link bits name a row rewritten in place in that cycle now
takes a requeue bit (commit 34e6480). The bit marks every operation of the row as it enters the shadow, so the row
goes back to the queue and waits for the producer's next replay. A requeued buffer head is no longer held for
producers in flight, since it will be marked anyway, but keeps its spacing hold. The review of the change gave
R4-1 to R4-5. The testbench gained directed cases for the return to the queue in ``second_miss`` and for the
rewrite with a fill in the same cycle in ``early_fill`` (commit 45e6aac).

Seeds 3, 10, 26 and 100 of ``make probe-seeds`` and all twelve sign-off runs pass on the new RTL, and coverage stays
at 726 of 726 lines and 191 of 191 branches.

Layout and sign-off
-------------------

The new RTL synthesizes to a few hundred more cells, so the outline, which is sized from the scan netlist, grew from
195.4 x 130.1 um to 195.86 x 130.68 um. The whole A0 sign-off (``signoff run signoff/rpq.toml --record``) on the
layout of commit a3c1b68 passed every check but the mutants, and the new path was the worst setup path::

    pass  setup/func/SS: 0.060006 ns (at least 0), u_queue.eligible[7]$_SDFF_PP0_/QN to u_arbiter.flight_requeue[1]$_SDFF_PP0_/D
    pass  drop/VSS: 1.9899 % (at most 2), 13.9 mV at u_queue.u_sram_even_4.u_macro (116.43, 115.56)
    fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

The whole B0 run on its ECO passed every check but the same mutant bar. The mutants are answered in run record
*Mutants*.

Static drop
-----------

That run used the bump sites of the old outline, 0.27 um off the new M9 straps, which ``make check-bumps`` caught
after the run. With the sites rewritten by ``make bumps``, sign-off's drop check failed::

    fail drop/VSS: 2.5339 % (at most 2), 17.7 mV at u_queue.u_sram_odd_3.u_macro (102.07, 15.024)

The worst points were the register files of both rows, 5 to 7 mV worse than the cells around them. A run of
sign-off's drop script by hand on the same layout and powers, with the VSS straps of M8 and M9 widened to 2.8 um,
gave 1.75%, so the top straps set the drop. M8 and M9 allow at most 2 um of width and need 1 um of spacing once
wider than 1 um, so the straps became 1.2 um every 5.4 um in place of 1.6 um every 10.8 um (commit 14f65dd), 1.5
times the metal per rail. The same script by hand on the new layout gave 1.30% on VSS, but with the powers of the
old layout, whose repair cells have other names; the whole run below gives 1.85%, which is the figure that counts.

Whole runs
----------

The whole A0 run on the layout of commit 14f65dd, with the testbench of commit 53238be, gave SIGNOFF PASS::

    pass  setup/func/SS: 0.067341 ns (at least 0), u_queue.eligible[65]$_SDFF_PP0_/QN to u_arbiter.flight_requeue[1]$_SDFF_PP0_/D
    pass  hold/func/FF: 0.011932 ns (at least 0), u_marker.mark_q[6][2]$_SDFF_PP0_/QN to u_marker.mark_q[6][5]$_SDFF_PP0_/SI
    pass  drop/VDD: 1.2049 % (at most 2), 8.43 mV at u_queue.u_sram_odd_2.u_macro (87.71, 15.024)
    pass  drop/VSS: 1.8476 % (at most 2), 12.9 mV at u_queue.u_sram_odd_3.u_macro (102.07, 15.024)
    pass  all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
    pass  control: 80 % (at least 70), 16 of 20 caught (4 others proved equivalent, 1 set aside)
    SIGNOFF PASS rpq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The whole B0 run on the ECO of the same layout failed hold by a fraction of a picosecond on one scan path, which the
router's own extraction had at +1.4 ps::

    fail hold/func/FF: -0.000351 ns (at least 0), u_capture.issue_valid[1]$_SDFF_PP0_/QN to u_arbiter.g_fifo_bank[1].g_fifo_entry[1].entry_record[25]$_SDFF_PP0_/SI; 1 of 34666 endpoints miss, by 0.000351 ns in all

A hold margin of zero or more makes the router pad every endpoint that meets hold narrowly (run record *B0 eco*),
so the ECO now repairs hold against 2.5 ps more uncertainty than the B0 constraints and keeps the margin just under
zero (commit b52152c). That inserted 7 hold buffers. The whole B0 run then gave SIGNOFF PASS::

    pass  setup/func/SS: 0.06735 ns (at least 0), u_queue.eligible[65]$_SDFF_PP0_/QN to u_arbiter.flight_requeue[1]$_SDFF_PP0_/D
    pass  hold/func/FF: 0.0054 ns (at least 0), u_queue.g_row[28].row_state[14]$_SDFF_PP0_/QN to u_queue.g_row[68].row_state[2]$_SDFF_PP0_/SI
    pass  slew/func/SS: 0 pins over; worst load_slew32412/A 0.09874 ns (at most 0.1)
    SIGNOFF PASS rpq_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=============================  =========================  =========================  =========================
figure                         before (commit 90f98da)    requeue (commit a3c1b68)   top straps (14f65dd)
=============================  =========================  =========================  =========================
synthesized cells              53,146                     53,449                     53,449
cells after layout (flow)      75,659                     76,828                     77,094
cell area                      10,661 um2                 10,649 um2                 10,669 um2
setup slack, SS                +64.1 ps                   +60.0 ps                   +67.3 ps
hold slack, FF                 +11.1 ps                   +12.4 ps                   +11.9 ps
worst slew, SS                 not recorded               124.8 ps                   125.0 ps
IR drop, VDD / VSS             1.42% / 1.48%              1.39% / 1.99% (old sites)  1.20% / 1.85%
power, workload, TT            102 mW                     96.5 mW                    96.5 mW
mutants, all / control         24 of 30 / 13 of 20        24 of 30 / 14 of 20        26 of 30 / 16 of 20
B0 hold slack, FF, 10 ps       +5.8 ps                    +2.4 ps                    +5.4 ps
B0 worst slew, SS              under 100 ps               99.7 ps                    98.7 ps
B0 instances touched, move     0.17%, 0.27 um             0.20%, 0.54 um             0.23%, 1.51 um
=============================  =========================  =========================  =========================

The B0 rows of the last column come from the ECO of commit b52152c. The VSS drop keeps only 0.15 points of margin. Its worst point is the register file odd_3 in the south row, between
two VSS bumps about 20 um away, while a VDD bump sits 10 um from it. The control mutants reached their bar in the
requeue run only because one survivor (109, a read-buffer wait bit) was set aside by the command's rule and
redrawn.
