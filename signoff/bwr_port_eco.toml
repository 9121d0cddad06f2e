include = "signoff/bwr_port.limits.toml"
design = "designs/bwr_port_eco.json"

[files]
synth = "build/bwr_port_eco/synth/bwr_port.v"
def = "build/bwr_port_eco/9_route.def"
gds = "build/bwr_port_eco/final.gds"

# The relaxed-ordering ECO is edited into the routed base, whose clock tree, macros, pins and outline stay.
# The gates after the enable are the base gates that the edit left unloaded and removed, as the ECO
# stage's log lists them for this base.
[frozen]
start = "build/bwr_port/9_route.def"
keep = ["clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["u_release_rule.relaxed_enable*", "_101864_", "_102170_", "_102178_", "_102179_", "_109302_", "_109303_"]
reason = "the relaxed-ordering enable is a new flip-flop on an existing clock leaf, and the other listed gates lost every load to the ECO's cones"

[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 150

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["macros/fakeregfile_64x64.sv"]

# budgets at the partition's pins, derived from the top's; the band-facing split is in the plan
[[timing.port]]
name = ["west_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["east_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["grant_*", "status_*"]
modes = ["func"]
input_ns = [0.0, 0.666]
output_ns = [0.0, 0.666]

[[timing.port]]
name = ["ring_in_*", "ring_out_*", "node_id*"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["east_*"]
load_ff = 10.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/bwr_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bwr_port.shift.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["*ring_request*", "*core_acknowledge*", "*core_accepting_stage*"]
reason = "the register ring hands a request to the core domain and back by a four-phase request and acknowledge, each through a sync_cell"

[[crossing]]
scheme = "qualified"
from = ["*held_write*", "*held_register*", "*held_data*", "*core_response_data*", "*core_response_error*"]
reason = "the request word and the response stay still while the synchronized request or acknowledge that qualifies them is up"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asynchronous at its pin and is taken in by a reset_sync of its own domain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# the top's register files are simulated where the partition is tested, by the top's testbench
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# The main bench holds twelve runs at most. The base revision's ring and counterexample runs, and the
# ECO's own runs, stand here as extra benches of the same patched testbench.
# relaxed_toggle at seeds 3 and 6 failed on the first ECO patch (review finding C7) and stay in. Seed 6
# fails on the fixed patch in the coverage check's build, whose rule lets no completion with the attribute
# pass an earlier posted write in that run: a listed miss, the pending row coverage:run of this
# configuration.
[[extra_bench]]
top = "bwr_top_tb"
files = ["build/eco/src/rtl/egress_credits.sv", "build/eco/src/rtl/sram_128x64.sv", "build/eco/src/rtl/scheduler_deficit.sv", "build/eco/src/rtl/scheduler_pick.sv", "build/eco/src/rtl/scheduler.sv", "build/eco/src/rtl/top_registers.sv", "build/eco/src/rtl/bwr_top.sv", "build/eco/src/tb/bwr_reference.sv", "build/eco/src/tb/bwr_top_tb.sv"]
plusargs = [
  "+test=ring_fastest +ring_period_ns=0.3",
  "+test=ring_fast +ring_period_ns=0.8",
  "+test=ring_near +ring_period_ns=1.123",
  "+test=request_behind_east_fifo",
  "+test=posted_behind_east_fifo",
  "+test=r11_dependency",
  "+test=nonposted_limit_clamp",
  "+test=same_bucket_distance",
  "+test=newest_bypass",
  "+test=bypass_address",
  "+test=unpaid_in_flight",
  "+test=skid_full",
]

[[extra_bench]]
top = "bwr_top_tb"
files = ["build/eco/src/rtl/egress_credits.sv", "build/eco/src/rtl/sram_128x64.sv", "build/eco/src/rtl/scheduler_deficit.sv", "build/eco/src/rtl/scheduler_pick.sv", "build/eco/src/rtl/scheduler.sv", "build/eco/src/rtl/top_registers.sv", "build/eco/src/rtl/bwr_top.sv", "build/eco/src/tb/bwr_reference.sv", "build/eco/src/tb/bwr_top_tb.sv"]
plusargs = [
  "+test=relaxed_enable",
  "+test=relaxed_attribute_only",
  "+test=relaxed_nonposted",
  "+test=relaxed_toggle",
  "+test=relaxed_toggle +seed=2",
  "+test=relaxed_toggle +seed=3",
  "+test=relaxed_toggle +seed=6",
  "+test=relaxed_toggle +seed=4",
  "+test=relaxed_clear_after_report",
  "+test=relaxed_resets",
  "+test=relaxed_reload_head",
]

# directed tests of the regulation and scheduling mends, and of the release-lane window
[[extra_bench]]
top = "bwr_top_tb"
files = ["build/eco/src/rtl/egress_credits.sv", "build/eco/src/rtl/sram_128x64.sv", "build/eco/src/rtl/scheduler_deficit.sv", "build/eco/src/rtl/scheduler_pick.sv", "build/eco/src/rtl/scheduler.sv", "build/eco/src/rtl/top_registers.sv", "build/eco/src/rtl/bwr_top.sv", "build/eco/src/tb/bwr_reference.sv", "build/eco/src/tb/bwr_top_tb.sv"]
plusargs = [
  "+test=slow_bucket_refill",
  "+test=busy_bank_remeter",
  "+test=zero_length_round",
  "+test=same_bank_pairs",
  "+test=one_header_burst",
  "+test=unpaid_head_rest",
  "+test=changing_bucket_refresh",
  "+test=timestamp_wrap",
  "+test=release_in_flight",
]
