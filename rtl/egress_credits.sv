module egress_credits
  import bwr_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         reset,
  input  logic                                         credit_ready,

  // index 0 posted, 1 non-posted and completion
  input  logic [1:0][DESTINATIONS-1:0]                 credit_return,
  input  logic [1:0][DESTINATIONS-1:0]                 credit_take,
  output logic [1:0][DESTINATIONS-1:0]                 credit_available,
  output logic [1:0][DESTINATIONS-1:0][CREDIT_BITS-1:0] credit_count
);

  // the assertions wait for a reset, since a random start can leave the reset low
  // in the first cycles
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (reset)
      reset_seen <= 1'b1;

  for (genvar c = 0; c < 2; c++) begin : g_class
    for (genvar d = 0; d < DESTINATIONS; d++) begin : g_destination
      logic increment;
      logic decrement;
      logic [CREDIT_BITS-1:0] count;
      logic available;

      assign increment = credit_return[c][d] && credit_ready;
      assign decrement = credit_take[c][d];

      logic [CREDIT_BITS-1:0] count_up;
      logic [CREDIT_BITS-1:0] count_down;
      logic last;

      // both neighbours are prepared from the flops, because the take comes late from the pick
      // and a return comes late from the pins
      assign count_up = count + 1'b1;
      assign count_down = count - 1'b1;
      assign last = count == CREDIT_BITS'(1);

      always_ff @(posedge clk) begin
        if (reset) begin
          count <= '0;
          available <= 1'b0;
        end else if (decrement && !increment) begin
          count <= count_down;
          available <= !last;
        end else if (increment && !decrement) begin
          count <= count_up;
          available <= 1'b1;
        end
      end

      assign credit_count[c][d] = count;
      assign credit_available[c][d] = available;

      overflow: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
        !(increment && !decrement && count == {CREDIT_BITS{1'b1}}));

      underflow: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
        !(decrement && !available));
    end
  end

endmodule
