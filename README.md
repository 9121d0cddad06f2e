# Tulameen-BWR

Tulameen-BWR is the peer-to-peer bandwidth regulator of a 16-port PCIe 6.0 switch, built on ASAP7 at
900 MHz. One block serves four x16 ports. Each port has its own hardened partition, `bwr_port`, placed four
times, which meters every header against a token bucket of its source and destination, passes conforming
headers east and holds the rest in 32 ordered queues. The top level, `bwr_top`, holds the four partitions
around a central band with the weighted deficit round-robin scheduler that releases held headers against
egress credits, and a register ring that configures both levels.

![bwr_port after routing](runs/bwr_port_routed.png)

The partition after routing (run port-6 in [runs/](runs/README.rst)): the eight bucket banks west of
centre and the six hold-buffer macros east of it, in facing pairs along the north and south edges.

## Status

The design is not signed off. The partition's whole run of the sign-off command (run port-6, commit
c600d39) ended SIGNOFF PASS with 28 checks passed, the first at either level; the top's run has open
items, listed below. Both levels are routed and streamed to GDS on their designed floorplans at 900 MHz,
rebuilt from the committed sources on an empty build folder. The RTL is frozen at commit 425fdec, with two
later changes that touch only assertions (see the RTL freeze section of [doc/plan.rst](doc/plan.rst)), and
coverage runs in CI.

The top's whole run (run top-9, commit f141606) passed 20 checks, among them slack in both modes at
every corner, the timing audit (sdc, exceptions, constrained and clocks), routing, LVS, crossings,
equivalence, power, the netlist simulations, coverage and mutants. Its open items, each in
[signoff/pending](signoff/pending) with its figure:

- DRC, run on the top for the first time (248 of 1,239 windows): 699 M7 width and 7,600 V6 spacing
  markers in the grid's via stacks from M6 to M9, whose M7 pads are as wide as the M8 and M9 straps, and
  40 V4 spacing markers at the partitions' band-facing edges. The grid needs narrow M7 straps under the
  M8 straps; none of the three is mended yet.
- The static drop on VDD reads 2.80% against the top's 2.0%, at the one terminal on M1 at each
  partition's centre where the command draws the partition's whole current; the band's own cells drop
  at most 0.35%. This and the parasitics and port-buffer checks, which fail on the 3,236 ports that abut
  the partitions' pins by design, are faults of the command ('tool:' rows); the project's abutment
  check stands in for the latter two.
- The levels check read the partition's report of run port-5, which had failed on its record, and the
  record check found no top rows, since no top run has been made with `--record`. Both are listed and
  are for the next whole run; the partition's report there now passes.

The project's own checks pass on both levels: the scan shift simulation through every chain, the
four-state reset simulation, flat timing across the hierarchy in both modes at SS and FF, and the
abutment check. The target checks pass but for the static drop summed over both levels, which reads
3.16% on VDD from the top's figure above. `make signoff` has not yet been run end to end; its steps
were run one by one on the same build.

| Target (the specification's) | Required | Measured | Source |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, partition | 900 MHz, slack >= 0 | +32.6 ps (sign-off, both modes) | run port-6 |
| Core clock, SS 0.63 V 100 C, top | 900 MHz, slack >= 0 | +17.3 ps (sign-off, both modes); +10.1 ps at SS in the flow's report | run top-9 |
| Core clock, flat across both levels | slack >= 0 | +10.1 ps at SS, func mode | flat timing, run top-9 |
| Ring clock, 100 MHz, asynchronous | slack >= 0 | +5.20 ns (partition), +4.96 ns (top, flow's report) | runs port-6, top-9 |
| Hold at FF, partition | slack >= 0 | +10.8 ps (sign-off) | run port-6 |
| Hold at FF, top | slack >= 0 | +9.6 ps (sign-off); +10.2 ps at FF in the flow's report | run top-9 |
| Hold at FF, flat across both levels | slack >= 0 | +10.2 ps, both modes | flat timing, run top-9 |
| Port budgets (west 445 ps, east and credits 555 ps, ring 4 ns) | in the constraints | sign-off's sdc check passes at both levels | runs port-6, top-9 |
| Partition outline | 1.6:1, 52% at the start | 1.595:1 (200.66 x 125.82 um), 52.8% after repair, 53.7% routed | run port-6, target checks |
| Routing layers | M1-M6 partition, M7 top, M8-M9 power | routed on M2-M6 and M2-M7; sign-off's routing check passes at both levels; M8 and M9 carry only supply | runs port-6, top-9 |
| Channels between partitions | at most 12 um | 10.84 um | run top-9, target checks |
| SLVT share | at most 28% of cells | 4.3% partition, 8.5% band, 4.6% block | target checks, runs port-6 and top-9 |
| Static IR drop | at most 3% per rail | 0.37% in the partition (sign-off); 2.80% on VDD and 1.15% on VSS at the top (sign-off, partitions loaded at one node each); 3.16% summed on VDD, open | sign-off ir, target checks |
| Headers passed per port | 2 per cycle (2000 per 1000 cycles) | 2000 | testbench `test=workload` |
| Releases per block | 1 per cycle (1000 per 1000 cycles) | 1000 | testbench `test=workload` |
| West-to-east latency, no contention | at most 9 cycles | 8 | testbench `test=workload` |
| Cells | about 110,000 in all (24,000 a partition, 14,000 the top's own) | 61,830 a partition and 18,272 the band's after synthesis; 296,497 placed in all | sign-off size, target checks |
| Macros | 58 | 14 in each partition, 2 at the top | target checks |
| Testbench error injection | 85% of 30, 70% of 20 | partition 86.7% and 85% (run port-6); top 86.7% and 95% (run top-9), 86.7% and 100% with the queue tests | sign-off mutants |
| Coverage | 90% of lines and branches | passes at both levels | CI |

The layout figures come from runs port-6 (commit c600d39) and top-9 (commit f141606), on the same build;
later commits change only documents, the pending list, the testbench and assertions, which leave the
netlists as they are. Every figure that involves an SRAM rests on its typical view and is an estimate. The
partition is about 2.7 times the specification's size estimate; the hold-buffer depth was set to 96, the
nearest to that estimate within the accepted range, and the counts are in the specification.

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

It runs the sign-off command's lock, design, bench, mutant and coverage checks on both levels, the
partition's flow through placement with its placed checks (every endpoint constrained, every constraint
used, legal macros, joined supplies), the equivalence check of that flow's netlist against the RTL, the
early constraint checks of both levels, the floorplan check, the scan shift simulation of the placed
partition, the four-state reset simulation, and the bad-input cases of the project's own checks. Other
targets:

| Command | What it does |
|---|---|
| `make signoff` | both levels rebuilt to GDS, the sign-off command on each, then the project's own checks (outside CI) |
| `make synth-port`, `make synth-top` | synthesis of each level |
| `make port-route-report`, `make top-route-report` | each level through routing, with its timing report |
| `make port-views`, `make port-gds`, `make top-gds` | the partition's LEF and Liberty at each corner, and the GDS of each level |
| `make equiv-port` | equivalence of the placed partition with its RTL |
| `make scan-port`, `make scan-top` | the scan shift simulation through every chain of the routed netlists |
| `make four-state` | the four-state reset simulation of both levels |
| `make flat-timing` | flat timing of the top with each partition's routed netlist and parasitics, both modes, SS and FF |
| `make check-targets`, `make check-abutment` | the targets that sign-off does not measure, and the top's abutted port nets |
| `make bumps` | the bump pitch and the top's supply sources, from the placed power |
| `make sim` | every testbench run in the simulator, outside sign-off |
| `make model` | the protocol models (outside CI) |
| `make pictures` | the layout pictures under runs/ |

Each own check has a target ending in `-bad` that runs it on a bad input and passes only if it fails
there.
