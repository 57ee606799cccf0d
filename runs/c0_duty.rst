C0 register-file gate duty
==========================

C0 gates the clocks of the twelve register files by bank. Each bank has a read gate, enabled by a flop that holds
whether any row of the bank is eligible (``even_read_open``, ``odd_read_open``), and a write gate, enabled by the
bank's write (``even_write``, ``odd_write``). Every gate also opens while ``reset`` is asserted. The duty of a gate
is the share of ``clk`` rising edges at which its enable, reset term included, is high, so that the edge reaches
the register files' ``rclk`` or ``wclk``. Sign-off computes power from the whole workload run, so the duty is taken
over the whole run as well.

The table was produced by ``make c0-duty`` (about 2.5 s), run on the working tree of release 1.3 before the first C0
layout.

Measurement
-----------

The workload run (``+test=workload +period_ns=1.0713``) runs in the simulator on the patched RTL with the kit's
cell models, and ``c0/duty_probe.sv`` stands beside the testbench as a second top. The probe copies the gate
enables, the gated clocks, ``reset``, ``scan_en``, the picks, the read FIFO room, the registered fill and the
eligible rows of both banks through hierarchical references, and dumps only its own scope to a VCD.
``scripts/gate_duty.py`` judges each rising edge of ``clk`` on the values held just before it, as the gate's latch
sees them. It fails if a signal is missing, if a line can't be parsed, if the dump has no edge, if an enable is
unknown at an edge, if a gated clock rose at other edges than its enable passed, or if the number of edges differs
from the testbench's own count::

    dump          build/rpq_c0/duty/workload.vcd
    clk edges     6403 (bench cycles 6403)

``make c0-duty-bad`` renames one enable in a copy of the dump and must fail::

    caught as expected: missing from the dump: odd_write_enable

=====================  ====================  =============  ======
gate                   enable                edges passed   duty
=====================  ====================  =============  ======
``u_even_read_gate``   ``even_read_open``    212 of 6,403   3.31%
``u_odd_read_gate``    ``odd_read_open``     217 of 6,403   3.39%
``u_even_write_gate``  ``even_write``        202 of 6,403   3.15%
``u_odd_write_gate``   ``odd_write``         202 of 6,403   3.15%
=====================  ====================  =============  ======

The read side is counted over the same edges. A read is ``pick_even_valid`` or ``pick_odd_valid``, and the FIFO
counts as full when the picker has no room (``room_even``, ``room_odd``), the read in flight included.

========================================  ====  ===
edges                                     even  odd
========================================  ====  ===
reads                                     194   194
gate open, no read                        17    22
gate open, read FIFO full                 8     13
read with the gate closed                 0     0
gate opened with a read at the same edge  148   146
========================================  ====  ===

Expected power
--------------

B0 signed off at 96.5 mW at the workload. The twelve register files are counted at 76.8 mW of it (6.4 mW each), and
the logic, clock tree, registers and wires at 19.7 mW. Each register file costs 1.2 mW from the limits plus the
internal power of its clock pins, 1.345 pJ for every rising and every falling edge on ``rclk`` and on ``wclk``. At
933.4 MHz on every cycle, one clock pin costs 2 x 1.345 pJ x 933.4 MHz = 2.511 mW, so a register file costs
1.2 + 2 x 2.511 = 6.222 mW and the twelve 74.66 mW. That is 2.14 mW (2.8%) below 76.8 mW. B0's own report puts
76.25 mW on the register files (*Replay queue integration*, section Power), so part of the gap is the rounding to
6.4 mW. The rest is not explained by the clock pins, and it is carried unchanged below rather than scaled with the
duty.

With the gates, the power of each ``rclk`` scales with its bank's read duty and that of each ``wclk`` with the write
duty. The four gates and the two enable flops add about 0.02 mW, from the largest internal energies of the typical
LVT Liberty (about 3.8 fJ a cycle for ``ICGx1`` and 1.5 fJ for ``DFFHQNx1``) on every cycle. The 24 register-file
clock pins (25 fF each) also switch less often, which saves part of about 0.27 mW of the B0 clock network's
switching. That saving is not credited.

===============================================  ========  ============
power at the workload                            B0        C0 expected
===============================================  ========  ============
``rclk`` duty, even and odd                      100%      3.31%, 3.39%
``wclk`` duty, even and odd                      100%      3.15%, 3.15%
fixed, 12 register files                         14.40 mW  14.40 mW
clock pins, even bank (6 register files)         30.13 mW  0.97 mW
clock pins, odd bank (6 register files)          30.13 mW  0.99 mW
gap to 76.8 mW, unscaled                         2.14 mW   2.14 mW
register files, even bank                        38.40 mW  9.24 mW
register files, odd bank                         38.40 mW  9.26 mW
register files, 12                               76.80 mW  18.50 mW
gates and enable flops                           none      0.02 mW
logic, clock tree, registers, wires              19.70 mW  19.70 mW
total                                            96.50 mW  38.2 mW
===============================================  ========  ============

The expected total is 38.2 mW, 25.8 mW under the goal of at most 64 mW, and 36.1 mW without the unscaled gap. The
goal would still be met with a duty of up to 46% on all four gates.

Every power figure here is an estimate. The register-file Liberty is typical-only, and its clock power is
unconditional: each edge that reaches ``rclk`` or ``wclk`` costs 1.345 pJ whether or not the register file reads or
writes, so the estimate stands or falls with the edges that the gates pass. The 19.7 mW is B0's layout, and C0 is a
new layout with its own clock tree.

Marker gates
------------

The eight gates of the shadow marker (*Replay queue plan*, section Gated marker registers) were added to the probe
and to ``scripts/gate_duty.py``, and ``make GRADE=c0 c0-duty`` was run on the patched RTL of commit 8ed8fcd while
that commit's first layout ran, before its power was read. The register-file gates kept the duties above.

=====================  ===============  =========  ================  ======
gate                   registers        count      edges passed      duty
=====================  ===============  =========  ================  ======
``g_age[1].u_gate``    age 1            108        2,117 of 6,403    33.06%
``g_age[2].u_gate``    age 2            114        631 of 6,403      9.85%
``g_age[3].u_gate``    age 3            114        679 of 6,403      10.60%
``g_age[4].u_gate``    age 4            114        815 of 6,403      12.73%
``g_age[5].u_gate``    age 5            114        937 of 6,403      14.63%
``u_left_gate``        ages 6 to 9      216        1,376 of 6,403    21.49%
``u_history_gate``     miss history     129        1,370 of 6,403    21.40%
``u_ancestor_gate``    ancestor sets    216        3,426 of 6,403    53.51%
=====================  ===============  =========  ================  ======

In C0's layout of commit 85762c8 a register of these groups cost about 1.2 µW (0.519 mW for the 432 mask
registers, 0.325 mW for the 270 cancel-lane tags, 0.264 mW for the 216 ancestor registers, 0.133 mW for the 108
history tags; run record *C0 layout*, section Power by group), nearly all of it at the clock pin, since the outputs
change in under 2% of cycles. Scaling that with each gate's duty, the 1,125 registers save about 1.01 mW, and the
eight ICGx1 cost about 0.03 mW at the Liberty's internal energy. The leaf buffers behind the gates also switch less
often, which is not credited. C0 was therefore expected at 38.17 - 1.01 + 0.03 = 37.2 mW.

Opening on a fill
-----------------

The read gate must be open at the first edge at which a bank that had no eligible row reads. The common case is a
fill that makes the only row of an idle bank eligible. In the fill's cycle the bank has no eligible row and its read
gate is closed. ``next_eligible_even`` (or ``_odd``) already includes the row, so ``even_read_open`` is set at the
next edge, and the picker reads the row one edge later with the gate open. An enable taken from the previous cycle's
eligible rows (``c0/previous_eligibility.patch``) is still low at that edge, so the read is lost and the read FIFO
takes the bank's old record.

The workload dump holds 113 such openings in the even bank and 109 in the odd bank, out of the 148 and 146 openings
with a read in the table above. The first lies at edge 457 in both banks, and the twin of ``make c0-twin-bench``
fails the workload run two cycles later::

    fail run/test=workload: BENCH FAIL replay cycle 459: port 3 replays op 0 (0000000000000000), never issued since reset

The other eleven runs of the testbench were dumped once the same way with their own plusargs, outside any make
target. In all twelve runs the twin fails two cycles after the first opening with a read, and in six of them that
opening is the fill case.

==================  =======================  ======================  ==================
run                 first opening, any kind  first opening, fill     twin fails (cycle)
==================  =======================  ======================  ==================
workload            457                      457                     459
dependent_chains    45                       45                      47
second_miss         55                       55                      57
fills_under_issue   40                       40                      42
many_eligible       73                       349                     75
own_port            51                       201                     53
queue_full          196                      502                     198
early_fill          36                       143                     38
resets              260                      260                     262
axi                 271                      none                    273
random, seed 1      45                       45                      47
random, seed 2      65                       165                     67
==================  =======================  ======================  ==================

Unchecked
---------

The duty comes from a four-state simulation of the RTL. Sign-off's power run uses the routed netlist in its own
simulator, and its duty was not compared. The 0.02 mW of the gates and flops is taken from the Liberty tables, not
from a power run, and the unscaled gap of 2.14 mW was not traced to any pin.
