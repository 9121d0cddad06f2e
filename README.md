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

The partition after routing (run port-18, the layout of commit 29ffc39 in its locked outline, in
[runs/](runs/README.rst)): the bucket banks and hold-buffer macros stand in rows along the north and
south edges.

The RTL now carries the busy-bank mends (commits a79cddd to a4ea725), and both levels are laid out
again on it, but **no sign-off run has reached a verdict on the mended design**. The figures below for
the present design come from the flow's own routed reports of runs port-18 and top-19 (commit 29ffc39),
from synthesis, and from the testbench's workload in the simulator; the sign-off figures in the last
column are those of the last whole `make signoff` (runs port-13, port-eco-7, top-15 and top-eco-4,
commit 861f5f0, [runs/bwr_release_5.rst](runs/bwr_release_5.rst)), which are true of the RTL before the
mends only. The runs of the mends are recorded in [runs/bwr_busy_bank_1.rst](runs/bwr_busy_bank_1.rst).
Every figure that involves an SRAM rests on its typical view and is an estimate. The partition is about
2.8 times the specification's size estimate; the hold-buffer depth was set to 96, the nearest to that
estimate within the accepted range, and the counts by unit are in the specification.

## Targets

| Target (the specification's) | Required | Present design (commit 29ffc39) | Last sign-off, before the mends (commit 861f5f0) | Source of the present figure |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, partition | 900 MHz, slack >= 0 | +27.8 ps | +45.6 ps | flow report, run port-18 |
| Core clock, SS 0.63 V 100 C, top | 900 MHz, slack >= 0 | +18.7 ps, func mode | +37.9 ps, both modes | flow report, run top-19 |
| Hold at FF, partition | slack >= 0 | +10.7 ps | +10.1 ps | flow report, run port-18 |
| Hold at FF, top | slack >= 0 | +10.4 ps, func mode | +9.4 ps, both modes | flow report, run top-19 |
| Core clock and hold, flat across both levels | slack >= 0 | not run on this layout | setup +35.2 ps, hold +9.6 ps | own flat timing (`make flat-timing`) |
| Port budgets (west 445 ps, east and credits 555 ps, ring 4 ns) | in the constraints | constraints unchanged; the command's sdc check passed on run port-14 (commit a79cddd) | passes at both levels | sign-off sdc |
| Partition outline | 1.6:1, 52% at the start, at most 25,300 um2 | 1.595:1, 25,248 um2 (200.66 x 125.82 um), the locked core; **55.9% placed, above 52% plus or minus 3%** | 1.591:1, 25,193 um2 | flow, run port-18 |
| Top outline | at most 117,100 um2 | 116,973 um2 (200.66 x 582.93 um) | 116,721 um2 | flow, run top-19 |
| Routing layers | M1-M6 partition, M7 top, M8-M9 power | as planned | as planned | flow |
| Channels between partitions | at most 12 um | 10.84 um, the floorplan unchanged | 10.84 um | floorplan |
| SLVT share | at most 28% of cells | 4.8% partition | 4.0% partition, 2.6% band | flow report, run port-18 |
| Static IR drop | at most 3% per rail | not run on this layout; 0.44% on the partition of run port-14 (commit a79cddd, larger outline) | partition 0.42% VDD, 0.44% VSS; top 0.73% and 1.10% by the own stage ('tool:' row for the command's 3.39%) | sign-off ir |
| Headers passed per port | 2 per cycle (2000 per 1000 cycles) | **1999, a miss**: 2000 on four of the workload's five bank patterns, beside unpaid entries included, and 1999 on two banks with lane 0 alternating between two buckets (listed in the pending list) | 1990 | testbench `test=workload`, simulator |
| Releases per block | 1 per cycle (1000 per 1000 cycles) | 1000 | 1000 | testbench `test=workload`, simulator |
| West-to-east latency, no contention | at most 9 cycles | 8 | 8 | testbench `test=workload`, simulator |
| Cells | about 110,000 in all (24,000 a partition, 14,000 the top's own) | 67,380 a partition and 18,370 in the band from synthesis | 61,666 and 18,364 | synthesis |
| Macros | 58 | 14 in each partition, 2 at the top | the same | synthesis |
| Power | none given | 52.8 mW a partition on the workload (run port-14, commit a79cddd) | 51.1 mW a partition, 215.8 mW the block | sign-off power |
| Testbench error injection | 85% of 30, 70% of 20 | **partition 76.7% (23 of 30), a miss (listed)**, and 70% (14 of 20) of control; top 86.7% (26 of 30) and 95% (19 of 20) | partition 26 of 30 and 15 of 20; top 26 of 30 and 19 of 20 | CI (commit 29ffc39), sign-off mutants |
| Coverage | 90% of lines and branches | partition 99.9% and 98.2%, top 99.8% and 98.3% (99.6% and 97.6%, 99.5% and 97.8% by the design's own bench alone) | partition 99.8% and 98.2%; top 99.7% and 98.2% | CI (commit 29ffc39), sign-off coverage |

## Status

Three defects of regulation and throughput on a busy bank are mended in the RTL, each shown by a directed
test at the pins that fails on the RTL before the mend:

- A source whose burst holds one header got half its set rate, because a tick's refill beyond the burst
  was lost. The bucket now holds its burst and one tick's refill (`test=one_header_burst`: 124 to 125 of
  125 headers per 1,000 cycles at four rates, against 62 before).
- A head that could not pay was charged again and again, each charge taking a cycle of a busy bank
  from ingress. A queue now rests until its bucket's refill covers the shortfall, also after a paid
  charge that leaves the next entry short and after a result that returns when the turn has ended, and
  a re-meter operation claims its bank only once its queue's earlier results are back
  (`test=unpaid_head_rest`: 2,000 headers per 1,000 cycles beside unpaid entries and one cycle lost per
  entry paid, against 1,880 and 433 lost cycles before).
- A bank read in every cycle for changing buckets gave the refresh one cycle in 192. Timestamps now
  count ticks, so the elapsed time covers 16,384 ticks and the refresh period is 3,072 cycles
  (`test=changing_bucket_refresh`: 4 cycles lost in 12,288, against 61).

The workload gains a pattern of pairs beside unpaid entries of a slow bucket in lane 0's bank, and
`port_headers_per_kcycle` stays the lowest over its five patterns. The specification, the interface and
the reference model follow the new rules, the ECO patches follow the new source, and all 31 bench runs
pass in the simulator.

Both levels were laid out again. The top's scan enable into a partition failed setup by 20.2 ps after
the mends (run top-17), and each partition's scan enable pin now takes a buffer of its own at the port
(commit 63d1dec). The partition's floorplan had grown with the netlist to 26,511 um2, over the locked
goal of 25,300 um2, and its core is now locked (commit 29ffc39), which places the mended netlist at
55.9%, above the outline's target of 52% plus or minus 3% (listed). A whole `make signoff` of commit
63d1dec was stopped after about an hour, when the outline proved too large. By then the partition's
run had passed 10 checks and failed none, and the ECO partition's run had passed 13, the frozen check
among them, and **failed equiv**: the next state of one register, `u_port_registers.response_data[0]`,
differs from the ECO's synthesized netlist.

CI's script, run on a clean clone of commit 29ffc39 with an empty HOME, passed 16 steps and failed one: the partition's function checks, on its mutant check (23 of 30 caught against 85%). The mutants of the mended RTL are a new sample, and that miss now stands in the pending list, so CI reads it as open.

Open:

- Sign-off of the mended design, on all four configurations, with the project's own checks. It needs a
  whole `make signoff` of the locked-outline layout (about 4 hours here), which did not fit this session.
- The ECO revision on the mended base. On the base of commit 63d1dec the ECO stage added 101 cells and
  removed 6 and the frozen check passed, but the command's equiv check failed on
  `u_port_registers.response_data[0]` (the read-back of CONTROL, which the ECO patch changes), and the
  ECO's own equivalence check ended undecided after its budget of 600 s. On the locked-outline base the
  ECO stage gives the same counts and the own check again ends undecided ("no relation between the
  registers was found"). The ECO stage's edit of that register's cone on the new base is wrong and must
  be mended before the ECO is signed off.
- Throughput: 1999 headers per 1,000 cycles on pairs that always hit banks 0 and 1 with lane 0
  alternating between two buckets, against 2000. A bucket bank has one read port, and such a stream
  reads bank 0 in every cycle for a bucket other than the one of the cycle before, so the refresh claims
  the bank for one cycle in each 3,072-cycle period (specification, section Throughput and figures).
  This is the third design of the refresh on a busy bank, and the miss stays listed in the pending list
  of all four configurations.
- The partition's placed utilization in its locked outline, 55.9% against 52% plus or minus 3%
  (listed under `targets`).
- The partition's mutant check: 23 of 30 caught against 85%. Three survivors are new to the sample that the mended RTL draws:
  the top bit of the stored tick timestamp, which only an exact check of a regulated bucket after tick
  8,192 would catch, a mask bit of the re-meter's queue pick, and a queue-length compare; four survived
  before. Each needs a better test (listed).
- The 'tool:' rows of [signoff/pending](signoff/pending), with the project's own checks standing in:
  parasitics at SS, TT and FF and port_buffers on the 3,236 abutted top ports (`make check-abutment`),
  and the command's VDD drop at one terminal at a partition's centre (`make top-ir`). They were last
  tried in runs top-15 and top-eco-4.
- The ECO revision's rule lets a relaxed completion pass only while its queue waits behind one barrier,
  so `test=relaxed_toggle` at seed 3 sees no relaxed pass in the mutant check's simulation and the mutant
  check of both ECO configurations scores no mutant (listed). The precise rule was measured through the
  ECO stage at 442 copied cells against the ECO's limit of 150.
- DRC of the cells' layers on every window: the command checks a fifth of the windows, and the
  upper-layer DRC covers every window of the top only from V3 up (runs of the kit's whole deck did not
  finish; [runs/bwr_release_3.rst](runs/bwr_release_3.rst)).

The RTL is frozen at commit 425fdec; later changes answer a report, a review finding, a failing test or
an issue (see the RTL freeze section of [doc/plan.rst](doc/plan.rst)).

## Release 1.0

Release 1.0 is not made. It is to name one `make signoff` of both revisions with nothing open but 'tool:'
rows. The mended design has no sign-off yet, both revisions are open on the throughput miss and the
ECO revision on its rule's listed miss. The hand-off views of both revisions build with `make handoff`.

### ECO revision

The customer's relaxed-ordering ECO (CONTROL bit 0; the interface document's section ECO revision) is
built from the frozen base by `eco/rtl.patch`, applied by make to a copy of the RTL, and edited into the
routed base partition by a scripted stage (`flow/port_eco.tcl`). The top's ECO revision is the base top
with the ECO partition's views and GDS. The ECO stage ran on the base of commit 63d1dec, in the stopped
make, and again on the locked-outline base of run port-18, where it added and removed the same cells.

| Figure | Required | ECO revision | Source |
|---|---|---|---|
| Partition cells added and moved | at most 150 | 101 added, 0 moved, 6 removed | ECO stage on both bases; sign-off frozen passed in the stopped make |
| Clock tree, macros, pins, outline of the partition | unchanged | unchanged but the new flip-flop on an existing clock leaf | sign-off frozen, in the stopped make |
| The top's own database | unchanged | equal to the base top's, DEF and GDS outside the partition | `make eco-top-frozen`, in the stopped make |
| Scan chains | the new flip-flop in an existing chain | shift passes on all 9 chains | `make eco-checks`, in the stopped make |
| Equivalence | the ECO netlist against the patched RTL | **fails**: the command's equiv finds `u_port_registers.response_data[0]` differing from the ECO's synthesized netlist (base of commit 63d1dec); the own check is undecided on both bases (equivalent on the base of commit a79cddd) | sign-off equiv in the stopped make, `make equiv-port-eco` |
| Sign-off | SIGNOFF PASS on both ECO configurations | not run on the mended design; runs port-eco-7 and top-eco-4 (before the mends) were SIGNOFF OPEN | |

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
