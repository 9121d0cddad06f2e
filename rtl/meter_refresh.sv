module meter_refresh
  import bwr_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         enable,
  input  logic                         taken,
  output logic [BANKS-1:0]             turn,
  output logic                         due,
  output logic                         claim,
  output logic [BANK_ADDRESS_BITS-1:0] word
);

  // a bank falls due every 48 cycles, the banks six cycles apart, so a pass over all 512 buckets
  // takes 3072 cycles and a quarter of the 4096-cycle bound is left for banks held by the ingress lanes
  localparam int SPACING = 6;
  localparam int PERIOD = SPACING * BANKS;
  localparam int OWED_BITS = 6;

  logic [5:0]                                pace;
  logic [BANKS-1:0]                          tick;
  logic [BANKS-1:0][OWED_BITS-1:0]           owed;
  logic [BANKS-1:0][BANK_ADDRESS_BITS-1:0]   next_word;
  logic [BANKS-1:0]                          next_turn;
  logic                                      next_due;
  logic                                      next_claim;
  logic [BANKS-1:0]                          served;
  logic [BANK_ADDRESS_BITS-1:0]              next_candidate;

  // pace
  always_ff @(posedge clk) begin
    if (reset || !enable)
      pace <= '0;
    else if (pace == 6'(PERIOD - 1))
      pace <= '0;
    else
      pace <= pace + 1'b1;
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++)
      tick[b] = pace == 6'(SPACING * b);
  end

  // debt and word of each bank
  // a refresh is booked one cycle after it was taken, which is early enough because its bank has the
  // next turn seven cycles later
  always_ff @(posedge clk) begin
    if (reset || !enable)
      served <= '0;
    else
      served <= taken ? turn : '0;
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (reset || !enable) begin
        owed[b] <= '0;
        next_word[b] <= '0;
      end else begin
        if (tick[b] && !served[b] && owed[b] != '1)
          owed[b] <= owed[b] + 1'b1;
        else if (!tick[b] && served[b])
          owed[b] <= owed[b] - 1'b1;
        if (served[b])
          next_word[b] <= next_word[b] + 1'b1;
      end
    end
  end

  // the banks take turns, one a cycle, and the candidate of the next turn is registered
  // a bank that has missed a whole period is claimed from the ingress lanes, so that a stream that holds one
  // bank every cycle can't starve its other buckets until their timestamps wrap
  assign next_turn = {turn[BANKS-2:0], turn[BANKS-1]};

  always_comb begin
    next_due = 1'b0;
    next_claim = 1'b0;
    next_candidate = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (next_turn[b]) begin
        next_due = owed[b] != '0 || tick[b];
        next_claim = owed[b][OWED_BITS-1:1] != '0;
        next_candidate = next_word[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !enable) begin
      turn <= BANKS'(1);
      due <= 1'b0;
      claim <= 1'b0;
      word <= '0;
    end else begin
      turn <= next_turn;
      due <= next_due;
      claim <= next_claim;
      word <= next_candidate;
    end
  end

endmodule
