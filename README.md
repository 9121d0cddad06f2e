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

The design is not yet signed off at the top. One `make signoff REVISIONS=base` ran from a fresh clone of
commit efa1c02 with an empty build folder (runs port-7 and top-10, on 15 cores). The partition's whole
run of the sign-off command ended SIGNOFF PASS with 28 checks passed, 62 minutes after the make began.
The top's whole run was stopped at the session's end after 95 minutes, with its timing audit (sdc,
exceptions, constrained, clocks) and its levels, goals and record checks still running, so it has no
verdict. Of its finished checks, 19 passed (slack in both modes at every corner, LVS, routing, mutants,
gate-level simulations, coverage, power, equivalence and the rest), and parasitics, port_buffers and
the drop on VDD stand as true 'tool:' rows of [signoff/pending](signoff/pending). DRC failed only
because the pending list of that commit still held the three rules of run top-9 (M7.W.2, V6.S.1-2-3,
V4.S.1-2-3): no judged marker is left, the command asked for the rows' removal, and they are removed.
The next whole top run, with `--record`, is the first thing left to do.
Every project check of that run that finished passed: the scan shift simulation through every chain of both levels,
the four-state reset simulation, flat timing across the hierarchy in both modes at SS and FF, the
abutment check, the own drop stage with the target check, and the upper-layer DRC of the whole top,
each with its bad input failing.

The RTL is frozen at commit 425fdec; four later changes answer a report or a review finding (see the RTL
freeze section of [doc/plan.rst](doc/plan.rst)). The review findings C1 to C6 of
[doc/design_review.rst](doc/design_review.rst) are fixed but for C5, the CI time.

Static drop: the command loads each partition's whole current at one terminal on M1 at its centre and
reads the top's drop there. The figure that stands in for it is the project's own (`make top-ir`): the
top grid's drop at each partition's M6 supply pins with the partition's sign-off current spread over
them, plus the partition's own drop from its sign-off run, held to 3% a rail by the target check.

The ECO revision (below) is built, routed, streamed and passes its own checks; its sign-off runs are
not complete, so the release 1.0 of both revisions is not yet made.

| Target (the specification's) | Required | Measured | Source |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, partition | 900 MHz, slack >= 0 | +57.7 ps (sign-off, both modes); +86.4 ps in the flow's report | run port-7 |
| Core clock, SS 0.63 V 100 C, top | 900 MHz, slack >= 0 | +46.1 ps (sign-off, both modes); +44.0 ps in the flow's report | run top-10 |
| Core clock, flat across both levels | slack >= 0 | +43.1 ps at SS, func mode | flat timing, run top-10 |
| Hold at FF, partition | slack >= 0 | +10.2 ps (sign-off); +10.5 ps in the flow's report | run port-7 |
| Hold at FF, top | slack >= 0 | +10.5 ps (sign-off); +10.7 ps in the flow's report | run top-10 |
| Hold at FF, flat across both levels | slack >= 0 | +10.5 ps, both modes | flat timing, run top-10 |
| Port budgets (west 445 ps, east and credits 555 ps, ring 4 ns) | in the constraints | sign-off's sdc check at both levels | runs port-7, top-10 |
| Partition outline | 1.6:1, 52% at the start, at most 25,300 um2 | 1.595:1 (200.66 x 125.82 um, 25,248 um2), 53% after repair, 54% routed | run port-7, target checks |
| Top outline | at most 117,100 um2 | 116,970 um2 (200.66 x 582.93 um) | run top-10 |
| Routing layers | M1-M6 partition, M7 top, M8-M9 power | routed on M2-M6 and M2-M7; M7 also carries 0.544 um supply straps under the M9 straps, and M8 and M9 carry only supply | runs port-7, top-10 |
| Channels between partitions | at most 12 um | 10.84 um | run top-10, target checks |
| SLVT share | at most 28% of cells | 6.3% partition, 6.9% band | target checks, run top-10 |
| Static IR drop | at most 3% per rail | 0.40% on VDD and 0.36% on VSS in the partition (sign-off, run port-7); at the top 0.28% and 0.61% at the partitions' pins (own stage), 0.68% and 0.97% summed; the command reads 3.16% on VDD at one point at a partition's centre ('tool:' row) | sign-off ir, `make top-ir`, target checks |
| Headers passed per port | 2 per cycle (2000 per 1000 cycles) | 2000 | testbench `test=workload` |
| Releases per block | 1 per cycle (1000 per 1000 cycles) | 1000 | testbench `test=workload` |
| West-to-east latency, no contention | at most 9 cycles | 8 | testbench `test=workload` |
| Cells | about 110,000 in all (24,000 a partition, 14,000 the top's own) | 61,893 a partition and 18,424 the band's after synthesis | sign-off size, target checks |
| Macros | 58 | 14 in each partition, 2 at the top | target checks |
| Testbench error injection | 85% of 30, 70% of 20 | partition 86.7% and 85% (run port-7); top 86.7% and 100% (run top-10) | sign-off mutants |
| Coverage | 90% of lines and branches | passes at both levels | sign-off coverage |

The figures come from runs port-7 and top-10 of commit efa1c02 ([runs/](runs/README.rst)), one
`make signoff` on a fresh clone; later commits change only documents and the records. Every figure that
involves an SRAM rests on its typical view and is an estimate. The partition is about 2.6 times the
specification's size estimate; the hold-buffer depth was set to 96, the nearest to that estimate within
the accepted range, and the counts by unit are in the specification.

### ECO revision

The customer's relaxed-ordering ECO (CONTROL bit 0; the interface document's section ECO revision) is
built from the frozen base by `eco/rtl.patch`, applied by make to a copy of the RTL, and edited into the
routed base partition by a scripted stage (`flow/port_eco.tcl`). The top's ECO revision is the base top
with the ECO partition's views and GDS.

| Figure | Required | ECO revision | Source |
|---|---|---|---|
| Partition cells added and moved | at most 150 | 91 added, 0 moved, 10 removed | ECO stage, sign-off frozen |
| Clock tree, macros, pins, outline | unchanged | unchanged, one flip-flop on an existing leaf | sign-off frozen |
| Scan chains | the new flip-flop in an existing chain | chain 3 is one longer (1,490); shift passes on all 9 chains | `make eco-checks` |
| Setup at SS, partition and top | slack >= 0 | +86.4 ps and +44.3 ps in the flow's reports; flat +43.3 ps | ECO stage, `make eco-checks` |
| Hold at FF, partition and top | slack >= 0 | +10.5 ps and +10.7 ps in the flow's reports; flat +10.5 ps | ECO stage, `make eco-checks` |
| Equivalence | the ECO netlist against the patched RTL | equivalent | `make equiv-port-eco` |
| Sign-off | SIGNOFF PASS on both ECO configurations | not yet: a whole run of the ECO partition passed frozen, equiv, LVS, crossings, design, placement, grid, size and structure before it was stopped to give the base top's run the machine; the ECO top has not been run | signoff/bwr_port_eco.toml, signoff/bwr_top_eco.toml |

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
| `make port-eco`, `make eco-checks`, `make equiv-port-eco` | the ECO stage on the routed partition, the own checks on the ECO revision, and its equivalence with the patched RTL |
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
