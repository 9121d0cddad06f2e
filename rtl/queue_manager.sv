module queue_manager
  import bwr_pkg::*;
#(
  parameter int HOLD_DEPTH = 96,
  localparam int ENTRY_BITS = $clog2(HOLD_DEPTH),
  localparam int COUNT_BITS = $clog2(HOLD_DEPTH + 1)
) (
  input  logic                                   clk,
  input  logic                                   reset,

  // reservation at stage A
  input  logic [1:0]                             allocate,
  input  logic [1:0]                             allocate_row,
  output logic [1:0][ENTRY_BITS-1:0]             allocated_entry,
  output logic [1:0]                             row_available,
  output logic                                   preferred_row,
  output logic [COUNT_BITS-1:0]                  free_count,

  // stage X
  input  logic [1:0]                             commit_pass,
  input  logic [1:0]                             commit_hold,
  input  logic [1:0]                             commit_paid,
  input  logic [1:0][ENTRY_BITS-1:0]             commit_entry,
  input  logic [1:0][31:0]                       commit_sideband,
  input  logic [1:0][QUEUES-1:0]                 commit_select,
  input  logic [1:0]                             commit_relaxed,
  input  logic [2:0]                             push_tag,

  // east output FIFO
  input  logic                                   pop_valid,
  input  logic [2:0]                             pop_tag,

  // release
  input  logic                                   dequeue_valid,
  input  logic [QUEUE_BITS-1:0]                  dequeue_queue,
  output logic [ENTRY_BITS-1:0]                  dequeue_entry,
  input  logic                                   depart_valid,
  input  logic [ENTRY_BITS-1:0]                  depart_entry,
  input  logic [QUEUES-1:0]                      in_release,

  // re-meter
  input  logic                                   paid_valid,
  input  logic [QUEUE_BITS-1:0]                  paid_queue,
  output logic [QUEUES-1:0]                      queue_unpaid,
  output logic [QUEUES-1:0][COUNT_BITS-1:0]      unpaid_count,
  output logic [QUEUES-1:0][ENTRY_BITS-1:0]      first_unpaid,
  input  logic [ENTRY_BITS-1:0]                  walk_entry,
  output logic [ENTRY_BITS-1:0]                  walk_successor,

  // admission and release rule
  output logic [QUEUES-1:0]                      queue_empty,
  output logic [QUEUES-1:0][COUNT_BITS-1:0]      paid_count,
  output logic [DESTINATIONS-1:0][COUNT_BITS-1:0] ordered_count,
  output logic [DESTINATIONS-1:0]                head_completion,
  output logic [DESTINATIONS-1:0]                head_relaxed,
  output logic [HOLD_DEPTH-1:0]                  entry_completion,
  output logic [HOLD_DEPTH-1:0]                  entry_relaxed
);

  // free entries per row
  logic [1:0][63:0] free_entry;
  logic [1:0][6:0] row_free_count;
  logic [1:0][5:0] row_first;
  logic [1:0][63:0] row_allocated;
  logic [1:0][63:0] row_freed;
  logic [1:0][1:0] row_allocated_count;
  logic [1:0][1:0] row_freed_count;

  for (genvar row = 0; row < 2; row++) begin : g_row
    first_one #(.WIDTH(64)) u_first (
      .bits(free_entry[row]),
      .found(),
      .index(row_first[row])
    );
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++)
      allocated_entry[lane] = ENTRY_BITS'({allocate_row[lane], row_first[allocate_row[lane]]});
    row_allocated = '0;
    row_freed = '0;
    row_allocated_count = '0;
    row_freed_count = '0;
    for (int lane = 0; lane < 2; lane++) begin
      if (allocate[lane]) begin
        row_allocated[allocate_row[lane]][row_first[allocate_row[lane]]] = 1'b1;
        row_allocated_count[allocate_row[lane]] += 2'd1;
      end
      if (commit_pass[lane]) begin
        row_freed[commit_entry[lane] >> 6][commit_entry[lane][5:0]] = 1'b1;
        row_freed_count[commit_entry[lane] >> 6] += 2'd1;
      end
    end
    if (depart_valid) begin
      row_freed[depart_entry >> 6][depart_entry[5:0]] = 1'b1;
      row_freed_count[depart_entry >> 6] += 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int entry = 0; entry < 128; entry++)
        free_entry[entry / 64][entry % 64] <= entry < HOLD_DEPTH;
      for (int row = 0; row < 2; row++)
        row_free_count[row] <= 7'(HOLD_DEPTH - 64 * row > 64 ? 64 : (HOLD_DEPTH - 64 * row > 0 ? HOLD_DEPTH - 64 * row : 0));
    end else begin
      for (int row = 0; row < 2; row++) begin
        free_entry[row] <= (free_entry[row] & ~row_allocated[row]) | row_freed[row];
        row_free_count[row] <= row_free_count[row] - 7'(row_allocated_count[row]) + 7'(row_freed_count[row]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      preferred_row <= 1'b0;
    else
      preferred_row <= row_free_count[1] > row_free_count[0];
  end

  assign row_available = {row_free_count[1] != 7'd0, row_free_count[0] != 7'd0};
  assign free_count = COUNT_BITS'(row_free_count[0] + row_free_count[1]);

  // lanes at stage X
  logic [1:0][QUEUE_BITS-1:0] lane_queue;
  logic [1:0][DESTINATION_BITS-1:0] lane_destination;
  logic [1:0] lane_posted;
  logic [1:0] lane_completion;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_queue[lane] = queue_of(commit_sideband[lane]);
      lane_destination[lane] = commit_sideband[lane][SIDEBAND_DESTINATION_LSB +: DESTINATION_BITS];
      lane_posted[lane] = commit_sideband[lane][SIDEBAND_CLASS_LSB +: 2] == CLASS_POSTED;
      lane_completion[lane] = commit_sideband[lane][SIDEBAND_CLASS_LSB + 1];
    end
  end

  // linked queues
  logic [QUEUES-1:0][ENTRY_BITS-1:0] queue_head;
  logic [QUEUES-1:0][ENTRY_BITS-1:0] queue_tail;
  logic [QUEUES-1:0][COUNT_BITS-1:0] queue_length;
  logic [QUEUES-1:0][COUNT_BITS-1:0] queue_unpaid_count;
  logic [QUEUES-1:0][ENTRY_BITS-1:0] queue_first_unpaid;
  logic [HOLD_DEPTH-1:0][ENTRY_BITS-1:0] entry_next;
  logic [ENTRY_BITS-1:0] dequeue_successor;
  logic [ENTRY_BITS-1:0] paid_entry;
  logic [ENTRY_BITS-1:0] paid_successor;

  // an entry index can pass the end of the entry arrays in states that reset never reaches, so such a read
  // gives zero rather than an unknown that synthesis is free to fill
  function automatic logic within_depth(input logic [ENTRY_BITS-1:0] entry);
    return int'(entry) < HOLD_DEPTH;
  endfunction

  assign dequeue_entry = queue_head[dequeue_queue];
  assign dequeue_successor = within_depth(dequeue_entry) ? entry_next[dequeue_entry] : '0;
  assign paid_entry = queue_first_unpaid[paid_queue];
  assign paid_successor = within_depth(paid_entry) ? entry_next[paid_entry] : '0;
  assign walk_successor = within_depth(walk_entry) ? entry_next[walk_entry] : '0;

  // a counter moves by a small step, chosen late among sums formed from the register alone
  function automatic logic [COUNT_BITS-1:0] stepped(input logic [COUNT_BITS-1:0] value, input logic [1:0] up, input logic down);
    logic [COUNT_BITS-1:0] result;
    unique case ({up, down})
      3'b000: result = value;
      3'b001: result = value - COUNT_BITS'(1);
      3'b010: result = value + COUNT_BITS'(1);
      3'b011: result = value;
      3'b100: result = value + COUNT_BITS'(2);
      3'b101: result = value + COUNT_BITS'(1);
      3'b110: result = value + COUNT_BITS'(3);
      default: result = value + COUNT_BITS'(2);
    endcase
    return result;
  endfunction

  always_ff @(posedge clk) begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      logic [1:0] enqueue;
      logic dequeue;
      logic marked;
      logic emptied;
      logic [1:0] unpaid_arrivals;
      logic none_left;

      enqueue[0] = commit_hold[0] && commit_select[0][queue];
      enqueue[1] = commit_hold[1] && commit_select[1][queue];
      dequeue = dequeue_valid && dequeue_queue == QUEUE_BITS'(queue);
      marked = paid_valid && paid_queue == QUEUE_BITS'(queue);
      emptied = queue_length[queue] == '0 || (queue_length[queue] == COUNT_BITS'(1) && dequeue);
      unpaid_arrivals = {1'b0, enqueue[0] && !commit_paid[0]} + {1'b0, enqueue[1] && !commit_paid[1]};
      none_left = queue_unpaid_count[queue] == '0 || (queue_unpaid_count[queue] == COUNT_BITS'(1) && marked);

      if (reset) begin
        queue_length[queue] <= '0;
        queue_unpaid_count[queue] <= '0;
      end else begin
        queue_length[queue] <= stepped(queue_length[queue], {enqueue[0] && enqueue[1], enqueue[0] ^ enqueue[1]}, dequeue);
        queue_unpaid_count[queue] <= stepped(queue_unpaid_count[queue], unpaid_arrivals, marked);
      end

      if (emptied && enqueue[0])
        queue_head[queue] <= commit_entry[0];
      else if (emptied && enqueue[1])
        queue_head[queue] <= commit_entry[1];
      else if (dequeue)
        queue_head[queue] <= dequeue_successor;

      if (enqueue[1])
        queue_tail[queue] <= commit_entry[1];
      else if (enqueue[0])
        queue_tail[queue] <= commit_entry[0];

      // paid entries are a prefix, so the first unpaid one moves only forward
      if (enqueue[0] && !commit_paid[0] && none_left)
        queue_first_unpaid[queue] <= commit_entry[0];
      else if (enqueue[1] && !commit_paid[1] && none_left && !(enqueue[0] && !commit_paid[0]))
        queue_first_unpaid[queue] <= commit_entry[1];
      else if (marked && !none_left)
        queue_first_unpaid[queue] <= paid_successor;
    end
  end

  // next pointers, lane 1 behind lane 0 when both join one queue
  logic [1:0] link_valid;
  logic [1:0][ENTRY_BITS-1:0] link_from;

  always_comb begin
    link_valid[0] = commit_hold[0] && queue_length[lane_queue[0]] != '0;
    link_from[0] = queue_tail[lane_queue[0]];
    if (commit_hold[0] && lane_queue[0] == lane_queue[1]) begin
      link_valid[1] = commit_hold[1];
      link_from[1] = commit_entry[0];
    end else begin
      link_valid[1] = commit_hold[1] && queue_length[lane_queue[1]] != '0;
      link_from[1] = queue_tail[lane_queue[1]];
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < HOLD_DEPTH; entry++) begin
      if (link_valid[1] && link_from[1] == ENTRY_BITS'(entry))
        entry_next[entry] <= commit_entry[1];
      else if (link_valid[0] && link_from[0] == ENTRY_BITS'(entry))
        entry_next[entry] <= commit_entry[0];
    end
  end

  // held non-posted and completion entries wait for the youngest posted header to their destination that
  // was ahead of them, named by entry or by east FIFO tag, so no count can wrap
  logic [1:0] lane_blocked;
  logic [1:0] lane_blocker_fifo;
  logic [1:0][ENTRY_BITS-1:0] lane_blocker;
  logic popped;
  logic [2:0] popped_tag;
  logic departed;
  logic [ENTRY_BITS-1:0] departed_entry;

  // pops and departures reach the waiting entries a cycle late, the pop because it comes from the east_ready pin
  always_ff @(posedge clk) begin
    if (reset) begin
      popped <= 1'b0;
      departed <= 1'b0;
    end else begin
      popped <= pop_valid;
      departed <= depart_valid;
    end
    popped_tag <= pop_tag;
    departed_entry <= depart_entry;
  end

  // youngest posted header to each destination that has not left, which is the last one committed, named
  // by its entry while it is held or granted and by its FIFO tag once it has passed
  logic [DESTINATIONS-1:0] youngest_valid;
  logic [DESTINATIONS-1:0] youngest_fifo;
  logic [DESTINATIONS-1:0][ENTRY_BITS-1:0] youngest_posted;

  always_ff @(posedge clk) begin
    for (int destination = 0; destination < DESTINATIONS; destination++) begin
      logic committed;
      logic fifo;
      logic [ENTRY_BITS-1:0] blocker;
      committed = 1'b0;
      fifo = 1'b0;
      blocker = '0;
      for (int lane = 0; lane < 2; lane++) begin
        if ((commit_pass[lane] || commit_hold[lane]) && lane_posted[lane] && lane_destination[lane] == DESTINATION_BITS'(destination)) begin
          committed = 1'b1;
          fifo = commit_pass[lane];
          blocker = commit_pass[lane] ? ENTRY_BITS'(push_tag) : commit_entry[lane];
        end
      end
      if (reset) begin
        youngest_valid[destination] <= 1'b0;
      end else if (committed) begin
        youngest_valid[destination] <= 1'b1;
      end else if (youngest_fifo[destination] ? pop_valid && youngest_posted[destination][2:0] == pop_tag
                                              : depart_valid && youngest_posted[destination] == depart_entry) begin
        youngest_valid[destination] <= 1'b0;
      end
      if (committed) begin
        youngest_fifo[destination] <= fifo;
        youngest_posted[destination] <= blocker;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_blocked[lane] = youngest_valid[lane_destination[lane]];
      lane_blocker_fifo[lane] = youngest_fifo[lane_destination[lane]];
      lane_blocker[lane] = youngest_posted[lane_destination[lane]];
      if (lane == 1 && (commit_pass[0] || commit_hold[0]) && lane_posted[0] && lane_destination[0] == lane_destination[1]) begin
        lane_blocked[lane] = 1'b1;
        lane_blocker_fifo[lane] = commit_pass[0];
        lane_blocker[lane] = commit_pass[0] ? ENTRY_BITS'(push_tag) : commit_entry[0];
      end
      if (lane_posted[lane])
        lane_blocked[lane] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < HOLD_DEPTH; entry++) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (commit_hold[lane] && commit_entry[lane] == ENTRY_BITS'(entry)) begin
          entry_completion[entry] <= !lane_posted[lane] && lane_completion[lane];
          entry_relaxed[entry] <= commit_relaxed[lane];
        end
      end
    end
  end

  // entries that arrive ordered are counted a cycle late, which is safe because no grant can reach them sooner
  logic [1:0] arrived_valid;
  logic [1:0][DESTINATION_BITS-1:0] arrived_destination;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (reset)
        arrived_valid[lane] <= 1'b0;
      else
        arrived_valid[lane] <= commit_hold[lane] && !lane_posted[lane] && !lane_blocked[lane];
      arrived_destination[lane] <= lane_destination[lane];
    end
  end

  // waiting entries of each non-posted queue, oldest first, in a ring of barriers that each name one blocker
  // blockers leave in order, so only the first barrier can go, and a new blocker that finds the ring full
  // replaces the last one, which only delays the entries that it held
  localparam int BARRIERS = 4;

  typedef struct packed {
    logic                  fifo;
    logic [ENTRY_BITS-1:0] blocker;
    logic [COUNT_BITS-1:0] waiting;
  } barrier_t;

  barrier_t [DESTINATIONS-1:0][BARRIERS-1:0] barrier;
  logic [DESTINATIONS-1:0][1:0] barrier_first;
  logic [DESTINATIONS-1:0][2:0] barrier_count;

  always_ff @(posedge clk) begin
    for (int destination = 0; destination < DESTINATIONS; destination++) begin
      logic [QUEUE_BITS-1:0] queue;
      logic [1:0] first_index;
      logic [1:0] last_index;
      logic [1:0] free_index;
      logic [2:0] count;
      barrier_t first;
      barrier_t last;
      logic [1:0] ordered_arrivals;
      logic [1:0] blocked_arrivals;
      logic arrival_fifo;
      logic [ENTRY_BITS-1:0] arrival_blocker;
      logic [BARRIERS-1:0] leaving;
      logic released;
      logic dequeue;
      logic from_barrier;
      logic pop;
      logic [2:0] kept;
      logic join_last;
      logic append;
      logic replace;

      queue = {1'b1, DESTINATION_BITS'(destination)};
      first_index = barrier_first[destination];
      count = barrier_count[destination];
      last_index = first_index + 2'(count) - 2'd1;
      free_index = first_index + 2'(count);
      first = barrier[destination][first_index];
      last = barrier[destination][last_index];

      ordered_arrivals = 2'd0;
      blocked_arrivals = 2'd0;
      arrival_fifo = 1'b0;
      arrival_blocker = '0;
      for (int lane = 0; lane < 2; lane++) begin
        if (arrived_valid[lane] && arrived_destination[lane] == DESTINATION_BITS'(destination))
          ordered_arrivals = ordered_arrivals + 2'd1;
        if (commit_hold[lane] && commit_select[lane][queue] && lane_blocked[lane]) begin
          blocked_arrivals = blocked_arrivals + 2'd1;
          arrival_fifo = lane_blocker_fifo[lane];
          arrival_blocker = lane_blocker[lane];
        end
      end

      // every barrier is compared with the departures so that the ring only selects the result
      // a grant that takes a waiting head, which the relaxed-ordering rule can let go, only lowers the count
      // of the first barrier, which stays until its blocker leaves
      for (int index = 0; index < BARRIERS; index++)
        leaving[index] = barrier[destination][index].fifo
                         ? popped && barrier[destination][index].blocker[2:0] == popped_tag
                         : departed && barrier[destination][index].blocker == departed_entry;
      released = count != 3'd0 && leaving[first_index];
      dequeue = dequeue_valid && dequeue_queue == queue;
      from_barrier = dequeue && !released && ordered_count[destination] == '0;
      pop = released;
      kept = count - 3'(pop);

      // new waiting entries join the last barrier when they wait for its blocker
      join_last = blocked_arrivals != 2'd0 && kept != 3'd0
                  && last.fifo == arrival_fifo && last.blocker == arrival_blocker;
      append = blocked_arrivals != 2'd0 && !join_last && int'(kept) < BARRIERS;
      replace = blocked_arrivals != 2'd0 && !join_last && int'(kept) == BARRIERS;

      for (int index = 0; index < BARRIERS; index++) begin
        if (append && free_index == 2'(index)) begin
          barrier[destination][index].fifo <= arrival_fifo;
          barrier[destination][index].blocker <= arrival_blocker;
          barrier[destination][index].waiting <= COUNT_BITS'(blocked_arrivals);
        end else begin
          if (replace && last_index == 2'(index)) begin
            barrier[destination][index].fifo <= arrival_fifo;
            barrier[destination][index].blocker <= arrival_blocker;
          end
          if (((join_last || replace) && last_index == 2'(index)) || (from_barrier && !pop && first_index == 2'(index)))
            barrier[destination][index].waiting <= barrier[destination][index].waiting
              + ((join_last || replace) && last_index == 2'(index) ? COUNT_BITS'(blocked_arrivals) : '0)
              - COUNT_BITS'(from_barrier && !pop && first_index == 2'(index));
        end
      end

      if (reset) begin
        ordered_count[destination] <= '0;
        barrier_first[destination] <= 2'd0;
        barrier_count[destination] <= 3'd0;
      end else begin
        ordered_count[destination] <= ordered_count[destination] + COUNT_BITS'(ordered_arrivals)
                                      + (released ? first.waiting : '0) - COUNT_BITS'(dequeue && !from_barrier);
        barrier_first[destination] <= first_index + 2'(pop);
        barrier_count[destination] <= kept + 3'(append);
      end
    end
  end

  // class and attribute of each non-posted queue head, cleared when the head leaves and reloaded a cycle later
  logic reload_valid;
  logic [DESTINATION_BITS-1:0] reload_destination;
  logic [ENTRY_BITS-1:0] reload_entry;

  assign reload_entry = queue_head[{1'b1, reload_destination}];

  always_ff @(posedge clk) begin
    if (reset)
      reload_valid <= 1'b0;
    else
      reload_valid <= dequeue_valid && dequeue_queue[QUEUE_BITS-1];
    reload_destination <= dequeue_queue[DESTINATION_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    for (int destination = 0; destination < DESTINATIONS; destination++) begin
      logic [QUEUE_BITS-1:0] queue;
      logic [1:0] enqueue;
      logic dequeue;
      logic emptied;
      queue = {1'b1, DESTINATION_BITS'(destination)};
      for (int lane = 0; lane < 2; lane++)
        enqueue[lane] = commit_hold[lane] && commit_select[lane][queue];
      dequeue = dequeue_valid && dequeue_queue == queue;
      emptied = queue_length[queue] == '0 || (queue_length[queue] == COUNT_BITS'(1) && dequeue);
      if (reset) begin
        head_completion[destination] <= 1'b0;
        head_relaxed[destination] <= 1'b0;
      end else if (emptied && enqueue != 2'b00) begin
        head_completion[destination] <= enqueue[0] ? lane_completion[0] : lane_completion[1];
        head_relaxed[destination] <= enqueue[0] ? commit_relaxed[0] : commit_relaxed[1];
      end else if (dequeue) begin
        head_completion[destination] <= 1'b0;
        head_relaxed[destination] <= 1'b0;
      end else if (reload_valid && reload_destination == DESTINATION_BITS'(destination) && queue_length[queue] != '0) begin
        head_completion[destination] <= within_depth(reload_entry) && entry_completion[reload_entry];
        head_relaxed[destination] <= within_depth(reload_entry) && entry_relaxed[reload_entry];
      end
    end
  end

  // outputs
  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      queue_empty[queue] = queue_length[queue] == '0 && !in_release[queue];
      queue_unpaid[queue] = queue_unpaid_count[queue] != '0;
      unpaid_count[queue] = queue_unpaid_count[queue];
      paid_count[queue] = queue_length[queue] - queue_unpaid_count[queue];
    end
  end

  assign first_unpaid = queue_first_unpaid;

endmodule
