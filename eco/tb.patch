diff -ruN a/tb/bwr_reference.sv b/tb/bwr_reference.sv
--- a/tb/bwr_reference.sv
+++ b/tb/bwr_reference.sv
@@ -52,6 +52,9 @@
     longint left;
     int lane;
     bit done;
+    bit relaxed;
+    bit enable_seen;
+    bit passed_posted;
 
     function new(int unsigned tag, int port, int length, int source, int destination, int tlp_class, bit relaxed);
       this.tag = tag;
@@ -62,6 +65,7 @@
       this.tlp_class = tlp_class;
       this.sideband = make_sideband(length, source, destination, tlp_class);
       this.header = make_header(tag, relaxed);
+      this.relaxed = relaxed;
       this.bucket = int'(bucket_of(sideband));
       this.queue = int'(queue_of(sideband));
       this.accepted = -1;
@@ -74,10 +78,17 @@
     endfunction
 
     function string describe();
-      return $sformatf("tag %0d port %0d %s dest %0d src %0d len %0d accepted %0d",
-                       tag, port, tlp_class == CLASS_POSTED ? "posted" : tlp_class == CLASS_NONPOSTED ? "non-posted" : "completion",
+      return $sformatf("tag %0d port %0d %s%s dest %0d src %0d len %0d accepted %0d",
+                       tag, port, relaxed ? "relaxed " : "",
+                       tlp_class == CLASS_POSTED ? "posted" : tlp_class == CLASS_NONPOSTED ? "non-posted" : "completion",
                        destination, source, length, accepted);
     endfunction
+
+    // a completion with the attribute may pass earlier posted writes if the enable may have been set
+    // while it was inside, because the bench does not see the report that fixes it
+    function bit may_pass_posted();
+      return relaxed && enable_seen && (tlp_class == CLASS_COMPLETION || tlp_class == CLASS_RESERVED);
+    endfunction
   endclass
 
   // meter rule of one bucket, in token units of 1/16 byte; now is the core cycle count from the
@@ -246,13 +257,19 @@
       end
       if (other.size() == 0 || other[0] != item)
         return $sformatf("header left its queue ahead of the older %s", other.size() ? other[0].describe() : "none");
-      if (posted.size() != 0 && posted[0].order < item.order)
-        return $sformatf("header passed the earlier posted %s", posted[0].describe());
+      if (posted.size() != 0 && posted[0].order < item.order) begin
+        if (!item.may_pass_posted())
+          return $sformatf("header passed the earlier posted %s", posted[0].describe());
+        item.passed_posted = 1;
+      end
       if (!after(cycle, lane, other_left_cycle, other_left_lane))
         return $sformatf("header left in the cycle of the older header of its queue (cycle %0d lane %0d)", other_left_cycle, other_left_lane);
       foreach (posted_gone[i])
-        if (posted_gone[i].order < item.order && !after(cycle, lane, posted_gone[i].left, posted_gone[i].lane))
-          return $sformatf("header left in the cycle of the earlier posted %s", posted_gone[i].describe());
+        if (posted_gone[i].order < item.order && !after(cycle, lane, posted_gone[i].left, posted_gone[i].lane)) begin
+          if (!item.may_pass_posted())
+            return $sformatf("header left in the cycle of the earlier posted %s", posted_gone[i].describe());
+          item.passed_posted = 1;
+        end
       void'(other.pop_front());
       other_left_cycle = cycle;
       other_left_lane = lane;
diff -ruN a/tb/bwr_top_tb.sv b/tb/bwr_top_tb.sv
--- a/tb/bwr_top_tb.sv
+++ b/tb/bwr_top_tb.sv
@@ -108,6 +108,10 @@
   int outstanding_other[PORTS];
   int expected_lane[int unsigned];
 
+  // relaxed-ordering enable as the bench may see it take effect, and the completions it let through
+  bit relaxed_enable[PORTS];
+  longint relaxed_passes[PORTS];
+
   // source and sink behaviour
   int offer_percent[PORTS];
   bit single_lane[PORTS];
@@ -282,6 +286,7 @@
                      item.port, item.describe(), cycle - reset_rise));
     item.accepted = cycle;
     item.order = port_sequence[item.port]++;
+    item.enable_seen = relaxed_enable[item.port];
     table_of[item.tag] = item;
     board[item.port][item.destination].accept(item);
     outstanding++;
@@ -355,6 +360,8 @@
     problem = board[item.port][item.destination].leave(item, cycle, lane);
     if (problem != "")
       fail($sformatf("ordering: %s left on %s: %s", item.describe(), lane == RELEASE_LANE ? "the release lane" : "a pass lane", problem));
+    if (item.passed_posted)
+      relaxed_passes[port]++;
     item.done = 1;
     item.left = cycle;
     item.lane = lane;
@@ -651,6 +658,7 @@
       accepted_count[port] = 0;
       west_ready_seen[port] = 0;
       nonposted_limit[port] = -1;
+      relaxed_enable[port] = 0;
     end
     outstanding = 0;
     released_total = 0;
@@ -808,6 +816,26 @@
       fail($sformatf("the command register %h of node %0d still reads busy after %0d reads", register, node, tries));
   endtask
 
+  // relaxed-ordering enable of a port
+  task automatic write_control(int port, logic [31:0] data);
+    if (data[0]) begin
+      relaxed_enable[port] = 1;
+      foreach (table_of[tag])
+        if (table_of[tag].port == port)
+          table_of[tag].enable_seen = 1;
+    end
+    ring_write(port + 1, PORT_REG_CONTROL, data);
+    if (!data[0])
+      relaxed_enable[port] = 0;
+  endtask
+
+  task automatic expect_control(int port, logic [31:0] expected, string when);
+    logic [31:0] value;
+    ring_read(port + 1, PORT_REG_CONTROL, value);
+    if (value !== expected)
+      fail($sformatf("CONTROL of port %0d reads %h %s, expected %h", port, value, when, expected));
+  endtask
+
   // bucket access through a port's registers
   task automatic configure_bucket(int port, int bucket, int rate, int burst);
     int key;
@@ -2253,10 +2281,10 @@
     if (value != 32'(hold_depth[port] - 40))
       fail($sformatf("NONPOSTED_LIMIT of port %0d reads %0d after a write of %0d", port, value, hold_depth[port] - 40));
     nonposted_limit[port] = hold_depth[port] - 40;
-    ring_write(node, PORT_REG_CONTROL, 32'h1);
-    ring_read(node, PORT_REG_CONTROL, value);
-    if (value != 32'h0)
-      fail($sformatf("CONTROL of port %0d reads %h; the base revision stores nothing", port, value));
+    write_control(port, 32'h1);
+    expect_control(port, 32'h1, "after a write of 1");
+    write_control(port, 32'h0);
+    expect_control(port, 32'h0, "after a write of 0");
     ring_write(node, PORT_REG_ID, 32'h0);
     ring_read(node, PORT_REG_ID, value);
     if (value != PORT_ID_VALUE)
@@ -2428,7 +2456,7 @@
     ring_cycles(1);
   endtask
 
-  // relaxed ordering in the base revision, R12 and R11
+  // relaxed-ordering completions under the base rule with the enable clear, R12 and R11
   task automatic test_relaxed();
     transfer item;
     transfer read;
@@ -2439,8 +2467,8 @@
     credit_allowance[CLASS_NP][12] = 0;
     credit_allowance[CLASS_NP][13] = 0;
     start_up();
-    for (int node = 1; node <= PORTS; node++)
-      ring_write(node, PORT_REG_CONTROL, 32'h1);
+    for (int port = 0; port < PORTS; port++)
+      write_control(port, 32'h0);
 
     // relaxed-ordering completions still wait behind posted writes
     for (int port = 0; port < PORTS; port++) begin
@@ -2492,6 +2520,458 @@
     check_counts();
   endtask
 
+  // relaxed ordering in the ECO revision
+  localparam int RELAXED_WAIT = 300;
+  localparam int RELAXED_RELEASE_WITHIN = 300;
+  localparam int HELD_WRITE_WITHIN = 5000;
+
+  // a long write from the bucket passes and leaves it in debt, so the next write of the bucket is held
+  // unpaid for about as many cycles as the long write has bytes
+  task automatic hold_posted(input int port, input int source, input int destination, input int debt, output transfer write);
+    configure_bucket(port, bucket_index(source, destination), 256, 4);
+    void'(send(port, CLASS_POSTED, source, destination, debt));
+    write = send(port, CLASS_POSTED, source, destination, 64);
+    expected_lane[write.tag] = 2;
+    wait_accepted(write);
+  endtask
+
+  task automatic hold_other(input int port, input int tlp_class, input int destination, input bit relaxed, output transfer item);
+    item = send(port, tlp_class, 9, destination, 64, relaxed);
+    expected_lane[item.tag] = 2;
+    wait_accepted(item);
+  endtask
+
+  task automatic expect_waiting(transfer item, string why);
+    core_cycles(RELAXED_WAIT);
+    if (item.done)
+      fail($sformatf("%s left ahead of an earlier posted write %s", item.describe(), why));
+  endtask
+
+  task automatic expect_ahead(transfer item, transfer write, string why);
+    wait_done(item, RELAXED_RELEASE_WITHIN);
+    if (write.done && (!item.done || write.left <= item.left))
+      fail($sformatf("%s did not leave ahead of the held %s %s", item.describe(), write.describe(), why));
+  endtask
+
+  task automatic control_readback(int port);
+    expect_control(port, 32'h0, "after the core reset");
+    write_control(port, 32'hffff_ffff);
+    expect_control(port, 32'h1, "after a write of ffffffff");
+    write_control(port, 32'hffff_fffe);
+    expect_control(port, 32'h0, "after a write of fffffffe");
+    write_control(port, 32'h1);
+    expect_control(port, 32'h1, "after a write of 1");
+    write_control(port, 32'h0);
+    expect_control(port, 32'h0, "after a write of 0");
+  endtask
+
+  task automatic test_relaxed_enable();
+    set_allowance(16, 16);
+    start_up();
+    fork
+      control_readback(0);
+      control_readback(1);
+      control_readback(2);
+      control_readback(3);
+    join
+    fork
+      enable_on_waiting(0, 3, CLASS_COMPLETION);
+      enable_first(1, 4);
+      enable_behind_fifo(2, 5);
+      enable_on_waiting(3, 6, CLASS_RESERVED);
+    join
+    drain();
+    check_counts();
+  endtask
+
+  // setting the enable reports a completion already waiting at the head
+  task automatic enable_on_waiting(int port, int destination, int tlp_class);
+    transfer write;
+    transfer completion;
+    hold_posted(port, 1, destination, 2048, write);
+    hold_other(port, tlp_class, destination, 1, completion);
+    expect_waiting(completion, "with the enable clear");
+    write_control(port, 32'h1);
+    expect_ahead(completion, write, "once the enable was set");
+    write_control(port, 32'h0);
+    wait_done(write, HELD_WRITE_WITHIN);
+  endtask
+
+  task automatic enable_first(int port, int destination);
+    transfer write;
+    transfer completion;
+    write_control(port, 32'h1);
+    hold_posted(port, 1, destination, 2048, write);
+    hold_other(port, CLASS_COMPLETION, destination, 1, completion);
+    expect_ahead(completion, write, "with the enable set");
+    wait_done(write, HELD_WRITE_WITHIN);
+    write_control(port, 32'h0);
+  endtask
+
+  // the earlier writes wait in the east output FIFO and in the hold buffer under back-pressure
+  task automatic enable_behind_fifo(int port, int destination);
+    transfer writes[$];
+    transfer completion;
+    write_control(port, 32'h1);
+    east_hold[port] = 1;
+    for (int i = 0; i < 12; i++)
+      writes.push_back(send(port, CLASS_POSTED, 2, destination, 64));
+    wait_accepted(writes[$]);
+    hold_other(port, CLASS_COMPLETION, destination, 1, completion);
+    wait_done(completion, RELAXED_RELEASE_WITHIN);
+    foreach (writes[i])
+      if (writes[i].done)
+        fail($sformatf("%s left while east_ready was low", writes[i].describe()));
+    east_hold[port] = 0;
+    wait_done(writes[$], 1000);
+    write_control(port, 32'h0);
+  endtask
+
+  task automatic test_relaxed_attribute_only();
+    set_allowance(16, 16);
+    start_up();
+    fork
+      attribute_needed(0, 3, CLASS_COMPLETION);
+      attribute_needed(1, 4, CLASS_RESERVED);
+      relaxed_behind_plain(2, 5);
+      enable_needed(3, 6);
+    join
+    drain();
+    check_counts();
+  endtask
+
+  task automatic attribute_needed(int port, int destination, int tlp_class);
+    transfer write;
+    transfer completion;
+    write_control(port, 32'h1);
+    hold_posted(port, 1, destination, 2048, write);
+    hold_other(port, tlp_class, destination, 0, completion);
+    expect_waiting(completion, "without the attribute");
+    wait_done(write, HELD_WRITE_WITHIN);
+    wait_done(completion, RELAXED_RELEASE_WITHIN);
+    write_control(port, 32'h0);
+  endtask
+
+  // only the head of the queue can be released early
+  task automatic relaxed_behind_plain(int port, int destination);
+    transfer write;
+    transfer plain;
+    transfer completion;
+    write_control(port, 32'h1);
+    hold_posted(port, 1, destination, 2048, write);
+    hold_other(port, CLASS_COMPLETION, destination, 0, plain);
+    hold_other(port, CLASS_COMPLETION, destination, 1, completion);
+    expect_waiting(completion, "behind a completion without the attribute");
+    if (plain.done)
+      fail($sformatf("%s left ahead of an earlier posted write without the attribute", plain.describe()));
+    wait_done(write, HELD_WRITE_WITHIN);
+    wait_done(completion, RELAXED_RELEASE_WITHIN);
+    write_control(port, 32'h0);
+  endtask
+
+  task automatic enable_needed(int port, int destination);
+    transfer write;
+    transfer completion;
+    hold_posted(port, 1, destination, 2048, write);
+    hold_other(port, CLASS_COMPLETION, destination, 1, completion);
+    expect_waiting(completion, "with the enable clear");
+    wait_done(write, HELD_WRITE_WITHIN);
+    wait_done(completion, RELAXED_RELEASE_WITHIN);
+  endtask
+
+  task automatic test_relaxed_nonposted();
+    set_allowance(16, 16);
+    start_up();
+    fork
+      request_with_attribute(0, 3, 1);
+      request_with_attribute(1, 4, 0);
+      request_behind_fifo(2, 5);
+      request_with_attribute(3, 6, 1);
+    join
+    drain();
+    check_counts();
+  endtask
+
+  // a completion with the attribute behind the request waits with it
+  task automatic request_with_attribute(int port, int destination, bit enable_first);
+    transfer write;
+    transfer request;
+    transfer completion;
+    if (enable_first)
+      write_control(port, 32'h1);
+    hold_posted(port, 1, destination, 2048, write);
+    hold_other(port, CLASS_NONPOSTED, destination, 1, request);
+    hold_other(port, CLASS_COMPLETION, destination, 1, completion);
+    if (!enable_first)
+      write_control(port, 32'h1);
+    expect_waiting(request, "as a non-posted request with the attribute");
+    if (completion.done)
+      fail($sformatf("%s left ahead of the request at the head of its queue", completion.describe()));
+    wait_done(write, HELD_WRITE_WITHIN);
+    wait_done(completion, RELAXED_RELEASE_WITHIN);
+    write_control(port, 32'h0);
+  endtask
+
+  task automatic request_behind_fifo(int port, int destination);
+    transfer writes[$];
+    transfer request;
+    write_control(port, 32'h1);
+    east_hold[port] = 1;
+    for (int i = 0; i < 12; i++)
+      writes.push_back(send(port, CLASS_POSTED, 2, destination, 64));
+    wait_accepted(writes[$]);
+    hold_other(port, CLASS_NONPOSTED, destination, 1, request);
+    expect_waiting(request, "under back-pressure");
+    east_hold[port] = 0;
+    wait_done(request, 1000);
+    write_control(port, 32'h0);
+  endtask
+
+  // set and clear in mid-traffic
+  bit toggle_on;
+
+  task automatic test_relaxed_toggle();
+    longint passes;
+    set_allowance(12, 8);
+    credit_delay_low = 1;
+    credit_delay_high = 30;
+    start_up();
+    fork
+      toggle_buckets(0);
+      toggle_buckets(1);
+      toggle_buckets(2);
+      toggle_buckets(3);
+    join
+    all_ports(90, 80);
+    toggle_on = 1;
+    for (int port = 0; port < PORTS; port++) begin
+      automatic int which = port;
+      feed_on[which] = 1;
+      fork
+        feed_relaxed(which);
+      join_none
+    end
+    fork
+      begin
+        repeat (16) begin
+          for (int port = 0; port < PORTS; port++) begin
+            east_ready_percent[port] = random_range(40, 100);
+            east_hold[port] = random_range(0, 5) == 0;
+          end
+          for (int destination = 0; destination < DESTINATIONS; destination++) begin
+            credit_hold[CLASS_NP][destination] = random_range(0, 5) == 0;
+            credit_hold[CLASS_P][destination] = random_range(0, 7) == 0;
+          end
+          core_cycles(250);
+        end
+        toggle_on = 0;
+      end
+      toggle_enable(0);
+      toggle_enable(1);
+      toggle_enable(2);
+      toggle_enable(3);
+    join
+    stop_feeding();
+    all_ports(100, 100);
+    drain();
+    passes = 0;
+    for (int port = 0; port < PORTS; port++)
+      passes += relaxed_passes[port];
+    print_figure("relaxed_passes", passes);
+    if (passes == 0)
+      fail("no completion with the attribute left ahead of an earlier posted write while the enable was set");
+
+    fork
+      unreported_waits(0, 3);
+      cleared_waits(1, 4);
+      enable_on_waiting(2, 5, CLASS_COMPLETION);
+    join
+    drain();
+    check_counts();
+  endtask
+
+  task automatic toggle_buckets(int port);
+    for (int destination = 0; destination < 4; destination++)
+      configure_bucket(port, bucket_index(0, destination), 1024, 16);
+  endtask
+
+  task automatic feed_relaxed(int port);
+    int pick;
+    int tlp_class;
+    while (feed_on[port]) begin
+      if (posted_stream[port].size() + other_stream[port].size() < 8)
+        for (int i = 0; i < 8; i++) begin
+          pick = random_range(0, 99);
+          tlp_class = pick < 50 ? CLASS_POSTED : pick < 70 ? CLASS_NONPOSTED : pick < 95 ? CLASS_COMPLETION : CLASS_RESERVED;
+          void'(send(port, tlp_class, random_range(0, 7), random_range(0, 3), 4 * random_range(1, 64),
+                     tlp_class != CLASS_POSTED && random_range(0, 1) == 1));
+        end
+      @(posedge clk);
+    end
+  endtask
+
+  task automatic toggle_enable(int port);
+    while (toggle_on) begin
+      core_cycles(random_range(50, 400));
+      write_control(port, 32'(random_range(0, 1)));
+    end
+    write_control(port, 32'h0);
+  endtask
+
+  // a completion held unpaid while the enable is set and paid after it was cleared was never reported
+  // under the enable, so it waits for the earlier write again
+  task automatic unreported_waits(int port, int destination);
+    transfer write;
+    transfer completion;
+    configure_bucket(port, bucket_index(1, destination), 256, 4);
+    configure_bucket(port, bucket_index(2, destination), 256, 4);
+    write_control(port, 32'h1);
+    void'(send(port, CLASS_POSTED, 2, destination, 1024));
+    void'(send(port, CLASS_POSTED, 1, destination, 4096));
+    write = send(port, CLASS_POSTED, 1, destination, 64);
+    expected_lane[write.tag] = 2;
+    completion = send(port, CLASS_COMPLETION, 2, destination, 64, 1);
+    expected_lane[completion.tag] = 2;
+    wait_accepted(completion);
+    write_control(port, 32'h0);
+    wait_done(write, 2 * HELD_WRITE_WITHIN);
+    if (completion.done && completion.left <= write.left)
+      fail($sformatf("%s left ahead of the earlier posted write, but it was paid only after the enable was cleared",
+                     completion.describe()));
+    wait_done(completion, RELAXED_RELEASE_WITHIN);
+  endtask
+
+  task automatic cleared_waits(int port, int destination);
+    transfer write;
+    transfer completion;
+    write_control(port, 32'h1);
+    write_control(port, 32'h0);
+    hold_posted(port, 1, destination, 2048, write);
+    hold_other(port, CLASS_COMPLETION, destination, 1, completion);
+    expect_waiting(completion, "after the enable was cleared");
+    wait_done(write, HELD_WRITE_WITHIN);
+    wait_done(completion, RELAXED_RELEASE_WITHIN);
+  endtask
+
+  // the completion is reported under the enable and granted only after the enable is cleared
+  task automatic test_relaxed_clear_after_report();
+    set_allowance(16, 16);
+    credit_allowance[CLASS_NP][3] = 0;
+    credit_allowance[CLASS_NP][7] = 0;
+    start_up();
+    fork
+      clear_after_report(0, 3, 0);
+      clear_after_report(1, 7, 400);
+    join
+    drain();
+    check_counts(3);
+  endtask
+
+  task automatic clear_after_report(int port, int destination, int grant_delay);
+    transfer write;
+    transfer completion;
+    transfer later;
+    hold_posted(port, 1, destination, 2048, write);
+    hold_other(port, CLASS_COMPLETION, destination, 1, completion);
+    write_control(port, 32'h1);
+    core_cycles(20);
+    write_control(port, 32'h0);
+    core_cycles(grant_delay);
+    if (completion.done)
+      fail($sformatf("%s was released without a non-posted credit", completion.describe()));
+    credit_give(CLASS_NP, destination, 1);
+    expect_ahead(completion, write, "after it was reported and the enable cleared");
+
+    // a grant that found no entry, or a report counted twice, shows on the next completion
+    hold_other(port, CLASS_COMPLETION, destination, 1, later);
+    credit_give(CLASS_NP, destination, 3);
+    expect_waiting(later, "after the enable was cleared");
+    wait_done(write, HELD_WRITE_WITHIN);
+    wait_done(later, RELAXED_RELEASE_WITHIN);
+  endtask
+
+  // the enable lives in the core domain
+  task automatic test_relaxed_resets();
+    set_allowance(16, 16);
+    start_up();
+    for (int port = 0; port < 2; port++) begin
+      write_control(port, 32'h1);
+      expect_control(port, 32'h1, "after a write of 1");
+    end
+    ring_reset(4);
+    for (int port = 0; port < PORTS; port++)
+      expect_control(port, port < 2 ? 32'h1 : 32'h0, "after a ring reset alone");
+    fork
+      reset_keeps(0, 3);
+      reset_keeps(1, 4);
+      enable_needed(2, 5);
+    join
+    drain();
+    check_counts();
+
+    core_reset(24);
+    for (int port = 0; port < PORTS; port++)
+      expect_control(port, 32'h0, "after a core reset alone");
+    fork
+      enable_needed(0, 3);
+      enable_needed(1, 4);
+    join
+    drain();
+    check_counts();
+  endtask
+
+  task automatic reset_keeps(int port, int destination);
+    transfer write;
+    transfer completion;
+    hold_posted(port, 1, destination, 2048, write);
+    hold_other(port, CLASS_COMPLETION, destination, 1, completion);
+    expect_ahead(completion, write, "with the enable kept across the ring reset");
+    wait_done(write, HELD_WRITE_WITHIN);
+  endtask
+
+  // a completion with the attribute held behind an earlier entry of its queue, released ahead of the held
+  // write once that entry has left and it is the head
+  task automatic test_relaxed_reload_head();
+    set_allowance(16, 16);
+    start_up();
+    fork
+      reload_head(0, 3, CLASS_NONPOSTED, 0, CLASS_COMPLETION);
+      reload_head(1, 4, CLASS_COMPLETION, 0, CLASS_COMPLETION);
+      reload_head(2, 5, CLASS_COMPLETION, 1, CLASS_RESERVED);
+      reload_head(3, 6, CLASS_NONPOSTED, 1, CLASS_COMPLETION);
+    join
+    drain();
+    check_counts();
+  endtask
+
+  // The entry ahead is held by its bucket's debt for about 1,024 cycles and the write for about 4,096, so
+  // the entry, which arrived before the write, leaves first.
+  task automatic reload_head(int port, int destination, int first_class, bit first_relaxed, int tlp_class);
+    transfer first;
+    transfer write;
+    transfer completion;
+    configure_bucket(port, bucket_index(3, destination), 256, 4);
+    configure_bucket(port, bucket_index(1, destination), 256, 4);
+    write_control(port, 32'h1);
+    void'(send(port, CLASS_COMPLETION, 3, destination, 1024));
+    first = send(port, first_class, 3, destination, 64, first_relaxed);
+    expected_lane[first.tag] = 2;
+    void'(send(port, CLASS_POSTED, 1, destination, 4096));
+    write = send(port, CLASS_POSTED, 1, destination, 64);
+    expected_lane[write.tag] = 2;
+    completion = send(port, tlp_class, 9, destination, 64, 1);
+    expected_lane[completion.tag] = 2;
+    wait_accepted(completion);
+    if (first.done || write.done || completion.done)
+      fail($sformatf("port %0d: an entry left before the completion was accepted, so none waited behind another", port));
+    wait_done(first, HELD_WRITE_WITHIN);
+    if (write.done)
+      fail($sformatf("%s left before %s, so the completion never waited behind the write", write.describe(), first.describe()));
+    expect_ahead(completion, write, "once it became the head of its queue");
+    wait_done(write, 2 * HELD_WRITE_WITHIN);
+    write_control(port, 32'h0);
+  endtask
+
   // every bank, lane and queue of every port, and the refresh across a timestamp wrap
   longint wrap_drained[PORTS];
   localparam int CHARGES[2] = '{200, 5300};
@@ -4669,6 +5149,13 @@
       "ring",
       "resets",
       "relaxed",
+      "relaxed_enable",
+      "relaxed_attribute_only",
+      "relaxed_nonposted",
+      "relaxed_toggle",
+      "relaxed_clear_after_report",
+      "relaxed_resets",
+      "relaxed_reload_head",
       "soak",
       "buckets",
       "timestamp_wrap",
@@ -4769,6 +5256,62 @@
     end
   end
 
+  initial begin : run_relaxed_enable
+    wait (test_start);
+    if (test_name == "relaxed_enable") begin
+      test_relaxed_enable();
+      test_done = 1'b1;
+    end
+  end
+
+  initial begin : run_relaxed_attribute_only
+    wait (test_start);
+    if (test_name == "relaxed_attribute_only") begin
+      test_relaxed_attribute_only();
+      test_done = 1'b1;
+    end
+  end
+
+  initial begin : run_relaxed_nonposted
+    wait (test_start);
+    if (test_name == "relaxed_nonposted") begin
+      test_relaxed_nonposted();
+      test_done = 1'b1;
+    end
+  end
+
+  initial begin : run_relaxed_toggle
+    wait (test_start);
+    if (test_name == "relaxed_toggle") begin
+      test_relaxed_toggle();
+      test_done = 1'b1;
+    end
+  end
+
+  initial begin : run_relaxed_clear_after_report
+    wait (test_start);
+    if (test_name == "relaxed_clear_after_report") begin
+      test_relaxed_clear_after_report();
+      test_done = 1'b1;
+    end
+  end
+
+  initial begin : run_relaxed_resets
+    wait (test_start);
+    if (test_name == "relaxed_resets") begin
+      test_relaxed_resets();
+      test_done = 1'b1;
+    end
+  end
+
+  initial begin : run_relaxed_reload_head
+    wait (test_start);
+    if (test_name == "relaxed_reload_head") begin
+      test_relaxed_reload_head();
+      test_done = 1'b1;
+    end
+  end
+
   initial begin : run_soak
     wait (test_start);
     if (test_name == "soak") begin
@@ -4986,6 +5529,8 @@
       west_ready_seen[port] = 0;
       west_low_cycles[port] = 0;
       accepted_posted_while_np_low[port] = 0;
+      relaxed_enable[port] = 0;
+      relaxed_passes[port] = 0;
       inside_watch[port] = 0;
       most_inside[port] = 0;
       bank_feed_on[port] = 0;
