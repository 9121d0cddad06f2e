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

The partition after routing (the layout of runs port-7, port-8 and port-9 in [runs/](runs/README.rst)): the
eight bucket banks west of centre and the six hold-buffer macros east of it, in facing pairs along the
north and south edges.

## Targets

| Target (the specification's) | Required | Base revision (sign-off runs port-10 and top-13) | ECO revision (sign-off runs port-eco-5 and top-eco-2, both open on the listed miss) | Source |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, partition | 900 MHz, slack >= 0 | +57.7 ps | +56.6 ps | sign-off slack |
| Core clock, SS 0.63 V 100 C, top | 900 MHz, slack >= 0 | +46.1 ps, both modes | +46.7 ps, both modes | sign-off slack |
| Core clock, flat across both levels | slack >= 0 | +43.1 ps, func mode | +43.6 ps | own flat timing |
| Hold at FF, partition | slack >= 0 | +10.2 ps | +10.2 ps | sign-off slack |
| Hold at FF, top | slack >= 0 | +10.5 ps, both modes | +10.5 ps, both modes | sign-off slack |
| Hold at FF, flat across both levels | slack >= 0 | +10.5 ps, both modes | +10.5 ps | own flat timing |
| Port budgets (west 445 ps, east and credits 555 ps, ring 4 ns) | in the constraints | sign-off's sdc check passes at both levels | the same constraints; sdc passes at both levels | runs port-10, top-13, port-eco-5, top-eco-2 |
| Partition outline | 1.6:1, 52% at the start, at most 25,300 um2 | 1.595:1 (200.66 x 125.82 um, 25,248 um2), 53% after repair, 54% routed | unchanged (sign-off's frozen check) | run port-10, target checks |
| Top outline | at most 117,100 um2 | 116,973 um2 (200.66 x 582.93 um) | unchanged | run top-13 |
| Routing layers | M1-M6 partition, M7 top, M8-M9 power | routed on M2-M6 and M2-M7; M7 also carries 0.544 um supply straps under the M9 straps, and M8 and M9 carry only supply | unchanged | runs port-10, top-13 |
| Channels between partitions | at most 12 um | 10.84 um | unchanged | target checks |
| SLVT share | at most 28% of cells | 6.3% partition, 6.9% band | 6.3% partition, 6.9% band | target checks |
| Static IR drop | at most 3% per rail | partition 0.40% VDD, 0.36% VSS (sign-off); at the top 0.28% VDD and 0.61% VSS at the partitions' pins (own stage, sign-off's loads), 0.68% and 0.97% with the partition's own; the command reads 3.16% on VDD at one point at a partition's centre ('tool:' row) and 1.14% on VSS | partition 0.40% VDD (sign-off); at the top as the base: own stage 0.68% VDD and 0.97% VSS with the partition's, the command 3.16% on VDD ('tool:' row) and 1.14% on VSS | sign-off ir, `make top-ir`, target checks |
| Headers passed per port | 2 per cycle (2000 per 1000 cycles) | 2000 | 2000 | testbench `test=workload` |
| Releases per block | 1 per cycle (1000 per 1000 cycles) | 1000 | 1000 | testbench `test=workload` |
| West-to-east latency, no contention | at most 9 cycles | 8 | 8 | testbench `test=workload` |
| Cells | about 110,000 in all (24,000 a partition, 14,000 the top's own) | 61,879 a partition in the synthesized netlist and 61,792 logic cells after layout; 18,418 in the band from synthesis; 265,584 over all levels | 104 cells added and 10 removed by the ECO stage (61,816 in the resynthesized netlist) | sign-off size, levels |
| Macros | 58 | 14 in each partition, 2 at the top | unchanged | target checks |
| Power | none given | 47.5 mW a partition on the workload (27.1 mW in SRAMs); 203.1 mW for the block, each partition counted with its own run's 47.5 mW | 47.5 mW a partition; 203.1 mW for the block | sign-off power |
| Testbench error injection | 85% of 30, 70% of 20 | partition 86.7% and 85%; top 86.7% (26 of 30) and 100% (20 of 20) | not scored: the check needs every bench run to pass first, and `test=relaxed_toggle` at seed 4 fails (listed) | sign-off mutants |
| Coverage | 90% of lines and branches | partition 99.8% and 98.3%; top 99.7% and 98.3% | open: the run at seed 4 fails (listed), so no figure | sign-off coverage |

The base revision's figures come from one `make signoff REVISIONS=base` of commit 605f5d8 on a fresh
clone with an empty build folder (runs port-10 and top-13, recorded in
[runs/bwr_release_3.rst](runs/bwr_release_3.rst)). They equal those of the second release run of commit
ada19a9 (runs port-9 and top-12, [runs/bwr_release_2.rst](runs/bwr_release_2.rst)), whose base sources
and layouts are those of the first release run of commit 5ce0f58 (runs port-8 and top-11,
[runs/bwr_release_1.rst](runs/bwr_release_1.rst)); later commits change no source of the base revision's
design, and the bench's change for review finding C5 leaves every run's output as it was. The ECO
revision's figures come from its partition's and top's whole sign-off runs (port-eco-5 and top-eco-2),
run after that make in the same clone on its base build, with the ECO's own checks (same record). Every figure that involves an SRAM rests on its typical
view and is an estimate. The partition is about 2.6 times the specification's size estimate; the hold-buffer depth was set to 96, the nearest to
that estimate within the accepted range, and the counts by unit are in the specification.

## Status

The base revision is closed to the 'tool:' rows. One `make signoff REVISIONS=base` of commit 605f5d8 on a
fresh clone with an empty build folder rebuilt both levels to GDS in 8 minutes, ran the sign-off command
on each with `--record` and then every own check, in 2 h 34 min in all, with 19 steps passed and none
failed. The partition's run (port-10) ended SIGNOFF PASS with 28 checks passed. The top's run (top-13)
ended SIGNOFF OPEN: 26 checks passed, among them slack in both modes at every corner, the timing audit
(sdc, exceptions, constrained, clocks), LVS, routing, DRC in the 248 windows that the command draws,
mutants, gate-level runs, coverage, power, equivalence, levels on run port-10's report, and goals. Open
are only the three 'tool:' rows of [signoff/pending](signoff/pending), tried again in this run with the
same result, each with the project's own check standing in and passing:

- parasitics at SS, TT and FF, and port_buffers: 3,236 top ports lie on the partition pins that they
  meet, as the specification places the partitions' west and east edges on the block's edges, so their
  nets have no wire of the top's, and the partition buffers each port inside; `make check-abutment`
  stands in (every such net is one top pin on one partition pin, and the partition's own run passes
  port_buffers).
- the drop on VDD: the command loads each partition's whole current at one terminal on M1 at its centre
  and reads 3.16% (22.1 mV) there. The project's own stage (`make top-ir`) stands in: the top grid's drop
  at each partition's M6 supply pins with the partition's sign-off current spread over them, 0.28% on
  VDD and 0.61% on VSS, and with the partition's own drop 0.68% and 0.97%, held to 3% a rail by the
  target check.

Every own check of that make passed, each also failing on its bad input: scan shift through every chain,
the four-state reset simulation, flat timing across the hierarchy in both modes at SS and FF, the
abutment check, the upper-layer DRC of the whole top, and the target check (22 targets, the check fixed
after the second release run), which judges the own drop stage's figures and fails on an own drop over
3% and on a missing rail.

Still open on the base revision, beside the 'tool:' rows:

- DRC of the cells' layers on every window. The command checks a fifth of the windows (248 of the top's
  1,239, 55 of the partition's 273), and the upper-layer DRC covers every window of the top only from V3
  up. Runs of the kit's whole deck did not finish: on the whole top the kernel stopped it for memory in
  the latch-up rule, and `make port-drc-all` and `make top-drc-band` (the partition, and the top without
  its partitions, without that rule) were stopped after 1 h 17 min before M1, so the cells' layers are
  checked in the sampled windows only.
- CI's time (review finding C5): local runs of CI's script on clean clones took 889 s at commit bfeb120
  with the machine to itself (984 s beside a timing audit; 1,573 s with the bench change alone, 2,597 s
  before), inside the aim of 20 minutes; the time that CI takes at the landing is yet to be seen.

The ECO revision is not signed off, and cannot be with its present rule. The fixed patch of review
finding C7 lets a relaxed completion pass only while its destination's queue waits behind one barrier.
Its partition's sign-off run (port-eco-5) passed 27 checks, the frozen check (104 cells added, 0 moved),
equivalence, LVS, slack and the relaxed runs that the first patch failed among them, but at seed 4
`test=relaxed_toggle` sees no relaxed pass in a whole run, which the test requires. That run stays in as
a listed miss: it leaves the coverage check open, and the mutant check, which needs every bench run to
pass first, scores no mutant; the run ends SIGNOFF OPEN on those two pending rows. The ECO top's first
whole run on the fixed patch (top-eco-2) ends SIGNOFF OPEN with 23 checks passed, slack among them
(setup +46.7 ps at SS, hold +10.5 ps at FF, both modes): open are the base top's three 'tool:' rows, the
same two rows of the listed miss, and the levels check, since the ECO partition's run is open. Every
own check of the ECO revision passed, the target check among them (22 targets). The precise rule (the
head still in the first barrier) was measured through the ECO stage at 442 copied cells against the
ECO's limit of 150, since the routed base has no net for the first barrier's count; it needs a new
synthesis of the partition rather than an ECO.

The RTL is frozen at commit 425fdec; four later changes answer a report or a review finding (see the RTL
freeze section of [doc/plan.rst](doc/plan.rst)).

## Release 1.0

Release 1.0 is not made. It is to name one `make signoff` of both revisions, and the ECO revision is
open on a real miss of its rule (above), not on a 'tool:' row; the base revision's figures for it would
be those of commit 605f5d8 (runs port-10 and top-13). The hand-off views of both revisions build with
`make handoff`.

### ECO revision

The customer's relaxed-ordering ECO (CONTROL bit 0; the interface document's section ECO revision) is
built from the frozen base by `eco/rtl.patch`, applied by make to a copy of the RTL, and edited into the
routed base partition by a scripted stage (`flow/port_eco.tcl`). The top's ECO revision is the base top
with the ECO partition's views and GDS.

| Figure | Required | ECO revision | Source |
|---|---|---|---|
| Partition cells added and moved | at most 150 | 104 added, 0 moved, 10 removed | ECO stage, sign-off frozen (runs port-eco-4 and port-eco-5) |
| Clock tree, macros, pins, outline of the partition | unchanged | unchanged, one flip-flop on an existing leaf (`clkbuf_leaf_123_clk`) | sign-off frozen (runs port-eco-4 and port-eco-5) |
| The top's own database | unchanged | equal to the base top's, DEF and GDS outside the partition | `make eco-top-frozen` (the command refuses a start equal to the final layout) |
| Scan chains | the new flip-flop in an existing chain | chain 3 is one longer (1,490); shift passes on all 9 chains | `make eco-checks` |
| Equivalence | the ECO netlist against the patched RTL | equivalent; sign-off's equiv passes | `make equiv-port-eco`, run port-eco-5 |
| Sign-off | SIGNOFF PASS on both ECO configurations | partition: SIGNOFF OPEN, 27 checks passed, coverage and mutants open on the listed miss at seed 4; top: SIGNOFF OPEN, 23 passed, open on the same two rows, the base's three 'tool:' rows and levels | runs port-eco-5 and top-eco-2 |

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
