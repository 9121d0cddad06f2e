diff --git a/rtl/bwr_port.sv b/rtl/bwr_port.sv
index 744532e..87258d5 100644
--- a/rtl/bwr_port.sv
+++ b/rtl/bwr_port.sv
@@ -103,6 +103,7 @@ module bwr_port
   logic [7:0] nonposted_limit;
   logic control_write;
   logic control_data;
+  logic relaxed_enable;
   logic [1:0] passed_increment;
   logic [1:0] held_increment;
   logic [COUNT_BITS-1:0] free_count;
@@ -148,6 +149,7 @@ module bwr_port
     .nonposted_limit(nonposted_limit),
     .control_write(control_write),
     .control_data(control_data),
+    .relaxed_enable(relaxed_enable),
     .passed_increment(passed_increment),
     .held_increment(held_increment),
     .released_increment(east_release_valid),
@@ -317,6 +319,7 @@ module bwr_port
   logic [DESTINATIONS-1:0][COUNT_BITS-1:0] ordered_count;
   logic [DESTINATIONS-1:0] head_completion;
   logic [DESTINATIONS-1:0] head_relaxed;
+  logic [DESTINATIONS-1:0] one_barrier;
   logic [HOLD_DEPTH-1:0] entry_completion;
   logic [HOLD_DEPTH-1:0] entry_relaxed;
   logic remeter_read;
@@ -360,6 +363,7 @@ module bwr_port
     .ordered_count(ordered_count),
     .head_completion(head_completion),
     .head_relaxed(head_relaxed),
+    .one_barrier(one_barrier),
     .entry_completion(entry_completion),
     .entry_relaxed(entry_relaxed)
   );
@@ -441,9 +445,11 @@ module bwr_port
     .queue_waiting(queue_waiting),
     .head_completion(head_completion),
     .head_relaxed(head_relaxed),
+    .one_barrier(one_barrier),
     .entry_completion(entry_completion),
     .entry_relaxed(entry_relaxed),
-    .releasable_count(releasable_count)
+    .releasable_count(releasable_count),
+    .relaxed_enable(relaxed_enable)
   );
 
   queue_status #(.HOLD_DEPTH(HOLD_DEPTH)) u_queue_status (
diff --git a/rtl/port_registers.sv b/rtl/port_registers.sv
index b5b3b67..b666435 100644
--- a/rtl/port_registers.sv
+++ b/rtl/port_registers.sv
@@ -29,6 +29,7 @@ module port_registers
   output logic [7:0]  nonposted_limit,
   output logic        control_write,
   output logic        control_data,
+  input  logic        relaxed_enable,
 
   // counters and status
   input  logic [1:0]  passed_increment,
@@ -157,6 +158,7 @@ module port_registers
   always_comb begin
     case (request_register)
       PORT_REG_ID: read_value = PORT_ID_VALUE;
+      PORT_REG_CONTROL: read_value = 32'(relaxed_enable);
       PORT_REG_BUCKET_SELECT: read_value = 32'(bucket_select);
       PORT_REG_BUCKET_CONFIG: read_value = {4'd0, config_burst, config_rate};
       PORT_REG_BUCKET_COMMAND: read_value = 32'(busy);
diff --git a/rtl/queue_manager.sv b/rtl/queue_manager.sv
index ca651fe..f6cc6ca 100644
--- a/rtl/queue_manager.sv
+++ b/rtl/queue_manager.sv
@@ -53,6 +53,7 @@ module queue_manager
   output logic [DESTINATIONS-1:0][COUNT_BITS-1:0] ordered_count,
   output logic [DESTINATIONS-1:0]                head_completion,
   output logic [DESTINATIONS-1:0]                head_relaxed,
+  output logic [DESTINATIONS-1:0]                one_barrier,
   output logic [HOLD_DEPTH-1:0]                  entry_completion,
   output logic [HOLD_DEPTH-1:0]                  entry_relaxed
 );
@@ -455,6 +456,13 @@ module queue_manager
     end
   end
 
+  // With no ordered entry and at most one barrier, every held entry of the queue waits in that barrier, so
+  // a grant of the head lowers a count that holds it.
+  always_comb begin
+    for (int destination = 0; destination < DESTINATIONS; destination++)
+      one_barrier[destination] = barrier_count[destination][2:1] == 2'd0;
+  end
+
   // class and attribute of each non-posted queue head, cleared when the head leaves and reloaded a cycle later
   logic reload_valid;
   logic [DESTINATION_BITS-1:0] reload_destination;
diff --git a/rtl/release_rule.sv b/rtl/release_rule.sv
index a081f27..f96602a 100644
--- a/rtl/release_rule.sv
+++ b/rtl/release_rule.sv
@@ -14,27 +14,45 @@ module release_rule
   input  logic [QUEUES-1:0]                       queue_waiting,
   input  logic [DESTINATIONS-1:0]                 head_completion,
   input  logic [DESTINATIONS-1:0]                 head_relaxed,
+  input  logic [DESTINATIONS-1:0]                 one_barrier,
   input  logic [HOLD_DEPTH-1:0]                   entry_completion,
   input  logic [HOLD_DEPTH-1:0]                   entry_relaxed,
 
-  output logic [QUEUES-1:0][COUNT_BITS-1:0]       releasable_count
+  output logic [QUEUES-1:0][COUNT_BITS-1:0]       releasable_count,
+  output logic                                    relaxed_enable
 );
 
+  // relaxed-ordering enable
+  always_ff @(posedge clk) begin
+    if (reset)
+      relaxed_enable <= 1'b0;
+    else if (control_write)
+      relaxed_enable <= control_data;
+  end
+
   // held entries wait while an earlier header of their queue is in the east FIFO, and a non-posted or
   // completion entry also until every earlier posted header to its destination has left
+  // with the enable set, a relaxed completion at the head counts as ordered when no entry is, so that it
+  // alone can leave ahead of posted headers, and clearing the enable withdraws nothing because the queue
+  // status keeps the count that it has reported; only while the queue's entries wait behind one barrier,
+  // since a grant of the head lowers the first barrier's count, which a later barrier's head is not in
   always_comb begin
     for (int destination = 0; destination < DESTINATIONS; destination++) begin
       logic [QUEUE_BITS-1:0] posted;
       logic [QUEUE_BITS-1:0] nonposted;
+      logic [COUNT_BITS-1:0] ordered;
       posted = {1'b0, DESTINATION_BITS'(destination)};
       nonposted = {1'b1, DESTINATION_BITS'(destination)};
+      ordered = ordered_count[destination];
+      ordered[0] = ordered[0] || (relaxed_enable && head_completion[destination] && head_relaxed[destination]
+                                  && one_barrier[destination] && ordered[COUNT_BITS-1:1] == '0);
       releasable_count[posted] = queue_waiting[posted] ? '0 : paid_count[posted];
       if (queue_waiting[nonposted])
         releasable_count[nonposted] = '0;
-      else if (paid_count[nonposted] < ordered_count[destination])
+      else if (paid_count[nonposted] < ordered)
         releasable_count[nonposted] = paid_count[nonposted];
       else
-        releasable_count[nonposted] = ordered_count[destination];
+        releasable_count[nonposted] = ordered;
     end
   end
 
