module meter_arbiter
  import bwr_pkg::*;
(
  input  logic                                    open,
  input  logic [1:0]                              ingress_valid,
  input  logic [1:0][BUCKET_BITS-1:0]             ingress_bucket,

  input  logic [BANKS-1:0]                        refresh_turn,
  input  logic                                    refresh_due,
  input  logic [BANK_ADDRESS_BITS-1:0]            refresh_word,
  input  logic                                    command_valid,
  input  logic [BUCKET_BITS-1:0]                  command_bucket,
  input  logic                                    remeter_valid,
  input  logic [BUCKET_BITS-1:0]                  remeter_bucket,

  output logic [2:0]                              lane_valid,
  output logic [2:0][BUCKET_BITS-1:0]             lane_bucket,
  output logic                                    refresh_taken,
  output logic [BUCKET_BITS-1:0]                  refresh_bucket,
  output logic                                    command_taken,
  output logic                                    remeter_taken,

  output logic [BANKS-1:0]                        bank_read,
  output logic [BANKS-1:0][BANK_ADDRESS_BITS-1:0] bank_address
);

  logic [1:0][BANKS-1:0]  ingress_bank;
  logic [BANKS-1:0]       ingress_banks;
  logic [BANKS-1:0]       command_bank;
  logic [BANKS-1:0]       remeter_bank;
  logic [BANK_BITS-1:0]   refresh_index;

  // bank of every source
  always_comb begin
    for (int l = 0; l < 2; l++)
      ingress_bank[l] = (open && ingress_valid[l]) ? BANKS'(1) << bank_of(ingress_bucket[l]) : '0;
  end

  assign ingress_banks = ingress_bank[0] | ingress_bank[1];
  assign command_bank = BANKS'(1) << bank_of(command_bucket);
  assign remeter_bank = BANKS'(1) << bank_of(remeter_bucket);

  // re-meter lane: refresh when due, then commands, then re-meter, each only on a bank left free
  assign refresh_taken = open && refresh_due && (refresh_turn & ingress_banks) == '0;
  assign command_taken = open && !refresh_taken && command_valid && (command_bank & ingress_banks) == '0;
  assign remeter_taken = open && !refresh_taken && !command_taken && remeter_valid && (remeter_bank & ingress_banks) == '0;

  // inverse of bank_of and word_of
  always_comb begin
    refresh_index = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (refresh_turn[b])
        refresh_index = BANK_BITS'(b);
    end
  end

  assign refresh_bucket = {refresh_word[5:4], refresh_index ^ refresh_word[2:0], refresh_word[3:0]};

  assign lane_valid[0] = open && ingress_valid[0];
  assign lane_valid[1] = open && ingress_valid[1];
  assign lane_valid[2] = refresh_taken || command_taken || remeter_taken;
  assign lane_bucket[0] = ingress_bucket[0];
  assign lane_bucket[1] = ingress_bucket[1];
  assign lane_bucket[2] = refresh_taken ? refresh_bucket : command_taken ? command_bucket : remeter_bucket;

  // bank read requests, at most one source per bank
  // an ingress lane always wins its bank, and the re-meter lane's sources keep the same order on every bank,
  // so the addresses need not wait for the choice of the re-meter lane
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_read[b] = ingress_bank[0][b] || ingress_bank[1][b] || (refresh_taken && refresh_turn[b]) || (command_taken && command_bank[b]) || (remeter_taken && remeter_bank[b]);
      if (ingress_bank[0][b])
        bank_address[b] = word_of(ingress_bucket[0]);
      else if (ingress_bank[1][b])
        bank_address[b] = word_of(ingress_bucket[1]);
      else if (refresh_due && refresh_turn[b])
        bank_address[b] = refresh_word;
      else if (command_valid && command_bank[b])
        bank_address[b] = word_of(command_bucket);
      else
        bank_address[b] = word_of(remeter_bucket);
    end
  end

endmodule
