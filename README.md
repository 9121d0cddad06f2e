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

The partition after routing (run port-23, the layout of commit 2ba4699, byte for byte that of runs
port-21 and port-22, in [runs/](runs/README.rst)): the bucket banks and hold-buffer macros stand in rows
along the north and south edges.

The figures below come from one `make signoff` of both revisions on a clone of commit 2ba4699, beside
the locked limits, with an empty build folder (runs port-23, top-24, port-eco-13 and top-eco-8,
[runs/bwr_release_7.rst](runs/bwr_release_7.rst)). Commit 18f3065 then extends one testbench run, and
later commits change documents and the pending list's wording only. The RTL carries the busy-bank mends, and both levels
are laid out in outlines sized by the 52% rule on that netlist. Every figure that involves an SRAM rests
on its typical view and is an estimate. The partition is about 2.8 times the specification's size
estimate; the hold-buffer depth was set to 96, the nearest to that estimate within the accepted range,
and the counts by unit are in the specification.

## Targets

| Target (the specification's) | Required | Present design (commit 2ba4699) | Source |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, partition | 900 MHz, slack >= 0 | +24.7 ps, both modes | sign-off slack, run port-23 |
| Core clock, SS 0.63 V 100 C, top | 900 MHz, slack >= 0 | +18.6 ps, both modes | sign-off slack, run top-24 |
| Hold at FF, partition | slack >= 0 | +10.9 ps | sign-off slack, run port-23 |
| Hold at FF, top | slack >= 0 | +10.7 ps, both modes | sign-off slack, run top-24 |
| Core clock and hold, flat across both levels | slack >= 0 | setup +17.6 ps, hold +10.6 ps | own flat timing (`make flat-timing`) in the same make |
| Port budgets (west 445 ps, east and credits 555 ps, ring 4 ns) | in the constraints | passes at both levels | sign-off sdc, runs port-23 and top-24 |
| Partition outline | 1.6:1, 52% at the start, at most 26,700 um2 | 1.595:1, 26,567 um2 (205.85 x 129.06 um); 53.9% placed by sign-off, 52.9% by the own target check (fill and decap left out) | sign-off placement and goals, run port-23; `make check-targets` |
| Top outline | at most 123,300 um2 | 122,663 um2 (205.85 x 595.89 um) | floorplan; sign-off placement, run top-24 |
| Routing layers | M1-M6 partition, M7 top, M8-M9 power | as planned | flow; `make check-targets` |
| Channels between partitions | at most 12 um | 10.81 um | `make check-targets` |
| SLVT share | at most 28% of cells | 4.9% partition | flow report of run port-23 |
| Static IR drop | at most 3% per rail | partition 0.39% (2.7 mV); the top 3.255% VDD and 2.74% VSS by the command at one terminal ('tool:' rows); by the own stage 0.85% VDD and 0.97% VSS with the partition's drop | sign-off ir, run port-23; `make top-ir` |
| Headers passed per port | 2 per cycle (2000 per 1000 cycles) | **1882, a miss** (listed): the lowest of the workload's six bank patterns, on pairs beside another tenant's held entries that are paid, each of which takes one cycle of its bank from ingress; 2000 on four patterns and 1999 with lane 0 alternating between two buckets of one bank | sign-off goals, run port-23 |
| Releases per block | 1 per cycle (1000 per 1000 cycles) | 1000 | sign-off bench, run port-23 |
| West-to-east latency, no contention | at most 9 cycles | 8 | sign-off bench, run port-23 |
| Cells | about 110,000 in all (24,000 a partition, 14,000 the top's own) | 67,366 a partition from synthesis (12,912 registers, 74,823 placed) and 18,364 in the band from synthesis | sign-off size and placement, runs port-23 and top-24 |
| Macros | 58 | 14 in each partition, 2 at the top | sign-off macros |
| Power | none given | 52.2 mW a partition on the workload; 220.2 mW the block | sign-off power, runs port-23 and top-24 |
| Testbench error injection | 85% of 30, 70% of 20 | partition 90% (27 of 30) and 75% (15 of 20); by the design's own bench alone, which binds at a release, **83.3% (25 of 30)** and 75%; top 86.7% (26 of 30) and 95% (19 of 20), 83.3% by the design's own bench alone; top 90% (27 of 30) with the test of commit 18f3065 | sign-off mutants, runs port-23 and top-24; the command's mutant check alone on commit 18f3065 |
| Coverage | 90% of lines and branches | partition 99.85% and 98.24% (99.6% and 97.6% by the design's own bench alone); top passed, 99.5% and 97.8% by the design's own bench alone | sign-off coverage, runs port-23 and top-24 |

## Status

The last sign-off runs are one `make signoff` of both revisions on commit 2ba4699, beside the locked
limits with an empty build folder ([runs/bwr_release_7.rst](runs/bwr_release_7.rst)). Every check of
the four configurations ran to its verdict, and the make failed on one: the ECO top's mutant check,
again. None is SIGNOFF PASS, so the design is not signed off.

- Run port-23: **SIGNOFF OPEN**, 27 checks passed; only the listed throughput goal is open. Setup
  +24.7 ps, hold +10.9 ps, mutants 90% and 75%.
- Run top-24: **SIGNOFF OPEN**, 24 checks passed (setup +18.6 ps, hold +10.7 ps, drc, gatesim, equiv,
  LVS, coverage, mutants 26 of 30 and 19 of 20). Open only on listed rows: the 'tool:' rows of
  parasitics, port_buffers and the drop at one terminal (VDD 3.255%, VSS 2.74%), levels (run port-23 is
  OPEN) and the throughput goal.
- Run port-eco-13: **SIGNOFF OPEN**, 27 checks passed (frozen, equiv, mutants 90% and 75% among them);
  open on the throughput goal and the ECO rule's listed coverage miss (`test=relaxed_toggle` seed 6).
- Run top-eco-8: **SIGNOFF FAIL**, 22 checks passed (setup +19.1 ps, hold +10.7 ps, drc, equiv, LVS,
  gatesim, bench with the new `test=relaxed_reload_head`). The mutant check fails as in run top-eco-7:
  25 of 30 (83.3%) against 85%, survivor 2 still alive. Open otherwise only on listed rows: the ECO
  rule's coverage miss, the 'tool:' rows (drop VDD 3.255%, VSS 2.741%), levels (run port-eco-13 is
  OPEN) and the throughput goal.
- Own checks of the make: all passed, the upper-layer DRC of the top, flat timing of both revisions
  (setup +17.6 ps; hold +10.6 ps base, +10.2 ps ECO), the own drop stage (0.85% VDD and 0.97% VSS with
  the partition's drop), the abutment, scan, four-state, frozen and target checks among them.

The test `release_in_flight` sends a header of a queue while that queue's last held entry is between its
grant and the release pins, and fails when such a header passes east. It fails on a copy of the RTL
whose release lane does not mark its queue in flight (`make release-lane-fault`, in CI).

Open:

- The ECO top's mutant check: 83.3% (25 of 30) against 85% in run top-eco-8, and 80.0% by the design's
  own bench alone. Survivor 2 inverts the posted term of a held entry's completion mark for one of the
  two ingress lanes only. `test=relaxed_reload_head` catches the term inverted on both lanes (in the
  simulator, on all four ports), but it passes against the command's mutant, so its completion must
  reach the hold buffer on the other lane; that test is not written yet. This is a failed check with
  no pending row.
- Throughput: **1882** headers per 1,000 cycles against 2000 (listed; specification, section Throughput
  and figures). Beside another tenant's held entries that are paid, each entry paid takes one cycle of
  its bank from ingress. A design whose paid charges take no read of the bank was not made.
- The top's static drop as the sign-off command reads it, at one terminal at a partition's centre:
  VDD 3.26% and VSS 2.74% against 2.0%. Both are 'tool:' rows, with the own stage (`make top-ir`)
  standing in.
- The design's own bench alone catches 25 of 30 mutants (83.3%) at both levels, below the 85% that binds
  at a release; the extra benches bring the partition to 27 and the top to 26 in the make, and the top
  to 27 from commit 18f3065 on. The partition's three survivors (a first_one node between entries 110 and
  111, which 96 entries never reach, a read enable of a macro whose read clock the same enable gates, and
  a write clock gate's test pin ahead of a macro that writes only on its write enable) change nothing at
  the pins. The top's survivors were read in the RTL, and none is proved equivalent. Survivor 6 moves the
  start of a partition's status round-robin after reset, which can change only the order in which two
  queues that become releasable in the first cycle are reported. Survivor 10 inverts one bit of a
  command's held burst in every cycle while the command is in flight. The command takes a fixed number
  of cycles to its bucket write, so the bit arrives always right or always wrong, and since the burst
  tests would see 1,024 bytes more or less, it arrives right. Survivor 16 clocks a hold-buffer macro that still writes
  only on its write enable. Survivor 93 keeps an operation's wait count running in the cycle in which a
  command is taken, which can move a bank claim by one cycle. Survivor 24, one bit of the bank number in
  the meter's operation claim, is caught by `test=busy_bank_remeter` from commit 18f3065 on, which runs
  the case on bank 2 of every port: the command's mutant check alone on that commit catches 27 of 30
  (90%) and 19 of 20.
- The routed netlist is not simulated across the timestamp wrap, which runs on the RTL only.
- The other 'tool:' rows of [signoff/pending](signoff/pending): parasitics at SS, TT and FF and
  port_buffers on the 3,236 abutted top ports, with `make check-abutment` standing in.
- The ECO revision's rule lets a relaxed completion pass only while its queue waits behind one barrier,
  so `test=relaxed_toggle` can see no relaxed pass (seed 6 in the coverage check of both ECO levels;
  listed). The precise rule was measured through the ECO stage at 442 copied cells against the ECO's
  limit of 150.
- The four-state simulator fails `test=one_header_burst`, while the two-state runs pass it, also from
  random and all-ones starts. The cause is the simulator's unknown value, not the design: in the re-meter
  unit, `QUEUES'(rest) << result_queue` shifts a zero by a queue number that comes from a register
  without reset, and a shift by an unknown amount gives an unknown word, so `resting` turns unknown a few
  cycles after reset and no queue of the port rests or re-meters again. The run passes in that simulator
  with every register started at 0, and on a copy of the RTL that selects the shift only when `rest` is
  set. The netlist was not run in four states. The RTL is left as it is, since the change would need a
  sign-off of both revisions.
- DRC of the cells' layers on every window: the command checks a fifth of the windows, and the
  upper-layer DRC covers every window of the top only from V3 up (runs of the kit's whole deck did not
  finish; [runs/bwr_release_3.rst](runs/bwr_release_3.rst)).

The RTL is frozen at commit 425fdec; later changes answer a report, a review finding, a failing test or
an issue (see the RTL freeze section of [doc/plan.rst](doc/plan.rst)).

## Release 1.0

Release 1.0 is not made. It is to name one `make signoff` of both revisions with nothing open but 'tool:'
rows. Both revisions are open on the throughput miss, and the ECO revision on its rule's listed miss;
the ECO top's mutant check fails.
The hand-off views of both revisions build with `make handoff`.

### ECO revision

The customer's relaxed-ordering ECO (CONTROL bit 0; the interface document's section ECO revision) is
built from the frozen base by `eco/rtl.patch`, applied by make to a copy of the RTL, and edited into the
routed base partition by a scripted stage (`flow/port_eco.tcl`). The top's ECO revision is the base top
with the ECO partition's views and GDS. The figures below come from the make of commit 2ba4699 (runs
port-eco-13 and top-eco-8).

| Figure | Required | ECO revision | Source |
|---|---|---|---|
| Partition cells added and moved | at most 150 | 101 added, 0 moved, 6 removed | the ECO stage's summary; sign-off frozen, run port-eco-13 |
| Clock tree, macros, pins, outline of the partition | unchanged | unchanged but the new flip-flop on an existing clock leaf | sign-off frozen, run port-eco-13 |
| The top's own database | unchanged | equal to the base top's, DEF and GDS outside the partition | `make eco-top-frozen`, in the same make |
| Scan chains | the new flip-flop in an existing chain | shift passes on all chains | `make eco-scan-port`, `make eco-scan-top`, in the same make |
| Equivalence | the ECO netlist against the patched RTL | equivalent, by the command and by the own check | sign-off equiv, run port-eco-13; `make equiv-port-eco` |
| Sign-off | SIGNOFF PASS on both ECO configurations | run port-eco-13 SIGNOFF OPEN (the listed coverage miss and the throughput goal); run top-eco-8 **SIGNOFF FAIL** on its mutant check (83.3% of 30 against 85%), open otherwise on listed rows only | runs/bwr_release_7.rst |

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
partition, the four-state reset simulation, the bad-input cases of the project's own checks, and
`test=release_in_flight` on a copy of the RTL without the release lane's in-flight mark, which must fail.
Other targets:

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
| `make release-lane-fault` | `test=release_in_flight` on a copy of the RTL whose release lane does not mark its queues in flight; passes only if the test fails |
| `make model` | the protocol models (outside CI) |
| `make pictures` | the layout pictures under runs/ |

Each own check has a target ending in `-bad` that runs it on a bad input and passes only if it fails
there.
