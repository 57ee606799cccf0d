--- a/tb/README.rst
+++ b/tb/README.rst
@@ -22,7 +22,10 @@
 A replay is judged against the cancels, fills and replays seen before it. The model counts the queue rows in use
 as *Replay queue interface*, section Queue space, defines them, from the oldest row held to the newest, and so
 knows the free rows of every cycle. ``QUEUE_DEPTH`` is taken from ``STATUS``, which every run reads after the
-reset.
+reset. The model also follows the miss slots that ``STATUS`` reports as outstanding in ``rpq_1ghz_m1``, as
+*Replay queue interface*, section Registers, defines them. A miss or a fill at the ports shows from the
+second cycle after it, a fill and a new miss on one slot in one cycle leave the slot outstanding, and a core
+reset ends every slot. Bits 23:16 of ``STATUS`` are expected at 0 in the cycles in which bit 0 reads 1.
 
 Rows are taken in a ring, so the number of rows taken since the reset, modulo ``QUEUE_DEPTH``, gives a ring row
 for each new row. Two directed cases walk over every ring row, which covers every queue row whichever row the
@@ -134,6 +137,8 @@
                     A+2 or after A+3
 slot reuse          a fill and a new miss on one slot in one cycle release the wrong consumers
 stray fill          a fill of a slot that is not outstanding releases a replay or raises ``sched_stall``
+outstanding slots   ``STATUS`` bits 23:16 differ from the slots that the model holds outstanding in the cycle
+                    that ends at the edge accepting the read
 core reset          outputs are not at their reset values from the first edge of a core reset, ``sched_stall``
                     does not fall at the edge that leaves it, or no slot can be presented in the cycle after
 axi reset           AXI ready or valid outputs are high during an AXI reset, or the first access after it is
@@ -218,7 +223,10 @@
                              cancel; a row rewritten in place after a replayed load's second miss, with the
                              fill of that miss a cycle before, in or after the cycle of the rewrite; a fill
                              and a new miss on one slot in one cycle, and a fill of a slot that is not
-                             outstanding
+                             outstanding; ``STATUS`` read for the last cycle before a miss or a fill shows
+                             and for the first cycle in which it shows, with up to four slots outstanding,
+                             and 100 reads back to back under traffic with fills one to 24 cycles after
+                             their miss
 ``+test=resets``             a core reset in mid-traffic with every register accessed during it, new           DR-8
                              issue and a counter read in the first cycle after it; an AXI reset during a
                              drain with a write in progress, and a read in the first cycle after it; a core
@@ -226,12 +234,16 @@
                              resets with replays counted and a row held before each, where each counter and
                              ``STATUS`` is read at the first ``axi_clk`` edge of the reset, on its first or
                              second ``clk`` edge, and at the edge that leaves it or the ``axi_clk`` edge
-                             after that
+                             after that; ``STATUS`` with three slots outstanding before a core reset, at
+                             its first edge, during it, and at the edge that leaves it or in the first
+                             cycle after it
 ``+test=axi``                reset values, ``LIMIT`` byte lanes and ignored bits, read-only and unmapped        .
                              addresses, address and data in either order, slow response takers, a read
                              and a write of ``LIMIT`` in one cycle, and drains with ``LIMIT`` at 1, 0, 3
                              and 255 while new issue waits; an AXI reset just after an ``axi_clk`` edge in
-                             a drain with ``LIMIT`` at 1, once in each phase of its alternation
+                             a drain with ``LIMIT`` at 1, once in each phase of its alternation; two slots
+                             outstanding into an AXI reset, one of them filled and another missed during
+                             it, and ``STATUS`` read first after it
 ``+test=random +seed=1``     3,000 cycles of random traffic with shared and reused slots, fills from one      all
                              cycle after their miss, replayed loads that miss again, loads without a
                              destination and changes of ``LIMIT``
--- a/tb/rpq_ref_model.sv
+++ b/tb/rpq_ref_model.sv
@@ -122,6 +122,10 @@
   int reset_first = NONE;
   int reset_last = NONE;
 
+  // miss slots by the cycle of the inputs that set them
+  int slots_cycle[RING];
+  logic [7:0] slots_hist[RING];
+
   // results
   int trace_op = 0;
   int trace_tag = 0;
@@ -158,6 +162,7 @@
     far_by_group = 0;
     for (int i = 0; i < RING; i++) begin
       free_cycle[i] = NONE;
+      slots_cycle[i] = NONE;
     end
     reset();
   endfunction
@@ -337,6 +342,7 @@
         end
       end
     end
+    record_slots(n);
 
     check_space_stall(n, stall);
     check_exe(n, exe_valid, exe_replay, exe_op);
@@ -359,6 +365,30 @@
     return cycle >= 0 && hist_cycle[cycle % RING] == cycle ? hist_stall[cycle % RING] : 1'bx;
   endfunction
 
+  function void record_slots(int n);
+    slots_cycle[n % RING] = n;
+    for (int s = 0; s < 8; s++) begin
+      slots_hist[n % RING][s] = outstanding[s];
+    end
+  endfunction
+
+  // a cycle in core reset, after reset() has ended every slot
+  function void step_reset(int n);
+    record_slots(n);
+  endfunction
+
+  // outstanding slots as STATUS bits 23:16 give them in a cycle, from the inputs two cycles before
+  function int slots_in(int cycle);
+    int c = cycle - 2;
+    if (core_in_reset(cycle)) begin
+      return 0;
+    end
+    if (c < 0 || slots_cycle[c % RING] != c) begin
+      return NONE;
+    end
+    return int'(slots_hist[c % RING]);
+  endfunction
+
   // rst_n moves between edges, so the cycle in which it falls ends at the first edge of the reset, and the one in
   // which it rises is followed by two more cycles in reset
   function void reset_fell(int cycle);
--- a/tb/rpq_tb.sv
+++ b/tb/rpq_tb.sv
@@ -296,6 +296,11 @@
   int first_issue_after_reset = NONE;
   int queue_depth = NONE;
   bit status_polling = 0;
+  int reads_before_miss = 0;
+  int reads_after_miss = 0;
+  int reads_before_fill = 0;
+  int reads_after_fill = 0;
+  int most_slots_read = 0;
   int first_replay_after = NONE;
   int first_replay_cycle = NONE;
   int replay_log_cycle[$];
@@ -836,6 +841,7 @@
       reset_scheduler();
       core_was_reset = 1;
     end
+    model.step_reset(n);
     iss_valid = garbage_in_reset ? noise[5:0] : '0;
     iss_op = garbage_in_reset ? records : '0;
     ld_valid = garbage_in_reset ? noise[8:6] : '0;
@@ -1315,15 +1321,16 @@
   endtask
 
   // free rows in STATUS, read with the queue empty the first time, give QUEUE_DEPTH, and later reads the count of
-  // the cycle that ends at the edge accepting the address
+  // the cycle that ends at the edge accepting the address, as do the outstanding slots
   task automatic expect_status(bit in_reset, string what);
     logic [31:0] data;
     logic [1:0] response;
     int free;
     int expected;
     int cycle;
+    int slots;
     axi_read(12'h00c, 0, data, response);
-    if (response !== OKAY || data[0] !== in_reset || data[7:1] !== '0 || data[31:16] !== '0) begin
+    if (response !== OKAY || data[0] !== in_reset || data[7:1] !== '0 || data[31:24] !== '0) begin
       fail("axi read", $sformatf("%s: STATUS %h with %b, bit 0 should be %0d", what, data, response, in_reset));
       return;
     end
@@ -1332,6 +1339,14 @@
       fail("case reached", $sformatf("%s: STATUS read for cycle %0d, which is %s a core reset", what, cycle,
                                      in_reset ? "outside" : "in"));
     end
+    slots = model.slots_in(cycle);
+    if (slots == NONE) begin
+      fail("outstanding slots", $sformatf("%s: no slots recorded for cycle %0d", what, cycle));
+    end else if (data[23:16] !== 8'(slots)) begin
+      fail("outstanding slots", $sformatf("%s: STATUS gives slots %b for cycle %0d, %b expected", what, data[23:16],
+                                          cycle, 8'(slots)));
+    end
+    count_slot_changes(cycle);
     free = int'(data[15:8]);
     if (queue_depth == NONE) begin
       if (free < 96 || free > 128 || model.span != 0) begin
@@ -1349,6 +1364,32 @@
     end
   endtask
 
+  // reads on either side of the cycle in which a miss or a fill first shows
+  function automatic void count_slot_changes(int cycle);
+    int earlier = model.slots_in(cycle - 1);
+    int slots = model.slots_in(cycle);
+    int later = model.slots_in(cycle + 1);
+    if (earlier == NONE || slots == NONE || later == NONE || model.core_in_reset(cycle - 1) ||
+        model.core_in_reset(cycle + 1)) begin
+      return;
+    end
+    if ((later & ~slots) != 0) begin
+      reads_before_miss++;
+    end
+    if ((slots & ~earlier) != 0) begin
+      reads_after_miss++;
+    end
+    if ((slots & ~later) != 0) begin
+      reads_before_fill++;
+    end
+    if ((earlier & ~slots) != 0) begin
+      reads_after_fill++;
+    end
+    if ($countones(8'(slots)) > most_slots_read) begin
+      most_slots_read = $countones(8'(slots));
+    end
+  endfunction
+
   // the first clk edge from the given one that is also a rising edge of axi_clk, the only edges that accept a read
   function automatic int axi_edge(int earliest);
     int rising = axi_clk === 1'b1 ? clk_edges : clk_edges + 1;
@@ -3104,6 +3145,81 @@
       fill_now(6);
       drain(100);
     end
+
+    // STATUS read for the last cycle before a miss shows and for the first cycle in which it shows, opening slots
+    // 1, 3, 4 and 6 in turn, then the same around each of their fills, with the other slots still outstanding
+    begin
+      int slots[4] = '{1, 3, 4, 6};
+      int order[4] = '{3, 1, 6, 4};
+      for (int pass = 0; pass < 4; pass++) begin
+        int after = pass % 2;
+        string when = after ? "as" : "before";
+        int accept;
+        int latency;
+        int load;
+        int producers[$];
+        plan_start();
+        accept = axi_edge(clk_edges + 10 + after);
+        latency = accept - clk_edges - 5 - after;
+        load = new_load(0, latency, 1, slots[pass], MANUAL);
+        row_begin(0);
+        row_put(0, load);
+        row_end();
+        producers.push_back(load);
+        row_readers(latency - 4, producers, ids);
+        status_at(accept, 0, $sformatf("STATUS %s the miss on slot %0d shows", when, slots[pass]));
+        if (model.result_of(load, 0) != accept - 2 - after) begin
+          fail("case reached", $sformatf("miss on slot %0d in cycle %0d, STATUS read at edge %0d", slots[pass],
+                                         model.result_of(load, 0), accept));
+        end
+        wait_plan();
+        wait_cycles(8);
+      end
+      for (int pass = 0; pass < 4; pass++) begin
+        int after = pass % 2;
+        string when = after ? "as" : "before";
+        int accept;
+        int fill;
+        next_step();
+        accept = axi_edge(clk_edges + 6);
+        fill = accept - 2 - after;
+        schedule_fill(order[pass], fill);
+        status_at(accept, 0, $sformatf("STATUS %s the fill of slot %0d shows", when, order[pass]));
+        if (last_fill[order[pass]] != fill) begin
+          fail("case reached", $sformatf("fill of slot %0d in cycle %0d, not %0d", order[pass],
+                                         last_fill[order[pass]], fill));
+        end
+        wait_cycles(12);
+      end
+      drain(200);
+    end
+
+    // STATUS read back to back under traffic with fills one to 24 cycles after their miss
+    reads_before_miss = 0;
+    reads_after_miss = 0;
+    reads_before_fill = 0;
+    reads_after_fill = 0;
+    most_slots_read = 0;
+    p_valid = 70;
+    p_miss = 30;
+    p_miss_replay = 10;
+    fill_min = 1;
+    fill_max = 24;
+    traffic = 1;
+    repeat (100) begin
+      expect_status(0, "STATUS under traffic");
+    end
+    traffic = 0;
+    drain(400);
+    $display("early fill: STATUS under traffic read %0d times before a miss shows and %0d times as it shows",
+             reads_before_miss, reads_after_miss);
+    $display("early fill: STATUS under traffic read %0d times before a fill shows and %0d times as it shows",
+             reads_before_fill, reads_after_fill);
+    $display("early fill: up to %0d slots outstanding in one STATUS read", most_slots_read);
+    if (reads_before_miss == 0 || reads_after_miss == 0 || reads_before_fill == 0 || reads_after_fill == 0 ||
+        most_slots_read < 4) begin
+      fail("case reached", "STATUS reads under traffic did not fall on both sides of a miss and a fill");
+    end
   endtask
 
   // each domain reset alone in mid-traffic, and an access in the first cycle after each
@@ -3279,6 +3395,44 @@
       endcase
       drain(100);
     end
+
+    // STATUS with slots 2, 5 and 6 outstanding, at the first edge of a core reset, which still shows them, during
+    // the reset, and at the edge that leaves it (hold 10) or in the first cycle after it (hold 11)
+    for (int hold = 10; hold <= 11; hold++) begin
+      int first;
+      int accept;
+      plan_start();
+      row_begin(0);
+      row_put(0, new_load(0, 4, 1, 2, MANUAL));
+      row_put(1, new_load(0, 4, 1, 5, MANUAL));
+      row_put(2, new_load(0, 4, 1, 6, MANUAL));
+      row_end();
+      wait_plan();
+      wait_cycles(12);
+      first = axi_edge(clk_edges + 12);
+      status_at(first - 6, 0, "STATUS before a core reset");
+      garbage_in_reset = 1;
+      fork
+        begin
+          while (clk_edges < first - 2) begin
+            next_step();
+          end
+          core_reset(hold);
+          garbage_in_reset = 0;
+        end
+        begin
+          status_at(first, 0, "STATUS at the first edge of a core reset");
+          expect_status(1, "STATUS in core reset");
+        end
+      join
+      if (model.slots_in(first - 1) != 8'b0110_0100) begin
+        fail("case reached", $sformatf("slots %b outstanding as the core reset began", 8'(model.slots_in(first - 1))));
+      end
+      accept = hold == 10 ? reset_leave : reset_leave + 1;
+      status_at(accept, hold == 10, hold == 10 ? "STATUS at the edge that leaves a core reset" :
+                                                 "STATUS in the first cycle after a core reset");
+      drain(100);
+    end
   endtask
 
   // registers, responses, channel order and the starvation limit
@@ -3420,6 +3574,44 @@
         fail("case reached", "the AXI reset met the alternation of LIMIT 1 in one phase only");
       end
     end
+
+    // slots 1 and 4 outstanding into an AXI reset, slot 4 filled and slot 6 missed during it, STATUS first after it
+    begin
+      int load;
+      int reset_from;
+      int reset_to;
+      plan_start();
+      row_begin(0);
+      row_put(0, new_load(0, 4, 1, 1, MANUAL));
+      row_put(1, new_load(0, 4, 1, 4, MANUAL));
+      row_end();
+      wait_plan();
+      wait_cycles(12);
+      plan_start();
+      load = new_load(0, 7, 1, 6, MANUAL);
+      row_begin(0);
+      row_put(2, load);
+      row_end();
+      schedule_fill(4, clk_edges + 6);
+      axi_reset_begin();
+      reset_from = clk_edges;
+      repeat (5) axi_drive_point();
+      axi_reset_end();
+      reset_to = clk_edges;
+      expect_status(0, "STATUS after an AXI reset");
+      if (axi_last_ar_edge != axi_last_quiet + 2) begin
+        fail("axi reset", $sformatf("read accepted at axi edge %0d, reset left at %0d", axi_last_ar_edge,
+                                    axi_last_quiet + 1));
+      end
+      if (last_fill[4] <= reset_from || last_fill[4] >= reset_to || model.result_of(load, 0) <= reset_from ||
+          model.result_of(load, 0) >= reset_to) begin
+        fail("case reached", $sformatf("fill in cycle %0d and miss in %0d, AXI reset from %0d to %0d", last_fill[4],
+                                       model.result_of(load, 0), reset_from, reset_to));
+      end
+      fill_now(1);
+      fill_now(6);
+      drain(200);
+    end
   endtask
 
   // random traffic
