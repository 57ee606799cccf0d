Mutants
=======

Sign-off's mutant check on the RTL at depth 96 with the twelve testbench runs. The first column is a run of the
check alone (``--only mutants``) before the testbench gained cases for its survivors; the second is the whole run of
*First sign-off*, on the same draw.

==============  ===============  ===============  ======
mutants         first run        after new cases  bar
==============  ===============  ===============  ======
all             22 of 30 (73%)   24 of 30 (80%)   85%
control         13 of 20 (65%)   13 of 20 (65%)   70%
==============  ===============  ===============  ======

The new cases caught 16 and 29 (link and producer order across every queue row in ``many_eligible``) and 97 (the
fill-to-replay latency now checked exactly at five cycles in every queue row, in ``workload``). These survive, as
sign-off reports them::

    survivor 4 (all): rtl/rpq_capture.sv:199: bit 0 of 'left_valid_q[i-1]' stuck at 0, in the logic of u_capture.left_valid_q (Yosys's $memrd_v2, pin DATA, bit 0 of 6)
    survivor 17 (all): rtl/rpq_queue.sv:235: bit 4 of 'state[row].mask & fill_bits' stuck at 1 in '|(state[row].mask & fill_bits)', in the logic of u_queue.touched (Yosys's $reduce_or, pin A, bit 4 of 8)
    survivor 18 (all): rtl/rpq_arbiter.sv:233: 'head_ready[0] & share' stuck at 0 in '~head_valid[0] | ~even_older | (head_ready[0] & share)', in the logic of u_arbiter.merge
    survivor 23 (all): rtl/rpq_queue.sv:265: 'lower_prefix[row] | lower_prefix[((row >> level) << level) - 1]' inverted in 'lower_prefix[row] | lower_prefix[((row >> level) << level) - 1]', in the logic of u_queue.after_head_next
    survivor 26 (all): rtl/rpq_queue.sv:296: u_picker_odd.pick_onehot[43] stuck at 0 in '~pick_onehot[producer]', in the logic of u_queue.eligible_next
    survivor 27 (all): rtl/rpq_queue.sv:409: u_queue.g_row[52].row_origin[8] stuck at 0 (Yosys's $dff, pin Q, bit 7 of 9)
    survivor 102 (control): rtl/rpq_arbiter.sv:101: 'offset == (ROW_BITS+1)'(distance)' stuck at 0, in the logic of u_arbiter.odd_follows
    survivor 103 (control): rtl/rpq_arbiter.sv:101: 'offset == (ROW_BITS+1)'(distance)' stuck at 0, in the logic of u_arbiter.odd_follows
    survivor 104 (control): rtl/rpq_queue.sv:235: 'load | free | pick_onehot[row]' stuck at 1 in 'touched[row] | (|(state[row].mask & fill_bits))', in the logic of u_queue.touched
    survivor 106 (control): rtl/rpq_queue.sv:296: 'origin[row].links[distance-1] & waiting_next[producer]' stuck at 0, in the logic of u_queue.eligible_next
    survivor 108 (control): rtl/rpq_capture.sv:188: 'left_valid_q[i] <= '0' inverted, in the logic of u_capture.left_valid_q
    survivor 109 (control): rtl/rpq_arbiter.sv:337: 'fifo_wait[bank][entry] <= '0' stuck at 0, in the logic of u_arbiter.fifo_wait
    survivor 112 (control): rtl/rpq_queue.sv:296: u_queue.origin[1276] stuck at 0 in 'origin[row].links[distance-1] & waiting_next[producer]', in the logic of u_queue.eligible_next

Reasons given so far, none of them proved:

- 17 and 104 force the enable of a row's clock gate high, which looks like a power-saving enable with no effect at
  the ports, but was not set aside as such in this draw.
- 18 and 26 change only when two rows share a cycle or when a row becomes eligible a cycle later. The specification
  limits sharing and never requires it, so the ports may not show them.
- 27 sets a link bit eight rows back. Under the scheduler contract a reader follows a new-issue producer by at most
  seven cycles, so the case may be unreachable.
- 102 and 103 break the link comparison between the two read-buffer heads at one offset. The directed chains cover
  offsets 1, 3, 5 and 7 in both bank orders; the mutated offset was not reached.
- 4, 23, 106, 108, 109 and 112 were not reached by the added cases.

The requeue RTL (commit 34e6480) moved the draw little. Its first run of the check alone, on the testbench of
commit 45e6aac, still caught 24 of 30 and reached 14 of 20 control mutants, because 109 was set aside by the
command's rule and redrawn. The testbench of commit 53238be added three cases for the survivors: a link walk in
``dependent_chains`` over every ring row at every offset one to nine, an age-order walk in ``many_eligible`` with
every ring row as a producer, and replayed loads in ``second_miss`` that miss again one to seven cycles after
their replay. The check alone then gave::

    pass all 90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
    pass control 80 % (at least 70), 16 of 20 caught (4 others proved equivalent, 1 set aside)

==============  ===================  ===================  ======
mutants         commit 45e6aac       commit 53238be       bar
==============  ===================  ===================  ======
all             24 of 30 (80%)       27 of 30 (90%)       85%
control         14 of 20 (70%)       16 of 20 (80%)       70%
==============  ===================  ===================  ======

The whole A0 run on the layout of commit 14f65dd, with the same testbench, drew the same mutants but did not set
17 aside, so 17 stood as a survivor and the check gave 26 of 30 (86.7%) and 16 of 20 (80%), both over their bars.
17 holds the clock-gate enable of one queue row high in every cycle, which costs clock power and changes no port,
and no case catches it.

The new cases caught 4 (slot 0 of the left rows, through the second miss at latency seven), 26 (the link of row 52
nine rows back) and the control mutants 106 and 112 (links at offset two on rows 95 and 4). Mutant 17 was set aside
by rule and its replacement was caught by ``resets``. These survive:

- 18 stops two rows from sharing a cycle. The specification permits sharing and never requires it, so no check
  can follow from it.
- 23 gives a wrong head for one cycle, only when the head wraps onto row 47. It shows only as a wrong ``STATUS``
  in that cycle or a one-cycle space stall with at least 78 rows in use, and no case aims at it.
- 25 lets row 95 become eligible one cycle early when its producer row 87, eight rows back, is picked. A case
  needs one fill for each pair of row and offset with empty read buffers, several thousand cycles more than the
  runs allow.
- 102 breaks the link compare between the two buffer heads at offset two, which cannot occur, since rows two
  apart lie in one bank. This is a reason, not a proof.
- 103, 104 and 108 have no case. 104 forces a row's clock-gate enable high and 108 changes a reset value, and no
  effect at the ports was found for either.

The frozen RTL with the testbench of commit 16d6ca0 was then run again with the check alone (``signoff run
signoff/rpq.toml --only mutants``). It drew the same mutants::

    pass all 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
    pass control 85 % (at least 70), 17 of 20 caught (5 others proved equivalent, 1 set aside)

17, 18, 23 and 25 survived in the first draw and 102, 103 and 108 in the control draw. 104, a survivor of the
whole A0 run, was proved equivalent this time, so its proof does not always finish in the time allowed, and 109 was
set aside as before.

Two cases were added for the survivors whose effect reaches a port.

- 23 inverts one node of the head's find-first, the term that carries rows 40 to 43 into row 46 when the search
  wraps round the ring. When the head wraps onto row 47 with rows 0 to 46 empty, the head reads 0 for one cycle and
  ``STATUS`` gives 47 free rows too few. In ``queue_full`` a head row now waits at ring row 95 while rows 0 to 46
  are written behind it and released, and a ``STATUS`` read samples the cycle in which the head row's replay lets
  the head wrap onto the tail at row 47.
- 25 keeps row 95 blocked for one cycle after its producer row 87, eight rows back, is picked. In
  ``many_eligible`` producers at rows 86 and 87, readers of their unqueued operations at rows 94 and 95 and a
  younger row in each bank are released by one fill. Each reader is eligible in the cycle after its producer's
  pick and must leave ahead of the younger row of its bank.

The combined run ``signoff run signoff/rpq.toml --only bench,coverage,mutants``, on the working tree of commit
16d6ca0 with these cases, caught both::

    23,all,caught,test=queue_full,"rtl/rpq_queue.sv:276: 'lower_prefix[row] | ...' inverted ..."
    25,all,caught,test=many_eligible,"rtl/rpq_queue.sv:307: u_picker_odd.pick_onehot[43] stuck at 0 ..."
    BENCH FAIL queue space cycle 1103: STATUS as the head wraps onto the tail: STATUS gives 49 free rows, 96 expected
    BENCH FAIL order cycle 18645: row 95, eight rows behind its producer, left in 18630, the younger row 1 in 18623

That run also proved 17 equivalent and redrew it as 32, which ``axi`` caught. Its bench and coverage checks passed,
with 726 of 726 lines and 191 of 191 branches, and the twelve runs took 3.46 s of simulation against 3.19 s before
the cases were added (``--only bench`` on commit 16d6ca0).

==============  =======================  =======================  ======
mutants         commit 16d6ca0           with the new cases       bar
==============  =======================  =======================  ======
all             26 of 30 (86.7%)         29 of 30 (96.7%)         85%
control         17 of 20 (85%)           17 of 20 (85%)           70%
==============  =======================  =======================  ======

17 and 104 each hold the clock gate of one row group of the even bank open in every cycle, 17 that of rows 0 to
14 through the fill term of row 0, and 104 that of rows 16 to 30 through the load, free and pick term of row 24.
The enable drives nothing but the gate, and a row that the gate clocks without cause loads its own state again,
apart from the slots of a replayed miss in a row that is not waiting, whose mask is replaced before it is read. No
port shows either mutant, and the combined run proved both equivalent. The testbench has no check of the gates
themselves, because sign-off's rules for the bench keep it outside the unit, and the mutant check runs the bench
on a flattened copy of the RTL in which the gates' paths do not exist.

These survive, as the combined run reports them::

    survivor 18 (all): rtl/rpq_arbiter.sv:256: 'head_ready[0] & share' stuck at 0 in '~head_valid[0] | ~even_older | (head_ready[0] & share)', in the logic of u_arbiter.merge
    survivor 102 (control): rtl/rpq_arbiter.sv:108: 'offset == (ROW_BITS+1)'(distance)' stuck at 0, in the logic of u_arbiter.odd_follows
    survivor 103 (control): rtl/rpq_arbiter.sv:108: 'offset == (ROW_BITS+1)'(distance)' stuck at 0, in the logic of u_arbiter.odd_follows
    survivor 108 (control): rtl/rpq_capture.sv:188: 'left_valid_q[i] <= '0' inverted, in the logic of u_capture.left_valid_q

None of the reasons below was proved by a tool.

- 18 stops the odd head from going with an older even head that is ready and shares no slot with it, so the two
  rows leave in consecutive cycles. *Replay queue interface*, section Replay, lets two groups share a cycle and
  never requires it, and its replay rate is given for full rows, which cannot share, so no check follows from it.
- 102 drops the compare between the two buffer heads at offset two. Wherever the compare is used both heads are
  valid, the even head's row is even and the odd head's row is odd, so the offset between them is odd and never
  two. The mutant cannot change an output by this argument.
- 103 drops the same compare at offset nine, so an odd head could go with or ahead of the even head nine rows
  before it. A row is picked at the earliest in the cycle after its producer row, which by then has left or waits
  in the other buffer, where the wait bits hold the row behind it. A producer that reaches its buffer later has
  been rewritten in place in between, which sets the row's requeue bit, and that bit overrides the compare. No
  case was found in which the compare decides, and random seeds 3 to 40 of the testbench of commit 16d6ca0 all
  pass on the mutant.
- 108 resets the valid bits of the left rows to ones. For the five cycles after a core reset, left rows then read
  as valid with destination tag 0, no marks and no replay bit. Their valid bits reach the outputs only through tag
  compares, which never match tag 0, through the exit of left row 1, which writes or frees a queue row only with a
  mark or a replay bit, and through the clock gate of the left rows. No port or register shows the mutant, and the
  reset state that the ports do show (``sched_stall``, the cancel lanes, ``STATUS`` and the counters, checked in
  ``resets``) is the same with it.

The model's new producer order rule, a row that leaves before the first replay of a producer row that it read at
first issue, was also run on the mutant bench as the check builds it. It fails on 9, 106, 112 and 28, which the
link checks of ``dependent_chains`` catch as well.

The whole A0 and B0 runs of *Release 1.0* (``make signoff`` at commit f6c4787) drew the same mutants and caught 29
of 30 and 17 of 20 in each, with the same four survivors.

C0's patched RTL
----------------

C0's mutants are drawn from the patched copies of ``rpq_sram``, ``rpq_queue``, ``rpq_marker`` and ``rpq``, so the
draw differs from A0's. C0's whole run with ``--record`` on the layout of commit 4df6daa, before the marker's gates,
caught 28 of 30 and 16 of 20 and passed both bars. Its survivors were 17 and 104 (a queue row's clock-gate enable
held at one), A0's 18, 102, 103 and 108, and it set 109 aside.

With the marker's gates (commit 8ed8fcd) the whole run with ``--record`` on that commit's layout gave, with the
locked testbench::

    all: 96.667 % (at least 85), 29 of 30 caught (1 set aside)
    control: 65 % (at least 70), 13 of 20 caught (4 others proved equivalent)

A run of ``--only coverage,mutants`` on the same sources before it gave the same draw and verdicts. These survive::

    survivor 18 (all): rpq_arbiter.sv:256: 'head_ready[0] & share' stuck at 0 in '~head_valid[0] | ~even_older | (head_ready[0] & share)', in the logic of u_arbiter.merge
    survivor 104 (control): rpq_arbiter.sv:108: 'offset == (ROW_BITS+1)'(distance)' stuck at 0, in the logic of u_arbiter.odd_follows
    survivor 105 (control): rpq_marker.sv:513: '|mark_q[a]' stuck at 1, in the logic of u_marker.left_open
    survivor 106 (control): rpq_arbiter.sv:108: 'offset == (ROW_BITS+1)'(distance)' stuck at 0, in the logic of u_arbiter.odd_follows
    survivor 107 (control): rpq_queue.sv:246: 'load | free | pick_onehot[row]' stuck at 1 in 'touched[row] | (|(state[row].mask & fill_bits))', in the logic of u_queue.touched
    survivor 108 (control): rpq_clock_gate.sv:12: 'enable | reset' stuck at 1, in the logic of u_marker.u_left_gate.gated_clk
    survivor 112 (control): rpq_capture.sv:188: 'left_valid_q[i] <= '0' inverted, in the logic of u_capture.left_valid_q
    survivor 113 (control): rpq_arbiter.sv:365: 'fifo_wait[bank][entry] <= '0' stuck at 0, in the logic of u_arbiter.fifo_wait

- 18, 104, 106 and 112 are A0's 18, 102, 103 and 108, with the reasons above.
- 107 is the earlier draw's 104, which holds a queue row's clock-gate enable at one. ``touched`` is the enable of the
  row's clock gate and drives nothing else, and a row clocked without cause loads its own state again, so the
  mutant clocks the queue rows in more cycles and changes no port. Its companion 17 of the all draw is now set aside
  by sign-off's rule, without proof.
- 105 and 108 hold the marker's left-row gate open in every cycle, 105 through one term of ``left_open`` and 108
  through the gate wrapper's enable. ``make c0-gate-proof`` proves by k-induction that, wherever ``left_open`` is
  low outside reset, every register behind the gate loads the value it already holds, so the edges that either
  mutant adds change no register and no output. Sign-off's own proof, which runs each mutant under a limit of 20 s
  of CPU (its command line), does not replace them, and its log gives no verdict. The marker's registers match only
  under the invariant that a mask is held only beside a mark, which a search for equal registers does not find, so
  they count as survivors. No testbench can catch them, because they change no port in any cycle.
- 113 changes the reset of a read FIFO entry's wait bits. The earlier draw set it aside by sign-off's rule as 109,
  and the revision's run, on the grade's patched RTL, left it a survivor. An entry's wait bits are written when a
  row arrives in it and are read only while the entry holds a row, which it can hold only after such a write since
  reset, so their reset value is never read. This reason was not proved by a tool.

Control falls one short of the bar. Counted as proved equivalent, 105 and 108 would leave 13 of 18 (72%). The
testbench is locked, the draw and the design stay as they are, and sign-off's proof time is not a setting of the
configuration (``patience`` leaves it at 20 s), so the item stands in ``signoff/pending`` with a reason that begins
with ``tool:``, and ``make c0-gate-proof`` stands in for it. C0 is not signed off while that row stands.

Repaired RTL
------------

The RTL that repairs the replay links and the reset crossings, with the testbench that checks them (commit 711cfab),
was run with the check alone on A0 and C0 (``signoff run signoff/NAME.toml --only mutants``)::

    rpq     all: 100 % (at least 85), 30 of 30 caught (3 others proved equivalent)
    rpq     control: 80 % (at least 70), 16 of 20 caught (5 others proved equivalent)
    rpq_c0  all: 100 % (at least 85), 30 of 30 caught (3 others proved equivalent)
    rpq_c0  control: 80 % (at least 70), 16 of 20 caught (6 others proved equivalent, 1 set aside)

Both pass their bars. A0's survivors are 102 and 103 (``odd_follows``), 108 (the reset of ``left_valid_q``
inverted) and 109 (the reset of ``fifo_wait`` stuck at 0), and C0's the same four as 104, 106, 112 and 113, with the
reasons above, none proved. In C0's draw sign-off's own proof showed 108, the marker's left-row gate held open,
equivalent, and set 105 aside, so the item that stood open as a fault of the command no longer failed and its row
is gone from signoff/pending. 18 of the all draw is caught. No case was added for the four survivors in this round.

In the whole C0 run of ``make signoff`` at commit 294480e, two runs side by side with seven jobs each, sign-off's
proof gave no verdict on 105 and 108 within its limit of 20 s of CPU a mutant, and they counted as survivors again::

    control: 70 % (at least 70), 14 of 20 caught (5 others proved equivalent)

That meets the bar with nothing to spare. ``make c0-gate-proof`` proves both mutants change no register. Whether
the proof finishes depends on the load of the machine, so the C0 item can fail again on a busier run; it is listed
among the open items.

In the whole C0 run of ``make signoff`` at commit 2869792, again two runs side by side with seven jobs each, the
proof showed seven mutants equivalent and C0 reached the other levels' figure::

    rpq_c0  control: 80 % (at least 70), 16 of 20 caught (7 others proved equivalent)

A0, B0, the grade and the revision caught 30 of 30 and 16 of 20 in that run, and the four survivors are the same
at every level. No case was added for them.
