module meter_charge
  import bwr_pkg::*;
(
  input  logic [TOKEN_BITS-1:0]             tokens,
  input  logic [2:0]                        near,
  input  logic [2:0][TOKEN_BITS-1:0]        near_tokens,
  input  logic signed [TOKEN_BITS:0]        refill,
  input  logic signed [TOKEN_BITS:0]        refill_less_length,
  input  logic signed [TOKEN_BITS:0]        refill_less_cap,
  input  logic [BURST_BITS-1:0]             burst,
  input  logic signed [TOKEN_BITS-4:0]      cap_less_length,
  input  logic                              rate_zero,
  input  logic                              force_full,
  input  logic                              header,
  input  logic                              pay_allow,
  output logic [TOKEN_BITS-1:0]             tokens_next,
  output logic                              conform,
  output logic                              paid
);

  logic [TOKEN_BITS-1:0]      current;
  logic signed [TOKEN_BITS:0] refilled;
  logic signed [TOKEN_BITS:0] after_length;
  logic signed [TOKEN_BITS:0] after_cap;
  logic                       full;
  logic                       enough;
  logic                       charged;
  logic signed [TOKEN_BITS:0] cap;
  logic signed [TOKEN_BITS:0] charged_to_cap;
  logic signed [TOKEN_BITS:0] result;

  // tokens of the word written back one cycle earlier, else the word prepared in E2
  always_comb begin
    current = tokens & {TOKEN_BITS{near == '0}};
    for (int m = 0; m < 3; m++)
      current = current | (near_tokens[m] & {TOKEN_BITS{near[m]}});
  end

  assign cap = (TOKEN_BITS + 1)'(burst) <<< (BURST_UNIT_SHIFT + TOKEN_FRACTION_BITS);
  assign charged_to_cap = {cap_less_length, {TOKEN_FRACTION_BITS{1'b0}}};

  // charge loop
  // the three sums run side by side, and the cap and the length only steer the result
  assign refilled = $signed({current[TOKEN_BITS-1], current}) + refill;
  assign after_length = $signed({current[TOKEN_BITS-1], current}) + refill_less_length;
  assign after_cap = $signed({current[TOKEN_BITS-1], current}) + refill_less_cap;

  assign full = force_full || !after_cap[TOKEN_BITS];
  assign enough = !after_length[TOKEN_BITS];
  assign conform = rate_zero || full || enough;
  assign paid = conform && pay_allow;
  assign charged = header && paid && !rate_zero;

  always_comb begin
    if (charged)
      result = full ? charged_to_cap : after_length;
    else
      result = full ? cap : refilled;
  end

  assign tokens_next = result[TOKEN_BITS-1:0];

endmodule
