module meter
  import bwr_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,

  input  logic [1:0]       ingress_valid,
  input  logic [1:0][8:0]  ingress_bucket,
  input  logic [1:0][12:0] ingress_length,

  input  logic             remeter_valid,
  input  logic [8:0]       remeter_bucket,
  input  logic [12:0]      remeter_length,
  output logic             remeter_accept,
  input  logic             remeter_alone,

  output logic [2:0]       c_valid,
  output logic [2:0]       c_conform,
  input  logic [1:0]       c_pay_allow,

  output logic [2:0]       x_valid,
  output logic [2:0]       x_conform,
  output logic [2:0]       x_paid,

  input  logic             command_valid,
  input  logic             command_read,
  input  logic [8:0]       command_bucket,
  input  logic [15:0]      command_rate,
  input  logic [11:0]      command_burst,
  output logic             command_accept,
  output logic             read_valid,
  output logic [63:0]      read_word,

  output logic [BANKS-1:0] refresh_claim,

  output logic [TIMESTAMP_BITS-1:0] now_tick,
  output logic signed [TOKEN_BITS:0] x_short,
  output logic [RATE_BITS-1:0]      x_rate_remeter,
  output logic [TIMESTAMP_BITS-1:0] x_tick,
  output logic                      x_configured,

  output logic             ready
);

  logic                                    open;
  logic                                    sweep_active;
  logic [BANK_ADDRESS_BITS-1:0]            sweep_word;
  logic [TIME_BITS-1:0]                    now;
  logic [TIME_BITS-1:0]                    read_time;

  logic [BANKS-1:0]                        refresh_due;
  logic [BANKS-1:0]                        refresh_claimed;
  logic [BANKS-1:0]                        refresh_claim_next;
  logic [BANKS-1:0][BANK_ADDRESS_BITS-1:0] refresh_word;
  logic                                    refresh_taken;
  logic [BANKS-1:0]                        refresh_pick;
  logic [BANKS-1:0]                        refresh_met;
  logic                                    refresh_shared;
  logic [BUCKET_BITS-1:0]                  refresh_shared_bucket;
  logic                                    s_shared;
  logic [BUCKET_BITS-1:0]                  s_shared_bucket;
  logic                                    refresh_cancel;
  logic [1:0]                              ingress_chained;
  logic                                    operation_waiting;
  logic [BANKS-1:0]                        operation_bank;
  logic [OPERATION_WAIT_BITS-1:0]          operation_wait;
  logic [BANKS-1:0]                        operation_claim;
  logic [TICK_BITS-1:0]                    e1_phase;
  logic [TICK_BITS-1:0]                    e2_phase;
  logic                                    command_taken;
  logic                                    remeter_taken;
  logic                                    command_busy;
  logic [RATE_BITS-1:0]                    command_rate_held;
  logic [BURST_BITS-1:0]                   command_burst_held;
  logic [BANKS-1:0]                        bank_read;
  logic [BANKS-1:0][BANK_ADDRESS_BITS-1:0] bank_address;

  // lane state by stage: any operation, header (ingress or re-meter), word read-out, configuration
  logic [2:0]                              a_op;
  logic [2:0][BUCKET_BITS-1:0]             a_bucket;
  logic [2:0]                              a_header;
  logic                                    a_readout;
  logic                                    a_configure;

  logic [2:0]                              s_op;
  logic [2:0]                              s_header;
  logic                                    s_readout;
  logic                                    s_configure;
  logic [2:0][BUCKET_BITS-1:0]             s_bucket;
  logic [2:0][LENGTH_BITS-1:0]             s_length;
  logic [1:0][BUCKET_BITS-1:0]             s_ingress_bucket;
  logic [1:0][LENGTH_BITS-1:0]             s_ingress_length;
  logic [BUCKET_BITS-1:0]                  s_refresh_bucket;
  logic [BUCKET_BITS-1:0]                  s_command_bucket;
  logic [BUCKET_BITS-1:0]                  s_remeter_bucket;
  logic [LENGTH_BITS-1:0]                  s_remeter_length;

  logic [2:0]                              r_op;
  logic [2:0]                              r_header;
  logic                                    r_readout;
  logic                                    r_configure;
  logic [2:0][BUCKET_BITS-1:0]             r_bucket;
  logic [2:0][LENGTH_BITS-1:0]             r_length;

  logic [2:0]                              e1_op;
  logic [2:0]                              e1_header;
  logic                                    e1_readout;
  logic                                    e1_configure;
  logic [2:0][BUCKET_BITS-1:0]             e1_bucket;
  logic [2:0][LENGTH_BITS-1:0]             e1_length;

  logic [2:0]                              e2_op;
  logic [2:0]                              e2_header;
  logic                                    e2_readout;
  logic                                    e2_configure;
  logic [2:0][BUCKET_BITS-1:0]             e2_bucket;
  logic [2:0][LENGTH_BITS-1:0]             e2_length;

  logic [2:0]                              c_op;
  logic [2:0]                              c_header;
  logic                                    c_readout;
  logic                                    c_configure;
  logic [2:0][BUCKET_BITS-1:0]             c_bucket;

  logic [2:0]                              x_op;
  logic [2:0]                              x_header;
  logic                                    x_readout;
  logic                                    x_configure;
  logic [2:0][BUCKET_BITS-1:0]             x_bucket;
  logic [2:0][BANKS-1:0]                   x_bank;
  bucket_word_t [2:0]                      x_word;

  logic [2:0]                              h1_op;
  logic [2:0][BUCKET_BITS-1:0]             h1_bucket;
  logic [2:0][TOKEN_BITS-1:0]              h1_tokens;
  logic [2:0][RATE_BITS-1:0]               h1_rate;
  logic [2:0][BURST_BITS-1:0]              h1_burst;
  logic [2:0][TOKEN_BITS-1:0]              h2_tokens;
  logic [2:0][RATE_BITS-1:0]               h2_rate;
  logic [2:0][BURST_BITS-1:0]              h2_burst;

  // banks
  logic [BANKS-1:0][TOKEN_BITS-1:0]        bank_tokens;
  logic [BANKS-1:0][RATE_BITS-1:0]         bank_rate;
  logic [BANKS-1:0][BURST_BITS-1:0]        bank_burst;
  logic [BANKS-1:0][TIMESTAMP_BITS-1:0]    bank_elapsed;
  logic [BANKS-1:0]                        bank_write;
  logic [BANKS-1:0][BANK_ADDRESS_BITS-1:0] bank_write_address;
  bucket_word_t [BANKS-1:0]                bank_write_word;

  // datapath
  logic [2:0][2:0][TOKEN_BITS-1:0]         history_tokens;
  logic [2:0][2:0][RATE_BITS-1:0]          history_rate;
  logic [2:0][2:0][BURST_BITS-1:0]         history_burst;
  logic [2:0][TOKEN_BITS-1:0]              e1_bank_tokens;
  logic [2:0][RATE_BITS-1:0]               e1_bank_rate;
  logic [2:0][BURST_BITS-1:0]              e1_bank_burst;
  logic [2:0][TIMESTAMP_BITS-1:0]          e1_bank_elapsed;
  logic [2:0]                              e1_bypassed;
  logic [2:0][2:0]                         e1_bypass_age;
  logic [2:0][TOKEN_BITS-1:0]              e1_bypass_tokens;
  logic [2:0][RATE_BITS-1:0]               e1_bypass_rate;
  logic [2:0][BURST_BITS-1:0]              e1_bypass_burst;
  logic [2:0][2:0]                         e2_near;
  logic [2:0][2:0]                         e2_far;
  logic [2:0][2:0]                         c_near;
  logic [2:0][TOKEN_BITS-1:0]              x_tokens;
  logic [2:0][RATE_BITS-1:0]               x_rate;
  logic [2:0][BURST_BITS-1:0]              x_burst;
  logic [2:0]                              pay_allow;

  logic [2:0][TOKEN_BITS-1:0]              c_tokens;
  logic [2:0][RATE_BITS-1:0]               c_rate;
  logic [2:0][BURST_BITS-1:0]              c_burst;
  logic [2:0][TOKEN_BITS:0]                c_refill;
  logic [2:0][TOKEN_BITS:0]                c_refill_less_length;
  logic [2:0][TOKEN_BITS:0]                c_refill_less_need;
  logic [2:0][TOKEN_BITS:0]                c_refill_less_limit;
  logic [2:0][TOKEN_BITS-1:0]              c_limit;
  logic [2:0][TOKEN_BITS:0]                c_limit_less_length;
  logic [2:0][TOKEN_BITS-1:0]              c_need;
  logic [TOKEN_BITS-1:0]                   x_need;
  logic [2:0]                              c_rate_zero;
  logic [2:0]                              c_force_full;
  logic [2:0][TOKEN_BITS-1:0]              c_tokens_next;
  logic [2:0]                              c_conform_any;
  logic [2:0]                              c_paid_any;

  // the banks take the elapsed time in stage R, so they get the time of stage C three cycles ahead
  always_ff @(posedge clk) begin
    if (reset) begin
      now <= '0;
      read_time <= TIME_BITS'(3);
    end else begin
      now <= now + 1'b1;
      read_time <= read_time + 1'b1;
    end
  end

  // low bits of the time that the lanes in E1 and E2 will have in stage C, for the refill of forwarded words
  always_ff @(posedge clk) begin
    e1_phase <= read_time[TICK_BITS-1:0];
    e2_phase <= e1_phase;
  end

  // initialization sweep
  meter_sweep u_sweep (
    .clk(clk),
    .reset(reset),
    .active(sweep_active),
    .word(sweep_word),
    .ready(ready)
  );

  assign open = ready && !reset;

  // refresh
  meter_refresh u_refresh (
    .clk(clk),
    .reset(reset),
    .enable(ready),
    .taken(refresh_pick),
    .met(refresh_met),
    .cancel(refresh_cancel),
    .due(refresh_due),
    .claim(refresh_claimed),
    .claim_next(refresh_claim_next),
    .word(refresh_word)
  );

  // an ingress header of the bucket that ingress took one cycle earlier
  always_comb begin
    for (int l = 0; l < 2; l++)
      ingress_chained[l] = (s_op[0] && ingress_bucket[l] == s_ingress_bucket[0])
                           || (s_op[1] && ingress_bucket[l] == s_ingress_bucket[1]);
  end

  // A refresh that shares its bank with a chained ingress header drops that header's write-back, which is
  // safe only while the next header of the same bucket follows in the next cycle and writes the bucket
  // later. Without it the refresh is cancelled in stage S.
  always_ff @(posedge clk) begin
    if (reset) begin
      s_shared <= 1'b0;
    end else begin
      s_shared <= refresh_shared;
    end
  end

  always_ff @(posedge clk) begin
    s_shared_bucket <= refresh_shared_bucket;
  end

  assign refresh_cancel = s_shared && !((a_op[0] && ingress_bucket[0] == s_shared_bucket)
                                        || (a_op[1] && ingress_bucket[1] == s_shared_bucket));

  // A command or re-meter operation that has waited OPERATION_WAIT cycles claims its bank from the ingress
  // lanes for the next cycle, which the refresh leaves to it. Claims of the refresh go first. A re-meter
  // operation claims only once the results of its queue's earlier operations are known, so that a claim
  // is not spent on a charge that they leave unable to pay.
  assign operation_waiting = ((command_valid && !command_busy) || remeter_valid) && !command_taken && !remeter_taken;
  assign operation_bank = (command_valid && !command_busy) ? BANKS'(1) << bank_of(command_bucket)
                                                            : BANKS'(1) << bank_of(remeter_bucket);

  always_ff @(posedge clk) begin
    if (reset || !operation_waiting || operation_claim != '0) begin
      operation_wait <= '0;
      operation_claim <= '0;
    end else if (operation_wait != OPERATION_WAIT_BITS'(OPERATION_WAIT - 1)) begin
      operation_wait <= operation_wait + 1'b1;
    end else if (refresh_claim_next == '0 && ((command_valid && !command_busy) || remeter_alone)) begin
      operation_claim <= operation_bank;
    end
  end

  assign refresh_claim = refresh_claimed | operation_claim;

  // stage A
  meter_arbiter u_arbiter (
    .open(open),
    .ingress_valid(ingress_valid),
    .ingress_bucket(ingress_bucket),
    .ingress_chained(ingress_chained),
    .refresh_due(refresh_due),
    .refresh_claim(refresh_claimed),
    .refresh_word(refresh_word),
    .operation_claim(operation_claim != '0),
    .command_valid(command_valid && !command_busy),
    .command_bucket(command_bucket),
    .remeter_valid(remeter_valid),
    .remeter_bucket(remeter_bucket),
    .lane_valid(a_op),
    .lane_bucket(a_bucket),
    .refresh_taken(refresh_taken),
    .refresh_pick(refresh_pick),
    .refresh_met(refresh_met),
    .refresh_shared(refresh_shared),
    .refresh_shared_bucket(refresh_shared_bucket),
    .command_taken(command_taken),
    .remeter_taken(remeter_taken),
    .bank_read(bank_read),
    .bank_address(bank_address)
  );

  assign remeter_accept = remeter_taken;
  assign command_accept = command_taken;
  assign a_header = {remeter_taken, a_op[1:0]};
  assign a_readout = command_taken && command_read;
  assign a_configure = command_taken && !command_read;

  // one command in flight, its rate and burst held until it has passed stage X
  always_ff @(posedge clk) begin
    if (reset)
      command_busy <= 1'b0;
    else if (command_taken)
      command_busy <= 1'b1;
    else if (x_readout || x_configure)
      command_busy <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!command_busy) begin
      command_rate_held <= command_rate;
      command_burst_held <= command_burst;
    end
  end

  // lane control through the stages
  always_ff @(posedge clk) begin
    if (reset) begin
      s_op <= '0;
      s_header <= '0;
      s_readout <= 1'b0;
      s_configure <= 1'b0;
      r_op <= '0;
      r_header <= '0;
      r_readout <= 1'b0;
      r_configure <= 1'b0;
      e1_op <= '0;
      e1_header <= '0;
      e1_readout <= 1'b0;
      e1_configure <= 1'b0;
      e2_op <= '0;
      e2_header <= '0;
      e2_readout <= 1'b0;
      e2_configure <= 1'b0;
      c_op <= '0;
      c_header <= '0;
      c_readout <= 1'b0;
      c_configure <= 1'b0;
      x_op <= '0;
      x_header <= '0;
      x_readout <= 1'b0;
      x_configure <= 1'b0;
      x_conform <= '0;
      x_paid <= '0;
      h1_op <= '0;
    end else begin
      s_op <= a_op;
      s_header <= a_header;
      s_readout <= a_readout;
      s_configure <= a_configure;
      r_op <= {s_op[2] && !refresh_cancel, s_op[1:0]};
      r_header <= s_header;
      r_readout <= s_readout;
      r_configure <= s_configure;
      e1_op <= r_op;
      e1_header <= r_header;
      e1_readout <= r_readout;
      e1_configure <= r_configure;
      e2_op <= e1_op;
      e2_header <= e1_header;
      e2_readout <= e1_readout;
      e2_configure <= e1_configure;
      c_op <= e2_op;
      c_header <= e2_header;
      c_readout <= e2_readout;
      c_configure <= e2_configure;
      x_op <= c_op;
      x_header <= c_header;
      x_readout <= c_readout;
      x_configure <= c_configure;
      x_conform <= c_conform;
      x_paid <= c_paid_any & c_header;
      h1_op <= x_op;
    end
  end

  // lane data through the stages
  // the re-meter lane registers all its candidates and picks one in the next cycle, to keep its choice
  // off the paths into the registers
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (a_op[l]) begin
        s_ingress_bucket[l] <= ingress_bucket[l];
        s_ingress_length[l] <= ingress_length[l];
      end
    end
    s_refresh_bucket <= a_bucket[2];
    s_command_bucket <= command_bucket;
    s_remeter_bucket <= remeter_bucket;
    s_remeter_length <= remeter_length;
  end

  always_comb begin
    s_bucket[0] = s_ingress_bucket[0];
    s_bucket[1] = s_ingress_bucket[1];
    s_length[0] = s_ingress_length[0];
    s_length[1] = s_ingress_length[1];
    s_length[2] = s_remeter_length;
    if (s_readout || s_configure)
      s_bucket[2] = s_command_bucket;
    else if (s_header[2])
      s_bucket[2] = s_remeter_bucket;
    else
      s_bucket[2] = s_refresh_bucket;
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 3; l++) begin
      if (s_op[l]) begin
        r_bucket[l] <= s_bucket[l];
        r_length[l] <= s_length[l];
      end
      if (r_op[l]) begin
        e1_bucket[l] <= r_bucket[l];
        e1_length[l] <= r_length[l];
      end
      if (e1_op[l]) begin
        e2_bucket[l] <= e1_bucket[l];
        e2_length[l] <= e1_length[l];
      end
      if (e2_op[l])
        c_bucket[l] <= e2_bucket[l];
      if (c_op[l]) begin
        x_bucket[l] <= c_bucket[l];
        x_bank[l] <= BANKS'(1) << bank_of(c_bucket[l]);
        x_word[l].tokens <= c_tokens_next[l];
        x_word[l].timestamp <= now[TIME_BITS-1:TICK_BITS];
        x_word[l].rate <= c_rate[l];
        x_word[l].burst <= c_burst[l];
      end
      if (x_op[l]) begin
        h1_bucket[l] <= x_bucket[l];
        h1_tokens[l] <= x_word[l].tokens;
        h1_rate[l] <= x_word[l].rate;
        h1_burst[l] <= x_word[l].burst;
      end
      h2_tokens[l] <= h1_tokens[l];
      h2_rate[l] <= h1_rate[l];
      h2_burst[l] <= h1_burst[l];
    end
  end

  // banks, written back from stage X or by the sweep
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_write[b] = sweep_active && !reset;
      bank_write_address[b] = sweep_word;
      bank_write_word[b] = '0;
      for (int l = 0; l < 3; l++) begin
        if (x_op[l] && x_bank[l][b]) begin
          bank_write[b] = 1'b1;
          bank_write_address[b] = word_of(x_bucket[l]);
          bank_write_word[b] = x_word[l];
        end
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    bucket_bank u_bank (
      .clk(clk),
      .reset(reset),
      .test_enable(test_enable),
      .read_enable(bank_read[b]),
      .read_address(bank_address[b]),
      .read_time(read_time),
      .read_tokens(bank_tokens[b]),
      .read_rate(bank_rate[b]),
      .read_burst(bank_burst[b]),
      .read_elapsed(bank_elapsed[b]),
      .write_enable(bank_write[b]),
      .write_address(bank_write_address[b]),
      .write_word(bank_write_word[b])
    );
  end

  // stage R compares and stage E1 selection
  always_comb begin
    for (int l = 0; l < 3; l++) begin
      x_tokens[l] = x_word[l].tokens;
      x_rate[l] = x_word[l].rate;
      x_burst[l] = x_word[l].burst;
    end
  end

  assign history_tokens = {h2_tokens, h1_tokens, x_tokens};
  assign history_rate = {h2_rate, h1_rate, x_rate};
  assign history_burst = {h2_burst, h1_burst, x_burst};

  meter_bypass u_bypass (
    .clk(clk),
    .reset(reset),
    .r_op(r_op),
    .r_bucket(r_bucket),
    .e1_op(e1_op),
    .e1_bucket(e1_bucket),
    .e2_op(e2_op),
    .e2_bucket(e2_bucket),
    .c_op(c_op),
    .c_bucket(c_bucket),
    .x_op(x_op),
    .x_bucket(x_bucket),
    .h1_op(h1_op),
    .h1_bucket(h1_bucket),
    .bank_tokens(bank_tokens),
    .bank_rate(bank_rate),
    .bank_burst(bank_burst),
    .bank_elapsed(bank_elapsed),
    .history_tokens(history_tokens),
    .history_rate(history_rate),
    .history_burst(history_burst),
    .e1_bank_tokens(e1_bank_tokens),
    .e1_bank_rate(e1_bank_rate),
    .e1_bank_burst(e1_bank_burst),
    .e1_bank_elapsed(e1_bank_elapsed),
    .e1_bypassed(e1_bypassed),
    .e1_bypass_age(e1_bypass_age),
    .e1_bypass_tokens(e1_bypass_tokens),
    .e1_bypass_rate(e1_bypass_rate),
    .e1_bypass_burst(e1_bypass_burst),
    .e2_near(e2_near),
    .e2_far(e2_far),
    .c_near(c_near)
  );

  // stages E1, E2 and C of each lane
  assign pay_allow = {1'b1, c_pay_allow};

  for (genvar l = 0; l < 3; l++) begin : g_lane
    meter_refill u_refill (
      .clk(clk),
      .e1_op(e1_op[l]),
      .e1_bank_tokens(e1_bank_tokens[l]),
      .e1_bank_rate(e1_bank_rate[l]),
      .e1_bank_burst(e1_bank_burst[l]),
      .e1_bank_elapsed(e1_bank_elapsed[l]),
      .e1_bypassed(e1_bypassed[l]),
      .e1_bypass_age(e1_bypass_age[l]),
      .e1_bypass_tokens(e1_bypass_tokens[l]),
      .e1_bypass_rate(e1_bypass_rate[l]),
      .e1_bypass_burst(e1_bypass_burst[l]),
      .e2_op(e2_op[l]),
      .e2_length(e2_length[l]),
      .e2_configure(l == 2 && e2_configure),
      .e1_phase(e1_phase),
      .e2_phase(e2_phase),
      .e2_near(e2_near[l]),
      .e2_far(e2_far[l]),
      .near_rate(c_rate),
      .near_burst(c_burst),
      .far_tokens(x_tokens),
      .far_rate(x_rate),
      .far_burst(x_burst),
      .command_rate(command_rate_held),
      .command_burst(command_burst_held),
      .c_tokens(c_tokens[l]),
      .c_rate(c_rate[l]),
      .c_burst(c_burst[l]),
      .c_refill(c_refill[l]),
      .c_refill_less_length(c_refill_less_length[l]),
      .c_refill_less_need(c_refill_less_need[l]),
      .c_refill_less_limit(c_refill_less_limit[l]),
      .c_limit(c_limit[l]),
      .c_limit_less_length(c_limit_less_length[l]),
      .c_need(c_need[l]),
      .c_rate_zero(c_rate_zero[l]),
      .c_force_full(c_force_full[l])
    );

    meter_charge u_charge (
      .tokens(c_tokens[l]),
      .near(c_near[l]),
      .near_tokens(x_tokens),
      .refill(c_refill[l]),
      .refill_less_length(c_refill_less_length[l]),
      .refill_less_need(c_refill_less_need[l]),
      .refill_less_limit(c_refill_less_limit[l]),
      .limit(c_limit[l]),
      .limit_less_length(c_limit_less_length[l]),
      .rate_zero(c_rate_zero[l]),
      .force_full(c_force_full[l]),
      .header(c_header[l]),
      .pay_allow(pay_allow[l]),
      .tokens_next(c_tokens_next[l]),
      .conform(c_conform_any[l]),
      .paid(c_paid_any[l])
    );
  end

  // results
  assign c_valid = c_header;
  assign c_conform = c_conform_any & c_header;
  assign x_valid = x_header;
  assign read_valid = x_readout;
  assign read_word = x_word[2];

  // what the re-meter lane's bucket still lacks for another header of its length, for the re-meter's rest
  always_ff @(posedge clk)
    if (c_op[2])
      x_need <= c_need[2];

  assign x_short = $signed({1'b0, x_need}) - $signed({x_word[2].tokens[TOKEN_BITS-1], x_word[2].tokens});

  assign now_tick = now[TIME_BITS-1:TICK_BITS];
  assign x_rate_remeter = x_word[2].rate;
  assign x_tick = x_word[2].timestamp;
  assign x_configured = x_configure;

  // lane contract
  // the assertions wait for a reset, since a random start can leave the
  // synchronized reset low for the cycles before rst_n has passed the synchronizer
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (reset)
      reset_seen <= 1'b1;

  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      if (!ready)
        assert (ingress_valid == '0);
      if (ingress_valid == 2'b11)
        assert (bank_of(ingress_bucket[0]) != bank_of(ingress_bucket[1]));
      if (a_op[2] && a_op[0] && !(refresh_shared && ingress_chained[0]))
        assert (bank_of(a_bucket[2]) != bank_of(a_bucket[0]));
      if (a_op[2] && a_op[1] && !(refresh_shared && ingress_chained[1]))
        assert (bank_of(a_bucket[2]) != bank_of(a_bucket[1]));
      if (a_op[2] && a_op[0])
        assert (a_bucket[2] != a_bucket[0]);
      if (a_op[2] && a_op[1])
        assert (a_bucket[2] != a_bucket[1]);
      if (refresh_taken)
        assert (refresh_pick[bank_of(a_bucket[2])] && word_of(a_bucket[2]) == refresh_word[bank_of(a_bucket[2])]);
      for (int l = 0; l < 2; l++)
        if (a_op[l])
          assert (!refresh_claim[bank_of(a_bucket[l])]);
    end
  end

endmodule
