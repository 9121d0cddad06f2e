module meter_bypass
  import bwr_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,

  // lanes in stage R, and every later operation that may write their bucket back
  input  logic [2:0]                           r_op,
  input  logic [2:0][BUCKET_BITS-1:0]          r_bucket,
  input  logic [2:0]                           e1_op,
  input  logic [2:0][BUCKET_BITS-1:0]          e1_bucket,
  input  logic [2:0]                           e2_op,
  input  logic [2:0][BUCKET_BITS-1:0]          e2_bucket,
  input  logic [2:0]                           c_op,
  input  logic [2:0][BUCKET_BITS-1:0]          c_bucket,
  input  logic [2:0]                           x_op,
  input  logic [2:0][BUCKET_BITS-1:0]          x_bucket,
  input  logic [2:0]                           h1_op,
  input  logic [2:0][BUCKET_BITS-1:0]          h1_bucket,

  // read data registers of the banks
  input  logic [BANKS-1:0][TOKEN_BITS-1:0]     bank_tokens,
  input  logic [BANKS-1:0][RATE_BITS-1:0]      bank_rate,
  input  logic [BANKS-1:0][BURST_BITS-1:0]     bank_burst,
  input  logic [BANKS-1:0][TIMESTAMP_BITS-1:0] bank_elapsed,

  // write-backs of the last three cycles, newest first
  input  logic [2:0][2:0][TOKEN_BITS-1:0]      history_tokens,
  input  logic [2:0][2:0][RATE_BITS-1:0]       history_rate,
  input  logic [2:0][2:0][BURST_BITS-1:0]      history_burst,

  // stage E1 words, from the bank and from the write-backs
  output logic [2:0][TOKEN_BITS-1:0]           e1_bank_tokens,
  output logic [2:0][RATE_BITS-1:0]            e1_bank_rate,
  output logic [2:0][BURST_BITS-1:0]           e1_bank_burst,
  output logic [2:0][TIMESTAMP_BITS-1:0]       e1_bank_elapsed,
  output logic [2:0]                           e1_bypassed,
  output logic [2:0][2:0]                      e1_bypass_age,
  output logic [2:0][TOKEN_BITS-1:0]           e1_bypass_tokens,
  output logic [2:0][RATE_BITS-1:0]            e1_bypass_rate,
  output logic [2:0][BURST_BITS-1:0]           e1_bypass_burst,

  // forwarding from stage C, one and two cycles ahead
  output logic [2:0][2:0]                      e2_near,
  output logic [2:0][2:0]                      e2_far,
  output logic [2:0][2:0]                      c_near
);

  logic [2:0][2:0]       r_near;
  logic [2:0][2:0]       r_far;
  logic [2:0][2:0][2:0]  r_age;
  logic [2:0][2:0][2:0]  r_pick_age;
  logic [2:0][BANKS-1:0] r_pick_bank;

  logic [2:0][2:0]       e1_near;
  logic [2:0][2:0]       e1_far;
  logic [2:0][2:0][2:0]  e1_pick_age;
  logic [2:0][BANKS-1:0] e1_pick_bank;

  // same-bucket operations one to five cycles ahead
  always_comb begin
    for (int q = 0; q < 3; q++) begin
      for (int m = 0; m < 3; m++) begin
        r_near[q][m] = r_op[q] && e1_op[m] && e1_bucket[m] == r_bucket[q];
        r_far[q][m] = r_op[q] && e2_op[m] && e2_bucket[m] == r_bucket[q];
        r_age[q][0][m] = r_op[q] && c_op[m] && c_bucket[m] == r_bucket[q];
        r_age[q][1][m] = r_op[q] && x_op[m] && x_bucket[m] == r_bucket[q];
        r_age[q][2][m] = r_op[q] && h1_op[m] && h1_bucket[m] == r_bucket[q];
      end
    end
  end

  // newest write-back wins over the bank, whose data is dropped even when it collided with the write
  always_comb begin
    for (int q = 0; q < 3; q++) begin
      r_pick_age[q][0] = r_age[q][0];
      r_pick_age[q][1] = r_age[q][0] == '0 ? r_age[q][1] : '0;
      r_pick_age[q][2] = r_age[q][0] == '0 && r_age[q][1] == '0 ? r_age[q][2] : '0;
      r_pick_bank[q] = '0;
      if (r_op[q] && r_age[q] == '0)
        r_pick_bank[q][bank_of(r_bucket[q])] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      e1_near <= '0;
      e1_far <= '0;
      e1_pick_age <= '0;
      e1_pick_bank <= '0;
      e2_near <= '0;
      e2_far <= '0;
      c_near <= '0;
    end else begin
      e1_near <= r_near;
      e1_far <= r_far;
      e1_pick_age <= r_pick_age;
      e1_pick_bank <= r_pick_bank;
      e2_near <= e1_near;
      e2_far <= e1_far;
      c_near <= e2_near;
    end
  end

  // stage E1 selection
  always_comb begin
    for (int q = 0; q < 3; q++) begin
      e1_bank_tokens[q] = '0;
      e1_bank_rate[q] = '0;
      e1_bank_burst[q] = '0;
      e1_bank_elapsed[q] = '0;
      for (int b = 0; b < BANKS; b++) begin
        e1_bank_tokens[q] = e1_bank_tokens[q] | (bank_tokens[b] & {TOKEN_BITS{e1_pick_bank[q][b]}});
        e1_bank_rate[q] = e1_bank_rate[q] | (bank_rate[b] & {RATE_BITS{e1_pick_bank[q][b]}});
        e1_bank_burst[q] = e1_bank_burst[q] | (bank_burst[b] & {BURST_BITS{e1_pick_bank[q][b]}});
        e1_bank_elapsed[q] = e1_bank_elapsed[q] | (bank_elapsed[b] & {TIMESTAMP_BITS{e1_pick_bank[q][b]}});
      end
      e1_bypass_tokens[q] = '0;
      e1_bypass_rate[q] = '0;
      e1_bypass_burst[q] = '0;
      for (int k = 0; k < 3; k++) begin
        e1_bypass_age[q][k] = e1_pick_age[q][k] != '0;
        for (int m = 0; m < 3; m++) begin
          e1_bypass_tokens[q] = e1_bypass_tokens[q] | (history_tokens[k][m] & {TOKEN_BITS{e1_pick_age[q][k][m]}});
          e1_bypass_rate[q] = e1_bypass_rate[q] | (history_rate[k][m] & {RATE_BITS{e1_pick_age[q][k][m]}});
          e1_bypass_burst[q] = e1_bypass_burst[q] | (history_burst[k][m] & {BURST_BITS{e1_pick_age[q][k][m]}});
        end
      end
      e1_bypassed[q] = e1_pick_age[q] != '0;
    end
  end

endmodule
