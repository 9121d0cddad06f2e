`timescale 1ns/1ps

package reset_watch;

  import bwr_pkg::*;

  // edges from the fall of a reset pin until its registers hold their reset values: two synchronizer
  // stages, the synchronizer's register, the level's fan-out register and the register itself
  localparam int RESET_EDGES = 5;

  function automatic string pad(string text, int width);
    string padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  function automatic logic [SIDEBAND_BITS-1:0] sideband(int class_code, int destination, int source, int length);
    return {8'd0, 2'(class_code), 4'(destination), 5'(source), 13'(length)};
  endfunction

  function automatic logic [RING_BITS-1:0] ring_read(logic [2:0] node, logic [9:0] register_index);
    return {3'd0, node, register_index, 32'd0};
  endfunction

  class watch_list;
    string name[$];
    string clock_name[$];
    bit is_data[$];
    int first_known[$];
    int checked[$];
    int unknown[$];
    int first_unknown[$];
    int last_unknown[$];

    function int add(string output_name, string clock_label, bit data);
      name.push_back(output_name);
      clock_name.push_back(clock_label);
      is_data.push_back(data);
      first_known.push_back(-1);
      checked.push_back(0);
      unknown.push_back(0);
      first_unknown.push_back(-1);
      last_unknown.push_back(-1);
      return name.size() - 1;
    endfunction

    function void fault(int id, int edge_count, string what);
      if (unknown[id] == 0) begin
        first_unknown[id] = edge_count;
        $display("UNKNOWN %s after %s edge %0d: %s", name[id], clock_name[id], edge_count, what);
      end
      unknown[id]++;
      last_unknown[id] = edge_count;
    endfunction

    // control outputs must be known from RESET_EDGES on
    function void control(int id, int edge_count, bit is_unknown);
      if (!is_unknown && first_known[id] < 0)
        first_known[id] = edge_count;
      if (edge_count >= RESET_EDGES) begin
        checked[id]++;
        if (is_unknown)
          fault(id, edge_count, "control output is X or Z");
      end
    endfunction

    // data outputs must be known while their valid is high
    function void data(int id, int edge_count, bit valid, bit is_unknown);
      if (!valid)
        return;
      checked[id]++;
      if (is_unknown)
        fault(id, edge_count, "data output is X or Z while its valid is high");
      else if (first_known[id] < 0)
        first_known[id] = edge_count;
    endfunction

    function bit report(string level);
      int failed = 0;
      $display("edges count from the fall of each reset pin, control outputs are checked from edge %0d on,", RESET_EDGES);
      $display("data outputs at every edge on which their valid is high");
      $display("%s%s%s%s%s%s", pad("output", 30), pad("kind", 9), pad("clock", 10), pad("first known", 13),
               pad("checked", 9), "unknown");
      foreach (name[id]) begin
        $display("%s%s%s%s%s%s", pad(name[id], 30), pad(is_data[id] ? "data" : "control", 9), pad(clock_name[id], 10),
                 pad(first_known[id] < 0 ? "never" : $sformatf("edge %0d", first_known[id]), 13),
                 pad($sformatf("%0d", checked[id]), 9),
                 unknown[id] == 0 ? "0" : $sformatf("%0d, edges %0d to %0d", unknown[id], first_unknown[id], last_unknown[id]));
        if (unknown[id] > 0 || checked[id] == 0)
          failed++;
      end
      if (failed == 0) begin
        $display("FOUR-STATE PASS %s: %0d outputs known after reset", level, name.size());
        return 0;
      end
      foreach (name[id])
        if (unknown[id] > 0)
          $display("FOUR-STATE FAIL %s: %s unknown at %0d of %0d checked edges", level, name[id], unknown[id], checked[id]);
        else if (checked[id] == 0)
          $display("FOUR-STATE FAIL %s: %s never checked", level, name[id]);
      $display("FOUR-STATE FAIL %s: %0d of %0d outputs failed", level, failed, name.size());
      return 1;
    endfunction
  endclass

endpackage


module reset_port_tb;

  import bwr_pkg::*;
  import reset_watch::*;

  localparam real CORE_PERIOD = 1.111;
  localparam real RING_PERIOD = 10.0;
  localparam int RING_RESET_CYCLES = 8;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 600;
  localparam int WAIT_WITHIN = 300;
  localparam int EAST_STALL = 20;
  localparam logic [2:0] NODE = 3'd1;
  localparam int DESTINATION = 3;

  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic [1:0] west_valid;
  logic [255:0] west_header;
  logic [63:0] west_sideband;
  logic [1:0] west_ready;
  logic west_nonposted_ready;
  logic [1:0] east_valid;
  logic [255:0] east_header;
  logic [63:0] east_sideband;
  logic east_ready;
  logic east_release_valid;
  logic [127:0] east_release_header;
  logic [31:0] east_release_sideband;
  logic grant_valid;
  logic [4:0] grant_queue;
  logic status_release_valid;
  logic [4:0] status_release_queue;
  logic status_length_valid;
  logic [4:0] status_length_queue;
  logic [12:0] status_length;
  logic ring_in_valid;
  logic [47:0] ring_in_data;
  logic ring_out_valid;
  logic [47:0] ring_out_data;
  logic scan_en;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  bwr_port dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .node_id(NODE),
    .west_valid(west_valid),
    .west_header(west_header),
    .west_sideband(west_sideband),
    .west_ready(west_ready),
    .west_nonposted_ready(west_nonposted_ready),
    .east_valid(east_valid),
    .east_header(east_header),
    .east_sideband(east_sideband),
    .east_ready(east_ready),
    .east_release_valid(east_release_valid),
    .east_release_header(east_release_header),
    .east_release_sideband(east_release_sideband),
    .grant_valid(grant_valid),
    .grant_queue(grant_queue),
    .status_release_valid(status_release_valid),
    .status_release_queue(status_release_queue),
    .status_length_valid(status_length_valid),
    .status_length_queue(status_length_queue),
    .status_length(status_length),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks, asynchronous to each other
  initial begin
    clk = 1'b0;
    forever #(CORE_PERIOD / 2) clk = !clk;
  end

  initial begin
    ring_clk = 1'b0;
    #0.37;
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  // edges since the reset pins fell
  int core_edge = -1;
  int ring_edge = -1;

  always @(posedge clk)
    if (core_edge >= 0)
      core_edge++;

  always @(posedge ring_clk)
    if (ring_edge >= 0)
      ring_edge++;

  // outputs
  watch_list watch = new();
  int id_west_ready;
  int id_west_nonposted_ready;
  int id_east_valid;
  int id_east_release_valid;
  int id_status_release_valid;
  int id_status_length_valid;
  int id_scan_out;
  int id_ring_out_valid;
  int id_east_header;
  int id_east_sideband;
  int id_east_release_header;
  int id_east_release_sideband;
  int id_status_release_queue;
  int id_status_length_queue;
  int id_status_length;
  int id_ring_out_data;

  initial begin
    id_west_ready = watch.add("west_ready", "clk", 0);
    id_west_nonposted_ready = watch.add("west_nonposted_ready", "clk", 0);
    id_east_valid = watch.add("east_valid", "clk", 0);
    id_east_release_valid = watch.add("east_release_valid", "clk", 0);
    id_status_release_valid = watch.add("status_release_valid", "clk", 0);
    id_status_length_valid = watch.add("status_length_valid", "clk", 0);
    id_scan_out = watch.add("scan_out", "clk", 0);
    id_ring_out_valid = watch.add("ring_out_valid", "ring_clk", 0);
    id_east_header = watch.add("east_header", "clk", 1);
    id_east_sideband = watch.add("east_sideband", "clk", 1);
    id_east_release_header = watch.add("east_release_header", "clk", 1);
    id_east_release_sideband = watch.add("east_release_sideband", "clk", 1);
    id_status_release_queue = watch.add("status_release_queue", "clk", 1);
    id_status_length_queue = watch.add("status_length_queue", "clk", 1);
    id_status_length = watch.add("status_length", "clk", 1);
    id_ring_out_data = watch.add("ring_out_data", "ring_clk", 1);
  end

  // sampled half a cycle after each edge
  always @(negedge clk)
    if (core_edge >= 0) begin
      watch.control(id_west_ready, core_edge, $isunknown(west_ready));
      watch.control(id_west_nonposted_ready, core_edge, $isunknown(west_nonposted_ready));
      watch.control(id_east_valid, core_edge, $isunknown(east_valid));
      watch.control(id_east_release_valid, core_edge, $isunknown(east_release_valid));
      watch.control(id_status_release_valid, core_edge, $isunknown(status_release_valid));
      watch.control(id_status_length_valid, core_edge, $isunknown(status_length_valid));
      watch.control(id_scan_out, core_edge, $isunknown(scan_out));
      for (int lane = 0; lane < 2; lane++) begin
        watch.data(id_east_header, core_edge, east_valid[lane] === 1'b1, $isunknown(east_header[128 * lane +: 128]));
        watch.data(id_east_sideband, core_edge, east_valid[lane] === 1'b1, $isunknown(east_sideband[32 * lane +: 32]));
      end
      watch.data(id_east_release_header, core_edge, east_release_valid === 1'b1, $isunknown(east_release_header));
      watch.data(id_east_release_sideband, core_edge, east_release_valid === 1'b1, $isunknown(east_release_sideband));
      watch.data(id_status_release_queue, core_edge, status_release_valid === 1'b1, $isunknown(status_release_queue));
      watch.data(id_status_length_queue, core_edge, status_length_valid === 1'b1, $isunknown(status_length_queue));
      watch.data(id_status_length, core_edge, status_length_valid === 1'b1, $isunknown(status_length));
    end

  always @(negedge ring_clk)
    if (ring_edge >= 0) begin
      watch.control(id_ring_out_valid, ring_edge, $isunknown(ring_out_valid));
      watch.data(id_ring_out_data, ring_edge, ring_out_valid === 1'b1, $isunknown(ring_out_data));
    end

  // traffic seen
  int passed;
  int released;
  int ring_words;

  always @(negedge clk) begin
    if (east_ready === 1'b1)
      for (int lane = 0; lane < 2; lane++)
        passed += int'(east_valid[lane] === 1'b1);
    released += int'(east_release_valid === 1'b1);
  end

  always @(negedge ring_clk)
    ring_words += int'(ring_out_valid === 1'b1);

  // returns at the falling edge on which the signal is seen high, or names it in stalled
  string stalled;

  task automatic wait_for(string what, ref logic signal);
    @(negedge clk);
    for (int cycle = 1; signal !== 1'b1; cycle++) begin
      if (cycle == WAIT_WITHIN) begin
        stalled = what;
        $display("STALLED %s did not rise within %0d cycles", what, WAIT_WITHIN);
        return;
      end
      @(negedge clk);
    end
  endtask

  logic port_ready;
  logic all_ready;
  assign port_ready = west_ready[0];
  assign all_ready = west_ready[0] && west_nonposted_ready;

  // a posted and a non-posted header to one destination: the first passes, the second is held behind it
  task automatic traffic();
    logic [4:0] granted_queue;

    wait_for("west_ready and west_nonposted_ready", all_ready);
    if (stalled != "")
      return;
    $display("west_ready and west_nonposted_ready high at clk edge %0d", core_edge);
    @(posedge clk);
    #0.2;
    west_valid = 2'b11;
    west_header = {{4{32'h5a5a_0100 + 32'(NODE)}}, {4{32'h5a5a_0000 + 32'(NODE)}}};
    west_sideband = {sideband(1, DESTINATION, 9, 128), sideband(0, DESTINATION, 7, 64)};
    wait_for("west_ready", port_ready);
    if (stalled != "")
      return;
    @(posedge clk);
    #0.2;
    west_valid = 2'b00;
    west_header = 'x;
    west_sideband = 'x;
    repeat (EAST_STALL) @(posedge clk);
    #0.2;
    east_ready = 1'b1;

    // grant the held header as the band would
    wait_for("status_release_valid", status_release_valid);
    if (stalled != "")
      return;
    granted_queue = status_release_queue;
    @(posedge clk);
    #0.2;
    grant_valid = 1'b1;
    grant_queue = granted_queue;
    @(posedge clk);
    #0.2;
    grant_valid = 1'b0;
    grant_queue = 'x;

    // one register read, after the ring master's quiet time
    @(posedge ring_clk);
    #0.5;
    ring_in_valid = 1'b1;
    ring_in_data = ring_read(NODE, PORT_REG_ID);
    @(posedge ring_clk);
    #0.5;
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
  endtask

  // every input but the clocks, the resets and the scan enable starts unknown, and valids start low
  initial begin
    rst_n = 1'bx;
    ring_rst_n = 1'bx;
    scan_en = 1'b0;
    scan_in = 'x;
    west_valid = 2'b00;
    west_header = 'x;
    west_sideband = 'x;
    east_ready = 1'b0;
    grant_valid = 1'b0;
    grant_queue = 'x;
    ring_in_valid = 1'b0;
    ring_in_data = 'x;

    // both resets fall away from any edge
    #0.21;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_edge = 0;
    ring_edge = 0;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #0.43;
    ring_rst_n = 1'b1;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #0.29;
    rst_n = 1'b1;
    $display("reset: ring_rst_n rose after ring_clk edge %0d, rst_n after clk edge %0d", ring_edge, core_edge);

    traffic();
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    $display("run: %0d clk edges, %0d ring_clk edges, %0d headers passed, %0d released, %0d ring words out",
             core_edge, ring_edge, passed, released, ring_words);
    if (watch.report("bwr_port"))
      $fatal(1, "FOUR-STATE FAIL bwr_port");
    if (stalled != "")
      $fatal(1, "FOUR-STATE FAIL bwr_port: %s did not rise", stalled);
    if (passed != 1 || released != 1 || ring_words == 0)
      $fatal(1, "FOUR-STATE FAIL bwr_port: expected 1 header passed, 1 released and a ring response");
    $finish;
  end

endmodule


module reset_top_tb;

  import bwr_pkg::*;
  import reset_watch::*;

  localparam real CORE_PERIOD = 1.111;
  localparam real RING_PERIOD = 10.0;
  localparam int RING_RESET_CYCLES = 8;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 600;
  localparam int WAIT_WITHIN = 400;
  localparam int EAST_STALL = 20;
  localparam int FIRST_DESTINATION = 4;

  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic [7:0] west_valid;
  logic [1023:0] west_header;
  logic [255:0] west_sideband;
  logic [7:0] west_ready;
  logic [3:0] west_nonposted_ready;
  logic [7:0] east_valid;
  logic [1023:0] east_header;
  logic [255:0] east_sideband;
  logic [3:0] east_ready;
  logic [3:0] east_release_valid;
  logic [511:0] east_release_header;
  logic [127:0] east_release_sideband;
  logic [15:0] credit_posted;
  logic [15:0] credit_nonposted;
  logic credit_ready;
  logic ring_in_valid;
  logic [47:0] ring_in_data;
  logic ring_out_valid;
  logic [47:0] ring_out_data;
  logic scan_en;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  bwr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .west_valid(west_valid),
    .west_header(west_header),
    .west_sideband(west_sideband),
    .west_ready(west_ready),
    .west_nonposted_ready(west_nonposted_ready),
    .east_valid(east_valid),
    .east_header(east_header),
    .east_sideband(east_sideband),
    .east_ready(east_ready),
    .east_release_valid(east_release_valid),
    .east_release_header(east_release_header),
    .east_release_sideband(east_release_sideband),
    .credit_posted(credit_posted),
    .credit_nonposted(credit_nonposted),
    .credit_ready(credit_ready),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks, asynchronous to each other
  initial begin
    clk = 1'b0;
    forever #(CORE_PERIOD / 2) clk = !clk;
  end

  initial begin
    ring_clk = 1'b0;
    #0.37;
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  // edges since the reset pins fell
  int core_edge = -1;
  int ring_edge = -1;

  always @(posedge clk)
    if (core_edge >= 0)
      core_edge++;

  always @(posedge ring_clk)
    if (ring_edge >= 0)
      ring_edge++;

  // outputs, and the grant and status signals between the band and the partitions
  watch_list watch = new();
  int id_west_ready;
  int id_west_nonposted_ready;
  int id_east_valid;
  int id_east_release_valid;
  int id_credit_ready;
  int id_scan_out;
  int id_grant_valid;
  int id_status_release_valid;
  int id_status_length_valid;
  int id_ring_out_valid;
  int id_east_header;
  int id_east_sideband;
  int id_east_release_header;
  int id_east_release_sideband;
  int id_grant_queue;
  int id_status_release_queue;
  int id_status_length;
  int id_ring_out_data;

  initial begin
    id_west_ready = watch.add("west_ready", "clk", 0);
    id_west_nonposted_ready = watch.add("west_nonposted_ready", "clk", 0);
    id_east_valid = watch.add("east_valid", "clk", 0);
    id_east_release_valid = watch.add("east_release_valid", "clk", 0);
    id_credit_ready = watch.add("credit_ready", "clk", 0);
    id_scan_out = watch.add("scan_out", "clk", 0);
    id_grant_valid = watch.add("grant_valid (band)", "clk", 0);
    id_status_release_valid = watch.add("status_release_valid (band)", "clk", 0);
    id_status_length_valid = watch.add("status_length_valid (band)", "clk", 0);
    id_ring_out_valid = watch.add("ring_out_valid", "ring_clk", 0);
    id_east_header = watch.add("east_header", "clk", 1);
    id_east_sideband = watch.add("east_sideband", "clk", 1);
    id_east_release_header = watch.add("east_release_header", "clk", 1);
    id_east_release_sideband = watch.add("east_release_sideband", "clk", 1);
    id_grant_queue = watch.add("grant_queue (band)", "clk", 1);
    id_status_release_queue = watch.add("status_release_queue (band)", "clk", 1);
    id_status_length = watch.add("status_length (band)", "clk", 1);
    id_ring_out_data = watch.add("ring_out_data", "ring_clk", 1);
  end

  // sampled half a cycle after each edge
  always @(negedge clk)
    if (core_edge >= 0) begin
      watch.control(id_west_ready, core_edge, $isunknown(west_ready));
      watch.control(id_west_nonposted_ready, core_edge, $isunknown(west_nonposted_ready));
      watch.control(id_east_valid, core_edge, $isunknown(east_valid));
      watch.control(id_east_release_valid, core_edge, $isunknown(east_release_valid));
      watch.control(id_credit_ready, core_edge, $isunknown(credit_ready));
      watch.control(id_scan_out, core_edge, $isunknown(scan_out));
      watch.control(id_grant_valid, core_edge, $isunknown(dut.grant_valid));
      watch.control(id_status_release_valid, core_edge, $isunknown(dut.status_release_valid));
      watch.control(id_status_length_valid, core_edge, $isunknown(dut.status_length_valid));
      for (int lane = 0; lane < 2 * PORTS; lane++) begin
        watch.data(id_east_header, core_edge, east_valid[lane] === 1'b1, $isunknown(east_header[128 * lane +: 128]));
        watch.data(id_east_sideband, core_edge, east_valid[lane] === 1'b1, $isunknown(east_sideband[32 * lane +: 32]));
      end
      for (int port = 0; port < PORTS; port++) begin
        watch.data(id_east_release_header, core_edge, east_release_valid[port] === 1'b1,
                   $isunknown(east_release_header[128 * port +: 128]));
        watch.data(id_east_release_sideband, core_edge, east_release_valid[port] === 1'b1,
                   $isunknown(east_release_sideband[32 * port +: 32]));
        watch.data(id_grant_queue, core_edge, dut.grant_valid[port] === 1'b1, $isunknown(dut.grant_queue[port]));
        watch.data(id_status_release_queue, core_edge, dut.status_release_valid[port] === 1'b1,
                   $isunknown(dut.status_release_queue[port]));
        watch.data(id_status_length, core_edge, dut.status_length_valid[port] === 1'b1,
                   $isunknown({dut.status_length_queue[port], dut.status_length[port]}));
      end
    end

  always @(negedge ring_clk)
    if (ring_edge >= 0) begin
      watch.control(id_ring_out_valid, ring_edge, $isunknown(ring_out_valid));
      watch.data(id_ring_out_data, ring_edge, ring_out_valid === 1'b1, $isunknown(ring_out_data));
    end

  // traffic seen
  int passed;
  int released;
  int ring_words;

  always @(negedge clk)
    for (int lane = 0; lane < 2 * PORTS; lane++) begin
      passed += int'(east_valid[lane] === 1'b1 && east_ready[lane / 2] === 1'b1);
      if (lane < PORTS)
        released += int'(east_release_valid[lane] === 1'b1);
    end

  always @(negedge ring_clk)
    ring_words += int'(ring_out_valid === 1'b1);

  // returns at the falling edge on which the signal is seen high, or names it in stalled
  string stalled;

  task automatic wait_for(string what, ref logic signal);
    @(negedge clk);
    for (int cycle = 1; signal !== 1'b1; cycle++) begin
      if (cycle == WAIT_WITHIN) begin
        stalled = what;
        $display("STALLED %s did not rise within %0d cycles", what, WAIT_WITHIN);
        return;
      end
      @(negedge clk);
    end
  endtask

  logic all_ready;
  assign all_ready = &west_ready && &west_nonposted_ready;

  task automatic traffic();
    logic [7:0] taken;

    // one non-posted credit per destination used, returned once credit_ready is high
    wait_for("credit_ready", credit_ready);
    if (stalled != "")
      return;
    $display("credit_ready high at clk edge %0d", core_edge);
    @(posedge clk);
    #0.2;
    credit_nonposted[FIRST_DESTINATION +: PORTS] = '1;
    @(posedge clk);
    #0.2;
    credit_nonposted = '0;

    // per port a posted and a non-posted header to one destination: the first passes, the second is held
    wait_for("west_ready and west_nonposted_ready", all_ready);
    if (stalled != "")
      return;
    @(posedge clk);
    #0.2;
    west_valid = '1;
    for (int port = 0; port < PORTS; port++) begin
      west_header[256 * port +: 256] = {{4{32'h5a5a_0100 + 32'(port)}}, {4{32'h5a5a_0000 + 32'(port)}}};
      west_sideband[64 * port +: 64] = {sideband(1, FIRST_DESTINATION + port, 9, 128),
                                        sideband(0, FIRST_DESTINATION + port, 7, 64)};
    end
    taken = '0;
    for (int cycle = 0; taken != '1; cycle++) begin
      if (cycle == WAIT_WITHIN) begin
        stalled = "west_ready";
        $display("STALLED west_ready did not take every header within %0d cycles", WAIT_WITHIN);
        return;
      end
      @(negedge clk);
      taken |= west_valid & west_ready;
      @(posedge clk);
      #0.2;
      for (int lane = 0; lane < 2 * PORTS; lane++)
        if (taken[lane]) begin
          west_valid[lane] = 1'b0;
          west_header[128 * lane +: 128] = 'x;
          west_sideband[32 * lane +: 32] = 'x;
        end
    end
    repeat (EAST_STALL) @(posedge clk);
    #0.2;
    east_ready = '1;

    // one register read of the band and one of the last partition, after the ring master's quiet time
    @(posedge ring_clk);
    #0.5;
    ring_in_valid = 1'b1;
    ring_in_data = ring_read(TOP_NODE, TOP_REG_ID);
    @(posedge ring_clk);
    #0.5;
    ring_in_data = ring_read(3'd4, PORT_REG_ID);
    @(posedge ring_clk);
    #0.5;
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
  endtask

  // every input but the clocks, the resets and the scan enable starts unknown, and valids and credits start low
  initial begin
    rst_n = 1'bx;
    ring_rst_n = 1'bx;
    scan_en = 1'b0;
    scan_in = 'x;
    west_valid = '0;
    west_header = 'x;
    west_sideband = 'x;
    east_ready = '0;
    credit_posted = '0;
    credit_nonposted = '0;
    ring_in_valid = 1'b0;
    ring_in_data = 'x;

    // both resets fall away from any edge
    #0.21;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_edge = 0;
    ring_edge = 0;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #0.43;
    ring_rst_n = 1'b1;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #0.29;
    rst_n = 1'b1;
    $display("reset: ring_rst_n rose after ring_clk edge %0d, rst_n after clk edge %0d", ring_edge, core_edge);

    traffic();
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    $display("run: %0d clk edges, %0d ring_clk edges, %0d headers passed, %0d released, %0d ring words out",
             core_edge, ring_edge, passed, released, ring_words);
    if (watch.report("bwr_top"))
      $fatal(1, "FOUR-STATE FAIL bwr_top");
    if (stalled != "")
      $fatal(1, "FOUR-STATE FAIL bwr_top: %s did not rise", stalled);
    if (passed != PORTS || released != PORTS || ring_words < 2)
      $fatal(1, "FOUR-STATE FAIL bwr_top: expected %0d headers passed, %0d released and two ring responses", PORTS, PORTS);
    $finish;
  end

endmodule
