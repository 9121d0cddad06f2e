diff --git a/rtl/bwr_port.sv b/rtl/bwr_port.sv
index 9a95e58..c3ce3a9 100644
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
@@ -425,7 +427,8 @@ module bwr_port
     .head_relaxed(head_relaxed),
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
diff --git a/rtl/release_rule.sv b/rtl/release_rule.sv
index a081f27..1e363a0 100644
--- a/rtl/release_rule.sv
+++ b/rtl/release_rule.sv
@@ -17,24 +17,40 @@ module release_rule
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
+  // status keeps the count that it has reported
   always_comb begin
     for (int destination = 0; destination < DESTINATIONS; destination++) begin
       logic [QUEUE_BITS-1:0] posted;
       logic [QUEUE_BITS-1:0] nonposted;
+      logic [COUNT_BITS-1:0] ordered;
       posted = {1'b0, DESTINATION_BITS'(destination)};
       nonposted = {1'b1, DESTINATION_BITS'(destination)};
+      ordered = ordered_count[destination];
+      ordered[0] = ordered[0] || (relaxed_enable && head_completion[destination] && head_relaxed[destination]
+                                  && ordered[COUNT_BITS-1:1] == '0);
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
 
