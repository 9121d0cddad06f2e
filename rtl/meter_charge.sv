module meter_charge
  import bwr_pkg::*;
(
  input  logic [TOKEN_BITS-1:0]             tokens,
  input  logic [2:0]                        near,
  input  logic [2:0][TOKEN_BITS-1:0]        near_tokens,
  input  logic signed [TOKEN_BITS:0]        refill,
  input  logic signed [TOKEN_BITS:0]        refill_less_length,
  input  logic signed [TOKEN_BITS:0]        refill_less_need,
  input  logic signed [TOKEN_BITS:0]        refill_less_limit,
  input  logic [TOKEN_BITS-1:0]             limit,
  input  logic signed [TOKEN_BITS:0]        limit_less_length,
  input  logic                              rate_zero,
  input  logic                              force_full,
  input  logic                              header,
  input  logic                              pay_allow,
  output logic [TOKEN_BITS-1:0]             tokens_next,
  output logic                              conform,
  output logic                              paid
);

  localparam int SUM_BITS = TOKEN_BITS + 2;

  logic [TOKEN_BITS-1:0]      current;
  logic signed [SUM_BITS-1:0] base;
  logic signed [SUM_BITS-1:0] refilled;
  logic signed [SUM_BITS-1:0] after_length;
  logic signed [SUM_BITS-1:0] after_need;
  logic signed [SUM_BITS-1:0] after_limit;
  logic                       clip;
  logic                       charged;
  logic signed [SUM_BITS-1:0] result;

  // tokens of the word written back one cycle earlier, else the word prepared in E2
  always_comb begin
    current = tokens & {TOKEN_BITS{near == '0}};
    for (int m = 0; m < 3; m++)
      current = current | (near_tokens[m] & {TOKEN_BITS{near[m]}});
  end

  // charge loop
  // the four sums run side by side, and the limit, the need and the length only steer the result
  assign base = SUM_BITS'($signed(current));
  assign refilled = base + SUM_BITS'(refill);
  assign after_length = base + SUM_BITS'(refill_less_length);
  assign after_need = base + SUM_BITS'(refill_less_need);
  assign after_limit = base + SUM_BITS'(refill_less_limit);

  assign clip = force_full || !after_limit[SUM_BITS-1];
  assign conform = rate_zero || !after_need[SUM_BITS-1];
  assign paid = conform && pay_allow;
  assign charged = header && paid && !rate_zero;

  always_comb begin
    if (charged)
      result = clip ? SUM_BITS'(limit_less_length) : after_length;
    else
      result = clip ? SUM_BITS'($signed({1'b0, limit})) : refilled;
  end

  assign tokens_next = result[TOKEN_BITS-1:0];

endmodule
