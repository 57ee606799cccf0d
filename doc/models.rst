Replay rule models
==================

Two Murphi models check the replay rules of ``rpq`` before the queue and arbiter RTL is written. The message
model follows operations, tags and miss slots through marking, cancel, queueing and replay. The pipeline model
follows queue rows through the pick, read, merge and shadow-exit pipeline with all of its tables. Both models fire
one rule per clock cycle, so every rule below is stated at cycle accuracy, and both check the same four kinds of
property: ownership, data, order and deadlock freedom.

The models are checked with rumur. ``make model`` generates the verifiers in ``build/model/``, compiles them with
``-O2 -mcx16`` and runs them with eight threads unless ``MODEL_THREADS`` says otherwise. It runs outside CI and
fails when rumur is missing, when a model reports an error, or when a run exceeds five minutes. On the 15-core
machine, shared with other jobs, ``make model MODEL_THREADS=4`` took 21 minutes, compiling included. The state
counts and times below come from that run.

Message model
-------------

``model/rpq_messages.m`` holds a program of four operations, of which operation 0 and one other are loads. Each
operation reads up to two older operations, so a program is a small dependency graph, and a load that reads
another load stands for an address that depends on a loaded value. The start state chooses the program.

=====================  ==============================================================================
state                  contents
=====================  ==============================================================================
operation              place (not issued, in flight, queued, picked, done), cycles since it was last on
                       the issue ports, replay flag, mark, mark on entry, slot mask, ancestor set, queue
                       row, how it last left the shadow (dropped, at the tail, in place)
load                   result due, the slot whose fill brings its value, miss history of four cycles
scheduler              per tag, a block from a consumer lane and a block from a miss lane
queue row              phase (free, waiting, picked, in the shadow), operations, slot mask, poison,
                       requeue flag, links with their first distance, far flag, cycles since its last
                       reinsertion
queue                  head, allocated count, outstanding-slot register, registered fill
memory system          slots outstanding at the memory side
checking               per operation, whether it read a wrong value on its last issue and whether its
                       destination holds the right value
=====================  ==============================================================================

In each cycle the model applies the registered fill and then the registered misses, marks the shadow from the
misses through direct reads and ancestor sets, marks the operations that enter the shadow, writes, rewrites or
frees the row in left row 1, and lets each bank pick its oldest eligible row from the state at the start of the
cycle. The surroundings follow the scheduler contract in *Replay queue interface*, section Scheduler contract. The
scheduler issues the next one or two independent operations, never reads a blocked tag, and leaves at most two
cycles unused while it may issue. Each load returns its result from one to seven cycles after it was on the issue
ports, and no later than three cycles after the first operation that read it. A miss names either slot, and a fill
names an outstanding slot, at most one per cycle.

The model reduces the pick and merge pipeline. A picked row can merge two cycles after its pick, the oldest row
that may merge takes the cycle, and a replay cycle carries one row and no new issue. Read buffers, sharing,
announcement and the starvation limit are left to the pipeline model. The space stall is modelled as its exact
condition, one free row for every new-issue cycle in flight.

===========================================  ===================================================================
check                                        how it is made
===========================================  ===================================================================
no operation retires with a wrong value      error when an unmarked operation that read a wrong value leaves
                                             the shadow, and an invariant that every destination is right
                                             once the queue drains
order and distance                           error when a replayed consumer enters unmarked while its producer
                                             waits, or closer to its replayed producer than at first issue
messages that a state does not expect        errors for a fill of a slot that the unit holds free, a tail row
                                             still in use, a marked row with no free row, a pick of a row
                                             that does not wait, and a replayed row that leaves the shadow
                                             without a row in flight
ownership                                    invariants that each queued, picked or replayed operation is held
                                             by exactly the row that it names
deadlock freedom                             from every state with no miss, result or fill pending, the queue
                                             drains within 80 cycles when the oldest row that may merge always
                                             does
===========================================  ===================================================================

The model has 81 programs. ``make model`` checks fourteen of them, chosen to cover a load that reads a load, two
independent loads, consumers of both loads, chains three deep and a second load late in the program, in 2,080,622
states and 213 seconds. All 81 programs run with ``MESSAGES_ALL=1 MODEL_TIMEOUT=1800`` and take 11,272,318 states
and 689 seconds without an error.

Pipeline model
--------------

``model/rpq_pipeline.m`` holds three queue rows, rows 0 and 2 in the even bank and row 1 in the odd bank, two
issue slots and two miss slots. Operations are not modelled. A new row leaving the shadow is unmarked or marked on
one issue slot, waits for at most one slot and reads at most one producer row, either the row written last at the
tail or the row rewritten last in place. A replayed row leaving the shadow is freed or marked again.

=====================  ==============================================================================
state                  contents
=====================  ==============================================================================
queue row              phase, marks, slot mask, links with their distance, far flag, cycles since its
                       tail write, its last rewrite in place and its last reinsertion
bank                   row being read with its poison and requeue flag, read buffer of three entries,
                       each with its poison, requeue flag and wait bit
pipeline               input register, merge output, shadow stages 1 to 5 and left row 1, each holding
                       new issue or up to two replayed rows with their marks on entry
arbiter                announcements for the next three merges, count of consecutive announced cycles,
                       ``sched_stall`` register and the value that the scheduler saw a cycle earlier,
                       cycles since the last reinsertion
queue                  head, the registered head of the last two cycles, allocated count,
                       outstanding-slot register, registered fill, registered miss of a replayed load
checking               per row, its producer row, their distance, whether the producer has been reinserted
                       since it was last marked, whether the row must be marked again, and the slots that
                       must fill before it may leave
=====================  ==============================================================================

The scheduler issues a row only in a cycle that follows a cycle with ``sched_stall`` low. Fills arrive in any
cycle for an outstanding slot. A replayed load misses again while its row
is in shadow stages 2 to 5 or in left row 1.

The model keeps the rules of the plan with three scaled numbers. The link window, the spacing history and, under the
model's own rule, the wait of a far row are four cycles instead of nine, the starvation limit is two, and the space
stall compares the free rows with the new-issue rows in flight plus two instead of the fixed ten, which is that
count's worst case. The pipeline from the merge to left row 1 keeps its length, so the entry compares keep their
reach of three cycles after a rewrite in place.

The constant ``RTL_RULES`` selects how a picked row goes back to the queue when a row that it links to is rewritten
in place. With 0 the model keeps the rule that it was written with, the fourth finding below. With 1 it follows
the RTL (*Replay queue plan*, sections Queue and Arbiter). The two rules differ as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - item
     - model's own rule (``RTL_RULES=0``)
     - RTL's rule (``RTL_RULES=1``)
   * - requeue bit
     - taken in the rewrite cycle by every picked row not yet merged, the heads merging in that cycle
       included, and by a far row when any older row is rewritten
     - registered at the end of the rewrite cycle by every picked row not yet merged, the row picked in that
       cycle included, so a head merging in that cycle takes none, and never taken by a far row
   * - entry compares
     - not modelled
     - a replayed row merging in the rewrite cycle of its producer row or up to three cycles later is marked as
       it enters
   * - far row
     - eligible when no older row waits, and leaves four cycles after the last reinsertion and when no older row
       is being read or buffered
     - eligible only as the registered head, the oldest valid row as the rows stood a cycle earlier
   * - new row
     - eligible in the cycle after its tail write
     - eligible from the second cycle after its tail write
   * - buffer head
     - held by spacing and while a producer row is being read or buffered in either bank, and never held when
       poisoned or requeued
     - held by spacing and by a wait bit, set when its read lands behind a producer row in the other buffer and
       cleared when that row merges. A requeued head is exempt from the wait bit and from the head link check. A
       poisoned head is held like any other.

Each run limits the new rows issued, the rows marked again by choice and the replayed-load misses. ``make model``
runs three configurations under each rule, and two more under the RTL's rule. In a queue of three rows the space
stall holds the scheduler whenever a row is queued, so the announce run leaves the space stall out, marks a new row
only while a queue row is free, and lets the scheduler issue in any cycle. The queue and misses runs leave the
scheduler at most one idle cycle while it may issue.

In the queue, misses and announce runs a row picked in the rewrite cycle of its producer row always merges within
three cycles of the rewrite, where the entry compares mark it, so those runs cannot tell whether the RTL takes a
requeue bit in that cycle. The requeue run lets such a row merge later. It starts the empty queue at row 1, as after
a wrap, so that a producer row and its reader can lie in one bank, and it sets the starvation limit to 1, a legal
``LIMIT`` value. It also leaves out the space stall and lets the scheduler issue in any cycle.

The chain run holds four rows and takes one miss slot and one issue slot, so that it fits in five minutes. It leaves
out the space stall, sets the starvation limit to 1 and lets the scheduler idle at most five cycles while it may
issue. It is the run that finds deliberate fault 10.

============  ====  ========  ============  ===========  ===========  =====  =========  =======
run           rule  new rows  marked again  load misses  space stall  limit  states     seconds
============  ====  ========  ============  ===========  ===========  =====  =========  =======
queue         own   5         1             0            yes          2      829,097    60
misses        own   4         1             1            yes          2      2,346,510  160
announce      own   3         0             0            no           2      531,330    36
rtl_queue     RTL   5         1             0            yes          2      877,017    65
rtl_misses    RTL   4         1             1            yes          2      2,463,004  154
rtl_announce  RTL   3         0             0            no           2      558,066    36
rtl_requeue   RTL   3         1             0            no           1      1,458,789  103
rtl_chain     RTL   4         1             0            no           1      1,357,162  112
============  ====  ========  ============  ===========  ===========  =====  =========  =======

The run names in ``build/model/`` carry the prefix ``rpq_pipeline_``, and ``PIPELINE_RUNS`` selects a subset.

===========================================  ===================================================================
check                                        how it is made
===========================================  ===================================================================
no loss or duplication                       errors when a replay merges while the input register holds new
                                             issue, a read finds its buffer full, a picked row was not waiting,
                                             or a marked row finds no free row
order, distance and fill                     errors when a row leaves before its producer row, closer to it than
                                             their first distance, or before a fill that it needs, unless it
                                             is marked as it enters
ownership                                    invariants that every picked or replayed row is in exactly one read,
                                             buffer entry or stage, that a bank buffers only its own rows, and
                                             that valid rows lie between head and tail
deadlock freedom                             from every state with no fill or miss pending, the queue drains
                                             within 60 cycles without new issue
===========================================  ===================================================================

What the models leave out
-------------------------

Neither model holds the six issue slots, tag reuse, the AXI registers, resets or the SRAM timing beyond its
one-cycle read. The message model does not check the cancel lane numbers, only their cycles, and leaves the
scheduler at most two idle cycles while it may issue, so longer distances between an operation and its producer
arise only from cancels. The pipeline model never fills a read buffer, because a bank holds at most two rows, so the
room rule that counts the read in flight is not exercised. It chooses the masks and producers of new rows freely
instead of deriving them from tags, so it covers more cases than the marker produces but does not check the
marking. It checks new issue against replays only in the announce run, and the space stall only with a
scheduler that idles at most one cycle. Queue rows with two producer rows and the 67 programs outside the default
list are not checked by ``make model``. The testbench covers these.

Under the RTL's rule the pipeline model still announces a replay cycle whenever a row is eligible, being read or
buffered, within the starvation limit, while the RTL announces only as long as the rows on their way out outnumber
the cycles already announced. The entry compares are modelled per row through its producer row, so a row is marked
as a whole when that row was rewritten in place up to three cycles before, and the marks of single operations are
not modelled. In the RTL a row picked in the rewrite cycle can be held beyond the compares by its spacing behind a
second producer. The model has one producer per row, and the requeue run reaches that delay through an older row in
the other buffer and a starved cycle instead.

The requeued head's exemption from its wait bit and from the head link check avoids a deadlock in a chain of three
rows, each reading the one before. The first two rows are rewritten in place while the third is picked, so the third
is requeued. When the first two are picked again after the third, the first sits behind the third in one buffer and
the second waits for it at the other buffer head. The third, if it waited for the second, would never leave.

The requeue run does not reach this state with three rows. The chain run does, and one of its traces has four rows
written in order, each reading the one before. The last row waits for a fill. The first row is marked again by
choice and waits for the same fill, and the second is marked again because it read the first. The ranges of the miss
and mark choices follow ``SLOTS`` and ``ISSUE``, so the chain run can take one miss slot and one issue slot, which
keeps four rows within five minutes. With one issue slot every two rows share a mark, so two replayed rows never
merge in one cycle.

Before the chain run was found, the following sizes were tried for fault 10 under the RTL's rule with ``LIMIT=1
MISSES=0 SPACE=0 REMARKS=1``. Each verifier was generated from ``model/rpq_pipeline.m`` with the constants set as
``model/model.mk`` sets them, on the 15-core machine while other jobs ran. "Stopped" means that the run was ended at
the time given without an error. The slots column gives the miss slots and the issue slots.

====  ======  =====  ========  ==============  =====  ==========  ==========  =======  =======
rows  window  slots  new rows  scheduler idle  fault  result      states      seconds  threads
====  ======  =====  ========  ==============  =====  ==========  ==========  =======  =======
3     4       2, 2   3         any             10     pass        1,458,773   110      4
4     4       2, 2   4         any             10     stopped     13,260,000  900      4
4     6       2, 2   4         any             10     stopped     8,810,000   900      2
4     6       2, 2   6         at most 1       10     stopped     7,620,000   600      2
4     6       2, 2   5         at most 2       10     stopped     8,810,000   600      2
4     6       1, 1   4         any             10     deadlock    893,984     120      2
4     6       1, 1   4         any             none   pass        5,853,411   643      4
4     6       1, 1   4         at most 5       10     deadlock    204,036     13       4
4     6       1, 1   4         at most 5       none   pass        4,729,487   537      4
4     4       1, 1   4         at most 5       10     deadlock    86,170      5        4
4     4       1, 1   4         at most 5       none   pass        1,357,162   137      4
====  ======  =====  ========  ==============  =====  ==========  ==========  =======  =======

The first row is the requeue run with fault 10, and the last two are the chain run. A window above six cycles
cannot be checked, because a row is freed six cycles after its merge and the model then reports that a consumer may
still need its spacing.

Findings
--------

The first runs, with the rules as the plan stated them, failed in four ways. Each case is a directed testbench
case.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - case
     - rule that the models now hold
   * - A row is picked in the cycle in which a replayed load's miss is registered. The slot goes into its mask,
       which is not used while it is picked, and its consumer replays before the fill.
     - A row picked in that cycle takes the slot as poison. The rows written or rewritten in that cycle take it
       into their masks.
   * - A fill is registered in the cycle in which a row is written at the tail or rewritten in place. The row
       keeps the filled slot and waits forever.
     - The registered fill also clears its slot in the rows written or rewritten in its cycle.
   * - A consumer row at one buffer head leaves while its producer row is still in the other bank's buffer
       behind a younger row, since spacing sees only rows that have been reinserted.
     - A buffer head leaves only when no row that it links to is still being read or buffered. When the older
       head is held, the younger head may leave alone.
   * - A producer row is marked again while its consumer waits in a read buffer. The consumer leaves after the
       producer's marks have left the four left rows.
     - A picked row whose linked producer, or for a far row any older row, is rewritten in place before the
       consumer merges is marked as it enters and returns to the queue.

Two further rules came from deadlocks that the models showed in the fixes themselves. A head that will be marked as
it enters, because it is poisoned or requeued, is never held by spacing or by its producer, or it can block its
own producer behind it in one buffer. A far row is requeued only when an older row is rewritten, or two far rows can
return each other to the queue without end.

Both rules belong to the model's own requeue rule. The RTL holds a poisoned head like any other and takes no requeue
bit for a far row. Its wait bit covers only the producer rows that were already in the other buffer when the read
landed, so a head never waits for a row picked after it, and a far row is picked only as the head. The runs under
the RTL's rule pass, with no deadlock and no error, so the model finds no fault in the RTL's requeue rule at its
scale. The bit on a row picked in the rewrite cycle is needed, as deliberate fault 9 shows in the requeue run, and
so is the requeued head's exemption, as deliberate fault 10 shows in the chain run.

Rules the specification must state
----------------------------------

Writing the models needed these rules, which the plan left open or stated only in part. Each belongs in *Replay
queue interface*. The models were finished after the RTL, and the specification and the RTL have not yet been
checked rule by rule against this list.

The four findings were checked against the RTL by reading it. A row picked in the cycle of a replayed load's miss
takes that miss as poison in its SRAM read stage, and the masks of rows leaving the shadow are cleared by the
registered fill before they are written, so the first two findings do not apply to it. The third was already held by
the wait bits and the link check between the two buffer heads. The fourth was missing and is review finding R3-1,
seen by the testbench at random seed 100. The RTL now returns such a row to the queue with a requeue bit, which
exempts the buffer head from its wait bits and the head link check but not from its spacing hold. The spacing hold
only counts down from rows that have already left, so it cannot wait for a row behind the head. The pipeline
model's own rule exempts such a head from spacing too, and ``RTL_RULES=1`` checks the RTL's rule instead. The
directed testbench cases for all four are listed in *Testbench*.

- In one cycle the registered fill is applied before the registered misses, so a new miss on the filled slot keeps
  it outstanding, and the rows and operations that it marks wait for the next fill.
- A miss of a replayed load adds its slot to every waiting row, to the rows written or rewritten in its cycle and,
  as poison, to every row that is picked and not yet merged, including a row picked in its cycle.
- A registered fill clears its slot in every row, buffer entry and shadow operation, including the rows written in
  its cycle.
- A link counts only while the row that it names lies between the head and the linking row. Spacing uses the
  counted links.
- A far row is eligible only as the head, which the queue finds a cycle late. No older row is then left to be
  rewritten in place, so the row needs no requeue bit. The pipeline model's own rule, under which a far row is
  eligible when no older row waits and leaves nine cycles after the previous reinsertion, passes as well.
- A replayed row that merges in the cycle in which its producer row is rewritten in place, or in the three cycles
  after it, is marked by the entry compares. The requeue bits can therefore be registered at the end of the rewrite
  cycle, but a row picked in that cycle must take one.
- The scheduler frees a tag that was on a consumer lane when its writer is on the issue ports again, and a tag that
  was on a miss lane when the fill arrives. A tag that was on both waits for both. A miss-lane cancel that reaches
  the scheduler after the fill for that miss blocks nothing.
- The bound on load results, no reader on the issue ports before R−3, holds for replayed loads and their replayed
  readers too. Spacing keeps each replayed reader at least as far from its producer as at first issue, so the bound
  holds when a load's result latency is no longer on replay than on first issue.
- The miss history keeps every registered miss of the last four cycles, and one tag can appear in it twice, when a
  replayed load misses again within four cycles of its previous miss.
- The space stall is high while the free rows are no more than the new-issue rows between the input register and
  left row 1 plus the two issue cycles before the stall takes effect.

Deliberate faults
-----------------

Each model can be run with one wrong rule switched on. ``make model MESSAGES_BUG=n`` or ``make model
PIPELINE_BUG=n`` selects the rule, and ``PIPELINE_RUNS`` can name the run that shows it, since the first failing run
stops the target. Every wrong rule gives a counterexample. Faults 1 to 8 are given under the model's own rule and
were not run under the RTL's. Fault 9 was run under both rules, and fault 10 under the RTL's rule only, since the
model's own rule exempts a requeued head from everything anyway.

======================  ===========================================  ==========================================
setting                 wrong rule                                   report
======================  ===========================================  ==========================================
``MESSAGES_BUG=1``      the fill is applied after a miss on its      a fill named a slot that the unit holds
                        slot in one cycle                            free
``MESSAGES_BUG=2``      a replayed row marked again is written at    a consumer was reinserted while its
                        the tail                                     producer still waits
``MESSAGES_BUG=3``      picked rows are not poisoned                 an operation left the shadow unmarked after
                                                                     reading a wrong value
``MESSAGES_BUG=4``      a row picked in the cycle of a replayed-     an operation left the shadow unmarked after
                        load miss takes the slot into its mask       reading a wrong value
``PIPELINE_BUG=1``      a replayed row marked again is written at    a consumer row was reinserted before its
                        the tail                                     producer row (queue run)
``PIPELINE_BUG=2``      a consumer row is eligible while its         a consumer row was reinserted before its
                        linked producer waits                        producer row (queue run)
``PIPELINE_BUG=3``      a replay is announced two cycles ahead       a replay displaced new issue from the input
                                                                     register (announce run)
``PIPELINE_BUG=4``      the space stall is one row short             a marked row found no free queue row
                                                                     (queue run)
``PIPELINE_BUG=5``      spacing is not applied                       a consumer row was reinserted closer to its
                                                                     producer than their first distance (queue
                                                                     run)
``PIPELINE_BUG=6``      a fill does not clear the rows written in    the queue does not drain (queue run)
                        its cycle
``PIPELINE_BUG=7``      a picked row stays picked when its           a consumer row was reinserted before its
                        producer row is marked again                 producer row (queue run)
``PIPELINE_BUG=8``      a buffer head leaves while its producer      a consumer row was reinserted before its
                        row is still being read or buffered          producer row (announce run)
``PIPELINE_BUG=9``      a row picked in the rewrite cycle of its     a consumer row was reinserted before its
                        producer row takes no requeue bit            producer row (rtl_requeue run, 309,520
                                                                     states, and queue run)
``PIPELINE_BUG=10``     a requeued head keeps its wait bit and the   the queue does not drain (rtl_chain run,
                        head link check                              609,201 states)
======================  ===========================================  ==========================================

With fault 9 the rtl_requeue run fails in the drain that the deadlock invariant runs from its last state. Row 1 has
been marked again by choice and waits for a slot, row 2 reads it and is in left row 1 with its mark, and row 0 reads
row 2. The fill frees rows 1 and 0, and both are picked in the cycle in which row 2 is rewritten in place, row 0
without a requeue bit. Row 1 is older and marked on the same issue slot, so it merges alone, the next cycle is
left to new issue by the starvation limit, and row 0 merges unmarked more than three cycles after the rewrite,
ahead of row 2, which was picked again behind it in the even buffer.
