module meter_refill
  import bwr_pkg::*;
(
  input  logic                           clk,

  // stage E1
  input  logic                           e1_op,
  input  logic [TOKEN_BITS-1:0]          e1_bank_tokens,
  input  logic [RATE_BITS-1:0]           e1_bank_rate,
  input  logic [BURST_BITS-1:0]          e1_bank_burst,
  input  logic [TIMESTAMP_BITS-1:0]      e1_bank_elapsed,
  input  logic                           e1_bypassed,
  input  logic [2:0]                     e1_bypass_age,
  input  logic [TOKEN_BITS-1:0]          e1_bypass_tokens,
  input  logic [RATE_BITS-1:0]           e1_bypass_rate,
  input  logic [BURST_BITS-1:0]          e1_bypass_burst,

  // stage E2
  input  logic                           e2_op,
  input  logic [LENGTH_BITS-1:0]         e2_length,
  input  logic                           e2_configure,
  input  logic [TICK_BITS-1:0]           e1_phase,
  input  logic [TICK_BITS-1:0]           e2_phase,
  input  logic [2:0]                     e2_near,
  input  logic [2:0]                     e2_far,
  input  logic [2:0][RATE_BITS-1:0]      near_rate,
  input  logic [2:0][BURST_BITS-1:0]     near_burst,
  input  logic [2:0][TOKEN_BITS-1:0]     far_tokens,
  input  logic [2:0][RATE_BITS-1:0]      far_rate,
  input  logic [2:0][BURST_BITS-1:0]     far_burst,
  input  logic [RATE_BITS-1:0]           command_rate,
  input  logic [BURST_BITS-1:0]          command_burst,

  // stage C operands
  output logic [TOKEN_BITS-1:0]          c_tokens,
  output logic [RATE_BITS-1:0]           c_rate,
  output logic [BURST_BITS-1:0]          c_burst,
  output logic signed [TOKEN_BITS:0]     c_refill,
  output logic signed [TOKEN_BITS:0]     c_refill_less_length,
  output logic signed [TOKEN_BITS:0]     c_refill_less_need,
  output logic signed [TOKEN_BITS:0]     c_refill_less_limit,
  output logic [TOKEN_BITS-1:0]          c_limit,
  output logic signed [TOKEN_BITS:0]     c_limit_less_length,
  output logic [TOKEN_BITS-1:0]          c_need,
  output logic                           c_rate_zero,
  output logic                           c_force_full
);

  localparam int SLICE_BITS = 4 + TIMESTAMP_BITS + 1;
  localparam int FILL_TOKENS = (2 ** BURST_BITS - 1) * 256 + (2 ** RATE_BITS - 1) + (2 ** LENGTH_BITS - 1) * 16;
  localparam int PRODUCT_BITS = RATE_BITS + TIMESTAMP_BITS + 1;
  localparam int CAP_SHIFT = BURST_UNIT_SHIFT + TOKEN_FRACTION_BITS;

  typedef logic signed [TOKEN_BITS:0] operand_t;

  logic [TOKEN_BITS-1:0]          e1_limit;
  logic [TOKEN_BITS-1:0]          e2_tokens;
  logic [RATE_BITS-1:0]           e2_rate;
  logic [BURST_BITS-1:0]          e2_burst;
  logic [TOKEN_BITS-1:0]          e2_limit;
  logic [3:0][SLICE_BITS-1:0]     e2_slice;

  logic                           bypass_tick;
  logic                           forward_tick;

  logic                           near;
  logic                           far;
  logic [RATE_BITS-1:0]           near_rate_picked;
  logic [BURST_BITS-1:0]          near_burst_picked;
  logic [TOKEN_BITS-1:0]          far_tokens_picked;
  logic [RATE_BITS-1:0]           far_rate_picked;
  logic [BURST_BITS-1:0]          far_burst_picked;

  operand_t                       length_tokens;
  logic signed [PRODUCT_BITS-1:0] product;
  logic                           saturated;
  operand_t                       refill_limit;
  operand_t                       own_cap;
  operand_t                       own_need;
  operand_t                       own_refill;
  operand_t                       own_refill_less_length;
  operand_t                       own_refill_less_need;
  operand_t                       own_refill_less_limit;

  logic [RATE_BITS-1:0]           forward_rate;
  logic [BURST_BITS-1:0]          forward_burst;
  operand_t                       forward_cap;
  operand_t                       forward_limit;
  operand_t                       forward_need;
  operand_t                       forward_refill;

  logic [TOKEN_BITS-1:0]          tokens;
  logic [RATE_BITS-1:0]           rate;
  logic [BURST_BITS-1:0]          burst;
  operand_t                       limit;
  operand_t                       need;
  operand_t                       refill;
  operand_t                       refill_less_length;
  operand_t                       refill_less_need;
  operand_t                       refill_less_limit;

  // refill product, the rate of a bank word split in four slices
  // a bypassed word was stamped 3, 4 or 5 cycles before this lane reaches stage C, so it has gained one tick
  // when a tick began in those cycles, and none otherwise
  assign bypass_tick = e1_bypass_age[0] ? e1_phase < TICK_BITS'(3)
                     : e1_bypass_age[1] ? e1_phase < TICK_BITS'(4) : e1_phase < TICK_BITS'(5);

  // the bucket holds its burst and one tick's refill at most
  assign e1_limit = e1_bypassed ? (TOKEN_BITS'(e1_bypass_burst) << CAP_SHIFT) + TOKEN_BITS'(e1_bypass_rate)
                                : (TOKEN_BITS'(e1_bank_burst) << CAP_SHIFT) + TOKEN_BITS'(e1_bank_rate);

  always_ff @(posedge clk) begin
    if (e1_op) begin
      e2_limit <= e1_limit;
      if (e1_bypassed) begin
        e2_tokens <= e1_bypass_tokens;
        e2_rate <= e1_bypass_rate;
        e2_burst <= e1_bypass_burst;
        for (int k = 0; k < 4; k++)
          e2_slice[k] <= bypass_tick ? SLICE_BITS'(e1_bypass_rate[4*k +: 4]) : '0;
      end else begin
        e2_tokens <= e1_bank_tokens;
        e2_rate <= e1_bank_rate;
        e2_burst <= e1_bank_burst;
        for (int k = 0; k < 4; k++)
          e2_slice[k] <= SLICE_BITS'(e1_bank_rate[4*k +: 4]) * SLICE_BITS'(e1_bank_elapsed);
      end
    end
  end

  // refill of the word read in E1
  // a refill of FILL_TOKENS fills the largest bucket from its lowest tokens, so the limit replaces the product
  // as soon as one of the three upper slices alone reaches that, and the refills left stay below 2^22, so
  // that tokens and refill still fit the sums of stage C
  assign length_tokens = operand_t'(e2_length) <<< TOKEN_FRACTION_BITS;
  assign refill_limit = operand_t'({(TOKEN_BITS - 1){1'b1}});
  assign own_cap = operand_t'(e2_burst) <<< CAP_SHIFT;
  assign own_need = {3'b0, e2_length} <= {e2_burst, 4'b0} ? length_tokens : own_cap;

  assign product = PRODUCT_BITS'(e2_slice[0]) + (PRODUCT_BITS'(e2_slice[1]) << 4)
                 + (PRODUCT_BITS'(e2_slice[2]) << 8) + (PRODUCT_BITS'(e2_slice[3]) << 12);
  assign saturated = e2_slice[3] >= SLICE_BITS'((FILL_TOKENS + 4095) / 4096)
                  || e2_slice[2] >= SLICE_BITS'((FILL_TOKENS + 255) / 256)
                  || e2_slice[1] >= SLICE_BITS'((FILL_TOKENS + 15) / 16);

  assign own_refill = saturated ? refill_limit : operand_t'(product);
  assign own_refill_less_length = saturated ? refill_limit - length_tokens : operand_t'(product - PRODUCT_BITS'(length_tokens));
  assign own_refill_less_need = saturated ? refill_limit - own_need : operand_t'(product - PRODUCT_BITS'(own_need));
  assign own_refill_less_limit = saturated ? refill_limit - operand_t'(e2_limit)
                                           : operand_t'(product - PRODUCT_BITS'(e2_limit));

  // words forwarded from one or two cycles ahead, which have gained one tick when a tick began since
  always_comb begin
    near_rate_picked = '0;
    near_burst_picked = '0;
    far_tokens_picked = '0;
    far_rate_picked = '0;
    far_burst_picked = '0;
    for (int m = 0; m < 3; m++) begin
      near_rate_picked = near_rate_picked | (near_rate[m] & {RATE_BITS{e2_near[m]}});
      near_burst_picked = near_burst_picked | (near_burst[m] & {BURST_BITS{e2_near[m]}});
      far_tokens_picked = far_tokens_picked | (far_tokens[m] & {TOKEN_BITS{e2_far[m]}});
      far_rate_picked = far_rate_picked | (far_rate[m] & {RATE_BITS{e2_far[m]}});
      far_burst_picked = far_burst_picked | (far_burst[m] & {BURST_BITS{e2_far[m]}});
    end
  end

  assign near = e2_near != '0;
  assign far = e2_far != '0;
  assign forward_rate = near ? near_rate_picked : far_rate_picked;
  assign forward_burst = near ? near_burst_picked : far_burst_picked;
  assign forward_cap = operand_t'(forward_burst) <<< CAP_SHIFT;
  assign forward_limit = forward_cap + operand_t'(forward_rate);
  assign forward_need = {3'b0, e2_length} <= {forward_burst, 4'b0} ? length_tokens : forward_cap;
  assign forward_tick = near ? e2_phase == '0 : e2_phase < TICK_BITS'(2);
  assign forward_refill = forward_tick ? operand_t'(forward_rate) : '0;

  // operands of stage C
  always_comb begin
    if (e2_configure) begin
      tokens = e2_tokens;
      rate = command_rate;
      burst = command_burst;
      limit = operand_t'(command_burst) <<< CAP_SHIFT;
      need = '0;
      refill = '0;
      refill_less_length = '0;
      refill_less_need = '0;
      refill_less_limit = '0;
    end else if (near || far) begin
      tokens = near ? e2_tokens : far_tokens_picked;
      rate = forward_rate;
      burst = forward_burst;
      limit = forward_limit;
      need = forward_need;
      refill = forward_refill;
      refill_less_length = forward_refill - length_tokens;
      refill_less_need = forward_refill - forward_need;
      refill_less_limit = forward_tick ? -forward_cap : -forward_limit;
    end else begin
      tokens = e2_tokens;
      rate = e2_rate;
      burst = e2_burst;
      limit = operand_t'(e2_limit);
      need = own_need;
      refill = own_refill;
      refill_less_length = own_refill_less_length;
      refill_less_need = own_refill_less_need;
      refill_less_limit = own_refill_less_limit;
    end
  end

  always_ff @(posedge clk) begin
    if (e2_op) begin
      c_tokens <= tokens;
      c_rate <= rate;
      c_burst <= burst;
      c_limit <= limit[TOKEN_BITS-1:0];
      c_limit_less_length <= limit - length_tokens;
      c_need <= need[TOKEN_BITS-1:0];
      c_refill <= refill;
      c_refill_less_length <= refill_less_length;
      c_refill_less_need <= refill_less_need;
      c_refill_less_limit <= refill_less_limit;
      c_rate_zero <= rate == '0;
      c_force_full <= e2_configure;
    end
  end

endmodule
