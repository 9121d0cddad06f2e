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
  output logic signed [TOKEN_BITS:0]     c_refill_less_cap,
  output logic signed [TOKEN_BITS-4:0]   c_cap_less_length,
  output logic                           c_rate_zero,
  output logic                           c_force_full
);

  localparam int SLICE_BITS = 4 + TIMESTAMP_BITS + 1;
  localparam int FILL_TOKENS = (2 ** BURST_BITS - 1) * 256 + (2 ** LENGTH_BITS - 1) * 16;
  localparam int FILL_PRODUCT = FILL_TOKENS * 16;
  localparam int PRODUCT_BITS = RATE_BITS + TIMESTAMP_BITS + 1;
  localparam int CAP_SHIFT = BURST_UNIT_SHIFT + TOKEN_FRACTION_BITS;

  logic [TOKEN_BITS-1:0]          e2_tokens;
  logic [RATE_BITS-1:0]           e2_rate;
  logic [BURST_BITS-1:0]          e2_burst;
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

  logic signed [TOKEN_BITS:0]     length_tokens;
  logic signed [PRODUCT_BITS-1:0] product;
  logic signed [PRODUCT_BITS-1:0] product_less_length;
  logic signed [PRODUCT_BITS-1:0] product_less_cap;
  logic                           saturated;
  logic signed [TOKEN_BITS:0]     refill_limit;
  logic signed [TOKEN_BITS:0]     own_cap;
  logic signed [TOKEN_BITS:0]     own_refill;
  logic signed [TOKEN_BITS:0]     own_refill_less_length;
  logic signed [TOKEN_BITS:0]     own_refill_less_cap;

  logic [RATE_BITS-1:0]           forward_rate;
  logic [BURST_BITS-1:0]          forward_burst;
  logic signed [TOKEN_BITS:0]     forward_cap;
  logic signed [TOKEN_BITS:0]     forward_refill;

  logic [TOKEN_BITS-1:0]          tokens;
  logic [RATE_BITS-1:0]           rate;
  logic [BURST_BITS-1:0]          burst;
  logic signed [TOKEN_BITS:0]     cap;
  logic signed [TOKEN_BITS:0]     refill;
  logic signed [TOKEN_BITS:0]     refill_less_length;
  logic signed [TOKEN_BITS:0]     refill_less_cap;

  // refill product, the rate of a bank word split in four slices
  // a bypassed word was stamped 3, 4 or 5 cycles before this lane reaches stage C, so it has gained one tick
  // when a tick began in those cycles, and none otherwise
  assign bypass_tick = e1_bypass_age[0] ? e1_phase < TICK_BITS'(3)
                     : e1_bypass_age[1] ? e1_phase < TICK_BITS'(4) : e1_phase < TICK_BITS'(5);

  always_ff @(posedge clk) begin
    if (e1_op) begin
      if (e1_bypassed) begin
        e2_tokens <= e1_bypass_tokens;
        e2_rate <= e1_bypass_rate;
        e2_burst <= e1_bypass_burst;
        for (int k = 0; k < 4; k++)
          e2_slice[k] <= bypass_tick ? SLICE_BITS'(e1_bypass_rate[4*k +: 4]) << TICK_BITS : '0;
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
  // as soon as one upper slice alone reaches that, and the refills left stay below 2^22 - 2^20, so that
  // tokens and refill still fit the sums of stage C
  assign length_tokens = (TOKEN_BITS + 1)'(e2_length) <<< TOKEN_FRACTION_BITS;
  assign refill_limit = (TOKEN_BITS + 1)'({(TOKEN_BITS - 1){1'b1}});
  assign own_cap = (TOKEN_BITS + 1)'(e2_burst) <<< CAP_SHIFT;

  assign product = PRODUCT_BITS'(e2_slice[0]) + (PRODUCT_BITS'(e2_slice[1]) << 4)
                 + (PRODUCT_BITS'(e2_slice[2]) << 8) + (PRODUCT_BITS'(e2_slice[3]) << 12);
  assign product_less_length = PRODUCT_BITS'(e2_slice[0]) + (PRODUCT_BITS'(e2_slice[1]) << 4)
                             + (PRODUCT_BITS'(e2_slice[2]) << 8) + (PRODUCT_BITS'(e2_slice[3]) << 12)
                             - (PRODUCT_BITS'(e2_length) << 8);
  assign product_less_cap = PRODUCT_BITS'(e2_slice[0]) + (PRODUCT_BITS'(e2_slice[1]) << 4)
                          + (PRODUCT_BITS'(e2_slice[2]) << 8) + (PRODUCT_BITS'(e2_slice[3]) << 12)
                          - (PRODUCT_BITS'(e2_burst) << 12);
  assign saturated = e2_slice[3] >= SLICE_BITS'((FILL_PRODUCT + 4095) / 4096) || e2_slice[2] >= SLICE_BITS'((FILL_PRODUCT + 255) / 256);

  assign own_refill = saturated ? refill_limit : (TOKEN_BITS + 1)'(product >>> TOKEN_FRACTION_BITS);
  assign own_refill_less_length = saturated ? refill_limit - length_tokens : (TOKEN_BITS + 1)'(product_less_length >>> TOKEN_FRACTION_BITS);
  assign own_refill_less_cap = saturated ? refill_limit - own_cap : (TOKEN_BITS + 1)'(product_less_cap >>> TOKEN_FRACTION_BITS);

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
  assign forward_cap = (TOKEN_BITS + 1)'(forward_burst) <<< CAP_SHIFT;
  assign forward_tick = near ? e2_phase == '0 : e2_phase < TICK_BITS'(2);
  assign forward_refill = forward_tick ? (TOKEN_BITS + 1)'(forward_rate) : '0;

  // operands of stage C
  always_comb begin
    if (e2_configure) begin
      tokens = e2_tokens;
      rate = command_rate;
      burst = command_burst;
      cap = (TOKEN_BITS + 1)'(command_burst) <<< CAP_SHIFT;
      refill = '0;
      refill_less_length = '0;
      refill_less_cap = '0;
    end else if (near || far) begin
      tokens = near ? e2_tokens : far_tokens_picked;
      rate = forward_rate;
      burst = forward_burst;
      cap = forward_cap;
      refill = forward_refill;
      refill_less_length = forward_refill - length_tokens;
      refill_less_cap = forward_refill - forward_cap;
    end else begin
      tokens = e2_tokens;
      rate = e2_rate;
      burst = e2_burst;
      cap = own_cap;
      refill = own_refill;
      refill_less_length = own_refill_less_length;
      refill_less_cap = own_refill_less_cap;
    end
  end

  always_ff @(posedge clk) begin
    if (e2_op) begin
      c_tokens <= tokens;
      c_rate <= rate;
      c_burst <= burst;
      c_cap_less_length <= (TOKEN_BITS - 3)'((cap - length_tokens) >>> TOKEN_FRACTION_BITS);
      c_refill <= refill;
      c_refill_less_length <= refill_less_length;
      c_refill_less_cap <= refill_less_cap;
      c_rate_zero <= rate == '0;
      c_force_full <= e2_configure;
    end
  end

endmodule
