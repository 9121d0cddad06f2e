module scheduler_pick #(
  parameter int GROUPS = 16,
  parameter int GROUP_SIZE = 8
) (
  input  logic [GROUPS*GROUP_SIZE-1:0] waiting,
  input  logic [GROUPS*GROUP_SIZE-1:0] done,
  input  logic [GROUPS*GROUP_SIZE-1:0] after_pointer,
  input  logic                         enable,
  output logic [GROUPS*GROUP_SIZE-1:0] grant,
  output logic                         grant_any,
  output logic [GROUPS*GROUP_SIZE-1:0] after_pointer_next,
  output logic                         round_end
);

  // four candidate sets are reduced per group in parallel, and the round and
  // pointer selections only pick among the results, to keep the loop short
  logic [GROUPS*GROUP_SIZE-1:0] open;
  logic [GROUPS*GROUP_SIZE-1:0] open_after;
  logic [GROUPS*GROUP_SIZE-1:0] waiting_after;

  assign open = waiting & ~done;
  assign open_after = open & after_pointer;
  assign waiting_after = waiting & after_pointer;

  logic [GROUPS-1:0] open_group;
  logic [GROUPS-1:0] open_after_group;
  logic [GROUPS-1:0] waiting_group;
  logic [GROUPS-1:0] waiting_after_group;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group_reduce
    assign open_group[g] = |open[g*GROUP_SIZE +: GROUP_SIZE];
    assign open_after_group[g] = |open_after[g*GROUP_SIZE +: GROUP_SIZE];
    assign waiting_group[g] = |waiting[g*GROUP_SIZE +: GROUP_SIZE];
    assign waiting_after_group[g] = |waiting_after[g*GROUP_SIZE +: GROUP_SIZE];
  end

  // round and pointer selection
  logic use_open;
  logic use_after;
  logic [GROUPS-1:0] group_candidate;

  assign use_open = |open_group;
  assign round_end = !use_open;
  assign use_after = use_open ? |open_after_group : |waiting_after_group;

  always_comb begin
    case ({use_open, use_after})
      2'b11: group_candidate = open_after_group;
      2'b10: group_candidate = open_group;
      2'b01: group_candidate = waiting_after_group;
      default: group_candidate = waiting_group;
    endcase
  end

  // first candidate group at or after the pointer
  logic [GROUPS-1:0] group_earlier;
  logic [GROUPS-1:0] group_select;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      group_earlier[g] = seen;
      seen = seen | group_candidate[g];
    end
  end

  assign group_select = group_candidate & ~group_earlier & {GROUPS{enable}};
  assign grant_any = enable && |group_candidate;

  // first member within every group
  for (genvar g = 0; g < GROUPS; g++) begin : g_member
    logic [GROUP_SIZE-1:0] candidate;
    logic [GROUP_SIZE-1:0] earlier;

    always_comb begin
      case ({use_open, use_after})
        2'b11: candidate = open_after[g*GROUP_SIZE +: GROUP_SIZE];
        2'b10: candidate = open[g*GROUP_SIZE +: GROUP_SIZE];
        2'b01: candidate = waiting_after[g*GROUP_SIZE +: GROUP_SIZE];
        default: candidate = waiting[g*GROUP_SIZE +: GROUP_SIZE];
      endcase
    end

    always_comb begin
      logic seen;
      seen = 1'b0;
      for (int i = 0; i < GROUP_SIZE; i++) begin
        earlier[i] = seen;
        seen = seen | candidate[i];
      end
    end

    // the pointer moves past the grant, to later groups and later members of the granted group
    for (genvar i = 0; i < GROUP_SIZE; i++) begin : g_bit
      assign grant[g*GROUP_SIZE + i] = group_select[g] & candidate[i] & ~earlier[i];
      assign after_pointer_next[g*GROUP_SIZE + i] = group_earlier[g] | (group_select[g] & earlier[i]);
    end
  end

endmodule
