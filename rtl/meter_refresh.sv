module meter_refresh
  import bwr_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    enable,
  input  logic [BANKS-1:0]                        taken,
  input  logic [BANKS-1:0]                        met,
  input  logic                                    cancel,
  output logic [BANKS-1:0]                        due,
  output logic [BANKS-1:0]                        claim,
  output logic [BANKS-1:0]                        claim_next,
  output logic [BANKS-1:0][BANK_ADDRESS_BITS-1:0] word
);

  // a bank falls due every 3,072 cycles, the banks 384 cycles apart, so a pass over its 64 buckets takes
  // 196,608 cycles and a bank held by ingress for good is claimed once a period
  localparam int SPACING = 384;
  localparam int PERIOD = SPACING * BANKS;
  localparam int PACE_BITS = $clog2(PERIOD);
  localparam int OWED_BITS = 3;

  logic [PACE_BITS-1:0]              pace;
  logic [BANKS-1:0]                  tick;
  logic [BANKS-1:0][OWED_BITS-1:0]   owed;
  logic [BANKS-1:0]                  lane_pending;
  logic [BANKS-1:0]                  met_pending;
  logic [BANKS-1:0]                  booked;

  // pace
  always_ff @(posedge clk) begin
    if (reset || !enable)
      pace <= '0;
    else if (pace == PACE_BITS'(PERIOD - 1))
      pace <= '0;
    else
      pace <= pace + 1'b1;
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++)
      tick[b] = pace == PACE_BITS'(SPACING * b);
  end

  // A refresh on the re-meter lane is booked in the cycle after it was taken, when the meter knows whether
  // it was cancelled, and an ingress access to the bucket due is booked the same way. The bank is not due
  // in that cycle, so that its word is not taken twice.
  always_ff @(posedge clk) begin
    if (reset || !enable) begin
      lane_pending <= '0;
      met_pending <= '0;
    end else begin
      lane_pending <= taken;
      met_pending <= met;
    end
  end

  assign booked = met_pending | (lane_pending & {BANKS{!cancel}});

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (reset || !enable) begin
        owed[b] <= '0;
        word[b] <= '0;
      end else begin
        if (tick[b] && !booked[b] && owed[b] != '1)
          owed[b] <= owed[b] + 1'b1;
        else if (!tick[b] && booked[b])
          owed[b] <= owed[b] - 1'b1;
        if (booked[b])
          word[b] <= word[b] + 1'b1;
      end
    end
  end

  logic [BANKS-1:0] owed_any;
  logic [BANKS-1:0] behind;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      owed_any[b] = owed[b] != '0;
      behind[b] = owed[b][OWED_BITS-1:1] != '0;
    end
  end

  assign due = owed_any & ~lane_pending & ~met_pending;

  // a bank that has missed a whole period is claimed from the ingress lanes for one cycle, the lowest first,
  // so that a stream that reads one bank in every cycle can't hold its other buckets until their
  // timestamps wrap
  always_comb begin
    claim_next = '0;
    for (int b = BANKS - 1; b >= 0; b--)
      if (behind[b] && !lane_pending[b] && !met_pending[b] && !claim[b])
        claim_next = BANKS'(1) << b;
  end

  always_ff @(posedge clk) begin
    if (reset || !enable)
      claim <= '0;
    else
      claim <= claim_next;
  end

endmodule
