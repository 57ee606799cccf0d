--- a/rtl/rpq.sv
+++ b/rtl/rpq.sv
@@ -130,6 +130,7 @@
   logic                                    fill_valid_q;
   logic [MISS_SLOT_BITS-1:0]               fill_slot_q;
   logic [MISS_SLOTS-1:0]                   outstanding;
+  logic [MISS_SLOTS-1:0]                   outstanding_slots;
   logic                                    replayed_miss_valid;
   logic [MISS_SLOTS-1:0]                   replayed_miss_slots;
 
@@ -249,6 +250,7 @@
     .fill_valid_q        (fill_valid_q),
     .fill_slot_q         (fill_slot_q),
     .outstanding         (outstanding),
+    .outstanding_slots   (outstanding_slots),
     .replayed_miss_valid (replayed_miss_valid),
     .replayed_miss_slots (replayed_miss_slots)
   );
@@ -417,6 +419,7 @@
     .replay_count  (replay_count),
     .stall_count   (stall_count),
     .free_rows     (free_rows),
+    .outstanding   (outstanding_slots),
     .limit         (limit)
   );
 
--- a/rtl/rpq_axi.sv
+++ b/rtl/rpq_axi.sv
@@ -32,6 +32,7 @@
   input  logic [COUNTER_BITS-1:0]    replay_count,
   input  logic [COUNTER_BITS-1:0]    stall_count,
   input  logic [FREE_BITS-1:0]       free_rows,
+  input  logic [MISS_SLOTS-1:0]      outstanding,
   output logic [LIMIT_BITS-1:0]      limit
 );
 
@@ -178,6 +179,9 @@
       STATUS_WORD: begin
         read_data[0] = core_reset;
         read_data[8 +: FREE_BITS] = free_rows;
+        if (!core_reset) begin
+          read_data[16 +: MISS_SLOTS] = outstanding;
+        end
       end
       default: begin
         read_response = DECERR;
--- a/rtl/rpq_marker.sv
+++ b/rtl/rpq_marker.sv
@@ -47,6 +47,7 @@
   output logic                                    fill_valid_q,
   output logic [MISS_SLOT_BITS-1:0]               fill_slot_q,
   output logic [MISS_SLOTS-1:0]                   outstanding,
+  output logic [MISS_SLOTS-1:0]                   outstanding_slots,
   output logic                                    replayed_miss_valid,
   output logic [MISS_SLOTS-1:0]                   replayed_miss_slots
 );
@@ -126,6 +127,8 @@
     end
   end
 
+  assign outstanding_slots = outstanding_q;
+
   // miss history, the newest entry is also the load lanes of the cancel register
   logic [LOAD_PIPES-1:0]     history_valid_q [HISTORY_CYCLES];
   logic [TAG_BITS-1:0]       history_tag_q [HISTORY_CYCLES][LOAD_PIPES];
