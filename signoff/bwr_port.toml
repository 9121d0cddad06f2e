include = "signoff/bwr_port.limits.toml"
design = "designs/bwr_port.json"

[files]
synth = "build/bwr_port/synth/bwr_port.v"
def = "build/bwr_port/9_route.def"
gds = "build/bwr_port/final.gds"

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

# The main bench holds twelve runs at most. The ring node at three ring periods (review finding C2) and
# the protocol models' counterexamples by name (C3) run here, from the same testbench.
[[extra_bench]]
top = "bwr_top_tb"
files = ["rtl/egress_credits.sv", "rtl/sram_128x64.sv", "rtl/scheduler_deficit.sv", "rtl/scheduler_pick.sv", "rtl/scheduler.sv", "rtl/top_registers.sv", "rtl/bwr_top.sv", "tb/bwr_reference.sv", "tb/bwr_top_tb.sv"]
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

# directed tests of the regulation and scheduling mends, and of the release-lane window
[[extra_bench]]
top = "bwr_top_tb"
files = ["rtl/egress_credits.sv", "rtl/sram_128x64.sv", "rtl/scheduler_deficit.sv", "rtl/scheduler_pick.sv", "rtl/scheduler.sv", "rtl/top_registers.sv", "rtl/bwr_top.sv", "tb/bwr_reference.sv", "tb/bwr_top_tb.sv"]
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
