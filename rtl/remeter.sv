module remeter
  import bwr_pkg::*;
#(
  parameter int HOLD_DEPTH = 96,
  localparam int ENTRY_BITS = $clog2(HOLD_DEPTH),
  localparam int COUNT_BITS = $clog2(HOLD_DEPTH + 1),
  localparam int ROWS = (HOLD_DEPTH + 63) / 64
) (
  input  logic                               clk,
  input  logic                               reset,

  input  logic [QUEUES-1:0]                  queue_unpaid,
  input  logic [QUEUES-1:0][COUNT_BITS-1:0]  unpaid_count,
  input  logic [QUEUES-1:0][ENTRY_BITS-1:0]  first_unpaid,
  output logic [ENTRY_BITS-1:0]              walk_entry,
  input  logic [ENTRY_BITS-1:0]              walk_successor,

  // sideband reads, in a row that the release lane leaves free
  input  logic                               release_read,
  input  logic [ENTRY_BITS-1:0]              release_entry,
  output logic                               read_valid,
  output logic [ENTRY_BITS-1:0]              read_entry,
  input  logic [ROWS-1:0][191:0]             read_data,

  // meter re-meter lane
  output logic                               remeter_valid,
  output logic                               remeter_alone,
  output logic [BUCKET_BITS-1:0]             remeter_bucket,
  output logic [LENGTH_BITS-1:0]             remeter_length,
  input  logic                               remeter_accept,
  input  logic                               x_valid,
  input  logic                               x_paid,
  input  logic signed [TOKEN_BITS:0]         x_short,
  input  logic [RATE_BITS-1:0]               x_rate,
  input  logic [TIMESTAMP_BITS-1:0]          x_tick,
  input  logic [TIMESTAMP_BITS-1:0]          now_tick,
  input  logic                               configured,

  output logic                               paid_valid,
  output logic [QUEUE_BITS-1:0]              paid_queue
);

  localparam int TURN_LIMIT = 64;

  typedef struct packed {
    logic                  valid;
    logic [QUEUE_BITS-1:0] queue_index;
  } operation_t;

  // one queue is served at a time, its turn lasting while its unpaid entries share one bucket and length,
  // and a queue is not served again while operations of its last turn are in the meter
  logic serving;
  operation_t [5:0] in_flight;
  logic [QUEUES-1:0] busy;
  logic [QUEUES-1:0] eligible;
  logic [QUEUE_BITS-1:0] queue;
  logic others_waiting;
  logic pick_found;
  logic [QUEUE_BITS-1:0] pick_queue;
  logic key_valid;
  logic [BUCKET_BITS-1:0] key_bucket;
  logic [LENGTH_BITS-1:0] key_length;
  logic [COUNT_BITS-1:0] run_left;
  logic [COUNT_BITS-1:0] reads_issued;
  logic [COUNT_BITS-1:0] paid_in_turn;
  logic [ENTRY_BITS-1:0] last_read;
  logic lookahead_done;
  logic stopping;
  logic [2:0] in_meter;
  logic [6:0] turn_operations;
  logic [1:0] read_pending;
  logic [1:0] read_row;
  logic entries_left;
  logic turn_over;
  logic issue;
  logic [31:0] sideband;
  logic same_key;
  logic rest;
  logic [QUEUE_BITS-1:0] result_queue;
  logic [QUEUES-1:0] resting;
  logic [QUEUES-1:0][TIMESTAMP_BITS-1:0] retry_tick;
  logic [QUEUES-1:0] rested;
  logic dividing;
  logic next_tick;
  logic [QUEUE_BITS-1:0] divide_queue;
  logic [TIMESTAMP_BITS-1:0] divide_tick;
  logic [SHORT_BITS-1:0] remainder;
  logic [SHORT_BITS+12:0] divisor;
  logic [12:0] quotient;
  logic [3:0] divide_step;
  logic [13:0] rest_ticks;

  always_comb begin
    busy = '0;
    for (int stage = 0; stage < 6; stage++)
      if (in_flight[stage].valid)
        busy[in_flight[stage].queue_index] = 1'b1;
  end

  assign others_waiting = (eligible & ~(QUEUES'(1) << queue)) != '0;

  round_robin #(.WIDTH(QUEUES)) u_pick (
    .clk(clk),
    .reset(reset),
    .request(eligible),
    .take(read_valid && !serving),
    .found(pick_found),
    .index(pick_queue)
  );

  // eligibility is a cycle old, which is safe because a queue is busy in the cycle its last unpaid entry is paid
  always_ff @(posedge clk) begin
    if (reset)
      eligible <= '0;
    else
      eligible <= queue_unpaid & ~busy & ~resting;
  end

  // sideband reads walk the queue from its first unpaid entry, which is read as the queue is picked
  assign walk_entry = last_read;
  assign entries_left = reads_issued < unpaid_count[queue] + paid_in_turn;
  assign read_entry = serving ? walk_successor : first_unpaid[pick_queue];
  assign read_valid = (serving ? !lookahead_done && !stopping && entries_left : pick_found && !dividing)
                      && !(release_read && (release_entry >> 6) == (read_entry >> 6));
  assign sideband = read_data[read_row[1]][159:128];
  assign same_key = bucket_of(sideband) == key_bucket && sideband[SIDEBAND_LENGTH_LSB +: LENGTH_BITS] == key_length;

  // operations, never more in flight than matching entries left to pay
  assign remeter_valid = serving && key_valid && !stopping && run_left > COUNT_BITS'(in_meter) && in_meter != 3'd7;
  assign remeter_bucket = key_bucket;
  assign remeter_length = key_length;
  assign issue = remeter_valid && remeter_accept;

  // results return at stage X, six cycles after the meter took the operation
  logic own_result;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight <= '0;
    end else begin
      in_flight[0].valid <= issue;
      in_flight[0].queue_index <= queue;
      for (int stage = 1; stage < 6; stage++)
        in_flight[stage] <= in_flight[stage-1];
    end
  end

  assign paid_valid = in_flight[5].valid && x_valid && x_paid;
  assign paid_queue = in_flight[5].queue_index;
  assign own_result = serving && in_flight[5].valid && in_flight[5].queue_index == queue;
  assign remeter_alone = in_meter == 3'd0;

  // A queue rests after a failed charge, also one that returns after its turn, or after a paid one when
  // the next entry of its run can't pay, until the tick at which the refill covers what the bucket still
  // lacks, so that its next charge can pay. The ticks are the shortfall over the rate, rounded up and held
  // below 2^13, found one quotient bit a cycle while no other turn starts.
  assign result_queue = in_flight[5].queue_index;
  assign rest = in_flight[5].valid && !resting[result_queue] && x_rate != '0 && x_short > 0
                && (!x_paid || (own_result && run_left > COUNT_BITS'(1)));
  assign rest_ticks = 14'(quotient) + 14'd1;

  // A head short of at most one tick's refill retries in the next tick without the divide, since a retry
  // that comes after its tick's start loses the refill beyond the bucket's limit. A rest that meets the
  // divide busy with a late result of an earlier turn does the same, and rests again if it fails.
  assign next_tick = x_short <= (TOKEN_BITS + 1)'(x_rate) || dividing;

  always_ff @(posedge clk) begin
    if (reset) begin
      dividing <= 1'b0;
    end else if (rest && next_tick) begin
      retry_tick[result_queue] <= x_tick + TIMESTAMP_BITS'(1);
    end else if (rest) begin
      dividing <= 1'b1;
      divide_queue <= result_queue;
      divide_tick <= x_tick;
      remainder <= SHORT_BITS'(x_short) - SHORT_BITS'(1);
      divisor <= (SHORT_BITS + 13)'(x_rate) << 12;
      quotient <= '0;
      divide_step <= 4'd0;
    end else if (dividing) begin
      if (divide_step == 4'd13) begin
        dividing <= 1'b0;
        retry_tick[divide_queue] <= divide_tick + (rest_ticks > 14'(REST_LIMIT) ? TIMESTAMP_BITS'(REST_LIMIT)
                                                                                 : TIMESTAMP_BITS'(rest_ticks));
      end else begin
        divide_step <= divide_step + 4'd1;
        divisor <= divisor >> 1;
        if ((SHORT_BITS + 13)'(remainder) >= divisor) begin
          remainder <= remainder - SHORT_BITS'(divisor);
          quotient <= {quotient[11:0], 1'b1};
        end else begin
          quotient <= {quotient[11:0], 1'b0};
        end
      end
    end
  end

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      automatic logic [TIMESTAMP_BITS-1:0] ahead = now_tick - retry_tick[q];
      rested[q] = !ahead[TIMESTAMP_BITS-1] && !(dividing && divide_queue == QUEUE_BITS'(q));
    end
  end

  always_ff @(posedge clk) begin
    if (reset || configured)
      resting <= '0;
    else
      resting <= (resting & ~rested) | (QUEUES'(rest) << result_queue);
  end

  // a turn ends once no further operation can go out, without waiting for results or look-ahead reads
  assign turn_over = stopping
                     || (key_valid && run_left == COUNT_BITS'(in_meter)
                         && (lookahead_done || (!entries_left && read_pending == 2'd0)));

  always_ff @(posedge clk) begin
    if (reset) begin
      serving <= 1'b0;
      read_pending <= 2'd0;
      in_meter <= 3'd0;
    end else if (!serving) begin
      read_pending <= {1'b0, read_valid};
      read_row <= {1'b0, read_entry[ENTRY_BITS-1]};
      in_meter <= 3'd0;
      if (read_valid) begin
        serving <= 1'b1;
        queue <= pick_queue;
        last_read <= read_entry;
        key_valid <= 1'b0;
        run_left <= '0;
        reads_issued <= COUNT_BITS'(1);
        paid_in_turn <= '0;
        lookahead_done <= 1'b0;
        stopping <= 1'b0;
        turn_operations <= '0;
      end
    end else begin
      read_pending <= turn_over ? 2'd0 : {read_pending[0], read_valid};
      if (read_valid) begin
        reads_issued <= reads_issued + COUNT_BITS'(1);
        last_read <= read_entry;
      end
      read_row <= {read_row[0], read_entry[ENTRY_BITS-1]};

      // returned sidebands extend the run until one differs
      if (read_pending[1] && !lookahead_done) begin
        if (!key_valid) begin
          key_valid <= 1'b1;
          key_bucket <= bucket_of(sideband);
          key_length <= sideband[SIDEBAND_LENGTH_LSB +: LENGTH_BITS];
        end else if (!same_key) begin
          lookahead_done <= 1'b1;
        end
      end

      run_left <= run_left + COUNT_BITS'(read_pending[1] && !lookahead_done && (!key_valid || same_key))
                  - COUNT_BITS'(own_result && paid_valid);
      if (own_result && paid_valid)
        paid_in_turn <= paid_in_turn + COUNT_BITS'(1);
      in_meter <= in_meter + 3'(issue) - 3'(own_result);
      if (issue)
        turn_operations <= turn_operations + 7'd1;

      // a rest ends the turn, and a long turn gives way to other queues
      if ((own_result && rest) || (others_waiting && int'(turn_operations) >= TURN_LIMIT))
        stopping <= 1'b1;

      if (turn_over)
        serving <= 1'b0;
    end
  end

endmodule
