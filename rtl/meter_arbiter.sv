module meter_arbiter
  import bwr_pkg::*;
(
  input  logic                                    open,
  input  logic [1:0]                              ingress_valid,
  input  logic [1:0][BUCKET_BITS-1:0]             ingress_bucket,
  input  logic [1:0]                              ingress_chained,

  input  logic [BANKS-1:0]                        refresh_due,
  input  logic [BANKS-1:0]                        refresh_claim,
  input  logic [BANKS-1:0][BANK_ADDRESS_BITS-1:0] refresh_word,
  input  logic                                    operation_claim,
  input  logic                                    command_valid,
  input  logic [BUCKET_BITS-1:0]                  command_bucket,
  input  logic                                    remeter_valid,
  input  logic [BUCKET_BITS-1:0]                  remeter_bucket,

  output logic [2:0]                              lane_valid,
  output logic [2:0][BUCKET_BITS-1:0]             lane_bucket,
  output logic                                    refresh_taken,
  output logic [BANKS-1:0]                        refresh_pick,
  output logic [BANKS-1:0]                        refresh_met,
  output logic                                    refresh_shared,
  output logic [BUCKET_BITS-1:0]                  refresh_shared_bucket,
  output logic                                    command_taken,
  output logic                                    remeter_taken,

  output logic [BANKS-1:0]                        bank_read,
  output logic [BANKS-1:0][BANK_ADDRESS_BITS-1:0] bank_address
);

  logic [1:0][BANKS-1:0]  ingress_bank;
  logic [1:0][BANKS-1:0]  ingress_reads;
  logic [1:0][BANKS-1:0]  ingress_chains;
  logic [BANKS-1:0]       ingress_banks;
  logic [BANKS-1:0]       reading_banks;
  logic [BANKS-1:0]       chained_banks;
  logic [BANKS-1:0]       command_bank;
  logic [BANKS-1:0]       remeter_bank;
  logic [BANKS-1:0]       candidate;
  logic [BUCKET_BITS-1:0] picked_bucket;

  // bank of every source
  // an ingress header whose bucket was taken by ingress one cycle earlier gets its word forwarded, so the
  // refresh may read another word of its bank
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      ingress_bank[l] = (open && ingress_valid[l]) ? BANKS'(1) << bank_of(ingress_bucket[l]) : '0;
      ingress_reads[l] = ingress_chained[l] ? '0 : ingress_bank[l];
      ingress_chains[l] = ingress_chained[l] ? ingress_bank[l] : '0;
    end
  end

  assign ingress_banks = ingress_bank[0] | ingress_bank[1];
  assign reading_banks = ingress_reads[0] | ingress_reads[1];
  assign chained_banks = ingress_chains[0] | ingress_chains[1];
  assign command_bank = BANKS'(1) << bank_of(command_bucket);
  assign remeter_bank = BANKS'(1) << bank_of(remeter_bucket);

  // refresh: a due bank whose word ingress reads anyway is met by that access
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      refresh_met[b] = refresh_due[b]
                       && ((ingress_bank[0][b] && word_of(ingress_bucket[0]) == refresh_word[b])
                           || (ingress_bank[1][b] && word_of(ingress_bucket[1]) == refresh_word[b]));
    end
  end

  // any other due bank that ingress does not read, a claimed bank first, takes the re-meter lane, except in
  // a cycle claimed for a command or a re-meter operation
  assign candidate = refresh_due & ~refresh_met & ~reading_banks & {BANKS{open && !operation_claim}};

  always_comb begin
    refresh_pick = '0;
    if ((refresh_claim & candidate) != '0) begin
      refresh_pick = refresh_claim;
    end else begin
      for (int b = BANKS - 1; b >= 0; b--)
        if (candidate[b])
          refresh_pick = BANKS'(1) << b;
    end
  end

  assign refresh_taken = refresh_pick != '0;
  assign refresh_shared = (refresh_pick & chained_banks) != '0;
  assign refresh_shared_bucket = (ingress_chains[1] & refresh_pick) != '0 ? ingress_bucket[1] : ingress_bucket[0];

  // inverse of bank_of and word_of
  always_comb begin
    picked_bucket = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (refresh_pick[b])
        picked_bucket = {refresh_word[b][5:4], BANK_BITS'(b) ^ refresh_word[b][2:0], refresh_word[b][3:0]};
    end
  end

  // commands and re-meter operations only on a bank that ingress leaves free
  assign command_taken = open && !refresh_taken && command_valid && (command_bank & ingress_banks) == '0;
  assign remeter_taken = open && !refresh_taken && !command_taken && remeter_valid && (remeter_bank & ingress_banks) == '0;

  assign lane_valid[0] = open && ingress_valid[0];
  assign lane_valid[1] = open && ingress_valid[1];
  assign lane_valid[2] = refresh_taken || command_taken || remeter_taken;
  assign lane_bucket[0] = ingress_bucket[0];
  assign lane_bucket[1] = ingress_bucket[1];
  assign lane_bucket[2] = refresh_taken ? picked_bucket : command_taken ? command_bucket : remeter_bucket;

  // bank read requests, at most one address per bank
  // an ingress lane that reads wins its bank, and a chained one leaves the address to the refresh
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_read[b] = ingress_bank[0][b] || ingress_bank[1][b] || refresh_pick[b] || (command_taken && command_bank[b]) || (remeter_taken && remeter_bank[b]);
      if (ingress_reads[0][b])
        bank_address[b] = word_of(ingress_bucket[0]);
      else if (ingress_reads[1][b])
        bank_address[b] = word_of(ingress_bucket[1]);
      else if (refresh_pick[b])
        bank_address[b] = refresh_word[b];
      else if (command_valid && command_bank[b])
        bank_address[b] = word_of(command_bucket);
      else
        bank_address[b] = word_of(remeter_bucket);
    end
  end

endmodule
