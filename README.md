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

The partition after routing (the layout of runs port-8 and port-7 in [runs/](runs/README.rst)): the
eight bucket banks west of centre and the six hold-buffer macros east of it, in facing pairs along the
north and south edges.

## Targets

| Target (the specification's) | Required | Base revision (sign-off runs port-8 and top-11) | ECO revision (stage run port-eco-3, not signed off) | Source |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, partition | 900 MHz, slack >= 0 | +57.7 ps | +86.4 ps in the flow's report | sign-off slack; the ECO stage's report |
| Core clock, SS 0.63 V 100 C, top | 900 MHz, slack >= 0 | +46.1 ps (read from the command's timing reports, both modes) | +44.6 ps in the flow's report | sign-off slack; the ECO top's report |
| Core clock, flat across both levels | slack >= 0 | +43.1 ps, func mode | +43.6 ps | own flat timing |
| Hold at FF, partition | slack >= 0 | +10.2 ps | +10.5 ps in the flow's report | sign-off slack; the ECO stage's report |
| Hold at FF, top | slack >= 0 | +10.5 ps (the same) | +10.7 ps in the flow's report | sign-off slack; the ECO top's report |
| Hold at FF, flat across both levels | slack >= 0 | +10.5 ps, both modes | +10.5 ps | own flat timing |
| Port budgets (west 445 ps, east and credits 555 ps, ring 4 ns) | in the constraints | sign-off's sdc check passes at both levels | the same constraints | runs port-8, top-11 |
| Partition outline | 1.6:1, 52% at the start, at most 25,300 um2 | 1.595:1 (200.66 x 125.82 um, 25,248 um2), 53% after repair, 54% routed | unchanged | run port-8, target checks |
| Top outline | at most 117,100 um2 | 116,970 um2 (200.66 x 582.93 um) | unchanged | run top-11 |
| Routing layers | M1-M6 partition, M7 top, M8-M9 power | routed on M2-M6 and M2-M7; M7 also carries 0.544 um supply straps under the M9 straps, and M8 and M9 carry only supply | unchanged | runs port-8, top-11 |
| Channels between partitions | at most 12 um | 10.84 um | unchanged | target checks |
| SLVT share | at most 28% of cells | 6.3% partition, 6.9% band | not measured | target checks |
| Static IR drop | at most 3% per rail | partition 0.40% VDD, 0.36% VSS (sign-off); at the top 0.28% VDD and 0.61% VSS at the partitions' pins (own stage on this layout, with run top-10's loads), 0.68% and 0.97% with the partition's own; the command reads 3.16% on VDD at one point at a partition's centre ('tool:' row) | not measured | sign-off ir, `make top-ir`, target checks |
| Headers passed per port | 2 per cycle (2000 per 1000 cycles) | 2000 | 2000 (release run's bench, before finding C7) | testbench `test=workload` |
| Releases per block | 1 per cycle (1000 per 1000 cycles) | 1000 | 1000 (the same) | testbench `test=workload` |
| West-to-east latency, no contention | at most 9 cycles | 8 | 8 (the same) | testbench `test=workload` |
| Cells | about 110,000 in all (24,000 a partition, 14,000 the top's own) | 61,879 a partition in the synthesized netlist and 61,792 logic cells after layout; 18,424 in the band from synthesis | 104 cells added and 10 removed by the ECO stage | sign-off size |
| Macros | 58 | 14 in each partition, 2 at the top | unchanged | target checks |
| Power | none given | 47.5 mW a partition on the workload (27.1 mW in SRAMs); the top's power check passes (each partition counted with its own run's 47.51 mW) | not measured | sign-off power |
| Testbench error injection | 85% of 30, 70% of 20 | partition 86.7% and 85%; top 86.7% (26 of 30) and 100% (20 of 20) | not measured | sign-off mutants |
| Coverage | 90% of lines and branches | partition 99.8% and 98.3%; the top's coverage check passes (99.5% of lines and 97.8% of branches by the main bench alone) | not measured | sign-off coverage |

The base revision's figures come from one `make signoff` of commit 5ce0f58 on a fresh clone with an
empty build folder (runs port-8 and top-11, recorded in [runs/bwr_release_1.rst](runs/bwr_release_1.rst);
top-11 had not ended at the landing, and its figures are read from its finished checks' reports); later
commits change no source of the base revision. The ECO revision's figures come from its stage and
own checks on the fixed patch of review finding C7 (run port-eco-3, same record); the ECO runs of that
make (port-eco-2 and top-eco-1) were of the first patch, which failed. Every figure that involves an SRAM
rests on its typical view and is an estimate. The partition is about 2.6 times the specification's size
estimate; the hold-buffer depth was set to 96, the nearest to that estimate within the accepted range,
and the counts by unit are in the specification.

## Status

The base revision is not yet signed off at the top, though no fault of its own is known. One `make
signoff` of commit 5ce0f58 on a fresh clone with an empty build folder rebuilt both levels to GDS and ran
the sign-off command on each. The partition's run (port-8) ended SIGNOFF PASS with 28 checks passed. The
top's run (top-11) was still in its timing audit of func mode at SS (sdc, exceptions, constrained,
clocks), followed by its levels, goals and record checks, when this landing was made, 3 h 10 min after
it started, so it has no verdict and wrote no record: of its finished checks 20 passed (slack in both
modes at every corner, LVS, routing, DRC, mutants, gate-level simulations, coverage, power, equivalence
and the rest), and three stand open on the 'tool:' rows of [signoff/pending](signoff/pending), tried
again in this run, each with the project's own check standing in:

- parasitics at SS, TT and FF, and port_buffers: 3,236 top ports lie on the partition pins that they
  meet, as the specification places the partitions' west and east edges on the block's edges, so their
  nets have no wire of the top's, and the partition buffers each port inside; `make check-abutment`
  stands in (every such net is one top pin on one partition pin, and the partition's own run passes
  port_buffers), and passed in the same make.
- the drop on VDD: the command loads each partition's whole current at one terminal on M1 at its centre
  and reads 3.16% (22.1 mV) there. The project's own stage (`make top-ir`) stands in: the top grid's drop
  at each partition's M6 supply pins with the partition's sign-off current spread over them (0.28% on
  VDD and 0.61% on VSS on this layout in the previous session's run), plus the partition's own drop,
  held to 3% a rail by the target check. In this make the stage and the target check run after the
  top's sign-off run, so they had not run at the landing.

The project's other checks of that make passed, each failing on its bad input: the scan shift through
every chain of both levels, the four-state reset simulation, flat timing across the hierarchy in both
modes at SS and FF, the abutment check and the upper-layer DRC of the whole top. The top's audit alone
took 87 minutes in run top-9; here, beside the other runs, it took over two and a half hours, which is
the long pole of the make. A whole top run with `--record`, and then the make with the fixed ECO, is the
first thing left to do.

The ECO revision is not signed off. Its first patch failed the coverage check of the same make (run
port-eco-2) on a real fault: with the enable set, a completion without the attribute could pass an
earlier posted write once relaxed completions had drained a barrier whose posted write was still held
(review finding C7 of [doc/design_review.rst](doc/design_review.rst)). The patch is fixed, and the fixed
ECO is routed and passes its stage, equivalence and own checks (run port-eco-3); its sign-off runs come
next. The fixed rule lets a relaxed completion pass only while its queue waits behind one barrier, which
is safe but narrow: `test=relaxed_toggle` at seed 4 sees no relaxed pass in a whole run and fails, and
stands in the ECO's extra benches as a listed miss until the precise rule is made to fit the ECO's
limit. CI's time (finding C5) is also open.

The RTL is frozen at commit 425fdec; four later changes answer a report or a review finding (see the RTL
freeze section of [doc/plan.rst](doc/plan.rst)).

## Release 1.0

Release 1.0 is not made yet: it is to name both revisions, and waits for the base top's verdict and the
ECO revision's sign-off. Its base figures are those above, from commit 5ce0f58 (runs port-8 and top-11),
and the hand-off views of both revisions build with `make handoff`.

### ECO revision

The customer's relaxed-ordering ECO (CONTROL bit 0; the interface document's section ECO revision) is
built from the frozen base by `eco/rtl.patch`, applied by make to a copy of the RTL, and edited into the
routed base partition by a scripted stage (`flow/port_eco.tcl`). The top's ECO revision is the base top
with the ECO partition's views and GDS.

| Figure | Required | ECO revision | Source |
|---|---|---|---|
| Partition cells added and moved | at most 150 | 104 added, 0 moved, 10 removed | ECO stage (run port-eco-3) |
| Clock tree, macros, pins, outline of the partition | unchanged | unchanged, one flip-flop on an existing leaf (`clkbuf_leaf_123_clk`); sign-off's frozen check passed on the first patch (run port-eco-2) and is to be run on this one | ECO stage, sign-off frozen |
| The top's own database | unchanged | equal to the base top's, DEF and GDS outside the partition | `make eco-top-frozen` on run port-eco-3 (the command refuses a start equal to the final layout) |
| Scan chains | the new flip-flop in an existing chain | chain 3 is one longer (1,490); shift passes on all 9 chains | `make eco-checks` |
| Equivalence | the ECO netlist against the patched RTL | equivalent | `make equiv-port-eco` on run port-eco-3 |
| Sign-off | SIGNOFF PASS on both ECO configurations | not yet for the fixed patch. Run port-eco-2 (the first patch) passed 28 checks, frozen, equiv and LVS among them, and failed coverage on `test=relaxed_toggle` at seed 2, which found review finding C7; run top-eco-1 was stopped once that was seen, since its levels check could not pass | runs port-eco-2 and top-eco-1 |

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
