# Tulameen-BWR

Tulameen-BWR is the peer-to-peer bandwidth regulator of a 16-port PCIe 6.0 switch, built on ASAP7 at
900 MHz. One block serves four x16 ports. Each port has its own hardened partition, `bwr_port`, placed four
times, which meters every header against a token bucket of its source and destination, passes conforming
headers east and holds the rest in 32 ordered queues. The top level, `bwr_top`, holds the four partitions
around a central band with the weighted deficit round-robin scheduler that releases held headers against
egress credits, and a register ring that configures both levels. The block comes in two revisions: the
base, and the ECO revision, which can release a held completion that carries the Relaxed Ordering
attribute ahead of earlier posted writes (CONTROL bit 0).

![bwr_port after routing](runs/bwr_port_routed.png)

The partition after routing (the layout of runs port-11 and port-13 and, under the ECO's edit,
port-eco-6 and port-eco-7 in [runs/](runs/README.rst)): the eight bucket banks west of centre and the
six hold-buffer macros east of it, in facing pairs along the north and south edges.

Every figure below comes from one `make signoff` of both revisions on a fresh clone of commit 861f5f0 with
an empty build folder (runs port-13, port-eco-7, top-15 and top-eco-4, recorded in
[runs/bwr_release_5.rst](runs/bwr_release_5.rst)), unless a row names another run. That make rebuilt,
byte for byte, the layouts of the first make after the regulation and scheduling mends (commit af4bd33,
[runs/bwr_release_4.rst](runs/bwr_release_4.rst)). Every figure that involves an SRAM rests on its
typical view and is an estimate. The partition is about 2.6 times the specification's size estimate;
the hold-buffer depth was set to 96, the nearest to that estimate within the accepted range, and the
counts by unit are in the specification.

## Targets

| Target (the specification's) | Required | Base revision (sign-off runs port-13 and top-15) | ECO revision (sign-off runs port-eco-7 and top-eco-4) | Source |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, partition | 900 MHz, slack >= 0 | +45.6 ps | +45.6 ps | sign-off slack |
| Core clock, SS 0.63 V 100 C, top | 900 MHz, slack >= 0 | +37.9 ps, both modes | +37.8 ps, both modes | sign-off slack |
| Hold at FF, partition | slack >= 0 | +10.1 ps | +10.1 ps | sign-off slack |
| Hold at FF, top | slack >= 0 | +9.4 ps, both modes | +9.4 ps, both modes | sign-off slack |
| Core clock and hold, flat across both levels | slack >= 0 | setup +35.2 ps at SS, hold +9.6 ps at FF, both modes | setup +35.2 ps, hold +9.6 ps | own flat timing (`make flat-timing`) |
| Port budgets (west 445 ps, east and credits 555 ps, ring 4 ns) | in the constraints | sign-off's sdc check passes at both levels | passes at both levels | sign-off sdc |
| Partition outline | 1.6:1, 52% at the start, at most 25,300 um2 | 1.591:1, 25,193 um2 | unchanged (sign-off's frozen check) | run port-13 |
| Top outline | at most 117,100 um2 | 116,721 um2 (200.23 x 582.93 um) | unchanged | run top-15 |
| Routing layers | M1-M6 partition, M7 top, M8-M9 power | as planned: signal routes on M2-M6 and M2-M7; M7 also carries supply straps under the M9 straps | unchanged | sign-off routing |
| Channels between partitions | at most 12 um | 10.84 um | unchanged | target checks |
| SLVT share | at most 28% of cells | 4.0% partition, 2.6% band | 4.0% partition, 2.6% band | target checks |
| Static IR drop | at most 3% per rail | partition 0.42% VDD, 0.44% VSS (sign-off); at the top 0.31% VDD and 0.66% VSS at the partitions' pins (own stage, sign-off's loads), 0.73% and 1.10% with the partition's own; the command reads 3.39% on VDD at one point at a partition's centre ('tool:' row) and 1.23% on VSS | as the base: partition 0.42% VDD, 0.44% VSS; at the top 0.31% and 0.66% at the partitions' pins, 0.73% and 1.10% with the partition's own; the command 3.39% on VDD ('tool:' row) | sign-off ir, `make top-ir`, target checks |
| Headers passed per port | 2 per cycle (2000 per 1000 cycles) | **1990, a miss**: 2000 on random banks, on two fixed banks with one bucket a lane and on rotating banks, 1990 on two banks with lane 0 alternating between two buckets (listed in the pending list) | 1990, the same miss | testbench `test=workload` |
| Releases per block | 1 per cycle (1000 per 1000 cycles) | 1000 | 1000 | testbench `test=workload` |
| West-to-east latency, no contention | at most 9 cycles | 8 | 8 | testbench `test=workload` |
| Cells | about 110,000 in all (24,000 a partition, 14,000 the top's own) | 61,666 a partition from synthesis; 18,364 in the band from synthesis; 264,730 over all levels | 111 cells added and 10 removed by the ECO stage | sign-off size |
| Macros | 58 | 14 in each partition, 2 at the top | unchanged | target checks |
| Power | none given | 51.1 mW a partition on the workload; 215.8 mW for the block on the workload (210.8 mW in SRAMs) | 51.1 mW a partition; 215.8 mW for the block | sign-off power |
| Testbench error injection | 85% of 30, 70% of 20 | partition 86.7% (26 of 30) and 75% (15 of 20); top 86.7% (26 of 30) and 95% (19 of 20) | not scored: the check needs every bench run to pass first, and `test=relaxed_toggle` at seed 3 fails there (listed) | sign-off mutants |
| Coverage | 90% of lines and branches | partition 99.8% and 98.2%; top 99.7% and 98.2% | partition 99.8% and 98.2%; top 99.7% and 98.2% | sign-off coverage |

## Status

Four defects of regulation and scheduling, each shown by a directed test at the pins, are mended in the
RTL (commit d6dd50d): the meter's refill counts whole ticks so that no fraction of a token is lost, a
waiting bucket command or re-meter operation claims its bank from ingress after 16 cycles, every release
is charged at least 64 bytes in the deficit, and the refresh reads beside ingress headers whose word is
forwarded instead of claiming busy banks. The specification, the interface and the reference model follow
the new rules, and four directed tests run in a second extra bench of every configuration. Both levels
were resynthesized and laid out again, the ECO patch and its stage were brought onto the new base (111
cells added, 0 moved, 10 removed; equivalence passes), and the sign-off command ran on all four
configurations.

The first make after the mends (2 h 43 min, commit af4bd33, [runs/bwr_release_4.rst](runs/bwr_release_4.rst))
failed the partition's mutant check on a survivor in the new refresh pointer, which the check across the
timestamp wrap now reaches (commit f7afb83), and lost the ECO top's run to the kernel for memory. One
whole `make signoff` of commit 861f5f0 on a fresh clone with an empty build folder, with nothing else on
the machine, then rebuilt the same layouts byte for byte and passed all 32 of its steps in 4 h 27 min:

- Run port-13: SIGNOFF OPEN, 26 checks passed, among them slack (+45.6 ps setup at SS, +10.1 ps hold at
  FF), LVS, routing, DRC in the command's windows, equivalence, gate-level runs, coverage (99.8% and
  98.2%), mutants (26 of 30, 15 of 20), power and drop. Open only on the throughput goal.
- Run port-eco-7: SIGNOFF OPEN, 26 checks passed, the frozen check (111 cells added, 0 moved, 10 removed),
  equivalence and coverage among them. Open on the ECO's listed miss in the mutant check and on the
  throughput goal.
- Run top-15: SIGNOFF OPEN, 23 checks passed, among them slack (+37.9 ps setup, +9.4 ps hold, both
  modes), the timing audit, LVS, routing, DRC, mutants (26 of 30, 19 of 20), gate-level runs, coverage
  and power (215.8 mW). Open on the three 'tool:' rows, the throughput goal, and levels, which reads
  run port-13's verdict (open on the listed goal).
- Run top-eco-4, the ECO top's first whole run on the base of the mends: SIGNOFF OPEN, 22 checks passed,
  among them slack (+37.8 ps setup, +9.4 ps hold), equivalence, coverage and power (215.8 mW). Open on
  the same items as run top-15 and on the ECO's listed miss.
- The four runs' lock check reads "not applicable", since the clone had no lock in reach; run alone on
  the same commit beside the lock, it passed on all four configurations.

Every own check passed, each also failing on its bad input: scan shift through every chain of both
revisions, the four-state reset simulation, flat timing across the hierarchy, the abutment check, the
upper-layer DRC of the whole top, the ECO top against the base top, the drop at the partitions' pins,
and the target check (22 targets), for both revisions. CI's script, run after the make on a clean
clone of commit 861f5f0 with an empty HOME and the machine to itself, passed 17 steps and failed none in
about 35 minutes; later commits change records and documents only.

Open, beside the 'tool:' rows of [signoff/pending](signoff/pending), each with the project's own check
standing in and passing (parasitics at SS, TT and FF and port_buffers on the 3,236 abutted top ports,
`make check-abutment`; the command's VDD drop at one terminal at a partition's centre, `make top-ir`):

- Throughput: 1990 headers per 1,000 cycles on pairs that always hit banks 0 and 1 with lane 0 alternating
  between two buckets, against 2000. A bucket bank has one read port, and such a stream reads bank 0 in
  every cycle for a bucket other than the one of the cycle before, so the refresh claims the bank for
  one cycle in each 192-cycle period to keep the elapsed time of its other buckets from wrapping
  (specification, section Throughput and figures). Listed in the pending list of all four
  configurations.
- The ECO revision's rule lets a relaxed completion pass only while its queue waits behind one barrier,
  so `test=relaxed_toggle` at seed 3 sees no relaxed pass in the mutant check's simulation and the mutant
  check of both ECO configurations scores no mutant (listed). The precise rule was measured through the
  ECO stage at 442 copied cells against the ECO's limit of 150.
- DRC of the cells' layers on every window: the command checks a fifth of the windows, and the
  upper-layer DRC covers every window of the top only from V3 up (runs of the kit's whole deck did not
  finish; [runs/bwr_release_3.rst](runs/bwr_release_3.rst)).

The RTL is frozen at commit 425fdec; five later changes answer a report, a review finding or a failing
test (see the RTL freeze section of [doc/plan.rst](doc/plan.rst)).

## Release 1.0

Release 1.0 is not made. It is to name one `make signoff` of both revisions with nothing open but 'tool:'
rows, and both revisions are open on the throughput miss, the ECO revision also on its rule's listed
miss. The hand-off views of both revisions build with `make handoff`.

### ECO revision

The customer's relaxed-ordering ECO (CONTROL bit 0; the interface document's section ECO revision) is
built from the frozen base by `eco/rtl.patch`, applied by make to a copy of the RTL, and edited into the
routed base partition by a scripted stage (`flow/port_eco.tcl`). The top's ECO revision is the base top
with the ECO partition's views and GDS.

| Figure | Required | ECO revision | Source |
|---|---|---|---|
| Partition cells added and moved | at most 150 | 111 added, 0 moved, 10 removed | ECO stage, sign-off frozen (run port-eco-7) |
| Clock tree, macros, pins, outline of the partition | unchanged | unchanged but the new flip-flop on an existing clock leaf | sign-off frozen (run port-eco-7) |
| The top's own database | unchanged | equal to the base top's, DEF and GDS outside the partition | `make eco-top-frozen` (the command refuses a start equal to the final layout) |
| Scan chains | the new flip-flop in an existing chain | shift passes on all 9 chains | `make eco-checks` |
| Equivalence | the ECO netlist against the patched RTL | equivalent; sign-off's equiv passes | `make equiv-port-eco`, run port-eco-7 |
| Sign-off | SIGNOFF PASS on both ECO configurations | partition: SIGNOFF OPEN, 26 checks passed, open on the listed miss and the throughput goal; top: SIGNOFF OPEN, 22 checks passed, open on the same two, the base's three 'tool:' rows and levels | runs port-eco-7 and top-eco-4 |

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the pipeline, the meter, ordering and scheduler
  rules, resets, floorplan, power, clocking, and the derivation of the main sizes and margins.
- [doc/interface.rst](doc/interface.rst): every port and register of both levels, and the outcome
  wherever requests meet on one resource.
- [doc/design_review.rst](doc/design_review.rst): the faults found in the plan, their fixes and the tests
  or runs that cover them.
- [doc/models.rst](doc/models.rst): the protocol models.
- [runs/README.rst](runs/README.rst): the table of layout runs and their records.
- [doc/integration.rst](doc/integration.rst): notes for chip integration, with the hand-off files.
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
| `make signoff` | both levels of both revisions rebuilt to GDS, the sign-off command on each, then the project's own checks (outside CI); `REVISIONS=base` leaves the ECO revision out |
| `make handoff`, `make handoff REVISION=eco` | the hand-off views of each level under build/handoff/: GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist and the SDC of each mode (listed in [doc/integration.rst](doc/integration.rst)) |
| `make top-drc-upper` | the kit's DRC rules of V3 to V9 on every window of the top |
| `make port-drc-all`, `make top-drc-band` | the kit's whole DRC deck but its latch-up rule on every window, of the partition and of the top without its partitions; each lists every rule's markers (outside the make: not yet seen to finish) |
| `make top-ir` | the top grid's drop at the partitions' supply pins under sign-off's loads |
| `make port-eco`, `make eco-checks`, `make equiv-port-eco` | the ECO stage on the routed partition, the own checks on the ECO revision (scan, four-state, flat timing, abutment, targets, and `make eco-top-frozen`, the ECO top against the base top), and its equivalence with the patched RTL |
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
