# Tulameen-BWR

Tulameen-BWR is the peer-to-peer bandwidth regulator of a 16-port PCIe 6.0 switch, built on ASAP7 at
900 MHz. One block serves four x16 ports. Each port has its own hardened partition, `bwr_port`, placed four
times, which meters every header against a token bucket of its source and destination, passes conforming
headers east and holds the rest in 32 ordered queues. The top level, `bwr_top`, holds the four partitions
around a central band with the weighted deficit round-robin scheduler that releases held headers against
egress credits, and a register ring that configures both levels.

![bwr_port after routing](runs/bwr_port_routed.png)

The partition after routing (run port-4 in [runs/](runs/README.rst)): the eight bucket banks west of
centre and the six hold-buffer macros east of it, in facing pairs along the north and south edges.

## Status

The design is not signed off. Both levels are written in full, pass the top-level testbench and are placed
on their designed floorplans at 900 MHz. The partition also has a clock tree and is routed, and the
sign-off command's slack, clock, routing and placement checks pass on it; its electrical check fails
because the flow buffers no port yet. The top's clock tree and routing, the GDS of both levels and a whole
sign-off run are still to come, and the testbench's error-injection score at the partition is below its
bar for the draw over all modules. The RTL
is not frozen yet.

| Target (the specification's) | Required | Measured | Source |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, partition | 900 MHz, slack >= 0 | +36.0 ps routed (sign-off slack check, both modes) | run port-3, commit f8ec241 |
| Core clock, SS 0.63 V 100 C, top | 900 MHz, slack >= 0 | -18.0 ps placed (two scan-enable pins), +0.7 ps on global-route wires | run top-2, commit f75661c |
| Ring clock, 100 MHz, asynchronous | slack >= 0 | +3.34 ns (partition), +5.35 ns (top), placed | runs port-2, top-2 |
| Hold at FF, partition | slack >= 0 | +10.2 ps routed (sign-off slack check) | run port-3 |
| Hold at FF, top | slack >= 0 | not timed (no clock tree at the top yet) | open |
| Port budgets (west 445 ps, east and credits 555 ps, ring 4 ns) | in the constraints | constraints pass the early sign-off check of both levels | CI |
| Partition outline | 1.6:1, 52% at the start | 199.15 x 124.74 um core, 52% of the scan-mapped area, 54% after repair | run port-2 |
| Routing layers | M1-M6 partition, M7 top, M8-M9 power | partition routed on M2-M6 with no router violation; top not routed | run port-3 |
| Channels between partitions | at most 12 um | 10.8 um | run top-2 |
| SLVT share | at most 28% of cells | 4.6% partition routed, 4.1% band placed | runs port-3, top-2 |
| Static IR drop | at most 3% per rail | not run | open |
| Headers passed per port | 2 per cycle (2000 per 1000 cycles) | 2000 | testbench `test=workload`, commit f75661c |
| Releases per block | 1 per cycle (1000 per 1000 cycles) | 1000 | testbench `test=workload` |
| West-to-east latency, no contention | at most 9 cycles | 8 | testbench `test=workload` |
| Cells | about 24,000 a partition, 14,000 the top's own | 61,715 and 18,278 after synthesis | synthesis, commit f75661c |
| Macros | 58 | 14 in each partition, 2 at the top | synthesis |
| Testbench error injection | 85% of 30, 70% of 20 | partition 70% and 80%, top 86.7% and 95% | sign-off mutants, commit eef757e |

The open items stand in [signoff/pending](signoff/pending) with their figures. The partition is about
2.7 times the specification's size estimate; the hold-buffer depth was set to 96, the nearest to that
estimate within the accepted range, and the counts are in the specification.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the pipeline, the meter, ordering and scheduler
  rules, resets, floorplan, power, clocking, and the derivation of the main sizes and margins.
- [doc/interface.rst](doc/interface.rst): every port and register of both levels, and the outcome
  wherever requests meet on one resource.
- [doc/design_review.rst](doc/design_review.rst): the faults found in the plan, their fixes and the tests
  or runs that cover them.
- [doc/models.rst](doc/models.rst): the protocol models.
- [runs/README.rst](runs/README.rst): the table of layout runs and their records.
- [tools/README.rst](tools/README.rst): the tools, their versions and which one runs each step.

## Building and testing

The project needs the machine's sign-off command, `signoff`, which judges every level; only its verdict
SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and equivalence run on the tools named in
[tools/](tools/README.rst), and the ASAP7 platform is found through `$FLOW_HOME`. `build/` holds every
output and is never committed.

The test command, which CI runs on every landing, is

    bash .ci/run

It runs the sign-off command's lock, design, bench and mutant checks on both levels, the partition's flow
through placement with its placed checks (every endpoint constrained, every constraint used, legal
macros, joined supplies), the equivalence check of that flow's netlist against the RTL, the early
constraint checks of both levels, and the floorplan check. Other targets:

| Command | What it does |
|---|---|
| `make synth-port`, `make synth-top` | synthesis of each level |
| `make port-report`, `make top-report` | placement of each level and its timing report |
| `make equiv-port` | equivalence of the placed partition with its RTL |
| `make sim` | every testbench run in the simulator, outside sign-off |
| `make model` | the protocol models (outside CI) |
| `make pictures` | the layout pictures under runs/ |
