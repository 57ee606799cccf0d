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
