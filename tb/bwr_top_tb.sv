`timescale 1ns/1ps

module bwr_top_tb;

  import bwr_pkg::*;
  import bwr_reference::*;

  // limits of the bench
  localparam int RESET_ACTS = 10;
  localparam int BUCKET_SWEEP = 64;
  localparam int TOP_SWEEP = 128;
  localparam int READY_WITHIN = 600;
  localparam int STUCK_CYCLES = 30000;
  localparam int RING_ANSWER_WITHIN = 300;
  localparam int MOST_ERRORS = 20;
  localparam int CLASS_P = 0;
  localparam int CLASS_NP = 1;

  // design ports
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

  // run settings
  string test_name;
  int seed;
  real period;
  real ring_period;
  int errors;
  bit finished;

  // cycle state
  longint cycle;
  longint ring_cycle;
  bit core_judge;
  bit ring_judge;
  bit core_in_reset;
  longint reset_fall;
  longint reset_rise;
  bit reset_acted;
  bit credit_ready_seen;
  longint credit_ready_rise;
  longint west_ready_rise[PORTS];
  bit west_ready_seen[PORTS];

  // headers
  int unsigned next_tag;
  transfer table_of[int unsigned];
  transfer posted_stream[PORTS][$];
  transfer other_stream[PORTS][$];
  transfer presented[PORTS][LANES];
  order_board board[PORTS][DESTINATIONS];
  int unsigned port_sequence[PORTS];
  int outstanding;
  int outstanding_port[PORTS];
  int outstanding_other[PORTS];
  int expected_lane[int unsigned];

  // source and sink behaviour
  int offer_percent[PORTS];
  bit single_lane[PORTS];
  int east_ready_percent[PORTS];
  bit east_hold[PORTS];

  // counts since the last core reset
  longint passed_count[PORTS];
  longint released_count[PORTS];
  longint released_total;
  longint served_bytes[BLOCK_QUEUES];
  longint released_queue[BLOCK_QUEUES];
  longint accepted_count[PORTS];
  longint accepted_posted_while_np_low[PORTS];
  int hold_depth[PORTS];
  int nonposted_limit[PORTS];
  int quantum_of[BLOCK_QUEUES];

  // measurement
  bit latency_probe;
  int latency_most;
  longint last_release_cycle[BLOCK_QUEUES];
  int back_to_back[BLOCK_QUEUES];
  longint west_low_cycles[PORTS];
  bit west_low_count;

  // meter monitor, keyed by port and bucket
  bucket_model meter[int];
  longint meter_settled[int];
  int meter_longest[int];
  transfer meter_history[int][$];
  longint bucket_bytes_out[int];
  int bucket_pending[int];

  // crossbar credits: class 0 posted, 1 non-posted and completion
  int credit_allowance[2][DESTINATIONS];
  longint credit_returned[2][DESTINATIONS];
  longint credit_consumed[2][DESTINATIONS];
  longint credit_due[2][DESTINATIONS][$];
  bit credit_hold[2][DESTINATIONS];
  int credit_delay_low;
  int credit_delay_high;
  bit credit_noise;

  // register ring
  logic [47:0] ring_inject[$];
  bit ring_waiting[8];
  bit ring_arrived[8];
  logic [47:0] ring_answer[8];
  logic [47:0] ring_request[8];
  bit ring_busy[8];
  int ring_epoch;
  logic [47:0] ring_abandoned[$];
  longint ring_abandoned_until;
  int ring_in_reset;
  int ring_retries;
  longint ring_quiet_until;
  int ring_slowdown;

  // clocks
  task automatic core_clock();
    forever begin
      #(period / 2.0);
      clk = 1'b1;
      #(period - period / 2.0);
      clk = 1'b0;
    end
  endtask

  // the ring clock has an odd phase so that its edges drift against the core clock
  task automatic ring_clock();
    #(3.737);
    forever begin
      ring_clk = 1'b1;
      #(ring_period / 2.0);
      ring_clk = 1'b0;
      #(ring_period / 2.0);
    end
  endtask

  function automatic string class_name(int tlp_class);
    return tlp_class == CLASS_POSTED ? "posted" : tlp_class == CLASS_NONPOSTED ? "non-posted" : "completion";
  endfunction

  task automatic fail(string message);
    if (finished)
      return;
    errors++;
    $display("ERROR cycle %0d (%0.3f ns) test %s: %s", cycle, $realtime, test_name, message);
    if (errors >= MOST_ERRORS)
      finish();
  endtask

  task automatic finish();
    if (finished)
      return;
    finished = 1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  function automatic int credit_class(transfer item);
    return is_posted(item.tlp_class) ? CLASS_P : CLASS_NP;
  endfunction

  function automatic int meter_key(int port, int bucket);
    return port * BUCKETS + bucket;
  endfunction

  // the meter's now counts from the first cycle of the initialization sweep, 65 cycles before
  // west_ready rises, and a header taken without delay reaches stage C six cycles after it was taken
  localparam int SWEEP_TO_READY = BUCKET_SWEEP + 1;
  localparam int TAKEN_TO_CHARGE = 6;

  function automatic longint core_now(int port, longint at);
    return at - west_ready_rise[port] + SWEEP_TO_READY;
  endfunction

  function automatic longint charge_now(transfer item);
    return core_now(item.port, item.accepted + TAKEN_TO_CHARGE);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // scoreboard
  function automatic transfer make(int port, int tlp_class, int source, int destination, int length, bit relaxed = 0);
    transfer item;
    next_tag++;
    item = new(next_tag, port, length, source, destination, tlp_class, relaxed);
    return item;
  endfunction

  function automatic void push(transfer item);
    int key;
    key = meter_key(item.port, item.bucket);
    if (!bucket_pending.exists(key))
      bucket_pending[key] = 0;
    bucket_pending[key]++;
    if (is_posted(item.tlp_class))
      posted_stream[item.port].push_back(item);
    else
      other_stream[item.port].push_back(item);
  endfunction

  function automatic transfer send(int port, int tlp_class, int source, int destination, int length, bit relaxed = 0);
    transfer item;
    item = make(port, tlp_class, source, destination, length, relaxed);
    push(item);
    return item;
  endfunction

  function automatic int waiting_in_streams(int port);
    int count;
    count = posted_stream[port].size() + other_stream[port].size();
    for (int lane = 0; lane < LANES; lane++)
      if (presented[port][lane] != null)
        count++;
    return count;
  endfunction

  task automatic accept(transfer item);
    int key;
    if (core_in_reset && cycle >= reset_fall + RESET_ACTS)
      fail($sformatf("west port %0d accepted %s while in reset", item.port, item.describe()));
    else if (!core_in_reset && cycle <= reset_rise + BUCKET_SWEEP)
      fail($sformatf("west port %0d accepted %s %0d cycles after the core reset ended, within the initialization sweep",
                     item.port, item.describe(), cycle - reset_rise));
    item.accepted = cycle;
    item.order = port_sequence[item.port]++;
    table_of[item.tag] = item;
    board[item.port][item.destination].accept(item);
    outstanding++;
    outstanding_port[item.port]++;
    accepted_count[item.port]++;
    if (!is_posted(item.tlp_class))
      outstanding_other[item.port]++;
    else if (!west_nonposted_ready[item.port])
      accepted_posted_while_np_low[item.port]++;
    key = meter_key(item.port, item.bucket);
    if (!meter_longest.exists(key) || item.length > meter_longest[key])
      meter_longest[key] = item.length;
  endtask

  // every window that opens at an acceptance and closes now holds at most what the rule allows
  task automatic meter_check(transfer item);
    int key;
    bucket_model model;
    transfer history[$];
    longint sum;
    longint limit;
    key = meter_key(item.port, item.bucket);
    if (!meter.exists(key) || item.accepted < meter_settled[key])
      return;
    model = meter[key];
    if (model.rate == 0)
      return;
    history = meter_history[key];
    history.push_back(item);
    if (history.size() > 48)
      void'(history.pop_front());
    meter_history[key] = history;
    foreach (history[first]) begin
      sum = 0;
      foreach (history[other])
        if (history[other].accepted >= history[first].accepted)
          sum += history[other].length;
      limit = window_bytes(model.rate, model.burst, meter_longest[key], cycle - history[first].accepted);
      if (sum > limit) begin
        fail($sformatf("bucket %0d of port %0d let %0d bytes through in the %0d cycles since cycle %0d; rate %0d/256 B per cycle and burst %0d B allow %0d",
                       item.bucket, item.port, sum, cycle - history[first].accepted, history[first].accepted,
                       model.rate, model.burst * 16, limit));
        meter_history[key].delete();
        return;
      end
    end
  endtask

  task automatic leave(int port, int lane, logic [127:0] header, logic [31:0] sideband);
    transfer item;
    int unsigned tag;
    string problem;
    int kind;
    tag = tag_of(header);
    if (!core_judge)
      return;
    if (core_in_reset && cycle >= reset_fall + RESET_ACTS) begin
      fail($sformatf("port %0d drove %s while in reset", port, lane == RELEASE_LANE ? "a release" : $sformatf("east lane %0d", lane)));
      return;
    end
    if (!table_of.exists(tag) || table_of[tag].done) begin
      fail($sformatf("port %0d %s gave header %h, which is unknown or already out", port,
                     lane == RELEASE_LANE ? "release lane" : $sformatf("east lane %0d", lane), header));
      return;
    end
    item = table_of[tag];
    if (item.port != port)
      fail($sformatf("%s left on port %0d", item.describe(), port));
    if (header !== item.header || sideband !== item.sideband)
      fail($sformatf("%s left with header %h sideband %h, expected %h %h", item.describe(), header, sideband, item.header, item.sideband));
    problem = board[item.port][item.destination].leave(item, cycle, lane);
    if (problem != "")
      fail($sformatf("ordering: %s left on %s: %s", item.describe(), lane == RELEASE_LANE ? "the release lane" : "a pass lane", problem));
    item.done = 1;
    item.left = cycle;
    item.lane = lane;
    outstanding--;
    outstanding_port[port]--;
    if (!is_posted(item.tlp_class))
      outstanding_other[port]--;
    if (expected_lane.exists(tag)) begin
      kind = expected_lane[tag];
      if (kind == 1 && lane == RELEASE_LANE)
        fail($sformatf("%s was held and released, but it conforms and had to pass east", item.describe()));
      if (kind == 2 && lane != RELEASE_LANE)
        fail($sformatf("%s passed east, but it does not conform and had to be held", item.describe()));
    end
    if (lane == RELEASE_LANE) begin
      released_count[port]++;
      released_total++;
      served_bytes[item.block_queue()] += release_charge(item.length);
      released_queue[item.block_queue()]++;
      if (last_release_cycle[item.block_queue()] == cycle - 1)
        back_to_back[item.block_queue()]++;
      last_release_cycle[item.block_queue()] = cycle;
      credit_spend(item);
    end
    else begin
      passed_count[port]++;
      if (latency_probe && cycle - item.accepted > latency_most)
        latency_most = int'(cycle - item.accepted);
    end
    meter_check(item);
    bucket_out(item);
    table_of.delete(tag);
  endtask

  function automatic void bucket_out(transfer item);
    int key;
    key = meter_key(item.port, item.bucket);
    if (!bucket_bytes_out.exists(key))
      bucket_bytes_out[key] = 0;
    bucket_bytes_out[key] += item.length;
    if (bucket_pending.exists(key))
      bucket_pending[key]--;
  endfunction

  function automatic int pending_of(int port, int source, int destination);
    int key;
    key = meter_key(port, int'({5'(source), 4'(destination)}));
    return bucket_pending.exists(key) ? bucket_pending[key] : 0;
  endfunction

  function automatic longint bytes_of(int port, int source, int destination);
    int key;
    key = meter_key(port, int'({5'(source), 4'(destination)}));
    return bucket_bytes_out.exists(key) ? bucket_bytes_out[key] : 0;
  endfunction

  // crossbar credits
  task automatic credit_spend(transfer item);
    int kind;
    int destination;
    kind = credit_class(item);
    destination = item.destination;
    credit_consumed[kind][destination]++;
    if (credit_consumed[kind][destination] > credit_returned[kind][destination])
      fail($sformatf("%s was released without a %s credit for destination %0d (%0d returned, %0d used)",
                     item.describe(), kind == CLASS_P ? "posted" : "non-posted", destination,
                     credit_returned[kind][destination], credit_consumed[kind][destination]));
    credit_due[kind][destination].push_back(cycle + random_range(credit_delay_low, credit_delay_high));
  endtask

  function automatic void credit_give(int kind, int destination, int count);
    for (int i = 0; i < count; i++)
      credit_due[kind][destination].push_back(cycle);
    credit_allowance[kind][destination] += count;
  endfunction

  function automatic void credit_reset();
    for (int kind = 0; kind < 2; kind++)
      for (int destination = 0; destination < DESTINATIONS; destination++) begin
        credit_returned[kind][destination] = 0;
        credit_consumed[kind][destination] = 0;
        credit_due[kind][destination].delete();
      end
  endfunction

  function automatic void credit_start();
    for (int kind = 0; kind < 2; kind++)
      for (int destination = 0; destination < DESTINATIONS; destination++)
        for (int i = 0; i < credit_allowance[kind][destination]; i++)
          credit_due[kind][destination].push_back(cycle);
  endfunction

  function automatic void set_allowance(int posted, int nonposted);
    for (int destination = 0; destination < DESTINATIONS; destination++) begin
      credit_allowance[CLASS_P][destination] = posted;
      credit_allowance[CLASS_NP][destination] = nonposted;
    end
  endfunction

  // drive in the first quarter of the cycle
  task automatic drive();
    logic [7:0] valid;
    logic [1023:0] header;
    logic [255:0] sideband;
    logic [3:0] ready;
    logic [15:0] posted_bits;
    logic [15:0] nonposted_bits;
    transfer candidate;
    bit take_posted;
    valid = '0;
    header = '0;
    sideband = '0;

    for (int port = 0; port < PORTS; port++) begin
      // a presented non-posted header is withdrawn while the port refuses non-posted headers
      if (!west_nonposted_ready[port])
        for (int lane = LANES - 1; lane >= 0; lane--)
          if (presented[port][lane] != null && !is_posted(presented[port][lane].tlp_class)) begin
            other_stream[port].push_front(presented[port][lane]);
            presented[port][lane] = null;
          end
      if (presented[port][0] == null && presented[port][1] != null) begin
        presented[port][0] = presented[port][1];
        presented[port][1] = null;
      end

      for (int lane = 0; lane < LANES; lane++) begin
        if (presented[port][lane] != null)
          continue;
        if (lane == 1 && (presented[port][0] == null || single_lane[port]))
          break;
        if (offer_percent[port] < 100 && random_range(0, 99) >= offer_percent[port])
          break;
        candidate = null;
        if (other_stream[port].size() != 0 && west_nonposted_ready[port])
          candidate = other_stream[port][0];
        take_posted = posted_stream[port].size() != 0 && (candidate == null || posted_stream[port][0].tag < candidate.tag);
        if (take_posted)
          presented[port][lane] = posted_stream[port].pop_front();
        else if (candidate != null)
          presented[port][lane] = other_stream[port].pop_front();
      end

      for (int lane = 0; lane < LANES; lane++)
        if (presented[port][lane] != null) begin
          valid[2 * port + lane] = 1'b1;
          header[(2 * port + lane) * HEADER_BITS +: HEADER_BITS] = presented[port][lane].header;
          sideband[(2 * port + lane) * SIDEBAND_BITS +: SIDEBAND_BITS] = presented[port][lane].sideband;
        end
      ready[port] = !east_hold[port] && (east_ready_percent[port] >= 100 || random_range(0, 99) < east_ready_percent[port]);
    end
    west_valid <= valid;
    west_header <= header;
    west_sideband <= sideband;
    east_ready <= ready;

    // credit returns, one per bit and cycle, counted only while credit_ready is high
    posted_bits = '0;
    nonposted_bits = '0;
    for (int destination = 0; destination < DESTINATIONS; destination++)
      for (int kind = 0; kind < 2; kind++) begin
        if (credit_ready === 1'b1 && !credit_hold[kind][destination] && credit_due[kind][destination].size() != 0
            && credit_due[kind][destination][0] <= cycle) begin
          void'(credit_due[kind][destination].pop_front());
          credit_returned[kind][destination]++;
          if (kind == CLASS_P)
            posted_bits[destination] = 1'b1;
          else
            nonposted_bits[destination] = 1'b1;
        end
        else if (credit_ready !== 1'b1 && credit_noise && random_range(0, 3) == 0) begin
          if (kind == CLASS_P)
            posted_bits[destination] = 1'b1;
          else
            nonposted_bits[destination] = 1'b1;
        end
      end
    credit_posted <= posted_bits;
    credit_nonposted <= nonposted_bits;
  endtask

  // a pass lane holds its header until it is taken, and lane 1 is valid only with lane 0
  logic [7:0] east_waiting;
  logic [1023:0] east_waiting_header;
  logic [255:0] east_waiting_sideband;

  task automatic east_rules();
    int index;
    for (int port = 0; port < PORTS; port++) begin
      if (east_valid[2 * port + 1] === 1'b1 && east_valid[2 * port] !== 1'b1)
        fail($sformatf("east lane 1 of port %0d is valid without lane 0", port));
      for (int lane = 0; lane < LANES; lane++) begin
        index = 2 * port + lane;
        if (east_waiting[index] && (east_valid[index] !== 1'b1 || east_header[index * HEADER_BITS +: HEADER_BITS] !== east_waiting_header[index * HEADER_BITS +: HEADER_BITS]
            || east_sideband[index * SIDEBAND_BITS +: SIDEBAND_BITS] !== east_waiting_sideband[index * SIDEBAND_BITS +: SIDEBAND_BITS]))
          fail($sformatf("east lane %0d of port %0d changed its header before it was taken", lane, port));
        east_waiting[index] = east_valid[index] === 1'b1 && !east_ready[port];
        east_waiting_header[index * HEADER_BITS +: HEADER_BITS] = east_header[index * HEADER_BITS +: HEADER_BITS];
        east_waiting_sideband[index * SIDEBAND_BITS +: SIDEBAND_BITS] = east_sideband[index * SIDEBAND_BITS +: SIDEBAND_BITS];
      end
    end
  endtask

  // observe in the last quarter, when every transfer of the cycle is settled
  task automatic observe();
    for (int port = 0; port < PORTS; port++) begin
      if (core_judge && west_ready[2 * port] !== west_ready[2 * port + 1])
        fail($sformatf("west_ready bits of port %0d differ: %b", port, west_ready[2 * port +: 2]));
      if (core_judge && core_in_reset && cycle >= reset_fall + RESET_ACTS && (west_ready[2 * port] || west_nonposted_ready[port]))
        fail($sformatf("port %0d is ready on the west while in reset", port));
      if (west_low_count && west_ready[2 * port] !== 1'b1)
        west_low_cycles[port]++;
      if (!core_in_reset && !west_ready_seen[port] && west_ready[2 * port] === 1'b1) begin
        west_ready_seen[port] = 1;
        west_ready_rise[port] = cycle;
      end
      for (int lane = 0; lane < LANES; lane++)
        if (presented[port][lane] != null && west_ready[2 * port + lane] === 1'b1 && core_judge) begin
          accept(presented[port][lane]);
          presented[port][lane] = null;
        end
    end

    if (core_judge && !core_in_reset)
      east_rules();
    else
      east_waiting = '0;
    for (int port = 0; port < PORTS; port++) begin
      for (int lane = 0; lane < LANES; lane++)
        if (east_valid[2 * port + lane] === 1'b1 && east_ready[port])
          leave(port, lane, east_header[(2 * port + lane) * HEADER_BITS +: HEADER_BITS],
                east_sideband[(2 * port + lane) * SIDEBAND_BITS +: SIDEBAND_BITS]);
      if (east_release_valid[port] === 1'b1)
        leave(port, RELEASE_LANE, east_release_header[port * HEADER_BITS +: HEADER_BITS],
              east_release_sideband[port * SIDEBAND_BITS +: SIDEBAND_BITS]);
      if (core_judge && !core_in_reset) begin
        if ($isunknown(east_valid[2 * port +: 2]))
          fail($sformatf("east_valid of port %0d is unknown", port));
        if (east_release_valid[port] === 1'bx)
          fail($sformatf("east_release_valid of port %0d is unknown", port));
      end
    end

    if (core_judge && credit_ready === 1'b1 && core_in_reset && cycle >= reset_fall + RESET_ACTS)
      fail("credit_ready is high while in reset");
    if (core_judge && !core_in_reset && !credit_ready_seen && credit_ready === 1'b1) begin
      credit_ready_seen = 1;
      credit_ready_rise = cycle;
      if (cycle < reset_rise + TOP_SWEEP)
        fail($sformatf("credit_ready rose %0d cycles after the core reset, before the %0d-cycle sweep could end", cycle - reset_rise, TOP_SWEEP));
      credit_start();
    end
    if (core_judge && credit_ready_seen && credit_ready !== 1'b1 && !core_in_reset)
      fail("credit_ready fell outside a core reset");
  endtask

  task automatic core_loop();
    forever begin
      @(posedge clk);
      #(period * 0.25);
      cycle++;
      if (!rst_n && !core_in_reset) begin
        core_in_reset = 1;
        reset_fall = cycle;
        reset_acted = 0;
      end
      if (core_in_reset && !reset_acted && cycle >= reset_fall + RESET_ACTS) begin
        reset_acted = 1;
        core_judge = 1;
        core_reset_state();
      end
      if (rst_n && core_in_reset && reset_acted) begin
        core_in_reset = 0;
        reset_rise = cycle;
      end
      drive();
      #(period * 0.5);
      observe();
    end
  endtask

  // what a core reset clears, in the bench's own view
  function automatic void core_reset_state();
    foreach (table_of[tag])
      table_of[tag].done = 1;
    table_of.delete();
    for (int port = 0; port < PORTS; port++) begin
      for (int destination = 0; destination < DESTINATIONS; destination++)
        board[port][destination].clear();
      outstanding_port[port] = 0;
      outstanding_other[port] = 0;
      passed_count[port] = 0;
      released_count[port] = 0;
      accepted_count[port] = 0;
      west_ready_seen[port] = 0;
      nonposted_limit[port] = -1;
    end
    outstanding = 0;
    released_total = 0;
    for (int queue = 0; queue < BLOCK_QUEUES; queue++) begin
      served_bytes[queue] = 0;
      released_queue[queue] = 0;
      quantum_of[queue] = QUANTUM_MINIMUM;
      last_release_cycle[queue] = -10;
    end
    meter.delete();
    meter_settled.delete();
    meter_longest.delete();
    meter_history.delete();
    bucket_pending.delete();
    bucket_bytes_out.delete();
    for (int port = 0; port < PORTS; port++) begin
      posted_stream[port].delete();
      other_stream[port].delete();
      presented[port][0] = null;
      presented[port][1] = null;
    end
    credit_reset();
    credit_ready_seen = 0;
  endfunction

  // register ring, driven and read in the ring clock's own quarters
  task automatic ring_loop();
    logic [47:0] word;
    int node;
    int operation;
    forever begin
      @(posedge ring_clk);
      #(ring_period * 0.25);
      ring_cycle++;
      if (ring_inject.size() != 0 && ring_rst_n) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= ring_inject.pop_front();
      end
      else begin
        ring_in_valid <= 1'b0;
        ring_in_data <= '0;
      end
      #(ring_period * 0.5);
      if (ring_collect && ring_rst_n && ring_out_valid === 1'b1)
        ring_collected.push_back(ring_out_data);
      else if (ring_judge && ring_rst_n && ring_out_valid === 1'b1) begin
        word = ring_out_data;
        node = int'(word[RING_NODE_LSB +: 3]);
        operation = int'(word[RING_OPERATION_LSB +: 3]);
        if (ring_waiting[node] && !ring_arrived[node] && word[RING_REGISTER_LSB +: 13] == ring_request[node][RING_REGISTER_LSB +: 13]
            && ((operation >= RING_READ_RESPONSE && operation <= RING_ERROR) || word == ring_request[node])) begin
          ring_answer[node] = word;
          ring_arrived[node] = 1;
        end
        else if (!(ring_cycle <= ring_abandoned_until && ring_was_abandoned(word)))
          fail($sformatf("unexpected word %h on ring_out (operation %0d, node %0d, register %h)", word, operation, node,
                         word[RING_REGISTER_LSB +: RING_REGISTER_BITS]));
      end
      else if (ring_judge && ring_rst_n && ring_out_valid !== 1'b0)
        fail("ring_out_valid is unknown");
      else if (ring_judge && !ring_rst_n && ring_in_reset > 3 && ring_out_valid !== 1'b0)
        fail("ring_out_valid is not low during the ring reset");
      ring_in_reset = ring_rst_n || !ring_judge ? 0 : ring_in_reset + 1;
    end
  endtask

  function automatic bit ring_was_abandoned(logic [47:0] word);
    foreach (ring_abandoned[i])
      if (word[RING_REGISTER_LSB +: 13] == ring_abandoned[i][RING_REGISTER_LSB +: 13])
        return 1;
    return 0;
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // one access, repeated on retry; returns the answer's operation, or -1 when no answer came
  task automatic ring_access(input int node, input int operation, input int register, input logic [31:0] data,
                             output int answer, output logic [31:0] answer_data, input int patience = 3000);
    logic [47:0] word;
    int waited;
    int epoch;
    while (ring_busy[node])
      @(posedge ring_clk);
    ring_busy[node] = 1;

    // no word goes out during a ring reset or in the seven ring cycles after it
    while (!ring_rst_n || ring_cycle < ring_quiet_until)
      @(posedge ring_clk);
    word = {3'(operation), 3'(node), 10'(register), data};
    answer = -1;
    answer_data = '0;
    epoch = ring_epoch;
    waited = 0;
    forever begin
      ring_request[node] = word;
      ring_arrived[node] = 0;
      ring_waiting[node] = 1;
      ring_inject.push_back(word);
      while (!ring_arrived[node] && epoch == ring_epoch && waited < RING_ANSWER_WITHIN * ring_slowdown) begin
        @(posedge ring_clk);
        waited++;
      end
      ring_waiting[node] = 0;
      if (!ring_arrived[node] || epoch != ring_epoch)
        break;
      answer = int'(ring_answer[node][RING_OPERATION_LSB +: 3]);
      answer_data = ring_answer[node][31:0];
      if (answer != RING_RETRY || waited >= patience)
        break;
      ring_retries++;
      answer = -1;
      ring_cycles(3);
      waited += 3;

      // a resend after a ring reset would break the quiet time, and the access is cut anyway
      if (epoch != ring_epoch)
        break;
    end
    ring_busy[node] = 0;
  endtask

  task automatic ring_write(int node, int register, logic [31:0] data);
    int answer;
    logic [31:0] ignored;
    ring_access(node, RING_WRITE, register, data, answer, ignored);
    if (answer != RING_WRITE_RESPONSE)
      fail($sformatf("ring write of node %0d register %h gave %s", node, register,
                     answer < 0 ? "no answer" : $sformatf("operation %0d", answer)));
  endtask

  // a read carries junk in its data field, which the node must ignore
  task automatic ring_read(input int node, input int register, output logic [31:0] data);
    int answer;
    ring_access(node, RING_READ, register, 32'h5a5a_a5a5 ^ 32'(register), answer, data);
    if (answer != RING_READ_RESPONSE)
      fail($sformatf("ring read of node %0d register %h gave %s", node, register,
                     answer < 0 ? "no answer" : $sformatf("operation %0d", answer)));
  endtask

  task automatic wait_not_busy(int node, int register);
    logic [31:0] value;
    int tries;
    tries = 0;
    do begin
      ring_read(node, register, value);
      tries++;
    end while (value[0] !== 1'b0 && tries < 40 * ring_slowdown && !finished);
    if (value[0] !== 1'b0)
      fail($sformatf("the command register %h of node %0d still reads busy after %0d reads", register, node, tries));
  endtask

  // bucket access through a port's registers
  task automatic configure_bucket(int port, int bucket, int rate, int burst);
    int key;
    logic [31:0] value;
    key = meter_key(port, bucket);
    if (!meter.exists(key))
      meter[key] = new();
    meter_settled[key] = 64'h7fff_ffff_ffff;
    meter_history[key].delete();
    ring_write(port + 1, PORT_REG_BUCKET_SELECT, 32'(bucket));
    ring_write(port + 1, PORT_REG_BUCKET_CONFIG, {4'h0, 12'(burst), 16'(rate)});
    ring_write(port + 1, PORT_REG_BUCKET_COMMAND, 32'd1);
    wait_not_busy(port + 1, PORT_REG_BUCKET_COMMAND);
    meter[key].configure(rate, burst, core_now(port, cycle));
    meter_settled[key] = cycle;
  endtask

  task automatic read_bucket(input int port, input int bucket, output bucket_word_t word);
    logic [31:0] value;
    logic [31:0] low;
    logic [31:0] high;
    ring_write(port + 1, PORT_REG_BUCKET_SELECT, 32'(bucket));
    ring_write(port + 1, PORT_REG_BUCKET_COMMAND, 32'd2);
    wait_not_busy(port + 1, PORT_REG_BUCKET_COMMAND);
    ring_read(port + 1, PORT_REG_BUCKET_WORD_LOW, low);
    ring_read(port + 1, PORT_REG_BUCKET_WORD_HIGH, high);
    word = {high, low};
  endtask

  // the word of an idle bucket: its burst and one tick's refill, which for an unregulated bucket are
  // the tokens of its configuration
  task automatic expect_bucket(int port, int bucket, int rate, int burst);
    bucket_word_t word;
    longint tokens;
    tokens = longint'(burst) * 256 + rate;
    read_bucket(port, bucket, word);
    if (word.rate !== 16'(rate) || word.burst !== 12'(burst) || longint'(word.tokens) != tokens)
      fail($sformatf("bucket %0d of port %0d reads tokens %0d rate %0d burst %0d, expected tokens %0d rate %0d burst %0d",
                     bucket, port, word.tokens, word.rate, word.burst, tokens, rate, burst));
  endtask

  task automatic write_quantum(int queue, int quantum);
    logic [31:0] value;
    ring_write(0, TOP_REG_QUEUE_SELECT, 32'(queue));
    ring_write(0, TOP_REG_QUANTUM, 32'(quantum));
    ring_write(0, TOP_REG_QUEUE_COMMAND, 32'd1);
    wait_not_busy(0, TOP_REG_QUEUE_COMMAND);
    quantum_of[queue] = clamped_quantum(quantum);
  endtask

  task automatic read_queue(input int queue, output int deficit, output longint served);
    logic [31:0] value;
    logic [31:0] low;
    logic [31:0] high;
    ring_write(0, TOP_REG_QUEUE_SELECT, 32'(queue));
    ring_write(0, TOP_REG_QUEUE_COMMAND, 32'd2);
    wait_not_busy(0, TOP_REG_QUEUE_COMMAND);
    ring_read(0, TOP_REG_DEFICIT, value);
    deficit = int'(value);
    ring_read(0, TOP_REG_SERVED_LOW, low);
    ring_read(0, TOP_REG_SERVED_HIGH, high);
    served = longint'({high, low});
  endtask

  // waiting
  task automatic wait_core_ready();
    int waited;
    waited = 0;
    while (!(credit_ready_seen && west_ready_seen[0] && west_ready_seen[1] && west_ready_seen[2] && west_ready_seen[3])) begin
      @(posedge clk);
      waited++;
      if (waited > READY_WITHIN + TOP_SWEEP) begin
        fail($sformatf("not ready %0d cycles after the core reset: west_ready %b credit_ready %b", waited, west_ready, credit_ready));
        return;
      end
    end
    for (int port = 0; port < PORTS; port++)
      if (west_ready_rise[port] < reset_rise + BUCKET_SWEEP)
        fail($sformatf("west_ready of port %0d rose %0d cycles after the core reset, before the %0d-cycle sweep could end",
                       port, west_ready_rise[port] - reset_rise, BUCKET_SWEEP));
  endtask

  // every header out, every credit home
  task automatic drain(int limit = 20000);
    int waited;
    for (int port = 0; port < PORTS; port++)
      east_hold[port] = 0;
    for (int kind = 0; kind < 2; kind++)
      for (int destination = 0; destination < DESTINATIONS; destination++)
        credit_hold[kind][destination] = 0;
    waited = 0;
    while (outstanding != 0 || waiting_in_streams(0) + waiting_in_streams(1) + waiting_in_streams(2) + waiting_in_streams(3) != 0
           || credits_away() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d headers still inside and %0d waiting to be offered after %0d cycles of draining; %0d credits not returned",
                       outstanding, waiting_in_streams(0) + waiting_in_streams(1) + waiting_in_streams(2) + waiting_in_streams(3),
                       limit, credits_away()));
        list_stuck(8);
        for (int port = 0; port < PORTS; port++)
          $display("  port %0d: west_ready %b west_nonposted_ready %b, %0d posted and %0d other waiting to be offered, %0d inside",
                   port, west_ready[2 * port +: 2], west_nonposted_ready[port], posted_stream[port].size(), other_stream[port].size(),
                   outstanding_port[port]);
        return;
      end
    end
    core_cycles(16);
  endtask

  function automatic int credits_away();
    int count;
    count = 0;
    for (int kind = 0; kind < 2; kind++)
      for (int destination = 0; destination < DESTINATIONS; destination++)
        count += credit_due[kind][destination].size();
    return count;
  endfunction

  task automatic list_stuck(int most);
    int shown;
    shown = 0;
    foreach (table_of[tag]) begin
      if (shown >= most)
        break;
      $display("  inside: %s", table_of[tag].describe());
      shown++;
    end
  endtask

  // registers that must match the bench's own count once the block is idle; the ring is slow,
  // so the credits of four destinations and the two busiest queues are read
  task automatic check_counts(int first_destination = 0);
    fork
      check_port_counts(0);
      check_port_counts(1);
      check_port_counts(2);
      check_port_counts(3);
      check_top_counts(first_destination);
    join
  endtask

  task automatic check_port_counts(int port);
    logic [31:0] value;
    ring_read(port + 1, PORT_REG_PASSED_COUNT, value);
    if (value != 32'(passed_count[port]))
      fail($sformatf("PASSED_COUNT of port %0d reads %0d, %0d headers passed east", port, value, passed_count[port]));
    ring_read(port + 1, PORT_REG_RELEASED_COUNT, value);
    if (value != 32'(released_count[port]))
      fail($sformatf("RELEASED_COUNT of port %0d reads %0d, %0d headers were released", port, value, released_count[port]));
    ring_read(port + 1, PORT_REG_HELD_COUNT, value);
    if (value != 32'(released_count[port]))
      fail($sformatf("HELD_COUNT of port %0d reads %0d, %0d held headers were released and none is left", port, value, released_count[port]));
    ring_read(port + 1, PORT_REG_STATUS, value);
    if (value[7:0] != 8'(hold_depth[port]) || value[31] !== 1'b1)
      fail($sformatf("STATUS of port %0d reads %h when idle, expected ready and %0d free entries", port, value, hold_depth[port]));
  endtask

  task automatic check_top_counts(int first_destination);
    logic [31:0] value;
    int deficit;
    longint served;
    int busiest[2];
    int destination;
    ring_read(0, TOP_REG_RELEASE_COUNT, value);
    if (value != 32'(released_total))
      fail($sformatf("RELEASE_COUNT reads %0d, %0d headers were released", value, released_total));
    for (int i = 0; i < 4; i++) begin
      destination = (first_destination + 4 * i) % DESTINATIONS;
      ring_read(0, TOP_REG_CREDIT_BASE + destination, value);
      if (value[7:0] != 8'(credit_returned[CLASS_P][destination] - credit_consumed[CLASS_P][destination])
          || value[15:8] != 8'(credit_returned[CLASS_NP][destination] - credit_consumed[CLASS_NP][destination]))
        fail($sformatf("credits of destination %0d read posted %0d non-posted %0d, expected %0d and %0d", destination, value[7:0], value[15:8],
                       credit_returned[CLASS_P][destination] - credit_consumed[CLASS_P][destination],
                       credit_returned[CLASS_NP][destination] - credit_consumed[CLASS_NP][destination]));
    end
    busiest[0] = 0;
    busiest[1] = 1;
    for (int queue = 0; queue < BLOCK_QUEUES; queue++)
      if (released_queue[queue] > released_queue[busiest[0]]) begin
        busiest[1] = busiest[0];
        busiest[0] = queue;
      end
      else if (queue != busiest[0] && released_queue[queue] > released_queue[busiest[1]])
        busiest[1] = queue;
    foreach (busiest[i]) begin
      read_queue(busiest[i], deficit, served);
      if (served != served_bytes[busiest[i]])
        fail($sformatf("served bytes of queue %0d read %0d, the releases were charged %0d", busiest[i], served, served_bytes[busiest[i]]));
      if (deficit > quantum_of[busiest[i]] || deficit <= -(GRANTS_BEFORE_DEBIT + 1) * 8192)
        fail($sformatf("deficit of queue %0d reads %0d, outside %0d to %0d", busiest[i], deficit, -(GRANTS_BEFORE_DEBIT + 1) * 8192,
                       quantum_of[busiest[i]]));
    end
  endtask

  // start of every run
  task automatic start_up();
    logic [31:0] value;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_cycles(4);
    ring_judge = 1;
    core_cycles(24);
    ring_rst_n = 1'b1;
    core_cycles(8);
    rst_n = 1'b1;
    wait_core_ready();
    ring_read(0, TOP_REG_ID, value);
    if (value != TOP_ID_VALUE)
      fail($sformatf("top ID reads %h", value));
    for (int port = 0; port < PORTS; port++) begin
      ring_read(port + 1, PORT_REG_ID, value);
      if (value != PORT_ID_VALUE)
        fail($sformatf("ID of port %0d reads %h", port, value));
      ring_read(port + 1, PORT_REG_STATUS, value);
      hold_depth[port] = int'(value[7:0]);
      if (value[31] !== 1'b1 || hold_depth[port] < 96 || hold_depth[port] > 192)
        fail($sformatf("STATUS of port %0d reads %h after reset, expected ready and 96 to 192 free entries", port, value));
      ring_read(port + 1, PORT_REG_NONPOSTED_LIMIT, value);
      nonposted_limit[port] = int'(value);
      if (value != 32'(hold_depth[port] - 32))
        fail($sformatf("NONPOSTED_LIMIT of port %0d reads %0d, expected %0d", port, value, hold_depth[port] - 32));
    end
  endtask

  // traffic shapes
  function automatic int bank_of_pair(int source, int destination);
    return int'(bank_of(BUCKET_BITS'({5'(source), 4'(destination)})));
  endfunction

  function automatic void fill_random(int port, int count, int destinations, int longest);
    int tlp_class;
    int pick;
    for (int i = 0; i < count; i++) begin
      pick = random_range(0, 99);
      tlp_class = pick < 55 ? CLASS_POSTED : pick < 80 ? CLASS_NONPOSTED : CLASS_COMPLETION;
      void'(send(port, tlp_class, random_range(0, 7), random_range(0, destinations - 1), 4 * random_range(1, longest / 4),
                 tlp_class == CLASS_COMPLETION && random_range(0, 3) == 0));
    end
  endfunction

  function automatic void all_ports(int offer, int ready_percent);
    for (int port = 0; port < PORTS; port++) begin
      offer_percent[port] = offer;
      east_ready_percent[port] = ready_percent;
    end
  endfunction

  task automatic phase(string name);
    $display("cycle %0d: %s", cycle, name);
  endtask

  task automatic print_figure(string name, longint value);
    $display("FIGURE %s %0d", name, value);
  endtask

  // waiting on single headers
  task automatic wait_accepted(transfer item, int limit = 2000);
    int waited;
    waited = 0;
    while (item.accepted < 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (item.accepted < 0)
      fail($sformatf("%s was not accepted within %0d cycles", item.describe(), limit));
  endtask

  task automatic wait_done(transfer item, int limit);
    int waited;
    waited = 0;
    while (!item.done && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!item.done)
      fail($sformatf("%s did not leave within %0d cycles", item.describe(), limit));
  endtask

  // waits until the meter's now, offset cycles ahead, lies from first to last within its tick
  task automatic wait_tick_phase(int port, int offset, int first, int last);
    longint phase;
    do begin
      @(posedge clk);
      phase = core_now(port, cycle + offset) % TICK_CYCLES;
    end while (phase < first || phase > last);
  endtask

  function automatic int bucket_index(int source, int destination);
    return int'({5'(source), 4'(destination)});
  endfunction

  function automatic int block_queue_of(int port, bit posted, int destination);
    return port * QUEUES + (posted ? 0 : 16) + destination;
  endfunction

  // background sources
  bit feed_on[PORTS];
  int last_bank[PORTS];

  task automatic feed_conforming(int port, int nonposted_percent);
    while (feed_on[port]) begin
      if (posted_stream[port].size() + other_stream[port].size() < 24)
        fill_conforming(port, 24, nonposted_percent);
      @(posedge clk);
    end
  endtask

  // neighbours never share a bank, so every pair is taken in one cycle
  function automatic void fill_conforming(int port, int count, int nonposted_percent);
    int source;
    int destination;
    int tlp_class;
    for (int i = 0; i < count; i++) begin
      tlp_class = random_range(0, 99) < nonposted_percent ? random_range(CLASS_NONPOSTED, CLASS_COMPLETION) : CLASS_POSTED;
      do begin
        source = random_range(8, SOURCES - 1);
        destination = tlp_class == CLASS_POSTED ? random_range(0, 11) : random_range(12, 15);
      end while (bank_of_pair(source, destination) == last_bank[port]);
      last_bank[port] = bank_of_pair(source, destination);
      void'(send(port, tlp_class, source, destination, 4 * random_range(4, 128)));
    end
  endfunction

  task automatic feed_random(int port, int destinations, int longest);
    while (feed_on[port]) begin
      if (posted_stream[port].size() + other_stream[port].size() < 8)
        fill_random(port, 8, destinations, longest);
      @(posedge clk);
    end
  endtask

  task automatic start_feeding(bit conforming, int destinations, int longest);
    for (int port = 0; port < PORTS; port++) begin
      automatic int which = port;
      feed_on[which] = 1;
      fork
        if (conforming)
          feed_conforming(which, 20);
        else
          feed_random(which, destinations, longest);
      join_none
    end
  endtask

  task automatic stop_feeding();
    for (int port = 0; port < PORTS; port++)
      feed_on[port] = 0;
    @(posedge clk);
  endtask

  // one bucket kept backlogged
  bit bucket_feed_on[PORTS];

  task automatic feed_bucket(int port, int source, int destination, int length, int keep);
    while (bucket_feed_on[port]) begin
      while (pending_of(port, source, destination) < keep)
        void'(send(port, CLASS_POSTED, source, destination, length));
      @(posedge clk);
    end
  endtask

  task automatic measure(input int port, input int source, input int destination, input int cycles, output longint bytes);
    longint baseline;
    baseline = bytes_of(port, source, destination);
    core_cycles(cycles);
    bytes = bytes_of(port, source, destination) - baseline;
  endtask

  // tolerance: 1% of the expected bytes, one burst and one header; a bucket whose burst is below the
  // length also loses the refill of the re-meter's reaction, taken as at most 16 cycles a header
  task automatic check_rate(string what, int rate, int burst, int length, int cycles, longint bytes);
    longint expected;
    longint tolerance;
    expected = longint'(rate) * cycles / 256;
    tolerance = expected / 100 + longint'(burst) * 16 + length;
    if (burst * 16 < length)
      tolerance += (expected / length + 1) * longint'(rate) * 16 / 256;
    if (bytes > expected + tolerance || bytes < expected - tolerance)
      fail($sformatf("meter, %s: %0d bytes in %0d cycles, expected %0d within %0d", what, bytes, cycles, expected, tolerance));
    else
      $display("meter, %s: %0d bytes in %0d cycles, expected %0d within %0d", what, bytes, cycles, expected, tolerance);
  endtask

  task automatic wait_bucket_empty(int port, int source, int destination, int limit);
    int waited;
    waited = 0;
    while (pending_of(port, source, destination) != 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (pending_of(port, source, destination) != 0)
      fail($sformatf("bucket %0d of port %0d still has %0d headers inside after %0d cycles", bucket_index(source, destination), port,
                     pending_of(port, source, destination), limit));
  endtask

  // workload
  task automatic test_workload();
    longint lowest;
    int many;
    int one;
    // a queue of one destination can take a release every cycle only while the crossbar's allowance
    // covers the round trip: six cycles from the pick to the release pins and the count, plus the return delay
    set_allowance(32, 32);
    start_up();

    // two headers a cycle on every port in each bank pattern, the last two beside another tenant's held
    // entries, unpaid in the one and paid in the other, and the others before any bucket is regulated;
    // the figure is the lowest of the patterns per 1,000 cycles
    lowest = 64'h7fff_ffff;
    pattern_figure("random", -1, lowest);
    pattern_figure("same_banks", PAIRS_SAME_BANKS, lowest);
    pattern_figure("rotating_banks", PAIRS_ROTATING, lowest);
    pattern_figure("alternating_bucket", PAIRS_ALTERNATING, lowest);
    pattern_figure("beside_unpaid", PAIRS_BESIDE_UNPAID, lowest);
    pattern_figure("beside_paid", PAIRS_BESIDE_PAID, lowest, PAID_WINDOW);
    print_figure("port_headers_per_kcycle", lowest);

    // buckets that are charged but keep conforming, and a slower one per port for the mixed phase
    fork
      workload_buckets(0);
      workload_buckets(1);
      workload_buckets(2);
      workload_buckets(3);
      latency_run();
    join
    print_figure("pass_latency_cycles", latency_most);

    release_many(many);
    release_one(one);
    $display("releases per 1000 cycles: %0d with many backlogged queues, %0d with one", many, one);
    print_figure("block_releases_per_kcycle", many < one ? many : one);

    // mixed traffic for the power estimate
    all_ports(80, 90);
    start_feeding(0, 16, 512);
    core_cycles(2000);
    stop_feeding();
    all_ports(100, 100);
    drain();
    check_counts();
  endtask

  task automatic workload_buckets(int port);
    configure_bucket(port, bucket_index(0, port), 16384, 4095);
    configure_bucket(port, bucket_index(1, port + 4), 1024, 64);
  endtask

  // isolated headers on every port, so the latency is that of an idle pipeline
  task automatic latency_run();
    transfer item;
    transfer last;
    latency_probe = 1;
    for (int round = 0; round < 12; round++) begin
      for (int port = 0; port < PORTS; port++) begin
        item = send(port, round % 3 == 0 ? CLASS_NONPOSTED : CLASS_POSTED, 20 + port, round % 16, 64 + 64 * (round % 4));
        expected_lane[item.tag] = 1;
        last = item;
      end
      core_cycles(24);
    end
    wait_done(last, 200);
    core_cycles(16);
    latency_probe = 0;
  endtask

  // posted writes to four destinations fill the east FIFOs, so the reads to the other twelve pile up
  // without credits; then the credits return and the releases are counted
  task automatic release_many(output int figure);
    longint baseline;
    int waited;
    phase("releases with many backlogged queues");
    for (int destination = 4; destination < DESTINATIONS; destination++)
      credit_hold[CLASS_NP][destination] = 1;
    for (int port = 0; port < PORTS; port++) begin
      east_hold[port] = 1;
      for (int i = 0; i < 16; i++)
        void'(send(port, CLASS_POSTED, 8 + i, i % 4, 128));
    end
    core_cycles(40);
    for (int port = 0; port < PORTS; port++)
      for (int i = 0; i < 150; i++)
        void'(send(port, CLASS_NONPOSTED, 8 + i % 24, 4 + i % 12, 128));
    waited = 0;
    baseline = released_total;
    while (waited < 3000) begin
      core_cycles(32);
      waited += 32;
      if (released_total == baseline && outstanding_other[0] >= nonposted_limit[0] && outstanding_other[1] >= nonposted_limit[1]
          && outstanding_other[2] >= nonposted_limit[2] && outstanding_other[3] >= nonposted_limit[3])
        break;
      baseline = released_total;
    end
    baseline = released_total;
    for (int destination = 4; destination < DESTINATIONS; destination++) begin
      credit_hold[CLASS_NP][destination] = 0;
      credit_give(CLASS_NP, destination, 48);
    end
    waited = 0;
    while (released_total == baseline && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    baseline = released_total - 1;
    core_cycles(127);
    figure = int'((released_total - baseline) * 1000 / 128);
    drain();
  endtask

  // one queue: a posted write waits in the east FIFO and holds back the reads behind it
  task automatic release_one(output int figure);
    transfer blocker;
    int queue;
    longint baseline;
    longint first;
    int waited;
    phase("releases from one backlogged queue");
    queue = block_queue_of(0, 0, 3);
    east_hold[0] = 1;
    blocker = send(0, CLASS_POSTED, 9, 3, 64);
    wait_accepted(blocker);
    core_cycles(20);
    for (int i = 0; i < 120; i++)
      void'(send(0, CLASS_NONPOSTED, 10 + i % 8, 3, 64));
    waited = 0;
    while (outstanding_other[0] < nonposted_limit[0] && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    core_cycles(32);
    baseline = released_queue[queue];
    east_hold[0] = 0;
    waited = 0;
    while (released_queue[queue] == baseline && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    first = cycle;
    while (released_queue[queue] < baseline + 64 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    figure = released_queue[queue] < baseline + 64 ? 0 : int'(64 * 1000 / (cycle - first + 1));
    if (back_to_back[queue] < 32)
      fail($sformatf("R4: one backlogged queue was granted on consecutive cycles only %0d times in 64 releases", back_to_back[queue]));
    drain();
  endtask

  // ordering
  task automatic test_ordering();
    set_allowance(8, 4);
    credit_delay_low = 1;
    credit_delay_high = 40;
    start_up();
    fork
      ordering_buckets(0);
      ordering_buckets(1);
      ordering_buckets(2);
      ordering_buckets(3);
    join
    fork
      review_r2(0);
      held_behind_fifo(1, CLASS_POSTED);
      lane_pairs(2);
      held_behind_fifo(3, CLASS_NONPOSTED);
    join
    fork
      east_pulse(0);
      east_pulse(1);
      east_pulse(2);
      east_pulse(3);
    join

    start_feeding(0, 4, 256);
    repeat (15) begin
      for (int port = 0; port < PORTS; port++) begin
        east_ready_percent[port] = random_range(40, 100);
        east_hold[port] = random_range(0, 4) == 0;
      end
      for (int destination = 0; destination < DESTINATIONS; destination++) begin
        credit_hold[CLASS_NP][destination] = random_range(0, 5) == 0;
        credit_hold[CLASS_P][destination] = random_range(0, 7) == 0;
      end
      core_cycles(200);
    end
    stop_feeding();
    all_ports(100, 100);
    drain();
    check_counts();
  endtask

  task automatic ordering_buckets(int port);
    configure_bucket(port, bucket_index(0, port), 512, 32);
    configure_bucket(port, bucket_index(1, (port + 1) % 4), 2048, 16);
  endtask

  // R2: a completion behind a posted write that waits under east back-pressure
  task automatic review_r2(int port);
    transfer posted_write;
    transfer completion;
    east_hold[port] = 1;
    posted_write = send(port, CLASS_POSTED, 4, 5, 64);
    wait_accepted(posted_write);
    core_cycles(12);
    completion = send(port, CLASS_COMPLETION, 4, 5, 64);
    wait_accepted(completion);
    core_cycles(50);
    if (completion.done || posted_write.done)
      fail("R2: a header left port 0 while east_ready was low");
    east_hold[port] = 0;
    wait_done(completion, 500);
  endtask

  // a posted write and a completion to one destination, held while the east FIFO is full, wait for the
  // earlier posted write to that destination that stays in the FIFO when the two writes ahead of it
  // leave in a single cycle of east_ready
  task automatic east_pulse(int port);
    transfer completion;
    east_hold[port] = 1;
    void'(send(port, CLASS_POSTED, 5, 10, 64));
    void'(send(port, CLASS_POSTED, 6, 10, 64));
    void'(send(port, CLASS_POSTED, 5, 11, 64));
    for (int i = 0; i < 8; i++)
      void'(send(port, CLASS_POSTED, 5 + i % 2, 10, 64));
    void'(send(port, CLASS_POSTED, 6, 11, 64));
    completion = send(port, CLASS_COMPLETION, 5, 11, 64);
    wait_accepted(completion);
    core_cycles(30);
    east_hold[port] = 0;
    @(posedge clk);
    east_hold[port] = 1;
    core_cycles(60);
    east_hold[port] = 0;
    wait_done(completion, 500);
  endtask

  // second review, case 1: posted writes held behind posted writes that wait in the east FIFO, and
  // the same for the reads of one queue
  task automatic held_behind_fifo(int port, int tlp_class, int destination = 6);
    transfer writes[$];
    east_hold[port] = 1;
    for (int i = 0; i < 14; i++)
      writes.push_back(send(port, tlp_class, 5, destination, 64));
    wait_accepted(writes[$]);
    core_cycles(80);
    foreach (writes[i])
      if (writes[i].done)
        fail($sformatf("%s left while the headers of its queue ahead of it waited in the east FIFO", writes[i].describe()));
    east_hold[port] = 0;
    wait_done(writes[$], 1000);
  endtask

  // the same for every queue of a port
  task automatic every_queue_waits(int port);
    int queue;
    phase("every queue behind the east FIFO");
    for (int step = 0; step < QUEUES; step++) begin
      queue = (step + 8 * port) % QUEUES;
      held_behind_fifo(port, queue < DESTINATIONS ? CLASS_POSTED : queue % 2 ? CLASS_COMPLETION : CLASS_NONPOSTED,
                       queue % DESTINATIONS);
    end
  endtask

  // second review, case 6: pairs on the two lanes, lane 0 older
  task automatic lane_pairs(int port);
    transfer last;
    east_ready_percent[port] = 50;
    for (int i = 0; i < 24; i++) begin
      if (i % 2 == 0) begin
        void'(send(port, CLASS_POSTED, 6, 8, 64));
        last = send(port, CLASS_COMPLETION, 6, 8, 64);
      end
      else begin
        void'(send(port, CLASS_NONPOSTED, 6, 9, 64));
        last = send(port, CLASS_POSTED, 6, 9, 64);
      end
      core_cycles(3);
    end
    wait_done(last, 1000);
    east_ready_percent[port] = 100;
  endtask

  // meter
  task automatic test_meter();
    set_allowance(32, 16);
    start_up();
    fork
      meter_port0();
      meter_port1();
      meter_port2();
      meter_port3();
    join
    fork
      command_waits(0);
      command_waits(1);
      command_waits(2);
      command_waits(3);
    join
    fork
      remeter_turns(0);
      remeter_turns(1);
      remeter_turns(2);
      remeter_turns(3);
    join
    drain();
    check_counts();
  endtask

  // the ingress lanes hold the bank of a configuration write, which still claims the bank within 17
  // cycles, and the selection and configuration written after it must not reach it
  bit bank_feed_on[PORTS];

  task automatic feed_bank(int port, int bank);
    int destination;
    while (bank_feed_on[port]) begin
      while (posted_stream[port].size() < 16) begin
        destination = random_range(0, 7);
        void'(send(port, CLASS_POSTED, bank ^ destination, destination, 64));
        void'(send(port, CLASS_POSTED, bank ^ destination ^ 1, destination, 64));
      end
      @(posedge clk);
    end
  endtask

  task automatic command_waits(int port);
    int first;
    int second;
    logic [31:0] value;
    phase("command waiting for its bank");
    first = bucket_index(20, 1);
    second = bucket_index(21, 1);
    ring_write(port + 1, PORT_REG_BUCKET_SELECT, 32'(first));
    ring_write(port + 1, PORT_REG_BUCKET_CONFIG, {4'h0, 12'h0c3, 16'h1234});
    bank_feed_on[port] = 1;
    fork
      feed_bank(port, int'(bank_of(BUCKET_BITS'(first))));
    join_none
    core_cycles(40);
    ring_write(port + 1, PORT_REG_BUCKET_COMMAND, 32'd1);
    ring_read(port + 1, PORT_REG_BUCKET_COMMAND, value);
    if (value[0] !== 1'b0)
      fail($sformatf("BUCKET_COMMAND of port %0d still reads busy at the first read after its write, while the ingress lanes hold the bank of its bucket",
                     port));
    ring_write(port + 1, PORT_REG_BUCKET_SELECT, 32'(second));
    ring_write(port + 1, PORT_REG_BUCKET_CONFIG, {4'h0, 12'h321, 16'h0abc});
    bank_feed_on[port] = 0;
    wait_not_busy(port + 1, PORT_REG_BUCKET_COMMAND);
    meter[meter_key(port, first)] = new();
    meter[meter_key(port, first)].configure(16'h1234, 12'h0c3, core_now(port, cycle));
    meter_settled[meter_key(port, first)] = cycle;
    expect_bucket(port, first, 16'h1234, 12'h0c3);
    expect_bucket(port, second, 0, 0);
  endtask

  // the re-meter gives up its turn on a queue whose long run of unpaid headers does not conform, so a
  // head of another queue is paid once its own bucket allows
  task automatic remeter_turns(int port);
    transfer item;
    transfer head;
    bucket_model model;
    longint bound;
    phase("re-meter turns");
    configure_bucket(port, bucket_index(22, 3), 16, 16);
    configure_bucket(port, bucket_index(23, 6), 2048, 16);
    for (int i = 0; i < 10; i++)
      item = send(port, CLASS_POSTED, 22, 3, 256);
    wait_accepted(item);
    core_cycles(20);
    void'(send(port, CLASS_POSTED, 23, 6, 256));
    head = send(port, CLASS_POSTED, 23, 6, 256);
    wait_accepted(head);
    model = new();
    model.configure(2048, 16, 0);
    void'(model.access(256, 16, 1));
    bound = model.wait_cycles(256, 17) + 300;
    wait_done(head, 3000);
    if (head.done && head.left - head.accepted > bound)
      fail($sformatf("%s waited %0d cycles for the re-meter behind another queue, more than %0d", head.describe(),
                     head.left - head.accepted, bound));
    configure_bucket(port, bucket_index(22, 3), 65535, 4095);
    wait_done(item, 3000);
  endtask

  // R1: three headers of one bucket, gap cycles apart after idle; the third finds the bucket short.
  // the reference model gives the outcome, with the pair of gap 0 split over two cycles
  task automatic stale_read_round(int port, int source, int destination, int gap);
    transfer item[3];
    bucket_model model;
    int step;
    model = new();
    model.configure(4096, 256, 0);
    step = gap > 0 ? gap : 1;
    for (int i = 0; i < 3; i++) begin
      item[i] = send(port, CLASS_POSTED, source, destination, 2048);
      expected_lane[item[i].tag] = model.access(2048, 1000 + i * step, 1) ? 1 : 2;
      if (i == 0 && gap > 0)
        core_cycles(gap);
      else if (i == 1)
        core_cycles(step);
    end
    core_cycles(24);
  endtask

  task automatic stale_read_gaps(int port, int first_gap, int last_gap);
    for (int gap = first_gap; gap <= last_gap; gap++)
      configure_bucket(port, bucket_index(24, gap), 4096, 256);
    for (int gap = first_gap; gap <= last_gap; gap++)
      stale_read_round(port, 24, gap, gap);
  endtask

  task automatic meter_port0();
    longint bytes;
    stale_read_gaps(0, 0, 1);
    configure_bucket(0, bucket_index(1, 2), 4096, 32);
    bucket_feed_on[0] = 1;
    fork
      feed_bucket(0, 1, 2, 256, 12);
    join_none
    core_cycles(300);
    fork
      measure(0, 1, 2, 1800, bytes);
      config_churn(0, 1, 2, 4096, 32, 1500);
    join
    check_rate("16 B a cycle, 512 B burst", 4096, 32, 256, 1800, bytes);
    configure_bucket(0, bucket_index(1, 2), 8192, 32);
    core_cycles(200);
    measure(0, 1, 2, 1500, bytes);
    check_rate("32 B a cycle after a rate write in mid-stream", 8192, 32, 256, 1500, bytes);
    bucket_feed_on[0] = 0;
    configure_bucket(0, bucket_index(1, 2), 65535, 4095);
    wait_bucket_empty(0, 1, 2, 2000);
  endtask

  // configuration writes to buckets on the bank of the measured one, and reads of the measured word
  task automatic config_churn(int port, int source, int destination, int rate, int burst, int cycles);
    bucket_word_t word;
    longint stop;
    stop = cycle + cycles;
    while (cycle < stop && !finished) begin
      for (int i = 1; i < 4; i++)
        configure_bucket(port, bucket_index(source + 8 * i, destination), 256 * i, 8 * i);
      read_bucket(port, bucket_index(source, destination), word);
      if (word.rate !== 16'(rate) || word.burst !== 12'(burst) || longint'(word.tokens) > longint'(burst) * 256 + rate)
        fail($sformatf("bucket %0d of port %0d reads tokens %0d rate %0d burst %0d in mid-stream, configured rate %0d burst %0d",
                       bucket_index(source, destination), port, word.tokens, word.rate, word.burst, rate, burst));
    end
  endtask

  task automatic meter_port1();
    longint bytes;
    stale_read_gaps(1, 2, 3);
    // R6: headers longer than the burst
    configure_bucket(1, bucket_index(1, 4), 1024, 16);
    bucket_feed_on[1] = 1;
    fork
      feed_bucket(1, 1, 4, 1024, 6);
    join_none
    core_cycles(300);
    measure(1, 1, 4, 2600, bytes);
    check_rate("4 B a cycle, 256 B burst, 1024 B headers", 1024, 16, 1024, 2600, bytes);
    bucket_feed_on[1] = 0;
    configure_bucket(1, bucket_index(1, 4), 65535, 4095);
    wait_bucket_empty(1, 1, 4, 2000);

    // a sustained stream on one bucket, offered at four times its rate on both lanes
    configure_bucket(1, bucket_index(1, 5), 8192, 64);
    bucket_feed_on[1] = 1;
    fork
      feed_bucket(1, 1, 5, 64, 24);
    join_none
    core_cycles(200);
    measure(1, 1, 5, 1500, bytes);
    check_rate("32 B a cycle, one bucket on both lanes", 8192, 64, 64, 1500, bytes);
    bucket_feed_on[1] = 0;
    configure_bucket(1, bucket_index(1, 5), 65535, 4095);
    wait_bucket_empty(1, 1, 5, 2000);
  endtask

  task automatic meter_port2();
    longint bytes;
    stale_read_gaps(2, 4, 5);
    // burst 0
    configure_bucket(2, bucket_index(1, 6), 1024, 0);
    bucket_feed_on[2] = 1;
    fork
      feed_bucket(2, 1, 6, 512, 6);
    join_none
    core_cycles(300);
    measure(2, 1, 6, 2600, bytes);
    check_rate("4 B a cycle, burst 0", 1024, 0, 512, 2600, bytes);
    bucket_feed_on[2] = 0;
    configure_bucket(2, bucket_index(1, 6), 65535, 4095);
    wait_bucket_empty(2, 1, 6, 2000);
    review_r5(2);
  endtask

  // R5: a held 2048 B head is charged first, however many paid headers arrive behind it
  task automatic review_r5(int port);
    transfer first;
    transfer head;
    transfer last;
    bucket_model model;
    longint bound;
    phase("R5 head");
    model = new();
    model.configure(2048, 256, 0);
    configure_bucket(port, bucket_index(2, 7), 2048, 256);
    first = send(port, CLASS_POSTED, 2, 7, 3096);
    head = send(port, CLASS_POSTED, 2, 7, 2048);
    expected_lane[first.tag] = model.access(3096, 100, 1) ? 1 : 2;
    expected_lane[head.tag] = model.access(2048, 101, 1) ? 1 : 2;
    bound = model.wait_cycles(2048, 101) + 64;
    wait_accepted(head);
    for (int i = 0; i < 24; i++) begin
      core_cycles(34);
      last = send(port, CLASS_POSTED, 2, 7, 256);
    end
    wait_done(head, 2000);
    if (head.done && head.left - head.accepted > bound)
      fail($sformatf("R5: the held head waited %0d cycles, more than %0d", head.left - head.accepted, bound));
    wait_done(last, 2000);
  endtask

  task automatic meter_port3();
    transfer item;
    stale_read_gaps(3, 6, 8);
    // rate 0 is unregulated and charges nothing
    configure_bucket(3, bucket_index(1, 8), 0, 100);
    for (int i = 0; i < 100; i++) begin
      item = send(3, CLASS_POSTED, 1, 8, 256);
      expected_lane[item.tag] = 1;
    end
    wait_done(item, 1000);
    expect_bucket(3, bucket_index(1, 8), 0, 100);
    forwarding_case(3);
  endtask

  // second review, case 5: an empty bucket refilled over 1000 idle cycles, then two headers one or two cycles apart
  task automatic forwarding_case(int port);
    transfer opener;
    transfer first_near;
    transfer second_near;
    transfer first_far;
    transfer second_far;
    bucket_model near;
    bucket_model far;
    phase("case 5 forwarding");
    near = new();
    far = new();
    near.configure(256, 64, 0);
    far.configure(256, 64, 0);
    configure_bucket(port, bucket_index(2, 9), 256, 64);
    configure_bucket(port, bucket_index(3, 10), 256, 64);
    opener = send(port, CLASS_POSTED, 2, 9, 1024);
    expected_lane[opener.tag] = near.access(1024, 0, 1) ? 1 : 2;
    opener = send(port, CLASS_POSTED, 3, 10, 1024);
    expected_lane[opener.tag] = far.access(1024, 0, 1) ? 1 : 2;
    wait_accepted(opener);
    core_cycles(1010);
    first_near = send(port, CLASS_POSTED, 2, 9, 1000);
    core_cycles(1);
    second_near = send(port, CLASS_POSTED, 2, 9, 1000);
    core_cycles(10);
    first_far = send(port, CLASS_POSTED, 3, 10, 1000);
    core_cycles(2);
    second_far = send(port, CLASS_POSTED, 3, 10, 1000);
    expected_lane[first_near.tag] = near.access(1000, 1010, 1) ? 1 : 2;
    expected_lane[second_near.tag] = near.access(1000, 1011, 1) ? 1 : 2;
    expected_lane[first_far.tag] = far.access(1000, 1021, 1) ? 1 : 2;
    expected_lane[second_far.tag] = far.access(1000, 1023, 1) ? 1 : 2;
    if (expected_lane[second_near.tag] != 2 || expected_lane[second_far.tag] != 2 || expected_lane[first_near.tag] != 1)
      fail("case 5: the reference model does not hold the second header back; the case is set up wrong");
    wait_done(second_near, 3000);
    wait_done(second_far, 3000);
  endtask

  // bank conflicts and the hold buffer
  task automatic test_banks();
    set_allowance(32, 16);
    start_up();
    fork
      same_bank_pairs(0);
      same_bank_pairs(1);
      same_bank_pairs(2);
      same_bank_pairs(3);
    join
    fork
      hold_fill(0);
      nonposted_limit_case(1);
    join
    fork
      hold_fill(1);
      hold_fill(2);
      hold_fill(3);
    join
    fork
      hold_fill(0, 4);
      hold_fill(1, 4);
      hold_fill(2, 4);
      hold_fill(3, 4);
    join
    drain();
    check_counts();
  endtask

  // a pair on one bank is split over two cycles, lane 0 first
  task automatic same_bank_pairs(int port);
    transfer item;
    int source;
    for (int i = 0; i < 40; i++) begin
      source = random_range(0, 23);
      item = send(port, CLASS_POSTED, source, port, 64);
      expected_lane[item.tag] = 1;
      item = send(port, CLASS_POSTED, i % 4 == 0 ? source : source ^ 8, port, 64);
      expected_lane[item.tag] = 1;
    end
    wait_done(item, 1000);
  endtask

  // headers inside a port while nothing of it passes east; each one holds an entry or waits for one
  int most_inside[PORTS];
  bit inside_watch[PORTS];

  task automatic watch_inside(int port);
    most_inside[port] = 0;
    while (inside_watch[port]) begin
      if (outstanding_port[port] > most_inside[port])
        most_inside[port] = outstanding_port[port];
      @(posedge clk);
    end
  endtask

  // R3: a slow bucket fills the hold buffer with held pairs until west_ready falls; with a second
  // source the pairs sit on two banks and are taken whole
  task automatic hold_fill(int port, int second_source = 3);
    transfer item;
    int waited;
    bit fell;
    int low;
    logic [31:0] value;
    phase("R3 hold-buffer fill");
    configure_bucket(port, bucket_index(3, 7), 256, 4);
    if (second_source != 3)
      configure_bucket(port, bucket_index(second_source, 7), 256, 4);
    inside_watch[port] = 1;
    fork
      watch_inside(port);
    join_none
    for (int i = 0; i < 200; i++)
      item = send(port, CLASS_POSTED, i % 2 == 0 ? 3 : second_source, 7, 64);
    fell = 0;
    waited = 0;
    low = 0;
    while (!fell && waited < 2000) begin
      @(posedge clk);
      waited++;
      low = west_ready[2 * port] === 1'b0 && waiting_in_streams(port) != 0 ? low + 1 : 0;
      fell = low >= 8;
    end
    if (!fell)
      fail("R3: west_ready never stayed low while a slow bucket filled the hold buffer");
    if (outstanding_port[port] > hold_depth[port] + 8 || outstanding_port[port] < hold_depth[port] - 24)
      fail($sformatf("R3: %0d headers inside port %0d when west_ready fell, hold buffer of %0d entries", outstanding_port[port], port,
                     hold_depth[port]));
    ring_read(port + 1, PORT_REG_STATUS, value);
    if (value[7:0] > 24)
      fail($sformatf("R3: %0d free entries reported with the hold buffer full", value[7:0]));
    inside_watch[port] = 0;
    if (most_inside[port] > hold_depth[port])
      fail($sformatf("R3: port %0d took %0d headers with its slow bucket holding all of them, more than its %0d entries",
                     port, most_inside[port], hold_depth[port]));
    configure_bucket(port, bucket_index(3, 7), 65535, 4095);
    if (second_source != 3)
      configure_bucket(port, bucket_index(second_source, 7), 65535, 4095);
    wait_done(item, 3000);
  endtask

  // second review, case 3: non-posted headers reach their limit and posted writes keep flowing
  task automatic nonposted_limit_case(int port);
    transfer item;
    int waited;
    logic [31:0] value;
    phase("case 3 non-posted limit");
    configure_bucket(port, bucket_index(4, 5), 256, 4);
    for (int i = 0; i < 140; i++)
      item = send(port, CLASS_NONPOSTED, 4, 5, 64);
    bucket_feed_on[port] = 1;
    fork
      feed_bucket(port, 6, 9, 64, 16);
    join_none
    waited = 0;
    while (west_nonposted_ready[port] !== 1'b0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (west_nonposted_ready[port] !== 1'b0)
      fail("case 3: west_nonposted_ready never fell with non-posted headers piling up");
    accepted_posted_while_np_low[port] = 0;
    core_cycles(200);
    if (accepted_posted_while_np_low[port] < 100)
      fail($sformatf("case 3: only %0d posted writes were taken in 200 cycles while non-posted headers were refused",
                     accepted_posted_while_np_low[port]));
    if (outstanding_other[port] > nonposted_limit[port])
      fail($sformatf("case 3: %0d non-posted headers held, limit %0d", outstanding_other[port], nonposted_limit[port]));

    // a lower limit
    ring_write(port + 1, PORT_REG_NONPOSTED_LIMIT, 32'd16);
    ring_read(port + 1, PORT_REG_NONPOSTED_LIMIT, value);
    if (value != 32'd16)
      fail($sformatf("NONPOSTED_LIMIT reads %0d after a write of 16", value));
    nonposted_limit[port] = 16;
    configure_bucket(port, bucket_index(4, 5), 65535, 4095);
    wait_done(item, 3000);
    configure_bucket(port, bucket_index(4, 5), 256, 4);
    for (int i = 0; i < 60; i++)
      item = send(port, CLASS_NONPOSTED, 4, 5, 64);
    core_cycles(400);
    if (outstanding_other[port] > 16)
      fail($sformatf("case 3: %0d non-posted headers held, limit 16", outstanding_other[port]));
    configure_bucket(port, bucket_index(4, 5), 65535, 4095);
    wait_done(item, 3000);
    bucket_feed_on[port] = 0;
    ring_write(port + 1, PORT_REG_NONPOSTED_LIMIT, 32'(hold_depth[port] - 32));
    nonposted_limit[port] = hold_depth[port] - 32;
  endtask

  // scheduler
  task automatic test_scheduler();
    int deficit;
    longint served;
    set_allowance(32, 64);
    start_up();
    write_quantum(block_queue_of(0, 0, 5), 3 * QUANTUM_MINIMUM);
    write_quantum(block_queue_of(2, 0, 6), 1000);
    read_queue(block_queue_of(0, 0, 5), deficit, served);
    if (deficit != 3 * QUANTUM_MINIMUM || served != 0)
      fail($sformatf("queue %0d reads deficit %0d served %0d after a quantum write of %0d", block_queue_of(0, 0, 5), deficit, served,
                     3 * QUANTUM_MINIMUM));
    read_queue(block_queue_of(2, 0, 6), deficit, served);
    if (deficit != QUANTUM_MINIMUM)
      fail($sformatf("case 4: a quantum written as 1000 reads back as deficit %0d, expected the clamp %0d", deficit, QUANTUM_MINIMUM));
    shares();
    release_one(deficit);
    half_rate_stream(1);
    drain();
    check_counts();
  endtask

  bit shares_feed;

  task automatic feed_queue(int port, int destination);
    while (shares_feed) begin
      while (other_stream[port].size() < 16)
        void'(send(port, CLASS_NONPOSTED, 8 + port, destination, 8000));
      @(posedge clk);
    end
  endtask

  // weights 3:1 (queues A and B) and a clamped quantum against a default one (X and Y), all backlogged
  task automatic shares();
    int queue[4];
    int destination[4];
    longint start[4];
    longint served[4];
    longint total;
    int deficit;
    longint counter;
    bit dry;
    int waited;
    phase("shares");
    // posted writes to other destinations fill the east FIFOs, so the reads are held and releasable
    for (int i = 0; i < 4; i++) begin
      destination[i] = i < 2 ? 5 : 6;
      queue[i] = block_queue_of(i, 0, destination[i]);
      east_hold[i] = 1;
      for (int j = 0; j < 16; j++)
        void'(send(i, CLASS_POSTED, 7, 9 + j % 4, 64));
    end
    core_cycles(40);
    shares_feed = 1;
    for (int i = 0; i < 4; i++) begin
      automatic int which = i;
      fork
        feed_queue(which, destination[which]);
      join_none
    end
    core_cycles(200);
    for (int i = 0; i < 4; i++)
      start[i] = served_bytes[queue[i]];
    total = released_total;
    dry = 0;
    waited = 0;
    while (released_total < total + 1200 && waited < 6000) begin
      @(posedge clk);
      waited++;
      for (int i = 0; i < 4; i++)
        if (outstanding_other[i] < 4)
          dry = 1;
    end
    for (int i = 0; i < 4; i++)
      served[i] = served_bytes[queue[i]] - start[i];
    if (released_total < total + 1200)
      fail($sformatf("scheduler: only %0d releases in 6000 cycles with four backlogged queues", released_total - total));
    if (dry)
      fail("scheduler: a queue ran dry during the share measurement, so the shares say nothing");
    check_share("3:1", served[0], 3 * QUANTUM_MINIMUM, served[1], QUANTUM_MINIMUM);
    check_share("case 4, clamped quantum", served[2], QUANTUM_MINIMUM, served[3], QUANTUM_MINIMUM);

    // freeze and compare the served-byte counters read over the ring
    credit_hold[CLASS_NP][5] = 1;
    credit_hold[CLASS_NP][6] = 1;
    shares_feed = 0;
    core_cycles(150);
    for (int i = 0; i < 4; i++) begin
      read_queue(queue[i], deficit, counter);
      if (counter != served_bytes[queue[i]])
        fail($sformatf("served bytes of queue %0d read %0d, the releases were charged %0d", queue[i], counter, served_bytes[queue[i]]));
      served[i] = counter;
    end
    check_share("3:1 on the served-byte counters", served[0], 3 * QUANTUM_MINIMUM, served[1], QUANTUM_MINIMUM);
    for (int i = 0; i < 4; i++)
      east_hold[i] = 0;
    drain();
  endtask

  task automatic check_share(string what, longint served_a, int quantum_a, longint served_b, int quantum_b);
    real rounds_a;
    real rounds_b;
    real bound;
    rounds_a = real'(served_a) / real'(quantum_a);
    rounds_b = real'(served_b) / real'(quantum_b);
    bound = share_bound(quantum_a, quantum_b, 8000);
    if (rounds_a - rounds_b > bound || rounds_b - rounds_a > bound || served_a == 0 || served_b == 0)
      fail($sformatf("scheduler %s: served %0d and %0d bytes, %0.2f and %0.2f quanta, more than %0.2f apart", what, served_a, served_b,
                     rounds_a, rounds_b, bound));
    else
      $display("scheduler %s: served %0d and %0d bytes, %0.2f and %0.2f quanta", what, served_a, served_b, rounds_a, rounds_b);
  endtask

  // R4: a queue fed at half a header a cycle after one held header keeps up, and is empty once the stream stops
  task automatic half_rate_stream(int port);
    transfer item;
    int most;
    phase("R4 half-rate stream");
    east_hold[port] = 1;
    for (int i = 0; i < 12; i++)
      void'(send(port, CLASS_POSTED, 12, 10, 64));
    core_cycles(30);
    east_hold[port] = 0;
    west_low_cycles[port] = 0;
    west_low_count = 1;
    most = 0;
    for (int i = 0; i < 500; i++) begin
      item = send(port, CLASS_POSTED, 12, 10, 64);
      core_cycles(2);
      if (outstanding_port[port] > most)
        most = outstanding_port[port];
    end
    west_low_count = 0;
    if (west_low_cycles[port] > 100)
      fail($sformatf("R4: west_ready of port %0d was low for %0d of 1000 cycles of a half-rate stream", port, west_low_cycles[port]));
    if (most > 48)
      fail($sformatf("R4: %0d headers piled up in port %0d under a half-rate stream", most, port));
    wait_done(item, 500);
    core_cycles(20);
    item = send(port, CLASS_POSTED, 12, 10, 64);
    expected_lane[item.tag] = 1;
    wait_done(item, 100);
  endtask

  // credits
  task automatic test_credits();
    transfer item;
    logic [31:0] value;
    int queue;
    set_allowance(4, 2);
    credit_allowance[CLASS_P][15] = 200;
    credit_allowance[CLASS_NP][15] = 170;
    credit_delay_low = 0;
    credit_delay_high = 2;
    credit_noise = 1;
    start_up();
    credit_noise = 0;
    core_cycles(240);

    // case 2: the allowance returned from the first cycle of credit_ready is kept, the noise before it is not
    for (int destination = 0; destination < DESTINATIONS; destination += 5) begin
      ring_read(0, TOP_REG_CREDIT_BASE + destination, value);
      if (value[7:0] != 8'(credit_allowance[CLASS_P][destination]) || value[15:8] != 8'(credit_allowance[CLASS_NP][destination]))
        fail($sformatf("case 2: credits of destination %0d read posted %0d non-posted %0d after an allowance of %0d and %0d", destination,
                       value[7:0], value[15:8], credit_allowance[CLASS_P][destination], credit_allowance[CLASS_NP][destination]));
    end

    // exhausted and returned: posted writes fill the east FIFO, so the reads behind them are held and releasable
    queue = block_queue_of(0, 0, 2);
    credit_hold[CLASS_NP][2] = 1;
    east_hold[0] = 1;
    for (int i = 0; i < 16; i++)
      void'(send(0, CLASS_POSTED, 7, 9, 64));
    core_cycles(40);
    for (int i = 0; i < 30; i++)
      item = send(0, CLASS_NONPOSTED, 7, 2, 64);
    core_cycles(300);
    if (released_queue[queue] != 2)
      fail($sformatf("%0d headers released with 2 non-posted credits for destination 2 and none returned", released_queue[queue]));
    credit_hold[CLASS_NP][2] = 0;
    east_hold[0] = 0;
    wait_done(item, 2000);

    // returns that meet grants in the same cycle
    for (int port = 1; port < PORTS; port++) begin
      east_hold[port] = 1;
      for (int i = 0; i < 16; i++)
        void'(send(port, CLASS_POSTED, 7, 9, 64));
    end
    core_cycles(40);
    for (int port = 1; port < PORTS; port++)
      for (int i = 0; i < 70; i++)
        item = send(port, CLASS_NONPOSTED, 7 + port, 3, 64);
    core_cycles(100);
    for (int port = 1; port < PORTS; port++)
      east_hold[port] = 0;
    drain();
    check_counts();

    // a core reset with credits outstanding and noise on the credit pins
    credit_delay_low = 30;
    credit_delay_high = 60;
    for (int port = 0; port < PORTS; port++) begin
      east_hold[port] = 1;
      for (int i = 0; i < 20; i++)
        void'(send(port, CLASS_NONPOSTED, 7, port, 64));
    end
    core_cycles(60);
    credit_noise = 1;
    core_reset(20);
    credit_noise = 0;
    credit_delay_low = 0;
    credit_delay_high = 2;
    core_cycles(40);
    for (int destination = 0; destination < 4; destination++) begin
      ring_read(0, TOP_REG_CREDIT_BASE + destination, value);
      if (value[7:0] != 8'd4 || value[15:8] != 8'd2)
        fail($sformatf("credits of destination %0d read posted %0d non-posted %0d after a core reset and the allowance of 4 and 2",
                       destination, value[7:0], value[15:8]));
    end
  endtask

  task automatic core_reset(int length);
    rst_n = 1'b0;
    core_cycles(length);
    rst_n = 1'b1;
    core_cycles(2);
    wait_core_ready();
  endtask

  // register ring
  logic [47:0] ring_collected[$];
  bit ring_collect;

  task automatic test_ring();
    logic [31:0] value;
    int answer;
    start_up();
    all_ports(80, 90);
    start_feeding(0, 16, 256);

    // top node
    ring_write(0, TOP_REG_QUEUE_SELECT, 32'h55);
    ring_read(0, TOP_REG_QUEUE_SELECT, value);
    if (value[6:0] != 7'h55)
      fail($sformatf("QUEUE_SELECT reads %h after a write of 55", value));
    ring_write(0, TOP_REG_QUANTUM, 32'h12_3456);
    ring_read(0, TOP_REG_QUANTUM, value);
    if (value[23:0] != 24'h12_3456)
      fail($sformatf("QUANTUM reads %h after a write of 123456", value));
    ring_write(0, TOP_REG_ID, 32'h0);
    ring_read(0, TOP_REG_ID, value);
    if (value != TOP_ID_VALUE)
      fail($sformatf("top ID reads %h after a write to it", value));
    expect_error(0, 10'h3ff);
    expect_error(0, 10'h0fe);

    // partition nodes, in parallel
    fork
      ring_port(0);
      ring_port(1);
      ring_port(2);
      ring_port(3);
    join

    // a word for a node that does not exist comes back unchanged
    ring_access(6, RING_READ, 10'h001, 32'h1234_5678, answer, value);
    if (answer != RING_READ || value != 32'h1234_5678)
      fail($sformatf("a read for node 6 came back as operation %0d data %h", answer, value));

    ring_access(0, 6, 10'h002, 32'hcafe_0006, answer, value);
    if (answer != 6 || value != 32'hcafe_0006)
      fail($sformatf("a word with operation 6 came back as operation %0d data %h", answer, value));

    // a second request while the node is busy is answered with retry
    ring_back_to_back();

    stop_feeding();
    all_ports(100, 100);
    drain();
    check_counts();
  endtask

  task automatic expect_error(int node, int register);
    int answer;
    logic [31:0] value;
    ring_access(node, RING_READ, register, 32'h0, answer, value);
    if (answer != RING_ERROR)
      fail($sformatf("a read of node %0d register %h gave operation %0d, expected error", node, register, answer));
    ring_access(node, RING_WRITE, register, 32'h5, answer, value);
    if (answer != RING_ERROR)
      fail($sformatf("a write of node %0d register %h gave operation %0d, expected error", node, register, answer));
  endtask

  task automatic ring_port(int port);
    logic [31:0] value;
    int node;
    node = port + 1;
    ring_write(node, PORT_REG_BUCKET_SELECT, 32'h1a5);
    ring_read(node, PORT_REG_BUCKET_SELECT, value);
    if (value[8:0] != 9'h1a5)
      fail($sformatf("BUCKET_SELECT of port %0d reads %h after a write of 1a5", port, value));
    ring_write(node, PORT_REG_BUCKET_CONFIG, 32'h0abc_1234 + port);
    ring_read(node, PORT_REG_BUCKET_CONFIG, value);
    if (value[27:0] != 28'h0abc_1234 + port)
      fail($sformatf("BUCKET_CONFIG of port %0d reads %h", port, value));

    // reads carry junk in their data field, which must not reach the register
    ring_read(node, PORT_REG_BUCKET_SELECT, value);
    if (value[8:0] != 9'h1a5)
      fail($sformatf("BUCKET_SELECT of port %0d reads %h on a second read, after a write of 1a5", port, value));
    ring_read(node, PORT_REG_BUCKET_CONFIG, value);
    if (value[27:0] != 28'h0abc_1234 + port)
      fail($sformatf("BUCKET_CONFIG of port %0d reads %h on a second read", port, value));
    ring_write(node, PORT_REG_NONPOSTED_LIMIT, 32'(hold_depth[port] - 40));
    ring_read(node, PORT_REG_NONPOSTED_LIMIT, value);
    if (value != 32'(hold_depth[port] - 40))
      fail($sformatf("NONPOSTED_LIMIT of port %0d reads %0d after a write of %0d", port, value, hold_depth[port] - 40));
    nonposted_limit[port] = hold_depth[port] - 40;
    ring_write(node, PORT_REG_CONTROL, 32'h1);
    ring_read(node, PORT_REG_CONTROL, value);
    if (value != 32'h0)
      fail($sformatf("CONTROL of port %0d reads %h; the base revision stores nothing", port, value));
    ring_write(node, PORT_REG_ID, 32'h0);
    ring_read(node, PORT_REG_ID, value);
    if (value != PORT_ID_VALUE)
      fail($sformatf("ID of port %0d reads %h after a write to it", port, value));
    ring_read(node, PORT_REG_STATUS, value);
    if (value[31] !== 1'b1)
      fail($sformatf("STATUS of port %0d reads %h in mid-traffic", port, value));
    expect_error(node, 10'h3ff);
    ring_write(node, PORT_REG_NONPOSTED_LIMIT, 32'(hold_depth[port] - 32));
    nonposted_limit[port] = hold_depth[port] - 32;
  endtask

  task automatic ring_back_to_back();
    logic [47:0] word;
    int waited;
    int answers;
    phase("ring back-to-back requests");
    for (int node = 0; node < 8; node++)
      while (ring_busy[node])
        @(posedge ring_clk);
    ring_collected.delete();
    ring_collect = 1;
    ring_inject.push_back({3'(RING_READ), 3'd2, PORT_REG_ID, 32'h0});
    ring_inject.push_back({3'(RING_READ), 3'd2, PORT_REG_STATUS, 32'h0});
    for (int node = 0; node < 5; node++)
      if (node != 2)
        ring_inject.push_back({3'(RING_READ), 3'(node), 10'h000, 32'h0});
    waited = 0;
    while (ring_collected.size() < 6 && waited < RING_ANSWER_WITHIN) begin
      @(posedge ring_clk);
      waited++;
    end
    ring_collect = 0;
    answers = 0;
    foreach (ring_collected[i]) begin
      word = ring_collected[i];
      if (word[RING_REGISTER_LSB +: 13] == {3'd2, PORT_REG_STATUS}) begin
        if (word[RING_OPERATION_LSB +: 3] != RING_RETRY)
          fail($sformatf("a request to busy node 2 was answered with operation %0d, expected retry", word[RING_OPERATION_LSB +: 3]));
      end
      else if (word[RING_OPERATION_LSB +: 3] != RING_READ_RESPONSE
               || word[31:0] != (word[RING_NODE_LSB +: 3] == 0 ? TOP_ID_VALUE : PORT_ID_VALUE))
        fail($sformatf("back-to-back read of node %0d answered %h", word[RING_NODE_LSB +: 3], word));
      answers++;
    end
    if (answers != 6)
      fail($sformatf("%0d answers to 6 requests sent in consecutive ring cycles", answers));
  endtask

  // resets
  task automatic test_resets();
    transfer item;
    logic [31:0] value;
    int deficit;
    longint served;
    int answer;
    longint baseline[PORTS];
    set_allowance(16, 8);
    credit_delay_low = 20;
    credit_delay_high = 80;
    start_up();
    fork
      configure_bucket(0, bucket_index(1, 1), 256, 4);
      configure_bucket(1, bucket_index(1, 1), 256, 4);
      ring_write(3, PORT_REG_NONPOSTED_LIMIT, 32'd50);
      write_quantum(block_queue_of(3, 0, 12), 4 * QUANTUM_MINIMUM);
    join
    all_ports(90, 80);
    start_feeding(0, 8, 256);
    core_cycles(600);

    // core reset alone in mid-traffic, with credits out and ring accesses running
    fork
      reset_ring_reads();
    join_none
    credit_noise = 1;
    rst_n = 1'b0;
    core_cycles(24);
    rst_n = 1'b1;
    core_cycles(2);
    wait_core_ready();
    credit_noise = 0;
    core_cycles(400);
    stop_feeding();
    all_ports(100, 100);
    credit_delay_low = 2;
    credit_delay_high = 12;
    drain();

    // what the reset returned to its start
    ring_read(3, PORT_REG_NONPOSTED_LIMIT, value);
    if (value != 32'(hold_depth[2] - 32))
      fail($sformatf("NONPOSTED_LIMIT of port 2 reads %0d after a core reset, expected %0d", value, hold_depth[2] - 32));
    read_queue(block_queue_of(3, 0, 12), deficit, served);
    if (deficit != QUANTUM_MINIMUM)
      fail($sformatf("deficit of queue %0d reads %0d after a core reset, expected %0d", block_queue_of(3, 0, 12), deficit, QUANTUM_MINIMUM));
    expect_bucket(0, bucket_index(1, 1), 0, 0);
    for (int i = 0; i < 8; i++) begin
      item = send(1, CLASS_POSTED, 1, 1, 512);
      expected_lane[item.tag] = 1;
    end
    wait_done(item, 500);
    check_counts();

    // ring reset alone in mid-traffic, in the middle of a handover
    ring_write(2, PORT_REG_BUCKET_CONFIG, 32'h0555_5555);
    all_ports(90, 80);
    start_feeding(0, 8, 256);
    core_cycles(100);
    for (int port = 0; port < PORTS; port++)
      baseline[port] = accepted_count[port];
    fork
      begin
        ring_access(2, RING_WRITE, PORT_REG_BUCKET_CONFIG, 32'h0aaa_aaaa, answer, value);
      end
    join_none
    ring_cycles(3);
    ring_reset(4);
    ring_read(2, PORT_REG_BUCKET_CONFIG, value);
    if (value[27:0] != 28'h555_5555 && value[27:0] != 28'haaa_aaaa)
      fail($sformatf("BUCKET_CONFIG reads %h after a ring reset in mid-write; the write must land whole or not at all", value));
    for (int node = 0; node < 5; node++) begin
      ring_read(node, 0, value);
      if (value != (node == 0 ? TOP_ID_VALUE : PORT_ID_VALUE))
        fail($sformatf("ID of node %0d reads %h after the ring reset", node, value));
    end
    for (int port = 0; port < PORTS; port++)
      if (accepted_count[port] - baseline[port] < 100)
        fail($sformatf("port %0d took only %0d headers across the ring reset", port, accepted_count[port] - baseline[port]));
    stop_feeding();
    all_ports(100, 100);
    drain();
    check_counts();
  endtask

  // accesses to every node across the core reset; each must get an answer, retry included
  task automatic reset_ring_reads();
    logic [31:0] value;
    for (int round = 0; round < 3; round++)
      for (int node = 0; node < 5; node++)
        ring_read(node, 0, value);
  endtask

  task automatic ring_reset(int length);
    ring_quiet_until = 64'h7fff_ffff_ffff;

    // answers to the cut requests can still leave before the reset has passed the synchronizer
    ring_abandoned_until = 64'h7fff_ffff_ffff;
    ring_epoch++;
    for (int node = 0; node < 8; node++)
      if (ring_waiting[node])
        ring_abandoned.push_back(ring_request[node]);
    ring_inject.delete();
    @(posedge ring_clk);
    ring_rst_n = 1'b0;
    ring_cycles(length);
    ring_rst_n = 1'b1;
    ring_quiet_until = ring_cycle + 7;
    ring_cycles(7);
    ring_abandoned_until = ring_cycle + 100 * ring_slowdown;
    fork
      begin
        logic [31:0] value;
        ring_read(0, 0, value);
        if (value != TOP_ID_VALUE)
          fail($sformatf("the first ring access after the ring reset read %h", value));
      end
    join_none
    ring_cycles(1);
  endtask

  // relaxed ordering in the base revision, R12 and R11
  task automatic test_relaxed();
    transfer item;
    transfer read;
    transfer completion;
    logic [31:0] value;
    set_allowance(16, 16);
    credit_allowance[CLASS_NP][7] = 0;
    credit_allowance[CLASS_NP][12] = 0;
    credit_allowance[CLASS_NP][13] = 0;
    start_up();
    for (int node = 1; node <= PORTS; node++)
      ring_write(node, PORT_REG_CONTROL, 32'h1);

    // relaxed-ordering completions still wait behind posted writes
    for (int port = 0; port < PORTS; port++) begin
      east_hold[port] = 1;
      for (int i = 0; i < 6; i++) begin
        void'(send(port, CLASS_POSTED, 4, 11, 64));
        item = send(port, CLASS_COMPLETION, 4, 11, 64, 1);
      end
    end
    core_cycles(60);
    for (int port = 0; port < PORTS; port++)
      east_hold[port] = 0;
    drain();

    // R12: a read waits for credits while posted writes to its destination run on
    east_hold[0] = 1;
    item = send(0, CLASS_POSTED, 5, 7, 64);
    read = send(0, CLASS_NONPOSTED, 5, 7, 64);
    wait_accepted(read);
    core_cycles(10);
    east_hold[0] = 0;
    for (int i = 0; i < 4500; i++) begin
      item = send(0, CLASS_POSTED, 6 + i % 2, 7, 64);
      if (posted_stream[0].size() > 32)
        @(posedge clk);
    end
    wait_done(item, 4000);
    if (read.done)
      fail("R12: the read left without a non-posted credit");
    credit_give(CLASS_NP, 7, 4);
    wait_done(read, 200);

    // R11: reads and completions between peers, credits returned without waiting for traffic
    east_hold[1] = 1;
    east_hold[2] = 1;
    read = send(1, CLASS_NONPOSTED, 8, 12, 64);
    completion = send(1, CLASS_COMPLETION, 8, 12, 64);
    item = send(2, CLASS_NONPOSTED, 9, 13, 64);
    item = send(2, CLASS_COMPLETION, 9, 13, 64);
    core_cycles(60);
    east_hold[1] = 0;
    east_hold[2] = 0;
    core_cycles(60);
    credit_give(CLASS_NP, 12, 4);
    credit_give(CLASS_NP, 13, 4);
    wait_done(completion, 300);
    wait_done(item, 300);
    drain();
    check_counts();
  endtask

  // every bank, lane and queue of every port, and the refresh across a timestamp wrap
  longint wrap_drained[PORTS];
  localparam int CHARGES[2] = '{200, 5300};

  task automatic test_buckets();
    for (int destination = 0; destination < DESTINATIONS; destination++) begin
      credit_allowance[CLASS_P][destination] = 9 + 15 * destination;
      credit_allowance[CLASS_NP][destination] = 240 - 13 * destination;
    end
    credit_delay_low = 1;
    credit_delay_high = 20;
    start_up();
    check_all_credits("the initial allowance");

    fork
      bucket_words(0);
      bucket_words(1);
      bucket_words(2);
      bucket_words(3);
    join
    fork
      lane_charges(0);
      lane_charges(1);
      lane_charges(2);
      lane_charges(3);
    join
    fork
      unpaid_heads(0);
      unpaid_heads(1);
      unpaid_heads(2);
      unpaid_heads(3);
    join
    drain();
    fork
      every_queue_passes(0);
      every_queue_passes(1);
      every_queue_passes(2);
      every_queue_passes(3);
    join
    drain();
    check_all_credits("the traffic");
    check_counts();
  endtask

  // Buckets left alone across the whole timestamp range, and charges once its top bit is set. At 277,000
  // cycles this run is too long for simulation of the routed netlist, so it stands apart from buckets.
  task automatic test_timestamp_wrap();
    start_up();
    fork
      wrap_start(0);
      wrap_start(1);
      wrap_start(2);
      wrap_start(3);
    join
    fork
      late_lane_charges(0);
      late_lane_charges(1);
      late_lane_charges(2);
      late_lane_charges(3);
    join
    fork
      wrap_end(0);
      wrap_end(1);
      wrap_end(2);
      wrap_end(3);
    join
    drain();
    check_counts();
  endtask

  // the credit registers of all destinations against the returns and releases seen
  task automatic check_all_credits(string after);
    logic [31:0] value;
    longint posted;
    longint nonposted;
    core_cycles(300);
    for (int destination = 0; destination < DESTINATIONS; destination++) begin
      ring_read(0, TOP_REG_CREDIT_BASE + destination, value);
      posted = credit_returned[CLASS_P][destination] - credit_consumed[CLASS_P][destination];
      nonposted = credit_returned[CLASS_NP][destination] - credit_consumed[CLASS_NP][destination];
      if (value[7:0] != 8'(posted) || value[15:8] != 8'(nonposted))
        fail($sformatf("credits of destination %0d read posted %0d non-posted %0d after %s, expected %0d and %0d", destination,
                       value[7:0], value[15:8], after, posted, nonposted));
    end
  endtask

  // one rate and burst for a list of buckets, written once and then applied bucket by bucket
  task automatic configure_buckets(int port, int buckets[$], int rate, int burst);
    int key;
    ring_write(port + 1, PORT_REG_BUCKET_CONFIG, {4'h0, 12'(burst), 16'(rate)});
    foreach (buckets[i]) begin
      key = meter_key(port, buckets[i]);
      if (!meter.exists(key))
        meter[key] = new();
      meter_settled[key] = 64'h7fff_ffff_ffff;
      meter_history[key].delete();
      ring_write(port + 1, PORT_REG_BUCKET_SELECT, 32'(buckets[i]));
      ring_write(port + 1, PORT_REG_BUCKET_COMMAND, 32'd1);
      wait_not_busy(port + 1, PORT_REG_BUCKET_COMMAND);
      meter[key].configure(rate, burst, core_now(port, cycle));
      meter_settled[key] = cycle;
    end
  endtask

  // eight buckets of destination 14, one on each bank, are emptied and then left alone for more than
  // the 262,144 cycles of the timestamp, so only the refresh can have filled them. They are word 62 of
  // their banks, and sources 0 to 7 of destination 1 add word 1, so that every bit of each bank's
  // refresh pointer must take both values.
  localparam int WRAP_DESTINATION = 14;
  localparam int WRAP_LOW_DESTINATION = 1;
  localparam int WRAP_RATE = 256;
  localparam int WRAP_BURST = 64;
  localparam int WRAP_LENGTH = 1024;
  localparam int WRAP_AFTER = TIMESTAMP_TICKS * TICK_CYCLES + 40;

  task automatic wrap_round(int port);
    transfer item;
    for (int source = 24; source < 32; source++) begin
      item = send(port, CLASS_POSTED, source, WRAP_DESTINATION, WRAP_LENGTH);
      expected_lane[item.tag] = 1;
    end
    for (int source = 0; source < 8; source++) begin
      item = send(port, CLASS_POSTED, source, WRAP_LOW_DESTINATION, WRAP_LENGTH);
      expected_lane[item.tag] = 1;
    end
    wait_done(item, 200);
  endtask

  task automatic wrap_start(int port);
    int buckets[$];
    for (int source = 24; source < 32; source++)
      buckets.push_back(bucket_index(source, WRAP_DESTINATION));
    for (int source = 0; source < 8; source++)
      buckets.push_back(bucket_index(source, WRAP_LOW_DESTINATION));
    configure_buckets(port, buckets, WRAP_RATE, WRAP_BURST);
    wrap_drained[port] = cycle;
    wrap_round(port);
  endtask

  task automatic wrap_end(int port);
    phase("refresh across the timestamp wrap");
    if (cycle > wrap_drained[port] + WRAP_AFTER)
      fail($sformatf("port %0d reached the wrap check %0d cycles late; the phases before it are too long", port,
                     cycle - wrap_drained[port] - WRAP_AFTER));
    while (cycle < wrap_drained[port] + WRAP_AFTER)
      @(posedge clk);
    wrap_round(port);
  endtask

  // two buckets on every bank with complementary rate and burst bits, read back whole
  task automatic bucket_words(int port);
    int low[$];
    int high[$];
    phase("bucket words");
    for (int bank = 0; bank < BANKS; bank++) begin
      low.push_back(bucket_index(8, bank));
      high.push_back(bucket_index(16, 8 + bank));
    end
    configure_buckets(port, low, 16'h5555, 12'haaa);
    configure_buckets(port, high, 16'haaaa, 12'h555);
    foreach (low[i])
      expect_bucket(port, low[i], 16'h5555, 12'haaa);
    foreach (high[i])
      expect_bucket(port, high[i], 16'haaaa, 12'h555);
  endtask

  // pairs charge a slow bucket on each lane, the second time below the cap, and the tokens left are read back
  task automatic lane_charges(int port);
    transfer item[2];
    int buckets[$];
    longint sent;
    bucket_word_t word;
    longint left;
    longint refill;
    buckets.push_back(bucket_index(9, 2));
    buckets.push_back(bucket_index(10, 5));
    configure_buckets(port, buckets, 1, 12'h1aa);
    foreach (CHARGES[round]) begin
      item[0] = send(port, CLASS_POSTED, 9, 2, CHARGES[round]);
      item[1] = send(port, CLASS_POSTED, 10, 5, CHARGES[round]);
      if (round == 0)
        sent = cycle;
      expected_lane[item[0].tag] = 1;
      expected_lane[item[1].tag] = 1;
      wait_done(item[1], 200);
      if (item[1].accepted != item[0].accepted)
        fail($sformatf("the pair %s and %s was not taken in one cycle", item[0].describe(), item[1].describe()));
    end
    left = (longint'(12'h1aa) * 16 - CHARGES[0] - CHARGES[1]) * 16;
    for (int lane = 0; lane < 2; lane++) begin
      read_bucket(port, buckets[lane], word);
      refill = (cycle - sent) / 16 + 2;
      if (longint'(word.tokens) < left || longint'(word.tokens) > left + refill)
        fail($sformatf("bucket %0d of port %0d holds %0d tokens after headers of %0d and %0d B on lane %0d, expected %0d to %0d",
                       buckets[lane], port, word.tokens, CHARGES[0], CHARGES[1], lane, left, left + refill));
    end
  endtask

  // the same charges once the top bit of the tick timestamp is set, from tick 8,192 on
  task automatic late_lane_charges(int port);
    phase("lane charges past tick 8,192");
    while (core_now(port, cycle) < longint'(TIMESTAMP_TICKS / 2) * TICK_CYCLES)
      @(posedge clk);
    lane_charges(port);
  endtask

  // each queue gets a long head that does not conform, a short header right behind it and then pairs
  // from two other buckets, which must all wait unpaid while the re-meter pays the queue in order
  task automatic unpaid_heads(int port);
    int queue;
    phase("unpaid heads");
    for (int step = 0; step < QUEUES; step++) begin
      queue = (step + 8 * port) % QUEUES;
      unpaid_queue(port, queue % DESTINATIONS, queue < DESTINATIONS ? CLASS_POSTED : CLASS_NONPOSTED, step % 4);
    end
  endtask

  // the head and the short header behind it go on lanes 0 and 1, 1 and 0, 0 and 0 or 1 and 1 of
  // consecutive cycles, with headers to another destination filling the other lanes
  task automatic unpaid_queue(int port, int destination, int tlp_class, int lanes);
    int source;
    int other;
    int waited;
    source = destination < 8 ? 8 : 16;
    other = (destination + 8) % DESTINATIONS;
    for (int i = 0; i < (destination < 8 ? 5 : 2); i++)
      void'(send(port, tlp_class, source, destination, 8191));
    waited = 0;
    while (waiting_in_streams(port) != 0 && waited < 40) begin
      @(posedge clk);
      waited++;
    end
    if (lanes == 1 || lanes == 3)
      void'(send(port, CLASS_POSTED, 1, other, 64));
    void'(send(port, tlp_class, source, destination, 8191));
    if (lanes == 2)
      void'(send(port, CLASS_POSTED, 1, other, 64));
    if (lanes == 3)
      void'(send(port, CLASS_POSTED, 2, other, 64));
    void'(send(port, tlp_class, source, destination, 64));
    if (lanes == 1 || lanes == 2)
      void'(send(port, CLASS_POSTED, 2, other, 64));
    for (int i = 0; i < 8; i++) begin
      void'(send(port, tlp_class, 1, destination, 64));
      void'(send(port, tlp_class, 2, destination, 64));
      core_cycles(3);
    end
  endtask

  // pairs of a posted and a non-posted header to two destinations, on empty queues, pass on both lanes
  task automatic every_queue_passes(int port);
    transfer first;
    transfer second;
    phase("every queue passes");
    for (int round = 0; round < 2; round++)
      for (int destination = 0; destination < DESTINATIONS; destination++) begin
        first = send(port, round == 0 ? CLASS_POSTED : CLASS_NONPOSTED, 1, destination, 64);
        second = send(port, round == 0 ? CLASS_NONPOSTED : CLASS_POSTED, 2, (destination + 8) % DESTINATIONS, 64);
        expected_lane[first.tag] = 1;
        expected_lane[second.tag] = 1;
        core_cycles(12);
        if (first.accepted != second.accepted)
          fail($sformatf("the pair %s and %s was not taken in one cycle", first.describe(), second.describe()));
      end
    wait_done(second, 100);
  endtask

  // On port 0 a write of destination 4 waits paid in its queue for a posted credit, and the next write of
  // the queue is sent as the credit is let through, the credit a cycle later in each round, so that in one
  // round the grant of the first meets the second at stage X. A stale link that names the right entry
  // would hide a wrong head, so the phase opens the run, while no entry has been linked, and each round
  // adds a filler, held unpaid in another queue, to move both writes onto fresh entries. Destination 4
  // starts with no posted credit and gets its allowance afterwards.
  localparam int MEET_DESTINATION = 4;
  localparam int MEET_FILLER_DESTINATION = 5;
  localparam int MEET_ROUNDS = 12;
  localparam int MEET_CREDITS = 16;

  task automatic enqueue_at_release();
    transfer opener;
    transfer first;
    transfer second;
    transfer filler;
    phase("a write joins its queue as the only entry is granted");
    credit_hold[CLASS_P][MEET_DESTINATION] = 1;
    configure_bucket(0, bucket_index(5, MEET_DESTINATION), MODEL_RATE, 4);
    configure_bucket(0, bucket_index(7, MEET_FILLER_DESTINATION), 1, 4);

    filler = send(0, CLASS_POSTED, 7, MEET_FILLER_DESTINATION, 64);
    expect_pass(filler, 1);
    wait_done(filler, 100);

    for (int round = 0; round < MEET_ROUNDS; round++) begin
      filler = send(0, CLASS_POSTED, 7, MEET_FILLER_DESTINATION, 64);
      expect_pass(filler, 0);
      opener = send(0, CLASS_POSTED, 5, MEET_DESTINATION, 64);
      expect_pass(opener, 1);
      first = send(0, CLASS_POSTED, 5, MEET_DESTINATION, 64);
      expect_pass(first, 0);
      wait_accepted(first, 100);
      core_cycles(120);
      fork
        begin
          second = send(0, CLASS_POSTED, 6, MEET_DESTINATION, 64);
          wait_accepted(second, 100);
        end
        begin
          core_cycles(round);
          credit_one(CLASS_P, MEET_DESTINATION);
        end
      join
      wait_done(first, 200);
      core_cycles(20);
      if (!second.done)
        credit_one(CLASS_P, MEET_DESTINATION);
      wait_done(second, 200);
      expect_after(first, second);
    end

    credit_hold[CLASS_P][MEET_DESTINATION] = 0;
    credit_give(CLASS_P, MEET_DESTINATION, MEET_CREDITS);
    configure_bucket(0, bucket_index(7, MEET_FILLER_DESTINATION), 65535, 4095);
    wait_done(filler, 1000);
  endtask

  // held queues and exact bucket words
  task automatic test_queues();
    set_allowance(16, 16);
    credit_allowance[CLASS_P][MEET_DESTINATION] = 0;
    start_up();
    enqueue_at_release();
    fork
      every_queue_waits(0);
      every_queue_waits(1);
      every_queue_waits(2);
      every_queue_waits(3);
    join
    fork
      slow_queues(0);
      slow_queues(1);
      slow_queues(2);
      slow_queues(3);
    join
    fork
      unpaid_pairs(0, CLASS_POSTED, 6);
      unpaid_pairs(1, CLASS_POSTED, 6);
      unpaid_pairs(2, CLASS_NONPOSTED, 8);
      unpaid_pairs(3, CLASS_NONPOSTED, 8);
    join
    fork
      unpaid_pairs(0, CLASS_NONPOSTED, 8);
      unpaid_pairs(1, CLASS_NONPOSTED, 8);
      unpaid_pairs(2, CLASS_POSTED, 6);
      unpaid_pairs(3, CLASS_POSTED, 6);
    join
    fork
      remeter_rotation(0);
      remeter_rotation(1);
      remeter_rotation(2);
      remeter_rotation(3);
    join
    fork
      charge_time(0);
      charge_time(1);
      charge_time(2);
      charge_time(3);
    join
    fork
      retry_ledger(0);
      retry_ledger(1);
      retry_ledger(2);
      retry_ledger(3);
    join
    fork
      retry_at_every_distance(0);
      retry_at_every_distance(1);
      retry_at_every_distance(2);
      retry_at_every_distance(3);
    join
    remeter_turns_between_runs();
    drain();
    check_counts();
  endtask

  // one slow bucket per destination holds a run of one queue unpaid, and the meter monitor checks at
  // every exit that no header left before the refill paid for it
  localparam int SLOW_SOURCE = 19;
  localparam int SLOW_RATE = 128;
  localparam int SLOW_BURST = 4;
  localparam int SLOW_HEADERS = 7;

  task automatic slow_queues(int port);
    int buckets[$];
    transfer item[DESTINATIONS];
    phase("slow queues");
    for (int destination = 0; destination < DESTINATIONS; destination++)
      buckets.push_back(bucket_index(SLOW_SOURCE, destination));
    configure_buckets(port, buckets, SLOW_RATE, SLOW_BURST);
    for (int round = 0; round < SLOW_HEADERS; round++)
      for (int destination = 0; destination < DESTINATIONS; destination++)
        item[destination] = send(port, (port + destination) % 2 ? CLASS_NONPOSTED : CLASS_POSTED, SLOW_SOURCE, destination, 64);
    foreach (item[destination])
      wait_done(item[destination], 4000);
  endtask

  // long non-posted runs to destinations 8 and 14 keep failing their charges, and the re-meter must still
  // come round to a posted head whose bucket allows it
  task automatic remeter_rotation(int port);
    transfer item;
    transfer head;
    bucket_model model;
    longint bound;
    phase("re-meter rotation");
    configure_bucket(port, bucket_index(22, 8), 16, 16);
    configure_bucket(port, bucket_index(23, 14), 16, 16);
    configure_bucket(port, bucket_index(24, 2), 2048, 16);
    for (int i = 0; i < 8; i++) begin
      void'(send(port, CLASS_NONPOSTED, 22, 8, 256));
      item = send(port, CLASS_NONPOSTED, 23, 14, 256);
    end
    wait_accepted(item);
    core_cycles(20);
    void'(send(port, CLASS_POSTED, 24, 2, 256));
    head = send(port, CLASS_POSTED, 24, 2, 256);
    wait_accepted(head);
    model = new();
    model.configure(2048, 16, 0);
    void'(model.access(256, 16, 1));
    bound = model.wait_cycles(256, 17) + 300;
    wait_done(head, 3000);
    if (head.done && head.left - head.accepted > bound)
      fail($sformatf("%s waited %0d cycles for the re-meter beside two failing runs, more than %0d", head.describe(),
                     head.left - head.accepted, bound));
    else if (head.done)
      $display("re-meter rotation: the head of port %0d left %0d cycles after it was taken, within %0d", port,
               head.left - head.accepted, bound);
    configure_bucket(port, bucket_index(22, 8), 65535, 4095);
    configure_bucket(port, bucket_index(23, 14), 65535, 4095);
    wait_done(item, 3000);
  endtask

  // below its cap, a bucket gains exactly its rate for each tick between two of its timestamps and
  // loses what was charged in between
  localparam int EXACT_RATE = 16;

  function automatic longint gained(bucket_word_t earlier, bucket_word_t later);
    return EXACT_RATE * ticks_between(earlier.timestamp, later.timestamp);
  endfunction

  // pairs of one queue on two banks join its unpaid run in every cycle while the re-meter pays the run,
  // and each of the two buckets must be charged once for each of its headers
  localparam int PAIR_ROUNDS = 3;
  localparam int PAIRS = 28;

  task automatic unpaid_pairs(int port, int tlp_class, int destination);
    transfer item;
    int buckets[2];
    bucket_word_t first[2];
    bucket_word_t last[2];
    longint expected;
    phase($sformatf("unpaid %s pairs", class_name(tlp_class)));
    foreach (buckets[lane])
      buckets[lane] = bucket_index(21 + lane, destination);
    configure_bucket(port, bucket_index(20, destination), 512, 4);

    // the buckets of the pairs are taken well below their cap by a header of the other class
    foreach (buckets[lane]) begin
      configure_bucket(port, buckets[lane], EXACT_RATE, 4095);
      item = send(port, is_posted(tlp_class) ? CLASS_NONPOSTED : CLASS_POSTED, 21 + lane, destination, 8191);
      expected_lane[item.tag] = 1;
    end
    wait_done(item, 200);
    foreach (buckets[lane])
      read_bucket(port, buckets[lane], first[lane]);

    // the second header of a split pair finds its bucket short, and the pairs behind it are held unpaid;
    // the pair is sent so that no tick starts between the charges of its halves
    for (int round = 0; round < PAIR_ROUNDS; round++) begin
      wait_tick_phase(port, 1 + TAKEN_TO_CHARGE + 1, 4, 12);
      item = send(port, tlp_class, 20, destination, 64);
      expected_lane[item.tag] = 1;
      item = send(port, tlp_class, 20, destination, 64);
      expected_lane[item.tag] = 2;
      for (int i = 0; i < PAIRS; i++) begin
        void'(send(port, tlp_class, 21, destination, 64));
        item = send(port, tlp_class, 22, destination, 64);
      end
      wait_done(item, 3000);
    end

    foreach (buckets[lane]) begin
      read_bucket(port, buckets[lane], last[lane]);
      expected = longint'(first[lane].tokens) + gained(first[lane], last[lane]) - PAIR_ROUNDS * PAIRS * 64 * 16;
      if (longint'(last[lane].tokens) != expected)
        fail($sformatf("bucket %0d of port %0d holds %0d tokens after %0d held headers of 64 B, expected %0d", buckets[lane], port,
                       last[lane].tokens, PAIR_ROUNDS * PAIRS, expected));
    end
  endtask

  // a read is charged as it is taken, even while the posted queue of its destination holds an unpaid
  // write, and a probe on another bucket first checks that a charge falls in the tick of its stage C
  task automatic charge_time(int port);
    transfer probe;
    transfer write;
    transfer read;
    bucket_word_t word;
    bucket_model model[2];
    longint expected;
    phase("charge time");
    configure_bucket(port, bucket_index(13, 10), EXACT_RATE, 512);
    model[0] = new();
    model[0].configure(EXACT_RATE, 512, core_now(port, cycle));
    configure_bucket(port, bucket_index(12, 9), EXACT_RATE, 512);
    model[1] = new();
    model[1].configure(EXACT_RATE, 512, core_now(port, cycle));
    configure_bucket(port, bucket_index(14, 9), EXACT_RATE, 1);

    probe = send(port, CLASS_POSTED, 13, 10, 4096);
    expected_lane[probe.tag] = 1;
    wait_done(probe, 200);
    void'(model[0].access(4096, charge_now(probe), 1));
    read_bucket(port, bucket_index(13, 10), word);
    expected = model[0].tokens_at_stamp(word.timestamp);
    if (longint'(word.tokens) != expected)
      fail($sformatf("%s was charged out of its tick: its bucket holds %0d tokens at timestamp %0d, expected %0d",
                     probe.describe(), word.tokens, word.timestamp, expected));

    // a write longer than its burst waits for a full bucket
    write = send(port, CLASS_POSTED, 14, 9, 64);
    expected_lane[write.tag] = 1;
    write = send(port, CLASS_POSTED, 14, 9, 64);
    expected_lane[write.tag] = 2;
    wait_accepted(write);
    core_cycles(20);
    read = send(port, CLASS_NONPOSTED, 12, 9, 4096);
    wait_accepted(read);
    core_cycles(20);
    void'(model[1].access(4096, charge_now(read), 1));
    read_bucket(port, bucket_index(12, 9), word);
    expected = model[1].tokens_at_stamp(word.timestamp);
    if (longint'(word.tokens) != expected)
      fail($sformatf("%s was charged out of time: its bucket holds %0d tokens at timestamp %0d, expected %0d",
                     read.describe(), word.tokens, word.timestamp, expected));
    configure_bucket(port, bucket_index(14, 9), 65535, 4095);
    wait_done(read, 1000);
  endtask

  // the re-meter retries a held read that needs a full bucket, while posted writes of that bucket are
  // charged on lane 0 at random distances from its retries
  localparam int LEDGER_WRITES = 48;

  bit ledger_on[PORTS];

  // a failed charge rests the read for hundreds of ticks, and every configuration write ends the rest,
  // so an unregulated bucket of the same bank is configured again and again while the writes run
  task automatic ledger_commands(int port);
    ring_write(port + 1, PORT_REG_BUCKET_SELECT, 32'(bucket_index(15, 3)));
    ring_write(port + 1, PORT_REG_BUCKET_CONFIG, 32'd0);
    while (ledger_on[port]) begin
      ring_write(port + 1, PORT_REG_BUCKET_COMMAND, 32'd1);
      wait_not_busy(port + 1, PORT_REG_BUCKET_COMMAND);
    end
  endtask

  task automatic retry_ledger(int port);
    transfer head;
    transfer write;
    bucket_word_t first;
    bucket_word_t last;
    int bucket;
    longint expected;
    phase("re-meter retries beside charges");
    bucket = bucket_index(15, 11);
    configure_bucket(port, bucket, EXACT_RATE, 256);
    for (int i = 0; i < 8; i++) begin
      write = send(port, CLASS_POSTED, 15, 11, 64);
      expected_lane[write.tag] = 1;
    end
    wait_done(write, 200);
    head = send(port, CLASS_NONPOSTED, 15, 11, 8191);
    expected_lane[head.tag] = 2;
    wait_accepted(head);
    core_cycles(20);
    read_bucket(port, bucket, first);

    ledger_on[port] = 1;
    fork
      ledger_commands(port);
      begin
        for (int i = 0; i < LEDGER_WRITES; i++) begin
          write = send(port, CLASS_POSTED, 15, 11, 64);
          expected_lane[write.tag] = 1;
          core_cycles(random_range(2, 24));
        end
        ledger_on[port] = 0;
      end
    join
    wait_done(write, 200);
    core_cycles(20);
    read_bucket(port, bucket, last);
    expected = longint'(first.tokens) + gained(first, last) - LEDGER_WRITES * 64 * 16;
    if (longint'(last.tokens) != expected)
      fail($sformatf("bucket %0d of port %0d holds %0d tokens after %0d writes of 64 B, expected %0d from %0d tokens %0d ticks before",
                     bucket, port, last.tokens, LEDGER_WRITES, expected, first.tokens, ticks_between(first.timestamp, last.timestamp)));
    configure_bucket(port, bucket, 65535, 4095);
    wait_done(head, 1000);
  endtask

  // A held read of bucket {15, 11} is kept a little short, so the re-meter retries it every tick or two,
  // while one posted write of the bucket a tick comes on lane 0, four ticks at each phase of the tick in
  // turn, and so at every distance from the retries. A rate of 1022 against the 1024 tokens of a write
  // moves the low bits of the tokens from tick to tick, so that a lost bit shows. The word read back at
  // the end must hold exactly the refill less the charges.
  localparam int DISTANCE_RATE = 1022;
  localparam int DISTANCE_BURST = 256;
  localparam int DISTANCE_OPENER = 2206;
  localparam int DISTANCE_HEAD = 2048;
  localparam int DISTANCE_TICKS = 4;

  task automatic retry_at_every_distance(int port);
    transfer opener;
    transfer head;
    transfer write;
    transfer writes[$];
    bucket_model model;
    bucket_word_t word;
    longint expected;
    phase("re-meter retries at every distance from charges");
    configure_bucket(port, bucket_index(15, 11), DISTANCE_RATE, DISTANCE_BURST);
    model = new();
    model.configure(DISTANCE_RATE, DISTANCE_BURST, core_now(port, cycle));
    core_cycles(40);

    wait_tick_phase(port, 1 + TAKEN_TO_CHARGE, 0, 0);
    opener = send(port, CLASS_POSTED, 15, 11, DISTANCE_OPENER);
    expect_pass(opener, 1);
    head = send(port, CLASS_NONPOSTED, 15, 11, DISTANCE_HEAD);
    expect_pass(head, 0);
    wait_accepted(head, 100);
    for (int charge_phase = 0; charge_phase < TICK_CYCLES; charge_phase++)
      for (int tick = 0; tick < DISTANCE_TICKS; tick++) begin
        wait_tick_phase(port, 1 + TAKEN_TO_CHARGE, charge_phase, charge_phase);
        write = send(port, CLASS_POSTED, 15, 11, 64);
        expect_pass(write, 1);
        writes.push_back(write);
        wait_accepted(write, 20);
      end
    wait_done(write, 100);
    wait_done(head, 400);
    read_bucket(port, bucket_index(15, 11), word);

    void'(model.access(DISTANCE_OPENER, charge_now(opener), 1));
    foreach (writes[i])
      void'(model.access(64, charge_now(writes[i]), 1));
    void'(model.access(DISTANCE_HEAD, core_now(port, head.left), 1));
    expected = model.tokens_at_stamp(word.timestamp);
    if (longint'(word.tokens) != expected)
      fail($sformatf("bucket {15, 11} of port %0d holds %0d tokens at timestamp %0d after a held read retried beside %0d writes, expected %0d",
                     port, word.tokens, word.timestamp, writes.size(), expected));
  endtask

  // Two non-posted queues, of destinations 8 and 14, each hold a head that rests unpaid and, behind it,
  // pairs of entries of one bucket, the bucket changing from pair to pair. Both heads can pay from one
  // tick, and from then on each turn of the re-meter pays one pair, long enough for the other queue to be
  // ready again. A posted head of destination 2 that comes meanwhile must still be charged in its turn.
  // The non-posted credits of both destinations are held, because a release that reads the row of the
  // re-meter's read would shift its turns.
  localparam int TURN_DESTINATIONS[2] = '{8, 14};
  localparam int TURN_PAIRS = 14;
  localparam int TURN_RATE = 256;
  localparam int TURN_MARGIN = 60;

  task automatic remeter_turns_between_runs();
    foreach (TURN_DESTINATIONS[i])
      credit_hold[CLASS_NP][TURN_DESTINATIONS[i]] = 1;
    fork
      turns_between_runs(0);
      turns_between_runs(1);
      turns_between_runs(2);
      turns_between_runs(3);
    join
    foreach (TURN_DESTINATIONS[i])
      credit_hold[CLASS_NP][TURN_DESTINATIONS[i]] = 0;
  endtask

  task automatic turns_between_runs(int port);
    transfer opener;
    transfer item;
    transfer head;
    bucket_model run_model;
    bucket_model model;
    longint payable;
    longint bound;
    phase("re-meter turns between two runs");
    foreach (TURN_DESTINATIONS[i])
      configure_bucket(port, bucket_index(22, TURN_DESTINATIONS[i]), TURN_RATE, 16);
    configure_bucket(port, bucket_index(24, 2), 2048, 16);
    core_cycles(40);

    // the openers take both buckets from their cap in one cycle, so both heads rest to one tick
    @(posedge clk);
    foreach (TURN_DESTINATIONS[i]) begin
      opener = send(port, CLASS_NONPOSTED, 22, TURN_DESTINATIONS[i], 256);
      expect_pass(opener, 1);
    end
    foreach (TURN_DESTINATIONS[i]) begin
      item = send(port, CLASS_NONPOSTED, 22, TURN_DESTINATIONS[i], 256);
      expect_pass(item, 0);
    end
    for (int pair = 0; pair < TURN_PAIRS; pair++)
      for (int entry = 0; entry < 2; entry++)
        foreach (TURN_DESTINATIONS[i])
          item = send(port, CLASS_NONPOSTED, 25 + pair % 2, TURN_DESTINATIONS[i], 64);
    wait_accepted(opener, 100);
    run_model = new();
    run_model.configure(TURN_RATE, 16, 0);
    void'(run_model.access(256, charge_now(opener), 1));
    payable = charge_now(opener) + run_model.wait_cycles(256, charge_now(opener));
    wait_accepted(item, 400);
    while (core_now(port, cycle) < payable + 20)
      @(posedge clk);

    void'(send(port, CLASS_POSTED, 24, 2, 256));
    head = send(port, CLASS_POSTED, 24, 2, 256);
    expect_pass(head, 0);
    wait_accepted(head);
    model = new();
    model.configure(2048, 16, 0);
    void'(model.access(256, 16, 1));
    bound = model.wait_cycles(256, 17) + TURN_MARGIN;
    wait_done(head, 2000);
    if (head.done && head.left - head.accepted > bound)
      fail($sformatf("%s waited %0d cycles for the re-meter beside two queues whose turns follow one another, more than %0d",
                     head.describe(), head.left - head.accepted, bound));
    else if (head.done)
      $display("re-meter turns between runs: the head of port %0d left %0d cycles after it was taken, within %0d", port,
               head.left - head.accepted, bound);
  endtask

  // random soak with its own seed
  task automatic test_soak();
    set_allowance(12, 6);
    credit_delay_low = 1;
    credit_delay_high = 30;
    start_up();
    fork
      ordering_buckets(0);
      ordering_buckets(1);
      ordering_buckets(2);
      ordering_buckets(3);
    join
    start_feeding(0, 8, 1024);
    repeat (20) begin
      for (int port = 0; port < PORTS; port++) begin
        offer_percent[port] = random_range(30, 100);
        east_ready_percent[port] = random_range(30, 100);
        east_hold[port] = random_range(0, 6) == 0;
      end
      for (int destination = 0; destination < DESTINATIONS; destination++) begin
        credit_hold[CLASS_NP][destination] = random_range(0, 6) == 0;
        credit_hold[CLASS_P][destination] = random_range(0, 8) == 0;
      end
      core_cycles(200);
    end
    stop_feeding();
    all_ports(100, 100);
    drain();
    check_counts();
  endtask

  // register ring at other clock ratios
  localparam int RATIO_ROUNDS = 16;
  localparam logic [31:0] QUANTUM_RESET = 32'd98304;

  bit ratio_loops_on;
  int ratio_loops_running;
  int core_cuts;
  int ring_cuts;
  bit core_cut_open;
  bit ring_cut_open;

  task automatic test_ring_ratio();
    logic [31:0] value;
    logic [31:0] config_value[PORTS];
    longint baseline[PORTS];
    set_allowance(16, 8);
    start_up();
    all_ports(80, 90);
    start_feeding(0, 16, 256);
    core_cycles(100);

    phase("ring accesses in mid-traffic");
    fork
      ratio_rounds(0);
      ratio_rounds(1);
      ratio_rounds(2);
      ratio_rounds(3);
      ratio_rounds(4);
    join

    // core reset alone while every node keeps writing and reading back
    phase("core reset in mid-access");
    for (int port = 0; port < PORTS; port++) begin
      config_value[port] = 32'h0123_4567 + 32'h0111_1111 * port;
      ring_write(port + 1, PORT_REG_BUCKET_CONFIG, config_value[port]);
    end
    ring_write(3, PORT_REG_NONPOSTED_LIMIT, 32'(hold_depth[2] - 40));
    nonposted_limit[2] = hold_depth[2] - 40;
    ring_write(0, TOP_REG_QUANTUM, 32'h0002_0000);
    ratio_loops_start();
    ring_cycles(60);
    core_cut_open = 1;
    core_cuts++;
    rst_n = 1'b0;
    core_cycles(24);
    rst_n = 1'b1;
    core_cycles(2);
    wait_core_ready();
    core_cut_open = 0;
    core_cycles(50);
    ratio_loops_stop();
    for (int port = 0; port < PORTS; port++) begin
      ring_read(port + 1, PORT_REG_BUCKET_CONFIG, value);
      if (value != 32'd0)
        fail($sformatf("BUCKET_CONFIG of port %0d reads %h after a core reset, expected 0", port, value));
    end
    ring_read(3, PORT_REG_NONPOSTED_LIMIT, value);
    if (value != 32'(hold_depth[2] - 32))
      fail($sformatf("NONPOSTED_LIMIT of port 2 reads %0d after a core reset, expected %0d", value, hold_depth[2] - 32));
    for (int port = 0; port < PORTS; port++)
      nonposted_limit[port] = hold_depth[port] - 32;
    ring_read(0, TOP_REG_QUANTUM, value);
    if (value != QUANTUM_RESET)
      fail($sformatf("QUANTUM reads %0d after a core reset, expected %0d", value, QUANTUM_RESET));

    // ring reset alone: the core keeps its registers and its traffic
    phase("ring reset in mid-access");
    for (int port = 0; port < PORTS; port++)
      ring_write(port + 1, PORT_REG_BUCKET_CONFIG, config_value[port]);
    for (int port = 0; port < PORTS; port++)
      baseline[port] = accepted_count[port];
    ratio_loops_start();
    ring_cycles(60);
    ring_cut_open = 1;
    ring_cuts++;
    ring_reset(8);
    ring_cycles(20);
    ring_cut_open = 0;
    ring_cycles(60);
    ratio_loops_stop();
    for (int port = 0; port < PORTS; port++) begin
      ring_read(port + 1, PORT_REG_BUCKET_CONFIG, value);
      if (value != config_value[port])
        fail($sformatf("BUCKET_CONFIG of port %0d reads %h after a ring reset, %h was written before it", port, value, config_value[port]));
      if (accepted_count[port] == baseline[port])
        fail($sformatf("port %0d took no header across the ring reset", port));
    end

    phase("ring accesses after both resets");
    fork
      ratio_rounds(0);
      ratio_rounds(1);
      ratio_rounds(2);
      ratio_rounds(3);
      ratio_rounds(4);
    join
    stop_feeding();
    all_ports(100, 100);
    drain();
    check_counts();
  endtask

  // writes with read-backs on one node, each straight after the answer of the one before
  task automatic ratio_rounds(int node);
    logic [31:0] value;
    logic [31:0] id;
    id = node == 0 ? TOP_ID_VALUE : PORT_ID_VALUE;
    for (int round = 0; round < RATIO_ROUNDS && !finished; round++) begin
      if (node == 0) begin
        ratio_write_read(0, TOP_REG_QUEUE_SELECT, $urandom & 32'h7f, 32'h7f);
        ratio_write_read(0, TOP_REG_QUANTUM, QUANTUM_RESET + ($urandom % (32'h0100_0000 - QUANTUM_RESET)), 32'h00ff_ffff);
      end
      else begin
        ratio_write_read(node, PORT_REG_BUCKET_SELECT, $urandom & 32'h1ff, 32'h1ff);
        ratio_write_read(node, PORT_REG_BUCKET_CONFIG, $urandom & 32'h0fff_ffff, 32'h0fff_ffff);
      end
      ring_read(node, 0, value);
      if (value != id)
        fail($sformatf("ID of node %0d reads %h between register accesses", node, value));
    end
  endtask

  task automatic ratio_write_read(int node, logic [9:0] register, logic [31:0] written, logic [31:0] mask);
    logic [31:0] value;
    ring_write(node, register, written);
    ring_read(node, register, value);
    if (value != (written & mask))
      fail($sformatf("register %h of node %0d reads %h after a write of %h", register, node, value, written & mask));
  endtask

  // one register per node written and read back until stopped; an access that a reset cut may leave
  // the value before the write, and after a core reset the reset value
  task automatic ratio_loop(int node);
    logic [9:0] register;
    logic [31:0] mask;
    logic [31:0] written;
    logic [31:0] value;
    logic [31:0] possible[$];
    int write_answer;
    int read_answer;
    int core_before;
    int ring_before;
    bit core_cut;
    bit ring_cut;
    register = node == 0 ? TOP_REG_QUEUE_SELECT : PORT_REG_BUCKET_SELECT;
    mask = node == 0 ? 32'h7f : 32'h1ff;
    ring_read(node, register, value);
    possible.push_back(value);
    while (ratio_loops_on && !finished) begin
      written = $urandom & mask;
      core_before = core_cuts;
      ring_before = ring_cuts;
      core_cut = core_cut_open;
      ring_cut = ring_cut_open;
      ring_access(node, RING_WRITE, register, written, write_answer, value);
      ring_access(node, RING_READ, register, 32'h5a5a_a5a5, read_answer, value);
      core_cut |= core_cut_open || core_cuts != core_before;
      ring_cut |= ring_cut_open || ring_cuts != ring_before;

      if (!ring_cut && write_answer != RING_WRITE_RESPONSE)
        fail($sformatf("ring write of node %0d register %h gave %s", node, register,
                       write_answer < 0 ? "no answer" : $sformatf("operation %0d", write_answer)));
      if (!ring_cut && read_answer != RING_READ_RESPONSE)
        fail($sformatf("ring read of node %0d register %h gave %s", node, register,
                       read_answer < 0 ? "no answer" : $sformatf("operation %0d", read_answer)));
      if (write_answer >= 0 && write_answer != RING_WRITE_RESPONSE)
        fail($sformatf("ring write of node %0d register %h gave operation %0d", node, register, write_answer));
      if (read_answer >= 0 && read_answer != RING_READ_RESPONSE)
        fail($sformatf("ring read of node %0d register %h gave operation %0d", node, register, read_answer));

      if (ring_cut && write_answer < 0)
        possible.push_back(written);
      else
        possible = '{written};
      if (core_cut)
        possible.push_back(32'd0);
      if (read_answer == RING_READ_RESPONSE) begin
        if (!one_of(value, possible))
          fail($sformatf("register %h of node %0d reads %h after a write of %h%s", register, node, value, written,
                         core_cut ? " across a core reset" : ring_cut ? " across a ring reset" : ""));
        possible = '{value};
      end
    end
    ratio_loops_running--;
  endtask

  function automatic bit one_of(logic [31:0] value, logic [31:0] choices[$]);
    foreach (choices[i])
      if (value === choices[i])
        return 1;
    return 0;
  endfunction

  task automatic ratio_loops_start();
    ratio_loops_on = 1;
    ratio_loops_running = 5;
    for (int node = 0; node < 5; node++) begin
      automatic int which = node;
      fork
        ratio_loop(which);
      join_none
    end
  endtask

  task automatic ratio_loops_stop();
    ratio_loops_on = 0;
    while (ratio_loops_running != 0)
      @(posedge ring_clk);
  endtask

  // counterexamples of the protocol models, each under its name in the models' table; headers are
  // sent from a core clock edge, so the cycles between them at stage A are exact
  localparam int MODEL_RATE = 256;
  localparam int MODEL_BURST = 64;

  function automatic void expect_pass(transfer item, bit passes);
    expected_lane[item.tag] = passes ? 1 : 2;
  endfunction

  task automatic expect_after(transfer earlier, transfer later);
    if (earlier.done && later.done && later.left <= earlier.left)
      fail($sformatf("%s left in cycle %0d, not after %s in cycle %0d", later.describe(), later.left, earlier.describe(), earlier.left));
  endtask

  // lets one credit through a class and destination whose returns are held
  task automatic credit_one(int kind, int destination);
    longint returned;
    returned = credit_returned[kind][destination];
    credit_give(kind, destination, 1);
    credit_hold[kind][destination] = 0;
    while (credit_returned[kind][destination] == returned)
      @(posedge clk);
    credit_hold[kind][destination] = 1;
  endtask

  // two headers of one full bucket as a pair with east_ready low: lane 0 waits in the east FIFO and
  // lane 1 is held, and it must not leave before lane 0
  task automatic test_behind_east_fifo(bit posted);
    set_allowance(16, 16);
    start_up();
    if (posted)
      behind_east_fifo(0, CLASS_POSTED);
    else
      fork
        behind_east_fifo(0, CLASS_NONPOSTED);
        behind_east_fifo(1, CLASS_COMPLETION);
      join
    drain();
    check_counts();
  endtask

  task automatic behind_east_fifo(int port, int tlp_class);
    transfer first;
    transfer second;
    configure_bucket(port, bucket_index(3, 4), MODEL_RATE, MODEL_BURST);
    east_hold[port] = 1;
    @(posedge clk);
    first = send(port, tlp_class, 3, 4, 1024);
    second = send(port, tlp_class, 3, 4, 1024);
    expect_pass(first, 1);
    expect_pass(second, 0);
    wait_accepted(second, 100);
    core_cycles(1500);
    if (first.done || second.done)
      fail($sformatf("a %s header of port %0d left while east_ready was low", class_name(tlp_class), port));
    east_hold[port] = 0;
    wait_done(first, 100);
    wait_done(second, 200);
    expect_after(first, second);
  endtask

  // R11: a read and a completion to one destination wait for its non-posted credits, one each, in order
  task automatic test_r11_dependency();
    transfer opener;
    transfer read;
    transfer completion;
    set_allowance(16, 16);
    credit_allowance[CLASS_NP][5] = 0;
    start_up();
    credit_hold[CLASS_NP][5] = 1;
    configure_bucket(0, bucket_index(6, 5), MODEL_RATE, 4);
    opener = send(0, CLASS_POSTED, 6, 5, 64);
    expect_pass(opener, 1);
    wait_done(opener, 100);
    read = send(0, CLASS_NONPOSTED, 6, 5, 64);
    completion = send(0, CLASS_COMPLETION, 6, 5, 64);
    expect_pass(read, 0);
    expect_pass(completion, 0);
    wait_accepted(completion, 100);
    core_cycles(1000);
    if (read.done || completion.done)
      fail("R11: a header to destination 5 left without a non-posted credit");
    credit_one(CLASS_NP, 5);
    wait_done(read, 100);
    core_cycles(200);
    if (completion.done && !read.done)
      fail("R11: the completion left ahead of the read");
    else if (completion.done)
      fail("R11: the read and the completion left on one non-posted credit");
    credit_one(CLASS_NP, 5);
    wait_done(completion, 100);
    expect_after(read, completion);
    credit_hold[CLASS_NP][5] = 0;
    drain();
    check_counts();
  endtask

  // a limit written above HOLD_DEPTH - 16 is stored as HOLD_DEPTH - 16, which leaves posted writes
  // the entries they need while the non-posted headers fill their share without credits
  task automatic test_nonposted_limit_clamp();
    set_allowance(16, 0);
    start_up();
    for (int destination = 0; destination < DESTINATIONS; destination++)
      credit_hold[CLASS_NP][destination] = 1;
    fork
      limit_clamp(0);
      limit_clamp(1);
      limit_clamp(2);
      limit_clamp(3);
    join
    for (int destination = 0; destination < DESTINATIONS; destination++)
      credit_hold[CLASS_NP][destination] = 0;
    credit_give(CLASS_NP, 5, 32);
    drain();
    check_counts();
  endtask

  task automatic limit_clamp(int port);
    transfer item;
    logic [31:0] value;
    int written[4];
    int waited;
    longint passed_before;
    int clamp;
    clamp = hold_depth[port] - 16;
    written = '{clamp, clamp + 1, 255, hold_depth[port]};
    foreach (written[i]) begin
      ring_write(port + 1, PORT_REG_NONPOSTED_LIMIT, 32'(written[i]));
      ring_read(port + 1, PORT_REG_NONPOSTED_LIMIT, value);
      if (value != 32'(clamp))
        fail($sformatf("NONPOSTED_LIMIT of port %0d reads %0d after a write of %0d, expected the clamp %0d", port, value, written[i], clamp));
    end
    nonposted_limit[port] = clamp;

    configure_bucket(port, bucket_index(4, 5), MODEL_RATE, 4);
    for (int i = 0; i < hold_depth[port]; i++)
      item = send(port, CLASS_NONPOSTED, 4, 5, 64);
    waited = 0;
    while (west_nonposted_ready[port] !== 1'b0 && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (west_nonposted_ready[port] !== 1'b0)
      fail($sformatf("west_nonposted_ready of port %0d never fell with %0d requests held and no credits", port, outstanding_other[port]));
    if (outstanding_other[port] > clamp)
      fail($sformatf("port %0d holds %0d non-posted headers, more than the clamp %0d", port, outstanding_other[port], clamp));

    bucket_feed_on[port] = 1;
    fork
      feed_bucket(port, 6, 9, 64, 16);
    join_none
    core_cycles(50);
    passed_before = passed_count[port];
    core_cycles(300);
    if (passed_count[port] - passed_before < 100)
      fail($sformatf("only %0d posted writes of port %0d left in 300 cycles with the non-posted share full", passed_count[port] - passed_before,
                     port));
    if (west_nonposted_ready[port] !== 1'b0)
      fail($sformatf("west_nonposted_ready of port %0d rose with no non-posted credit returned", port));
    bucket_feed_on[port] = 0;
    configure_bucket(port, bucket_index(4, 5), 65535, 4095);
    ring_write(port + 1, PORT_REG_NONPOSTED_LIMIT, 32'(hold_depth[port] - 32));
    nonposted_limit[port] = hold_depth[port] - 32;
  endtask

  // two 1024 B headers of one full bucket, 1 to 8 cycles apart at stage A
  task automatic test_same_bucket_distance();
    set_allowance(16, 16);
    start_up();
    fork
      distance_rounds(0, 1, 2);
      distance_rounds(1, 3, 4);
      distance_rounds(2, 5, 6);
      distance_rounds(3, 7, 8);
    join
    drain();
    check_counts();
  endtask

  task automatic distance_rounds(int port, int first_distance, int last_distance);
    transfer first;
    transfer second;
    for (int distance = first_distance; distance <= last_distance; distance++)
      configure_bucket(port, bucket_index(10, distance), MODEL_RATE, MODEL_BURST);
    for (int distance = first_distance; distance <= last_distance; distance++) begin
      @(posedge clk);
      first = send(port, CLASS_POSTED, 10, distance, 1024);
      expect_pass(first, 1);
      core_cycles(distance);
      second = send(port, CLASS_POSTED, 10, distance, 1024);
      expect_pass(second, 0);
      wait_accepted(second, 100);
      if (second.accepted - first.accepted != distance)
        fail($sformatf("the headers of distance %0d were taken %0d cycles apart", distance, second.accepted - first.accepted));
      core_cycles(20);
    end
    wait_done(second, 2000);
  endtask

  // burst 128 B: 64 B headers at stage A in cycles 1, 2 and 5
  task automatic test_newest_bypass();
    set_allowance(16, 16);
    start_up();
    fork
      newest_bypass(0);
      newest_bypass(1);
      newest_bypass(2);
      newest_bypass(3);
    join
    drain();
    check_counts();
  endtask

  task automatic newest_bypass(int port);
    transfer item[3];
    configure_bucket(port, bucket_index(11, port), MODEL_RATE, 8);
    @(posedge clk);
    item[0] = send(port, CLASS_POSTED, 11, port, 64);
    core_cycles(1);
    item[1] = send(port, CLASS_POSTED, 11, port, 64);
    core_cycles(3);
    item[2] = send(port, CLASS_POSTED, 11, port, 64);
    expect_pass(item[0], 1);
    expect_pass(item[1], 1);
    expect_pass(item[2], 0);
    wait_accepted(item[2], 100);
    if (item[1].accepted - item[0].accepted != 1 || item[2].accepted - item[0].accepted != 4)
      fail($sformatf("the three headers of port %0d were taken in cycles %0d, %0d and %0d", port, item[0].accepted, item[1].accepted,
                     item[2].accepted));
    wait_done(item[2], 200);
  endtask

  // buckets 0x000 and 0x011 share bank 0 at words 0 and 1
  task automatic test_bypass_address();
    set_allowance(16, 16);
    start_up();
    fork
      bypass_address(0);
      bypass_address(1);
      bypass_address(2);
      bypass_address(3);
    join
    drain();
    check_counts();
  endtask

  task automatic bypass_address(int port);
    transfer first;
    transfer second;
    for (int distance = 3; distance <= 4; distance++) begin
      configure_bucket(port, 9'h000, MODEL_RATE, MODEL_BURST);
      configure_bucket(port, 9'h011, MODEL_RATE, MODEL_BURST);
      @(posedge clk);
      first = send(port, CLASS_POSTED, 0, 0, 1024);
      core_cycles(distance);
      second = send(port, CLASS_POSTED, 1, 1, 1024);
      expect_pass(first, 1);
      expect_pass(second, 1);
      wait_done(second, 100);
      if (second.done && second.accepted - first.accepted != distance)
        fail($sformatf("the headers of buckets 000 and 011 were taken %0d cycles apart, not %0d", second.accepted - first.accepted, distance));
    end
  endtask

  // a write that finds 1000 B in its bucket holds the 16 B write behind it unpaid
  task automatic test_unpaid_in_flight();
    set_allowance(16, 16);
    start_up();
    fork
      unpaid_in_flight(0);
      unpaid_in_flight(1);
      unpaid_in_flight(2);
      unpaid_in_flight(3);
    join
    drain();
    check_counts();
  endtask

  // the opener takes 44 B four cycles ahead, so at most 1012 B are left at the long write's stage A
  task automatic unpaid_in_flight(int port);
    transfer opener;
    transfer long_write;
    transfer short_write;
    configure_bucket(port, bucket_index(1, 2), MODEL_RATE, MODEL_BURST);
    configure_bucket(port, bucket_index(2, 2), MODEL_RATE, MODEL_BURST);
    @(posedge clk);
    opener = send(port, CLASS_POSTED, 1, 2, 44);
    expect_pass(opener, 1);
    core_cycles(4);
    long_write = send(port, CLASS_POSTED, 1, 2, 1024);
    core_cycles(1);
    short_write = send(port, CLASS_POSTED, 2, 2, 16);
    expect_pass(long_write, 0);
    expect_pass(short_write, 0);
    wait_done(short_write, 300);
    expect_after(long_write, short_write);
  endtask

  // pairs of one emptied bucket with no grants fill the hold buffer, and west_ready stays low
  task automatic test_skid_full();
    set_allowance(16, 16);
    credit_allowance[CLASS_P][7] = 0;
    start_up();
    credit_hold[CLASS_P][7] = 1;
    fork
      skid_full(0);
      skid_full(1);
      skid_full(2);
      skid_full(3);
    join
    credit_hold[CLASS_P][7] = 0;
    credit_give(CLASS_P, 7, 32);
    drain();
    check_counts();
  endtask

  task automatic skid_full(int port);
    transfer item;
    logic [31:0] value;
    longint taken;
    int waited;
    int low;
    int high_cycles;
    configure_bucket(port, bucket_index(12, 7), MODEL_RATE, MODEL_BURST);
    inside_watch[port] = 1;
    fork
      watch_inside(port);
    join_none
    for (int i = 0; i < hold_depth[port] + 40; i++)
      item = send(port, CLASS_POSTED, 12, 7, 1024);
    waited = 0;
    low = 0;
    while (low < 16 && waited < 3000) begin
      @(posedge clk);
      waited++;
      low = west_ready[2 * port] === 1'b0 ? low + 1 : 0;
    end
    if (low < 16)
      fail($sformatf("west_ready of port %0d never stayed low while the hold buffer filled without grants", port));
    if (outstanding_port[port] < hold_depth[port] - 1 || outstanding_port[port] > hold_depth[port])
      fail($sformatf("%0d headers inside port %0d with its %0d-entry hold buffer full", outstanding_port[port], port, hold_depth[port]));

    // full and no grant: nothing may be taken
    taken = accepted_count[port];
    high_cycles = 0;
    for (int i = 0; i < 400; i++) begin
      @(posedge clk);
      if (west_ready[2 * port] !== 1'b0)
        high_cycles++;
    end
    if (high_cycles != 0 || accepted_count[port] != taken)
      fail($sformatf("west_ready of port %0d was high in %0d of 400 cycles with the hold buffer full, and %0d headers were taken",
                     port, high_cycles, accepted_count[port] - taken));
    ring_read(port + 1, PORT_REG_STATUS, value);
    if (value[7:0] > 1)
      fail($sformatf("STATUS of port %0d reads %0d free entries with the hold buffer full", port, value[7:0]));
    inside_watch[port] = 0;
    if (most_inside[port] > hold_depth[port])
      fail($sformatf("port %0d held %0d headers, more than its %0d entries", port, most_inside[port], hold_depth[port]));
    configure_bucket(port, bucket_index(12, 7), 65535, 4095);
  endtask


  // pairs of posted 64 B headers in a fixed bank pattern, measured over more than one refresh period
  // of 3,072 cycles
  localparam int PAIRS_SAME_BANKS = 0;
  localparam int PAIRS_ROTATING = 1;
  localparam int PAIRS_ALTERNATING = 2;
  localparam int PAIRS_BESIDE_UNPAID = 3;
  localparam int PAIRS_TWO_QUEUES = 4;
  localparam int PAIRS_BESIDE_PAID = 5;
  localparam int PATTERN_WINDOW = 4224;
  localparam int REFRESH_PERIOD = 3072;

  // a slow bucket of bank 7 whose held entries stay unpaid through the window; the opener is longer
  // than the burst, so its debt keeps the first held entry from conforming for about 32,700 cycles
  localparam int UNPAID_SOURCE = 3;
  localparam int UNPAID_DESTINATION = 4;
  localparam int UNPAID_RATE = 8;
  localparam int UNPAID_BURST = 4;
  localparam int UNPAID_OPENER = 1024;
  localparam int UNPAID_ENTRIES = 4;

  transfer unpaid_held[PORTS][$];

  // A bucket of bank 7 at 8 bytes a cycle whose held 64 B entries are payable faster than the re-meter
  // can pay them while ingress reads the bank in every cycle, so that entries are paid through the whole
  // window. It shares the slow bucket's source and destination, which the pairs never use. The hold
  // buffer's entries last about 1,300 cycles at one entry paid in 17 cycles, and the window is the
  // part of them that follows the start of the pairs and the settling cycles.
  localparam int PAID_SOURCE = UNPAID_SOURCE;
  localparam int PAID_DESTINATION = UNPAID_DESTINATION;
  localparam int PAID_RATE = 2048;
  localparam int PAID_BURST = 4;
  localparam int PAID_ENTRIES = 88;
  localparam int PAID_WINDOW = 1000;

  transfer paid_held[PORTS][$];

  // an unregulated bucket of the bank, never to the destination of the slow bucket
  function automatic transfer send_on_bank(int port, int bank);
    int destination;
    do
      destination = random_range(0, DESTINATIONS - 1);
    while (destination == UNPAID_DESTINATION);
    return send(port, CLASS_POSTED, 8 * random_range(0, 3) + (bank ^ (destination % 8)), destination, 64);
  endfunction

  task automatic feed_pairs(int port, int pattern);
    int step;
    int first;
    int second;
    step = 0;
    while (feed_on[port]) begin
      while (posted_stream[port].size() < 16) begin
        if (pattern == PAIRS_BESIDE_UNPAID || pattern == PAIRS_BESIDE_PAID) begin
          void'(send_on_bank(port, 7));
          void'(send_on_bank(port, 4));
        end
        else if (pattern == PAIRS_TWO_QUEUES) begin
          void'(send(port, CLASS_POSTED, step % 2, step % 2, 64));
          void'(send(port, CLASS_POSTED, 1, 0, 64));
        end
        else begin
          first = pattern == PAIRS_ROTATING ? 2 * (step % 4) : pattern == PAIRS_ALTERNATING && step % 2 ? 8 : 0;
          second = pattern == PAIRS_ROTATING ? first + 1 : 1;
          void'(send(port, CLASS_POSTED, first, 0, 64));
          void'(send(port, CLASS_POSTED, second, 0, 64));
        end
        step++;
      end
      @(posedge clk);
    end
  endtask

  task automatic start_pairs(int pattern);
    for (int port = 0; port < PORTS; port++) begin
      automatic int which = port;
      feed_on[which] = 1;
      fork
        feed_pairs(which, pattern);
      join_none
    end
  endtask

  task automatic unpaid_setup(int port);
    transfer item;
    configure_bucket(port, bucket_index(UNPAID_SOURCE, UNPAID_DESTINATION), UNPAID_RATE, UNPAID_BURST);
    core_cycles(40);
    single_lane[port] = 1;
    item = send(port, CLASS_POSTED, UNPAID_SOURCE, UNPAID_DESTINATION, UNPAID_OPENER);
    expected_lane[item.tag] = 1;
    for (int i = 0; i < UNPAID_ENTRIES; i++) begin
      item = send(port, CLASS_POSTED, UNPAID_SOURCE, UNPAID_DESTINATION, 64);
      expected_lane[item.tag] = 2;
      unpaid_held[port].push_back(item);
    end
    wait_accepted(item);
    single_lane[port] = 0;
    core_cycles(40);
  endtask

  // the held entries must still be inside, and an unregulated bucket pays them at once
  task automatic unpaid_release(int port);
    foreach (unpaid_held[port][i])
      if (unpaid_held[port][i].done)
        fail($sformatf("%s left within the window, before its bucket's debt was repaid", unpaid_held[port][i].describe()));
    unpaid_held[port].delete();
    configure_bucket(port, bucket_index(UNPAID_SOURCE, UNPAID_DESTINATION), 0, 0);
  endtask

  // the first headers pass on the burst and the tick's refill, and the others are held, leaving at
  // least eight entries of the hold buffer free; the pairs start as soon as the last is taken
  task automatic paid_setup(int port);
    transfer item;
    int entries;
    entries = PAID_ENTRIES < hold_depth[port] - 8 ? PAID_ENTRIES : hold_depth[port] - 8;
    configure_bucket(port, bucket_index(PAID_SOURCE, PAID_DESTINATION), PAID_RATE, PAID_BURST);
    core_cycles(40);
    single_lane[port] = 1;
    for (int i = 0; i <= entries; i++) begin
      item = send(port, CLASS_POSTED, PAID_SOURCE, PAID_DESTINATION, 64);
      paid_held[port].push_back(item);
    end
    wait_accepted(item);
    single_lane[port] = 0;
  endtask

  // entries must have been paid within the window and some must still wait at its end, or the window
  // would not lie beside entries that are paid
  task automatic paid_window_check(int port, longint start, longint stop);
    int paid;
    int waiting;
    paid = 0;
    waiting = 0;
    foreach (paid_held[port][i])
      if (!paid_held[port][i].done)
        waiting++;
      else if (paid_held[port][i].left >= start && paid_held[port][i].left < stop)
        paid++;
    $display("pattern beside_paid: port %0d had %0d held entries paid in the window and %0d still held at its end", port, paid,
             waiting);
    if (paid == 0 || waiting == 0)
      fail($sformatf("port %0d had %0d held entries paid in the window and %0d still held at its end; both must be nonzero", port,
                     paid, waiting));
  endtask

  // headers passed east on every port over the window; the random pattern is the conforming feed
  task automatic pattern_passes(input string name, input int pattern, output longint passed[PORTS], input int window = PATTERN_WINDOW);
    longint passed_before[PORTS];
    longint window_start;
    phase($sformatf("pairs of pattern %s", name));
    if (pattern == PAIRS_BESIDE_UNPAID)
      fork
        unpaid_setup(0);
        unpaid_setup(1);
        unpaid_setup(2);
        unpaid_setup(3);
      join
    if (pattern == PAIRS_BESIDE_PAID)
      fork
        paid_setup(0);
        paid_setup(1);
        paid_setup(2);
        paid_setup(3);
      join
    if (pattern < 0)
      start_feeding(1, 16, 512);
    else
      start_pairs(pattern);
    core_cycles(100);
    for (int port = 0; port < PORTS; port++)
      passed_before[port] = passed_count[port];
    window_start = cycle;
    core_cycles(window);
    for (int port = 0; port < PORTS; port++) begin
      passed[port] = passed_count[port] - passed_before[port];
      $display("pattern %s: port %0d passed %0d headers in %0d cycles", name, port, passed[port], window);
      if (pattern == PAIRS_BESIDE_PAID)
        paid_window_check(port, window_start, cycle);
    end
    stop_feeding();
    if (pattern == PAIRS_BESIDE_UNPAID)
      fork
        unpaid_release(0);
        unpaid_release(1);
        unpaid_release(2);
        unpaid_release(3);
      join
    drain();
    if (pattern == PAIRS_BESIDE_PAID)
      for (int port = 0; port < PORTS; port++) begin
        paid_held[port].delete();
        configure_bucket(port, bucket_index(PAID_SOURCE, PAID_DESTINATION), 0, 0);
      end
  endtask

  task automatic pattern_figure(input string name, input int pattern, inout longint lowest, input int window = PATTERN_WINDOW);
    longint passed[PORTS];
    longint least;
    pattern_passes(name, pattern, passed, window);
    least = passed[0];
    foreach (passed[port])
      if (passed[port] < least)
        least = passed[port];
    least = least * 1000 / window;
    print_figure($sformatf("port_headers_per_kcycle_%s", name), least);
    if (least < lowest)
      lowest = least;
  endtask

  // every port passes two headers a cycle with pairs that always hit banks 0 and 1
  task automatic test_same_bank_pairs();
    longint passed[PORTS];
    set_allowance(32, 16);
    start_up();
    pattern_passes("same_banks", PAIRS_SAME_BANKS, passed);
    foreach (passed[port])
      if (passed[port] != 2 * PATTERN_WINDOW)
        fail($sformatf("port %0d passed %0d headers in %0d cycles of pairs on banks 0 and 1, expected %0d", port, passed[port],
                       PATTERN_WINDOW, 2 * PATTERN_WINDOW));
    check_counts();
  endtask

  // a slow bucket pays its waiting headers as it refills, and slow rates keep their fraction
  localparam int SLOW_REFILL_HEADERS = 12;

  // the re-meter's next try after the tick start, and the release after the charge
  localparam int SLOW_REFILL_MARGIN = 48;
  localparam int LONG_RUN_SOURCE = 24;
  localparam int LONG_RUN_WARMUP = 1024;
  localparam int LONG_RUN_WINDOW = 16384;

  task automatic test_slow_bucket_refill();
    set_allowance(32, 16);
    start_up();
    fork
      slow_bucket_twelve(0);
      long_run_rates(1, '{1, 5, 8});
      long_run_rates(2, '{15, 17, 31});
      long_run_rates(3, '{63, 100, 300});
    join
    drain();
    check_counts();
  endtask

  // rate 8 and a 64 B burst: four 16 B headers pass, and each later one waits 32 ticks for its tokens
  task automatic slow_bucket_twelve(int port);
    transfer item[SLOW_REFILL_HEADERS];
    transfer unregulated;
    bucket_model model;
    longint paid;
    longint now;
    bit held;
    configure_bucket(port, bucket_index(3, 5), 8, 4);
    single_lane[port] = 1;
    @(posedge clk);
    foreach (item[i])
      item[i] = send(port, CLASS_POSTED, 3, 5, 16);
    unregulated = send(port, CLASS_POSTED, 7, 5, 64);
    wait_accepted(unregulated);
    foreach (item[i])
      if (item[i].accepted != item[0].accepted + i)
        fail($sformatf("the slow bucket's headers were not taken in consecutive cycles: %s", item[i].describe()));

    // reference pay times
    model = new();
    model.configure(8, 4, charge_now(item[0]));
    paid = charge_now(item[0]);
    held = 0;
    foreach (item[i]) begin
      now = charge_now(item[i]) > paid ? charge_now(item[i]) : paid;
      held |= !model.conforms(16, now);
      expected_lane[item[i].tag] = held ? 2 : 1;
      now += model.wait_cycles(16, now);
      void'(model.access(16, now, 1));
      paid = now;
    end
    paid -= charge_now(item[0]) - TAKEN_TO_CHARGE;
    wait_done(unregulated, int'(paid) + SLOW_REFILL_MARGIN + 2000);
    if (!unregulated.done)
      return;
    $display("slow bucket: the last of %0d headers left in cycle %0d after the first was taken, the reference pays it in cycle %0d",
             SLOW_REFILL_HEADERS, item[SLOW_REFILL_HEADERS - 1].left - item[0].accepted, paid);
    if (item[SLOW_REFILL_HEADERS - 1].left - item[0].accepted > paid + SLOW_REFILL_MARGIN)
      fail($sformatf("the last of %0d headers of a slow bucket left in cycle %0d after the first was taken, expected by cycle %0d",
                     SLOW_REFILL_HEADERS, item[SLOW_REFILL_HEADERS - 1].left - item[0].accepted, paid + SLOW_REFILL_MARGIN));
    if (unregulated.left - item[SLOW_REFILL_HEADERS - 1].left > 16)
      fail($sformatf("%s left %0d cycles after the last header of the slow bucket ahead of it", unregulated.describe(),
                     unregulated.left - item[SLOW_REFILL_HEADERS - 1].left));
    single_lane[port] = 0;
  endtask

  // backlogged buckets, each with headers of rate bytes, so one header is due every 256 cycles, and a
  // burst that leaves the re-meter a spare header's time before the tokens reach the cap
  task automatic long_run_rates(int port, int rates[3]);
    int length[3];
    int burst[3];
    longint baseline[3];
    longint bytes;
    longint expected;
    longint tolerance;
    foreach (rates[i]) begin
      length[i] = rates[i];
      burst[i] = (2 * length[i] + 64 + 15) / 16;
      configure_bucket(port, bucket_index(LONG_RUN_SOURCE + i, 1 + i), rates[i], burst[i]);
    end
    bucket_feed_on[port] = 1;
    foreach (rates[i]) begin
      automatic int which = i;
      fork
        feed_bucket(port, LONG_RUN_SOURCE + which, 1 + which, length[which], 4);
      join_none
    end
    core_cycles(LONG_RUN_WARMUP);
    foreach (rates[i])
      baseline[i] = bytes_of(port, LONG_RUN_SOURCE + i, 1 + i);
    core_cycles(LONG_RUN_WINDOW);

    // tolerance: 1% of the expected bytes, one header and one tick's refill
    foreach (rates[i]) begin
      bytes = bytes_of(port, LONG_RUN_SOURCE + i, 1 + i) - baseline[i];
      expected = longint'(rates[i]) * LONG_RUN_WINDOW / 256;
      tolerance = expected / 100 + length[i] + rates[i] / 16 + 1;
      if (bytes > expected + tolerance || bytes < expected - tolerance)
        fail($sformatf("rate %0d/256 B per cycle: %0d bytes in %0d cycles, expected %0d within %0d", rates[i], bytes, LONG_RUN_WINDOW,
                       expected, tolerance));
      else
        $display("rate %0d/256 B per cycle: %0d bytes in %0d cycles, expected %0d within %0d", rates[i], bytes, LONG_RUN_WINDOW,
                 expected, tolerance);
    end
    bucket_feed_on[port] = 0;
    foreach (rates[i])
      configure_bucket(port, bucket_index(LONG_RUN_SOURCE + i, 1 + i), 65535, 4095);
    foreach (rates[i])
      wait_bucket_empty(port, LONG_RUN_SOURCE + i, 1 + i, 2000);
  endtask

  // a flow of one unregulated bucket on the bank of a held header takes that bank in every cycle, and
  // the held header, a held header on another bank and a bucket command are still served
  localparam int DEBT_RATE = 3520;
  localparam int DEBT_LENGTH = 8191;

  // the claim's 17 cycles, one more beside a refresh claim, and the release after the charge
  localparam int REMETER_MARGIN = 48;

  bit bank_flow_on[PORTS];

  task automatic bank_flow(int port, int source, int destination);
    while (bank_flow_on[port]) begin
      while (posted_stream[port].size() < 8)
        void'(send(port, CLASS_POSTED, source, destination, 64));
      @(posedge clk);
    end
  endtask

  task automatic test_busy_bank_remeter();
    set_allowance(32, 16);
    start_up();
    fork
      busy_bank_remeter(0, 0, 1);
      busy_bank_remeter(1, 1, 1);
    join
    drain();
    check_counts();

    // the same on bank 2 of every port, since a claim of bank 2 differs from one of bank 3 in one bit
    fork
      busy_bank_remeter(0, 1, 2);
      busy_bank_remeter(1, 0, 2);
      busy_bank_remeter(2, 1, 2);
      busy_bank_remeter(3, 0, 2);
    join
    drain();
    check_counts();
  endtask

  // X = {0, bank}, the flow's {1, bank ^ 1} and the command's {2, bank ^ 2} share the bank (bank 1 or 2);
  // the second case adds Z = {0, bank ^ 3} on the other of the two with a non-posted pair
  task automatic busy_bank_remeter(int port, bit second_case, int bank);
    transfer debt[2];
    transfer held[2];
    bucket_model model;
    longint bound;
    longint flow_before;
    longint flow_taken;
    longint flow_cycles;
    logic [31:0] value;
    configure_bucket(port, bucket_index(0, bank), DEBT_RATE, 0);
    if (second_case)
      configure_bucket(port, bucket_index(0, bank ^ 3), DEBT_RATE, 0);
    single_lane[port] = 1;
    @(posedge clk);
    debt[0] = send(port, CLASS_POSTED, 0, bank, DEBT_LENGTH);
    held[0] = send(port, CLASS_POSTED, 0, bank, 16);
    if (second_case) begin
      debt[1] = send(port, CLASS_NONPOSTED, 0, bank ^ 3, DEBT_LENGTH);
      held[1] = send(port, CLASS_NONPOSTED, 0, bank ^ 3, 16);
    end
    bank_flow_on[port] = 1;
    fork
      bank_flow(port, 1, bank ^ 1);
    join_none
    for (int i = 0; i <= second_case; i++) begin
      expected_lane[debt[i].tag] = 1;
      expected_lane[held[i].tag] = 2;
    end
    wait_accepted(held[second_case]);
    flow_before = accepted_count[port];
    if (held[second_case].accepted != debt[0].accepted + 1 + 2 * second_case)
      fail($sformatf("the headers of port %0d were not taken in consecutive cycles", port));

    // each held header is paid once its debt is repaid, within the claim bound and the release
    for (int i = 0; i <= second_case; i++) begin
      model = new();
      model.configure(DEBT_RATE, 0, charge_now(debt[i]));
      void'(model.access(DEBT_LENGTH, charge_now(debt[i]), 1));
      bound = TAKEN_TO_CHARGE + model.wait_cycles(16, charge_now(held[i])) + REMETER_MARGIN;
      wait_done(held[i], 3000);
      if (held[i].done) begin
        $display("busy bank: %s left %0d cycles after it was taken, bound %0d", held[i].describe(), held[i].left - held[i].accepted, bound);
        if (held[i].left - held[i].accepted > bound)
          fail($sformatf("%s left %0d cycles after it was taken, while a flow held its bank; expected within %0d", held[i].describe(),
                         held[i].left - held[i].accepted, bound));
      end
    end

    // the waiting re-meter operations took at most one cycle in 17 from the flow
    flow_cycles = cycle - held[second_case].accepted;
    flow_taken = accepted_count[port] - flow_before;
    $display("busy bank: the flow of port %0d was taken in %0d of %0d cycles", port, flow_taken, flow_cycles);
    if (flow_cycles - flow_taken > flow_cycles / 17 + 2)
      fail($sformatf("the flow of port %0d was taken in only %0d of %0d cycles", port, flow_taken, flow_cycles));

    // a command on the flow's bank finishes before the ring can read it back
    core_cycles(500);
    ring_write(port + 1, PORT_REG_BUCKET_SELECT, 32'(bucket_index(2, bank ^ 2)));
    ring_write(port + 1, PORT_REG_BUCKET_CONFIG, {4'h0, 12'd64, 16'd256});
    ring_write(port + 1, PORT_REG_BUCKET_COMMAND, 32'd1);
    ring_read(port + 1, PORT_REG_BUCKET_COMMAND, value);
    if (value[0] !== 1'b0)
      fail($sformatf("BUCKET_COMMAND of port %0d still reads busy at the first read after its write, while a flow holds the bank", port));
    wait_not_busy(port + 1, PORT_REG_BUCKET_COMMAND);
    meter[meter_key(port, bucket_index(2, bank ^ 2))] = new();
    meter[meter_key(port, bucket_index(2, bank ^ 2))].configure(256, 64, core_now(port, cycle));
    meter_settled[meter_key(port, bucket_index(2, bank ^ 2))] = cycle;
    expect_bucket(port, bucket_index(2, bank ^ 2), 256, 64);
    bank_flow_on[port] = 0;
    single_lane[port] = 0;
  endtask

  // a queue of zero-length headers and a queue of 4 KB headers on two ports, held behind a full east
  // FIFO until both are backlogged, and then released against credits, share the releases by their
  // charges
  localparam int ZERO_WINDOWS = 4;
  localparam int ZERO_WINDOW = 2000;

  bit zero_feed_on[PORTS];

  task automatic zero_feed(int port, int destination, int length);
    int source;
    source = 8;
    while (zero_feed_on[port]) begin
      while (posted_stream[port].size() < 8) begin
        void'(send(port, CLASS_POSTED, source, destination, length));
        source = source == 15 ? 8 : source + 1;
      end
      @(posedge clk);
    end
  endtask

  task automatic test_zero_length_round();
    int queue[2];
    int destination[2];
    int length[2];
    transfer item;
    longint released[2];
    longint count[2];
    longint served[2];
    int deficit;
    longint counter;
    set_allowance(0, 16);
    credit_delay_low = 3;
    credit_delay_high = 3;
    start_up();
    destination = '{3, 7};
    length = '{0, 4096};
    for (int port = 0; port < 2; port++) begin
      queue[port] = block_queue_of(port, 1, destination[port]);
      east_hold[port] = 1;
      for (int i = 0; i < 24; i++)
        item = send(port, CLASS_POSTED, 8 + i % 8, 9, 64);
    end
    wait_accepted(item);
    core_cycles(20);
    for (int port = 0; port < 2; port++) begin
      automatic int which = port;
      zero_feed_on[which] = 1;
      fork
        zero_feed(which, destination[which], length[which]);
      join_none
    end
    core_cycles(300);
    credit_give(CLASS_P, 3, 60);
    credit_give(CLASS_P, 7, 60);

    // each window holds a round, and the 4 KB queue gains its quantum in every round
    core_cycles(100);
    for (int window = 0; window < ZERO_WINDOWS; window++) begin
      foreach (queue[i])
        released[i] = released_queue[queue[i]];
      core_cycles(ZERO_WINDOW);
      foreach (queue[i])
        count[i] = released_queue[queue[i]] - released[i];
      $display("zero-length round, window %0d: %0d zero-length and %0d 4 KB releases in %0d cycles", window, count[0], count[1], ZERO_WINDOW);
      if (count[1] < QUANTUM_MINIMUM / 4096 / 2 || count[0] < ZERO_WINDOW / 2)
        fail($sformatf("%0d zero-length and %0d 4 KB releases in %0d cycles, expected at least %0d and %0d", count[0], count[1],
                       ZERO_WINDOW, ZERO_WINDOW / 2, QUANTUM_MINIMUM / 4096 / 2));
    end
    check_share("zero-length and 4 KB headers", served_bytes[queue[0]], QUANTUM_MINIMUM, served_bytes[queue[1]], QUANTUM_MINIMUM);

    // with the credits held, DEFICIT and SERVED show the charges, and each round's quantum once
    credit_hold[CLASS_P][3] = 1;
    credit_hold[CLASS_P][7] = 1;
    core_cycles(100);
    foreach (queue[i]) begin
      read_queue(queue[i], deficit, counter);
      if (counter != served_bytes[queue[i]])
        fail($sformatf("served bytes of queue %0d read %0d, the releases were charged %0d", queue[i], counter, served_bytes[queue[i]]));
      if ((longint'(deficit) + counter) % QUANTUM_MINIMUM != 0 || deficit > QUANTUM_MINIMUM || deficit <= -(GRANTS_BEFORE_DEBIT + 1) * 8192)
        fail($sformatf("deficit of queue %0d reads %0d with %0d bytes served, which is not a whole number of quanta less the charges",
                       queue[i], deficit, counter));
      else
        $display("queue %0d: deficit %0d, served %0d, %0d quanta gained", queue[i], deficit, counter,
                 (longint'(deficit) + counter) / QUANTUM_MINIMUM);
    end
    for (int port = 0; port < 2; port++)
      zero_feed_on[port] = 0;
    credit_give(CLASS_P, 9, 48);
    drain();
    check_counts();
  endtask


  // a source whose burst holds one header, always presented on lane 0, gets its set rate: rate 2048
  // with 64 B headers on port 0, and 1024, 4096 and 8192 with headers of rate / 32 bytes on the others
  localparam int ONE_HEADER_WARMUP = 600;
  localparam int ONE_HEADER_WINDOW = 4000;

  task automatic test_one_header_burst();
    set_allowance(64, 16);
    start_up();
    fork
      one_header_burst(0, 2048);
      one_header_burst(1, 1024);
      one_header_burst(2, 4096);
      one_header_burst(3, 8192);
    join
    drain();
    check_counts();
  endtask

  // at least the rate's bytes less one burst and one header, and at most the window bound
  task automatic one_header_burst(int port, int rate);
    int length;
    int burst;
    longint bytes;
    longint least;
    longint most;
    length = rate / 32;
    burst = length / 16;
    configure_bucket(port, bucket_index(3, 5), rate, burst);
    single_lane[port] = 1;
    bucket_feed_on[port] = 1;
    fork
      feed_bucket(port, 3, 5, length, hold_depth[port] + 16);
    join_none
    core_cycles(ONE_HEADER_WARMUP);
    measure(port, 3, 5, ONE_HEADER_WINDOW, bytes);
    least = longint'(rate) * ONE_HEADER_WINDOW / 256 - burst * 16 - length;
    most = window_bytes(rate, burst, length, ONE_HEADER_WINDOW);
    $display("one-header burst, rate %0d/256 B per cycle: %0d headers of %0d B per 1000 cycles, %0d by the rate", rate,
             bytes * 1000 / length / ONE_HEADER_WINDOW, length, longint'(rate) * 1000 / 256 / length);
    if (bytes < least || bytes > most)
      fail($sformatf("a bucket of rate %0d/256 B per cycle and a burst of one %0d B header passed %0d bytes in %0d cycles, expected %0d to %0d",
                     rate, length, bytes, ONE_HEADER_WINDOW, least, most));
    bucket_feed_on[port] = 0;
    configure_bucket(port, bucket_index(3, 5), 0, 0);
    wait_bucket_empty(port, 3, 5, 4000);
    single_lane[port] = 0;
  endtask

  // 64 B entries of bucket {3, 4} of bank 7 wait unpaid behind one that passed on the burst, one
  // payable every 2,048 cycles, while unregulated pairs on banks 7 and 4 come in every cycle; four
  // entries on one port, and on another a single one, whose failed charge may return after its turn
  localparam int REST_FLOW_START = 40;
  localparam int REST_WINDOW_START = 100;
  localparam int REST_WINDOW = 1500;
  localparam int REST_ENTRIES = 4;

  // the claim's 17 cycles, the charge and the release
  localparam int REST_MARGIN = 40;

  bit rest_flow_on[PORTS];

  task automatic rest_flow(int port);
    while (rest_flow_on[port]) begin
      while (posted_stream[port].size() < 16) begin
        void'(send(port, CLASS_POSTED, 7, 0, 64));
        void'(send(port, CLASS_POSTED, 4, 0, 64));
      end
      @(posedge clk);
    end
  endtask

  task automatic test_unpaid_head_rest();
    set_allowance(32, 16);
    start_up();
    fork
      unpaid_head_rest(0, REST_ENTRIES);
      unpaid_head_rest(1, 1);
    join
    drain();
    check_counts();
  endtask

  task automatic unpaid_head_rest(int port, int entries);
    transfer opener;
    transfer held[];
    bucket_model earliest;
    bucket_model payable;
    longint start;
    longint passed_before;
    longint passed;
    longint accepted_before;
    longint flow_start;
    longint flow_cycles;
    longint lost;
    longint now_earliest;
    longint now_payable;
    longint left;
    configure_bucket(port, bucket_index(3, 4), 8, 4);
    core_cycles(40);
    earliest = new();
    earliest.configure(8, 4, core_now(port, cycle));
    payable = new();
    payable.configure(8, 4, core_now(port, cycle));
    single_lane[port] = 1;
    @(posedge clk);
    start = cycle;
    opener = send(port, CLASS_POSTED, 3, 4, 64);
    expected_lane[opener.tag] = 1;
    held = new[entries];
    foreach (held[i]) begin
      held[i] = send(port, CLASS_POSTED, 3, 4, 64);
      expected_lane[held[i].tag] = 2;
    end
    wait_accepted(held[entries - 1], 100);
    if (held[entries - 1].accepted != opener.accepted + entries)
      fail($sformatf("the %0d headers of bucket {3, 4} of port %0d were not taken in consecutive cycles", entries + 1, port));
    single_lane[port] = 0;
    void'(earliest.access(64, charge_now(opener), 1));
    void'(payable.access(64, charge_now(opener), 1));

    // the pairs pass whole in every cycle while the held entries rest
    while (cycle < start + REST_FLOW_START)
      @(posedge clk);
    rest_flow_on[port] = 1;
    fork
      rest_flow(port);
    join_none
    while (cycle < start + REST_WINDOW_START)
      @(posedge clk);
    flow_start = cycle;
    accepted_before = accepted_count[port];
    passed_before = passed_count[port];
    core_cycles(REST_WINDOW);
    passed = passed_count[port] - passed_before;
    $display("unpaid head rest: port %0d passed %0d headers in %0d cycles, %0d per 1000 cycles", port, passed, REST_WINDOW,
             passed * 1000 / REST_WINDOW);
    if (passed != 2 * REST_WINDOW)
      fail($sformatf("port %0d passed %0d headers in %0d cycles of pairs beside unpaid entries of bank 7, expected %0d", port, passed,
                     REST_WINDOW, 2 * REST_WINDOW));

    // each held entry leaves no earlier than the charge rule allows, and soon after it can pay given
    // when the one ahead of it left
    now_earliest = charge_now(opener);
    now_payable = charge_now(opener);
    foreach (held[i]) begin
      wait_done(held[i], 2600);
      if (!held[i].done)
        break;
      now_earliest += earliest.wait_cycles(64, now_earliest);
      void'(earliest.access(64, now_earliest, 1));
      now_payable += payable.wait_cycles(64, now_payable);
      left = core_now(port, held[i].left);
      $display("unpaid head rest: %s left %0d cycles after it could pay", held[i].describe(), left - now_payable);
      if (left < now_earliest)
        fail($sformatf("%s left %0d cycles before the charge rule lets it pay", held[i].describe(), now_earliest - left));
      if (left > now_payable + REST_MARGIN)
        fail($sformatf("%s left %0d cycles after it could pay, more than %0d", held[i].describe(), left - now_payable, REST_MARGIN));
      void'(payable.access(64, left, 1));
      now_payable = left;
    end

    // one cycle of the pairs for each entry paid
    core_cycles(REST_MARGIN);
    flow_cycles = cycle - flow_start;
    lost = (2 * flow_cycles - (accepted_count[port] - accepted_before)) / 2;
    $display("unpaid head rest: the pairs of port %0d lost %0d of %0d cycles beside %0d paid entries", port, lost, flow_cycles,
             entries);
    if (lost > entries)
      fail($sformatf("the pairs of port %0d lost %0d of %0d cycles beside %0d held entries paid on their bank", port, lost,
                     flow_cycles, entries));
    rest_flow_on[port] = 0;
  endtask

  // lane 0 alternates between buckets {0, 0} and {1, 1} of bank 0 and lane 1 carries {1, 0} of bank 1,
  // so ingress reads bank 0 in every cycle for another bucket than in the cycle before
  localparam int CHANGING_WINDOW = 4 * REFRESH_PERIOD;

  task automatic test_changing_bucket_refresh();
    longint passed[PORTS];
    longint most;
    set_allowance(32, 16);
    start_up();
    pattern_passes("two_queues", PAIRS_TWO_QUEUES, passed, CHANGING_WINDOW);
    most = CHANGING_WINDOW / REFRESH_PERIOD + 1;
    foreach (passed[port]) begin
      $display("changing buckets: port %0d passed %0d headers per 1000 cycles", port, passed[port] * 1000 / CHANGING_WINDOW);
      if (2 * CHANGING_WINDOW - passed[port] > 2 * most)
        fail($sformatf("port %0d passed %0d headers in %0d cycles of pairs with lane 0 changing buckets of bank 0, so it lost %0d cycles, more than %0d",
                       port, passed[port], CHANGING_WINDOW, (2 * CHANGING_WINDOW - passed[port] + 1) / 2, most));
    end
    check_counts();
  endtask

  // A header reaches stage E2, where it sees whether its queue is empty, 5 cycles after it was taken.
  // A held entry of the queue, or the held posted write ahead of a completion, is let out by one credit,
  // and the second header is sent at each distance from that credit, so that stage E2 of some rounds
  // falls in the cycles between the grant and the release pins.
  localparam int TAKEN_TO_E2 = 5;
  localparam int RELEASE_FIRST_DISTANCE = -4;
  localparam int RELEASE_LAST_DISTANCE = 7;
  localparam int RELEASE_REFILL_CYCLES = 160;
  localparam int RELEASE_SWEEPS = 3;

  task automatic test_release_in_flight();
    set_allowance(16, 16);
    credit_allowance[CLASS_P][4] = 0;
    credit_allowance[CLASS_P][5] = 0;
    credit_allowance[CLASS_NP][6] = 0;
    start_up();
    fork
      release_in_flight(0, CLASS_POSTED, CLASS_POSTED, 4);
      release_in_flight(1, CLASS_POSTED, CLASS_COMPLETION, 5);
      release_in_flight(2, CLASS_NONPOSTED, CLASS_NONPOSTED, 6);
    join
    drain();
    check_counts(4);
  endtask

  task automatic release_in_flight(int port, int first_class, int second_class, int destination);
    transfer opener;
    transfer first;
    transfer second;
    int kind;
    longint decided;
    bit behind;
    bit window_hit[2];
    kind = is_posted(first_class) ? CLASS_P : CLASS_NP;
    credit_hold[kind][destination] = 1;
    configure_bucket(port, bucket_index(12, destination), MODEL_RATE, 4);
    window_hit = '{0, 0};

    // The release follows the credit by 7 or 8 cycles, so a sweep may step over one cycle of the window.
    // Another sweep then runs, a cycle later against the refill.
    for (int sweep = 0; sweep < RELEASE_SWEEPS && !(window_hit[0] && window_hit[1]); sweep++)
      for (int distance = RELEASE_FIRST_DISTANCE; distance <= RELEASE_LAST_DISTANCE; distance++) begin
        core_cycles(sweep);
        opener = send(port, first_class, 12, destination, 64);
        expect_pass(opener, 1);
        first = send(port, first_class, 12, destination, 64);
        expect_pass(first, 0);
        wait_accepted(first, 100);
        core_cycles(RELEASE_REFILL_CYCLES);
        if (first.done)
          fail($sformatf("%s left with no credit for its destination", first.describe()));

        fork
          begin
            core_cycles(distance < 0 ? 0 : distance);
            second = send(port, second_class, 13, destination, 64);
            wait_accepted(second, 100);
          end
          begin
            core_cycles(distance < 0 ? -distance : 0);
            credit_one(kind, destination);
          end
        join
        wait_done(first, 100);
        core_cycles(30);
        if (!second.done && credit_class(second) == kind)
          credit_one(kind, destination);
        wait_done(second, 200);

        // the second header must be held exactly when its stage E2 comes before the release pins
        decided = second.accepted + TAKEN_TO_E2;
        behind = decided < first.left;
        if (behind && decided >= first.left - 2)
          window_hit[first.left - decided - 1] = 1;
        $display("release in flight: port %0d sweep %0d distance %0d, stage E2 in cycle %0d, release in cycle %0d, second %s in cycle %0d", port,
                 sweep, distance, decided, first.left, second.lane == RELEASE_LANE ? "released" : "passed", second.left);
        expect_after(first, second);
        if (second.done && behind && second.lane != RELEASE_LANE)
          fail($sformatf("%s passed east, but at its stage E2 in cycle %0d the earlier %s was not yet on the release pins (cycle %0d)",
                         second.describe(), decided, first.describe(), first.left));
        if (second.done && !behind && second.lane == RELEASE_LANE)
          fail($sformatf("%s was held, but at its stage E2 in cycle %0d the earlier %s had been released (cycle %0d)",
                         second.describe(), decided, first.describe(), first.left));
        core_cycles(RELEASE_REFILL_CYCLES);
      end

    if (!window_hit[0] || !window_hit[1])
      fail($sformatf("port %0d: no round put stage E2 of the second header %s before the release", port,
                     !window_hit[0] ? "one cycle" : "two cycles"));
    credit_hold[kind][destination] = 0;
  endtask

  // Each test runs in a process of its own, which the main process starts once the clocks and the
  // bench's loops run. Called from the one main process, every test was built into it, and the
  // simulator's build of the bench grew with the square of its size: about 12 minutes a model,
  // against about one minute this way (review finding C5).
  bit test_start;
  bit test_done;

  function automatic bit known_test(string name);
    return name inside {
      "workload",
      "ordering",
      "meter",
      "banks",
      "scheduler",
      "credits",
      "ring",
      "resets",
      "relaxed",
      "soak",
      "buckets",
      "timestamp_wrap",
      "queues",
      "ring_fastest",
      "ring_fast",
      "ring_near",
      "ring_ratio",
      "request_behind_east_fifo",
      "posted_behind_east_fifo",
      "r11_dependency",
      "nonposted_limit_clamp",
      "same_bucket_distance",
      "newest_bypass",
      "bypass_address",
      "unpaid_in_flight",
      "skid_full",
      "slow_bucket_refill",
      "busy_bank_remeter",
      "zero_length_round",
      "same_bank_pairs",
      "one_header_burst",
      "unpaid_head_rest",
      "changing_bucket_refresh",
      "release_in_flight"
    };
  endfunction

  initial begin : run_workload
    wait (test_start);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin : run_ordering
    wait (test_start);
    if (test_name == "ordering") begin
      test_ordering();
      test_done = 1'b1;
    end
  end

  initial begin : run_meter
    wait (test_start);
    if (test_name == "meter") begin
      test_meter();
      test_done = 1'b1;
    end
  end

  initial begin : run_banks
    wait (test_start);
    if (test_name == "banks") begin
      test_banks();
      test_done = 1'b1;
    end
  end

  initial begin : run_scheduler
    wait (test_start);
    if (test_name == "scheduler") begin
      test_scheduler();
      test_done = 1'b1;
    end
  end

  initial begin : run_credits
    wait (test_start);
    if (test_name == "credits") begin
      test_credits();
      test_done = 1'b1;
    end
  end

  initial begin : run_ring
    wait (test_start);
    if (test_name == "ring") begin
      test_ring();
      test_done = 1'b1;
    end
  end

  initial begin : run_resets
    wait (test_start);
    if (test_name == "resets") begin
      test_resets();
      test_done = 1'b1;
    end
  end

  initial begin : run_relaxed
    wait (test_start);
    if (test_name == "relaxed") begin
      test_relaxed();
      test_done = 1'b1;
    end
  end

  initial begin : run_soak
    wait (test_start);
    if (test_name == "soak") begin
      test_soak();
      test_done = 1'b1;
    end
  end

  initial begin : run_buckets
    wait (test_start);
    if (test_name == "buckets") begin
      test_buckets();
      test_done = 1'b1;
    end
    if (test_name == "timestamp_wrap") begin
      test_timestamp_wrap();
      test_done = 1'b1;
    end
  end

  initial begin : run_queues
    wait (test_start);
    if (test_name == "queues") begin
      test_queues();
      test_done = 1'b1;
    end
  end

  initial begin : run_ring_fastest
    wait (test_start);
    if (test_name == "ring_fastest" || test_name == "ring_fast" || test_name == "ring_near" || test_name == "ring_ratio") begin
      test_ring_ratio();
      test_done = 1'b1;
    end
  end

  initial begin : run_request_behind_east_fifo
    wait (test_start);
    if (test_name == "request_behind_east_fifo") begin
      test_behind_east_fifo(0);
      test_done = 1'b1;
    end
  end

  initial begin : run_posted_behind_east_fifo
    wait (test_start);
    if (test_name == "posted_behind_east_fifo") begin
      test_behind_east_fifo(1);
      test_done = 1'b1;
    end
  end

  initial begin : run_r11_dependency
    wait (test_start);
    if (test_name == "r11_dependency") begin
      test_r11_dependency();
      test_done = 1'b1;
    end
  end

  initial begin : run_nonposted_limit_clamp
    wait (test_start);
    if (test_name == "nonposted_limit_clamp") begin
      test_nonposted_limit_clamp();
      test_done = 1'b1;
    end
  end

  initial begin : run_same_bucket_distance
    wait (test_start);
    if (test_name == "same_bucket_distance") begin
      test_same_bucket_distance();
      test_done = 1'b1;
    end
  end

  initial begin : run_newest_bypass
    wait (test_start);
    if (test_name == "newest_bypass") begin
      test_newest_bypass();
      test_done = 1'b1;
    end
  end

  initial begin : run_bypass_address
    wait (test_start);
    if (test_name == "bypass_address") begin
      test_bypass_address();
      test_done = 1'b1;
    end
  end

  initial begin : run_unpaid_in_flight
    wait (test_start);
    if (test_name == "unpaid_in_flight") begin
      test_unpaid_in_flight();
      test_done = 1'b1;
    end
  end

  initial begin : run_skid_full
    wait (test_start);
    if (test_name == "skid_full") begin
      test_skid_full();
      test_done = 1'b1;
    end
  end

  initial begin : run_slow_bucket_refill
    wait (test_start);
    if (test_name == "slow_bucket_refill") begin
      test_slow_bucket_refill();
      test_done = 1'b1;
    end
  end

  initial begin : run_busy_bank_remeter
    wait (test_start);
    if (test_name == "busy_bank_remeter") begin
      test_busy_bank_remeter();
      test_done = 1'b1;
    end
  end

  initial begin : run_zero_length_round
    wait (test_start);
    if (test_name == "zero_length_round") begin
      test_zero_length_round();
      test_done = 1'b1;
    end
  end

  initial begin : run_same_bank_pairs
    wait (test_start);
    if (test_name == "same_bank_pairs") begin
      test_same_bank_pairs();
      test_done = 1'b1;
    end
  end

  initial begin : run_one_header_burst
    wait (test_start);
    if (test_name == "one_header_burst") begin
      test_one_header_burst();
      test_done = 1'b1;
    end
  end

  initial begin : run_unpaid_head_rest
    wait (test_start);
    if (test_name == "unpaid_head_rest") begin
      test_unpaid_head_rest();
      test_done = 1'b1;
    end
  end

  initial begin : run_changing_bucket_refresh
    wait (test_start);
    if (test_name == "changing_bucket_refresh") begin
      test_changing_bucket_refresh();
      test_done = 1'b1;
    end
  end

  initial begin : run_release_in_flight
    wait (test_start);
    if (test_name == "release_in_flight") begin
      test_release_in_flight();
      test_done = 1'b1;
    end
  end

  initial begin : main
    errors = 0;
    finished = 0;
    next_tag = 0;
    outstanding = 0;
    core_judge = 0;
    ring_judge = 0;
    core_in_reset = 0;
    reset_acted = 0;
    reset_fall = 0;
    reset_rise = 0;
    credit_ready_seen = 0;
    latency_probe = 0;
    latency_most = 0;
    west_low_count = 0;
    ring_epoch = 0;
    ring_retries = 0;
    ring_abandoned_until = -1;
    ring_quiet_until = 0;
    ring_in_reset = 0;
    credit_noise = 0;
    credit_delay_low = 2;
    credit_delay_high = 12;
    set_allowance(32, 16);
    for (int kind = 0; kind < 2; kind++)
      for (int destination = 0; destination < DESTINATIONS; destination++)
        credit_hold[kind][destination] = 0;
    for (int node = 0; node < 8; node++) begin
      ring_waiting[node] = 0;
      ring_arrived[node] = 0;
      ring_busy[node] = 0;
    end
    for (int port = 0; port < PORTS; port++) begin
      for (int destination = 0; destination < DESTINATIONS; destination++)
        board[port][destination] = new();
      presented[port][0] = null;
      presented[port][1] = null;
      port_sequence[port] = 0;
      offer_percent[port] = 100;
      single_lane[port] = 0;
      east_ready_percent[port] = 100;
      east_hold[port] = 0;
      west_ready_seen[port] = 0;
      west_low_cycles[port] = 0;
      accepted_posted_while_np_low[port] = 0;
      inside_watch[port] = 0;
      most_inside[port] = 0;
      bank_feed_on[port] = 0;
      bank_flow_on[port] = 0;
      zero_feed_on[port] = 0;
      ledger_on[port] = 0;
      rest_flow_on[port] = 0;
    end
    for (int queue = 0; queue < BLOCK_QUEUES; queue++) begin
      last_release_cycle[queue] = -10;
      back_to_back[queue] = 0;
    end
    for (int port = 0; port < PORTS; port++) begin
      feed_on[port] = 0;
      bucket_feed_on[port] = 0;
      last_bank[port] = -1;
    end
    shares_feed = 0;
    ring_collect = 0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    west_valid = '0;
    west_header = '0;
    west_sideband = '0;
    east_ready = '0;
    credit_posted = '0;
    credit_nonposted = '0;
    scan_en = 1'b0;
    scan_in = '0;
    period = 0.0;
    ring_period = 10.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.111;
    // the ring master's next request reaches a node seven ring cycles after the last handover let go
    // of its request, and the core takes two to three core cycles to drop its acknowledge, so only a
    // ring clock below about 0.45 ns finds an acknowledge that has not yet fallen
    if (test_name == "ring_fastest")
      ring_period = 0.3;
    else if (test_name == "ring_fast")
      ring_period = 0.8;
    else if (test_name == "ring_near")
      ring_period = 1.123;
    void'($value$plusargs("ring_period_ns=%f", ring_period));

    // ring waits are counted in ring cycles, so a faster ring clock gets more of them
    ring_slowdown = ring_period < 10.0 ? int'($ceil(10.0 / ring_period)) : 1;
    void'($urandom(seed));
    $display("test %s seed %0d core period %0.3f ns ring period %0.3f ns", test_name, seed, period, ring_period);
    clk = 1'b0;
    ring_clk = 1'b0;
    cycle = 0;
    ring_cycle = 0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    fork
      core_clock();
      ring_clock();
      core_loop();
      ring_loop();
      watchdog();
    join_none

    if (known_test(test_name)) begin
      test_start = 1'b1;
      wait (test_done);
    end
    else
      fail($sformatf("no test named %s", test_name));
    print_figure("cycles", cycle);
    finish();
  end

  task automatic watchdog();
    int limit;
    // the refresh check across the timestamp wrap alone waits for more than 262,144 cycles
    if (!$value$plusargs("watchdog_us=%d", limit))
      limit = test_name == "timestamp_wrap" ? 400 : 100;
    #(limit * 1000.0);
    fail($sformatf("watchdog: no verdict after %0d us", limit));
    finish();
  endtask

endmodule
