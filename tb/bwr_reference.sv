package bwr_reference;

  import bwr_pkg::*;

  localparam int PASS_LANE_0 = 0;
  localparam int PASS_LANE_1 = 1;
  localparam int RELEASE_LANE = 2;

  // header and sideband fields
  function automatic logic [31:0] make_sideband(int length, int source, int destination, int tlp_class);
    logic [31:0] sideband;
    sideband = '0;
    sideband[SIDEBAND_LENGTH_LSB +: LENGTH_BITS] = LENGTH_BITS'(length);
    sideband[SIDEBAND_SOURCE_LSB +: SOURCE_BITS] = SOURCE_BITS'(source);
    sideband[SIDEBAND_DESTINATION_LSB +: DESTINATION_BITS] = DESTINATION_BITS'(destination);
    sideband[SIDEBAND_CLASS_LSB +: 2] = 2'(tlp_class);
    return sideband;
  endfunction

  // the tag sits in the low word and the rest is derived from it, so that any corruption shows
  function automatic logic [127:0] make_header(int unsigned tag, bit relaxed);
    logic [127:0] header;
    logic [31:0] mixed;
    mixed = tag * 32'h9e37_79b1;
    header = {mixed, ~tag, mixed ^ 32'h5a5a_c3c3, tag};
    header[RELAXED_ORDERING_BIT] = relaxed;
    return header;
  endfunction

  function automatic int unsigned tag_of(logic [127:0] header);
    return header[31:0];
  endfunction

  function automatic bit is_posted(int tlp_class);
    return tlp_class == CLASS_POSTED;
  endfunction

  // one header from acceptance on the west to its exit
  class transfer;
    int unsigned tag;
    int port;
    logic [127:0] header;
    logic [31:0] sideband;
    int length;
    int source;
    int destination;
    int tlp_class;
    int bucket;
    int queue;
    int unsigned order;
    longint accepted;
    longint left;
    int lane;
    bit done;

    function new(int unsigned tag, int port, int length, int source, int destination, int tlp_class, bit relaxed);
      this.tag = tag;
      this.port = port;
      this.length = length;
      this.source = source;
      this.destination = destination;
      this.tlp_class = tlp_class;
      this.sideband = make_sideband(length, source, destination, tlp_class);
      this.header = make_header(tag, relaxed);
      this.bucket = int'(bucket_of(sideband));
      this.queue = int'(queue_of(sideband));
      this.accepted = -1;
      this.left = -1;
      this.lane = -1;
    endfunction

    function int block_queue();
      return port * QUEUES + queue;
    endfunction

    function string describe();
      return $sformatf("tag %0d port %0d %s dest %0d src %0d len %0d accepted %0d",
                       tag, port, tlp_class == CLASS_POSTED ? "posted" : tlp_class == CLASS_NONPOSTED ? "non-posted" : "completion",
                       destination, source, length, accepted);
    endfunction
  endclass

  // meter rule of one bucket, in token units of 1/16 byte; now is the core cycle count from the
  // first cycle of the initialization sweep, and the refill counts whole ticks of 16 cycles
  localparam int TICK_CYCLES = 16;
  localparam int TIMESTAMP_TICKS = 16384;

  function automatic longint tick_of(longint now);
    return now >>> 4;
  endfunction

  // ticks from one timestamp field to another, as the 14-bit field counts them
  function automatic longint ticks_between(longint earlier, longint later);
    return ((later - earlier) % TIMESTAMP_TICKS + TIMESTAMP_TICKS) % TIMESTAMP_TICKS;
  endfunction

  // the timestamp is kept as a tick count that does not wrap, which the refresh stands for
  class bucket_model;
    longint tokens;
    longint timestamp;
    int rate;
    int burst;

    function new();
      tokens = 0;
      timestamp = 0;
      rate = 0;
      burst = 0;
    endfunction

    // the burst and one tick's refill
    function longint cap();
      return longint'(burst) * 16 * 16 + rate;
    endfunction

    function longint need(int length);
      return longint'(length < burst * 16 ? length : burst * 16) * 16;
    endfunction

    function void configure(int rate, int burst, longint now);
      this.rate = rate;
      this.burst = burst;
      tokens = longint'(burst) * 16 * 16;
      timestamp = tick_of(now);
    endfunction

    function longint refilled_after(longint ticks);
      longint sum;
      sum = tokens + longint'(rate) * ticks;
      return sum > cap() ? cap() : sum;
    endfunction

    function longint refilled(longint now);
      return refilled_after(tick_of(now) - timestamp);
    endfunction

    // tokens of a bucket read whose word carries this timestamp field
    function longint tokens_at_stamp(longint stamp);
      return refilled_after(ticks_between(timestamp % TIMESTAMP_TICKS, stamp));
    endfunction

    function bit conforms(int length, longint now);
      return rate == 0 || refilled(now) >= need(length);
    endfunction

    // returns conform; a paid header of a regulated bucket is charged its whole length
    function bit access(int length, longint now, bit pay_allowed);
      bit conform;
      conform = conforms(length, now);
      tokens = refilled(now);
      if (conform && pay_allowed && rate != 0)
        tokens -= longint'(length) * 16;
      timestamp = tick_of(now);
      return conform;
    endfunction

    // cycles from now to the start of the tick whose refill lets a header of this length conform
    function longint wait_cycles(int length, longint now);
      longint short;
      longint ticks;
      if (rate == 0)
        return 0;
      short = need(length) - refilled(now);
      if (short <= 0)
        return 0;
      ticks = (short + rate - 1) / rate;
      return (tick_of(now) + ticks) * TICK_CYCLES - now;
    endfunction
  endclass

  // most bytes that the rule lets through in a window of this many cycles: the burst, the debt of
  // one header longer than the burst and the refill, which arrives at tick starts, can lead the cycles
  // by up to 15 and may find one tick's refill above the burst already in the bucket
  function automatic longint window_bytes(int rate, int burst, int longest, longint cycles);
    longint burst_bytes;
    longint debt;
    burst_bytes = longint'(burst) * 16;
    debt = longest > burst_bytes ? longest - burst_bytes : 0;
    return burst_bytes + debt + (longint'(rate) * (cycles + 2 * TICK_CYCLES - 1)) / 256 + 1;
  endfunction

  // every release is charged at least 64 bytes in the deficit and the served bytes
  localparam int RELEASE_CHARGE_MINIMUM = 64;

  function automatic int release_charge(int length);
    return length < RELEASE_CHARGE_MINIMUM ? RELEASE_CHARGE_MINIMUM : length;
  endfunction

  // deficit round robin: served bytes over quantum of two backlogged queues differ by at most
  // two rounds plus the debt of the grants that can precede a debit
  function automatic real share_bound(int quantum_a, int quantum_b, int longest);
    int smaller;
    smaller = quantum_a < quantum_b ? quantum_a : quantum_b;
    return 2.0 + real'((GRANTS_BEFORE_DEBIT + 1) * release_charge(longest)) / real'(smaller);
  endfunction

  function automatic int clamped_quantum(int quantum);
    return quantum < QUANTUM_MINIMUM ? QUANTUM_MINIMUM : quantum;
  endfunction

  // ordering board of one port and destination: headers in acceptance order per queue
  class order_board;
    transfer posted[$];
    transfer other[$];
    longint posted_left_cycle;
    int posted_left_lane;
    longint other_left_cycle;
    int other_left_lane;
    transfer posted_gone[$];

    function new();
      posted_left_cycle = -1;
      other_left_cycle = -1;
    endfunction

    function void accept(transfer item);
      if (is_posted(item.tlp_class))
        posted.push_back(item);
      else
        other.push_back(item);
    endfunction

    // a later header may share a cycle with an earlier one only on the two pass lanes, lane 1 after lane 0
    static function bit after(longint cycle, int lane, longint earlier_cycle, int earlier_lane);
      if (earlier_cycle < 0 || earlier_cycle < cycle)
        return 1;
      if (earlier_cycle > cycle)
        return 0;
      return earlier_lane == PASS_LANE_0 && lane == PASS_LANE_1;
    endfunction

    // empty string when the exit keeps the ordering rules
    function string leave(transfer item, longint cycle, int lane);
      if (is_posted(item.tlp_class)) begin
        if (posted.size() == 0 || posted[0] != item)
          return $sformatf("posted header left ahead of the older posted %s", posted.size() ? posted[0].describe() : "none");
        if (!after(cycle, lane, posted_left_cycle, posted_left_lane))
          return $sformatf("posted header left in the cycle of an older posted header (cycle %0d lane %0d)", posted_left_cycle, posted_left_lane);
        void'(posted.pop_front());
        posted_left_cycle = cycle;
        posted_left_lane = lane;
        posted_gone.push_back(item);
        if (posted_gone.size() > 8)
          void'(posted_gone.pop_front());
        return "";
      end
      if (other.size() == 0 || other[0] != item)
        return $sformatf("header left its queue ahead of the older %s", other.size() ? other[0].describe() : "none");
      if (posted.size() != 0 && posted[0].order < item.order)
        return $sformatf("header passed the earlier posted %s", posted[0].describe());
      if (!after(cycle, lane, other_left_cycle, other_left_lane))
        return $sformatf("header left in the cycle of the older header of its queue (cycle %0d lane %0d)", other_left_cycle, other_left_lane);
      foreach (posted_gone[i])
        if (posted_gone[i].order < item.order && !after(cycle, lane, posted_gone[i].left, posted_gone[i].lane))
          return $sformatf("header left in the cycle of the earlier posted %s", posted_gone[i].describe());
      void'(other.pop_front());
      other_left_cycle = cycle;
      other_left_lane = lane;
      return "";
    endfunction

    function void clear();
      posted.delete();
      other.delete();
      posted_gone.delete();
      posted_left_cycle = -1;
      other_left_cycle = -1;
    endfunction
  endclass

endpackage
