First sign-off
==============

The first routed layout (*First route*) was judged by sign-off, first on timing alone and then as a whole.

Timing
------

``signoff run signoff/rpq.toml --only slack,electrical,clocks`` passed every slack and clock item. Setup at SS had
+72.6 ps and hold at FF +8.7 ps, which also covers the 10 ps hold uncertainty of B0 with 3.7 ps to spare. The clock
check took 33 of the run's 35 minutes. One electrical item failed::

    fail port_buffers: 30 ports meet logic with no buffer or pad between: fill_slot[1], iss_op[10], ...

The setup repair had rebuilt the logic behind these inputs and folded their port buffers into AND gates. The
clock-tree step now puts a buffer back on every data port that lacks one and keeps every port buffer out of later
repairs. Its first version moved each output port onto a new net and left the old net with the
port's name, which the netlist then merged with the port (98 loops and 98 nets with fighting drivers in the
structure check). The port now keeps its own net, and the logic moves to the new one.

The structure check also lists 37 unread inputs: the byte offsets of both AXI addresses, the protection inputs, and
the upper three byte lanes of write data and their strobes, since ``LIMIT`` is the only writable register and holds
8 bits. They stand under ``[[allow]]`` with these reasons.

Static drop
-----------

The whole run on that layout failed the drop limit of 2% on both rails::

    fail drop/VDD: 2.5404 % (at most 2), 17.8 mV at u_queue.u_sram_odd_2.u_macro (87.494, 15.024)
    fail drop/VSS: 4.369 % (at most 2), 30.6 mV at u_queue.u_sram_even_1.u_macro (73.134, 115.032)

Sign-off counts each register file at 6.4 mW, its Liberty clock power (1.345 pJ for each edge of ``rclk`` and
``wclk``) and the 1.2 mW of the limits together, so the twelve of them draw 76 of the block's 102 mW. The plan's drop
budget assumed 1.2 mW each. The worst points sat on the register files, 8 to 10 mV worse than the cells around
them, and the west of the block lay far from any VSS bump.

Sign-off's drop script was run again by hand on the same powers with other bump sites and a wider M5 grid over the
register files (0.216 um straps in place of 0.12 um, at the same 2.16 um pitch):

===================================================  =============  ========  ========
bump sites                                           M5 straps      VDD       VSS
===================================================  =============  ========  ========
43.2 um checkerboard, rows alternating (sign-off)    0.12 um        2.54%     4.37%
43.2 um checkerboard, six rows                       0.12 um        3.09%     3.30%
43.2 um checkerboard, six rows                       0.216 um       2.86%     3.08%
21.6 um checkerboard, both rails in every row        0.216 um       1.42%     1.49%
===================================================  =============  ========  ========

The wider straps are kept, and ``scripts/bumps.py`` now places the bumps on a 21.6 um checkerboard, 27 on each rail.
That pitch is finer than the plan assumed and must be confirmed with the package.

Other items
-----------

The same run failed items that the layout does not decide: the testbench's new ``many_eligible`` test stopped at its
12,000-cycle watchdog (bench, and the coverage run that needs it), and the mutants caught 83.3% of all mutants
(limit 85%) and 60% of the control mutants (limit 70%).

Whole run
---------

The whole run on the layout with port buffers, wider M5 straps and the new bump sites passed every layout, timing
and deck check. Only the mutants and the record remained open, and they stand in ``signoff/pending``.

============================  ==========================  ======================
figure                        before the fixes            final layout
============================  ==========================  ======================
setup slack, SS               +72.6 ps                    +64.1 ps
hold slack, FF                +8.7 ps                     +11.1 ps
clock slew, TT                40.9 ps                     43.7 ps
clock skew                    31.0 ps                     29.7 ps
port_buffers                  30 ports unbuffered         0
IR drop, VDD / VSS            2.54% / 4.37%               1.42% / 1.48%
DRC, LVS, routing             pass                        pass
mutants, all / control        83.3% / 60%                 80% / 65%
============================  ==========================  ======================

The mutants are the testbench's share of the sign-off, and their count moves with each draw. The record needs a
whole run with ``--record``, which takes about 50 minutes here, and the file it writes must be committed.
