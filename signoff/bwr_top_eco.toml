include = ["signoff/bwr_top.limits.toml", "signoff/bwr_top.bumps.toml"]
design = "designs/bwr_top_eco.json"

# the timing audit of the top with four partition views ran past 60 minutes at patience 3
patience = 6

# The ECO changes no source of the top, whose synthesized netlist and routed database are the base ones,
# around the ECO partition's views and GDS. The database is the base file itself, and the command refuses
# a [frozen] start that equals the final layout ("frozen.start is the final layout itself"), so the top has
# no such table: make eco-top-frozen compares the ECO top's database and GDS with the base top's instead.
[files]
synth = "build/bwr_top/synth/bwr_top.v"
def = "build/bwr_top_eco/8_eco.def"
gds = "build/bwr_top_eco/final.gds"

[[macro]]
name = "bwr_port"
lef = "build/bwr_port_eco/views_slow.lef"
gds = "build/bwr_port_eco/final.gds"
lib = { slow = "build/bwr_port_eco/views_slow.lib", fast = "build/bwr_port_eco/views_fast.lib", typical = "build/bwr_port_eco/views_typical.lib" }
# the levels check reads the ECO partition's own run, not the base partition's
report = "build/signoff/bwr_port_eco/report.json"

[[macro]]
name = "fakeregfile_128x64"
lef = "build/bwr_top/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["macros/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/bwr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bwr_top.shift.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["*ring_request*", "*core_acknowledge*", "*core_accepting_stage*"]
reason = "the register ring hands a request to the core domain and back by a four-phase request and acknowledge, each through a sync_cell"

[[crossing]]
scheme = "qualified"
from = ["*held_write*", "*held_register*", "*held_data*", "*core_response_data*", "*core_response_error*"]
reason = "the request word and the response stay still while the synchronized request or acknowledge that qualifies them is up"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_port*.rst_n", "u_port*.ring_rst_n"]
modes = ["func"]
reason = "each partition takes both resets at its pins and synchronizes them in reset_sync cells of its own, which the partition's own run checks"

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

# The main bench holds twelve runs at most. The base revision's ring and counterexample runs, and the
# ECO's own runs, stand here as extra benches of the same patched testbench.
# relaxed_toggle at seeds 3 and 6 failed on the first ECO patch (review finding C7) and stay in. Seed 6
# fails on the fixed patch in the coverage check's build, whose rule lets no completion with the attribute
# pass an earlier posted write in that run: a listed miss, the pending row coverage:run of this
# configuration.
[[extra_bench]]
top = "bwr_top_tb"
files = ["build/eco/src/tb/bwr_reference.sv", "build/eco/src/tb/bwr_top_tb.sv"]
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
files = ["build/eco/src/tb/bwr_reference.sv", "build/eco/src/tb/bwr_top_tb.sv"]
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
files = ["build/eco/src/tb/bwr_reference.sv", "build/eco/src/tb/bwr_top_tb.sv"]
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
