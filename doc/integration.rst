==============================
Tulameen-BWR integration notes
==============================

``bwr_top`` is one block of the switch's peer-to-peer bandwidth regulator and serves four x16 ports. It
is placed as a single hard macro of 205.85 um by 595.89 um on ASAP7 (run top-24), runs its core at
900 MHz and its register ring at 100 MHz, and is fed from bumps on its own M9 straps. Inside it four
copies of the hardened partition ``bwr_port`` stand in a column around a central band that holds the
scheduler. Ports, registers and behaviour are specified in the Tulameen-BWR interface document, and
the design and its derivations in the Tulameen-BWR specification.

The design is not signed off. The partition's sign-off run (run port-23) is open only on the throughput
goal, and the top's (run top-24) only on that goal, on levels and on 'tool:' rows of the pending list.
The ECO top's sign-off run (run top-eco-8) fails its mutant check (the README's Status). Figures below
name their run.


Outline and pins
================

The block is a column of five rows with the partitions' west and east edges on the block's west and
east edges. The partitions are 205.85 um by 129.06 um (run port-23) and the channels between neighbouring
rows are 10.81 um (run top-24). The rows below are those of run top-24 (Tulameen-BWR specification,
section Floorplan).

=============  ============  ===========  ===========================================
Row            Instance      Orientation  Origin from the block's south-west corner
=============  ============  ===========  ===========================================
North          ``u_port0``   R0           (0, 466.656) um
Second         ``u_port1``   R0           (0, 326.784) um
Middle         band          none         268.97 um to 326.78 um, channels included
Fourth         ``u_port2``   MX           (0, 139.908) um
South          ``u_port3``   MX           (0, 0.036) um
=============  ============  ===========  ===========================================

The two southern partitions are mirrored about the x axis, so that every partition's band-facing edge
faces the band. A partition's band-facing edge is its south edge in R0 and its north edge in MX. The
block's LEF and GDS carry the partitions in these orientations, and the chip places the block as one
macro.

Every signal pin of the block lies on its west or east edge, on M4.

=====================  =====  ===========================================================================
Edge                   Pins   Ports
=====================  =====  ===========================================================================
West, partition rows   1,300  ``west_*`` of each port, 325 in the row of its partition
East, partition rows   1,936  ``east_*``, ``east_ready`` and ``east_release_*``, 484 in the row of its
                              partition
West, band             121    ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in_*``,
                              ``ring_out_*``, ``scan_en``, ``scan_in``, ``scan_out``
East, band             33     ``credit_posted``, ``credit_nonposted``, ``credit_ready``
=====================  =====  ===========================================================================

Each west and east pin of a partition row has the shape and place of the partition pin behind it, and
the top adds no wire and no register between them. The partitions' west pins sit between their two rows
of bucket banks, and their east pins take the whole edge.

The block routes signals on M2 to M7 and uses M8 and M9 for supply only. The partitions route on M2 to
M6, and the block's M7 carries the nets of ``u_port0`` and ``u_port3`` over their neighbours to the band.
Supply straps on M7 (0.544 um, under the M9 straps), M8 and M9 (1.6 um, 10.8 um pitch for a pair) cover
the whole block, and the M9 straps are the block's supply pins.


Clocks and resets
=================

============  ========================  ================  ============================================
Port          ``func``                  ``shift``         Notes
============  ========================  ================  ============================================
``clk``       1.111 ns (900 MHz)        10 ns             core clock of both levels
``ring_clk``  10 ns (100 MHz)           10 ns             asynchronous to ``clk``
============  ========================  ================  ============================================

Uncertainty is 33 ps for setup and 8 ps for hold on both clocks in both modes. The two clocks only meet
at the ring nodes' four-phase handovers, which pass through synchronizers, so no phase relation between
them is needed.

Both resets are active low and asynchronous at the pins. ``rst_n`` resets the core domain of both
levels and ``ring_rst_n`` the ring domain. Each level synchronizes each reset and distributes it through
registers, and every register resets synchronously, so both clocks must run while a reset is asserted.
Each reset pin stays low for at least 24 cycles of ``clk`` (``rst_n``) or 4 cycles of ``ring_clk``
(``ring_rst_n``), with that clock running. Either reset may be applied alone (Tulameen-BWR interface
document, section Resets). The start-up that the top-level testbench verifies releases ``ring_rst_n``
and then ``rst_n`` 8 core cycles later.

After ``rst_n`` rises, each partition sweeps its bucket words in 64 cycles and the top its deficits and
counters in 128 cycles. During the sweep ``west_ready``, ``west_nonposted_ready`` and ``credit_ready``
are low, and ring requests for a level in its sweep are answered with a retry. ``credit_ready`` rises
when the top's sweep ends. Credit bits are ignored while it is low, so the crossbar returns its initial
allowance of egress credits only after ``credit_ready`` rises. The ring master sends no word before the
eighth ring cycle after ``ring_rst_n`` rises.


Conditions on the neighbours
============================

The block relies on the crossbar for these conditions. The first two decide whether the block can
deadlock or lose its credits.

* The crossbar returns non-posted/completion credits without waiting for traffic from this block. Each
  destination has one non-posted/completion FIFO, as the customer fixes it, and two peers that read
  each other can otherwise deadlock (Tulameen-BWR specification, section Known limitation, and the
  Tulameen-BWR design review, R11).
* The crossbar is reset with the core domain of the block and returns its initial allowance only after
  ``credit_ready`` rises (Tulameen-BWR design review, S2).
* At most 255 credits of one class and destination are outstanding to the block, the range of the
  band's 8-bit counters.
* Every release is taken, because the release lane has no ready.
* Headers of one port to one destination are delivered in the order in which they leave the east pins.
  Headers that leave in one cycle on a pass lane and on the release lane may be delivered in either
  order.

One queue is released in every cycle only while the crossbar's allowance for its class and destination
is at least 6 plus the crossbar's return delay, counted in cycles from the release on the pins to the
returned credit bit. A smaller allowance limits that queue to its allowance per round trip (Tulameen-BWR
interface document, section Release lane). The workload of the top-level testbench meets its release
goal of 1,000 per 1,000 cycles only with an allowance that covers this round trip (Tulameen-BWR design
review, B2).

The port logic presents headers as given in the Tulameen-BWR interface document, section West ingress.
It presents no non-posted or completion header while ``west_nonposted_ready`` is low, withdraws one that
was presented and not taken when that signal falls, and holds every other presented header unchanged
until it is taken.


Timing at the pins
==================

The budgets are those of the Tulameen-BWR block implementation specification, section Targets: 445 ps
on the west ports for the adjacent port logic, 555 ps on the east ports and credits for the crossbar
across the die, and 4 ns on the ring ports. Each delay counts from the mean clock arrival at the
block's registers, not from the clock pin, and the constraints compute that arrival with the sign-off command's helper (``at_mean_arrival``). The top's
clock tree is balanced against the partitions' timing views, so the two levels of insertion delay take
nothing from the budgets (Tulameen-BWR specification, section Port budgets).

==================================================  ========  ============  =========  ===================
Ports                                               Clock     Delay         Out load   Internal path at SS
==================================================  ========  ============  =========  ===================
``west_*``                                          ``clk``   445 ps        4 fF       633 ps
``east_valid``, ``east_header``,                    ``clk``   555 ps        10 fF      523 ps
``east_sideband``, ``east_release_*``,
``credit_ready``
``east_ready``, ``credit_posted``,                  ``clk``   555 ps        none       523 ps
``credit_nonposted``
``ring_in_*``, ``ring_out_*``                       ring_clk  4 ns          4 fF       5.967 ns
``scan_en``, ``scan_in``, ``scan_out`` in ``func``  chain's   444 ps or     4 fF       634 ps or 5.967 ns
                                                              4 ns
every port in ``shift``                             both      4 ns          4 fF       5.967 ns
==================================================  ========  ============  =========  ===================

Every input is driven by a ``BUFx4_ASAP7_75t_R`` in the constraints, and minimum delays are 0. The
internal path is the period less the setup uncertainty and the outside delay. Both resets are bounded to
one period of their clock from the pin, without a hold check, and crossings between the clocks are
bounded to one core period. ``scan_en`` into the ring domain is bounded by one ring period, because it
changes only between modes with the clocks stopped.

Each partition meets the same west and east budgets at its own pins. Between a partition and the band,
the period is split 0.3 for the band register and its wiring, 0.3 for the channel wire and 0.4 inside
the partition (Tulameen-BWR specification, section Band-facing ports). These pins are internal to the
block.

=====================================================  ==================  =====================
Check                                                  Slack               Run
=====================================================  ==================  =====================
Setup at SS, partition, both modes                     +24.7 ps            port-23, sign-off
Hold at FF, partition                                  +10.9 ps            port-23, sign-off
Setup at SS, top, both modes                           +18.6 ps            top-24, sign-off
Hold at FF, top                                        +10.7 ps            top-24, sign-off
Setup at SS (func) and hold at FF, flat                +17.6 ps, +10.6 ps  top-24, flat timing
=====================================================  ==================  =====================

Setup is signed off at SS (0.63 V, 100 C) and hold at FF, with 5% OCV on cells and nets and extracted
parasitics. The SRAMs have a typical view only and carry a 10% derate at both corners, so every path
through them is an estimate.


Power
=====

The block has one supply pair, VDD and VSS, and no power domains. Its supply pins are the M9 straps,
and the bumps stand over them.

==================  ======================================================================================
Item                Value
==================  ======================================================================================
VDD bumps           176 on a square grid of 26.4 um centred on the die
VSS bumps           147, at the centres between the VDD bumps
Feed                each bump feeds the M9 straps of its rail under its pad at three points
==================  ======================================================================================

The pitch was derived from the placed power at the typical corner with an input activity of 0.5,
before the top was routed, and cannot change once the bumps are handed over. A grid of the kit's thin
M9 at 1.6 W/mm2 with a bump every 50 um drops 1.3%, the drop grows with the density and with the square
of the pitch, and the pitch aims at 1.5%, three quarters of the top's share (Tulameen-BWR
specification, section IR drop).

::

    pitch = 50 um x sqrt(1.5 / (1.3 x 6.64 / 1.6)) = 50 um x sqrt(1.5 / 5.39) = 26.4 um

==================  =============================  ===========================
Item                Sizing load (activity 0.5)     Workload (sign-off)
==================  =============================  ===========================
Partition, each     195.5 mW                       52.2 mW (run port-23)
Band                32.5 mW                        11.2 mW (run top-24)
Block               814.4 mW                       220.2 mW (run top-24)
Density             6.64 W/mm2                     1.79 W/mm2
==================  =============================  ===========================

The SRAM figures in these loads are the customer's 1.5 mW for each ``fakeregfile_64x64`` and 2.5 mW for
each ``fakeregfile_128x64``, added to their Liberty power. The workload is the top-level testbench's
sustained traffic.

The specification allows 3% static drop a rail. It is split into 1.0% from a partition's supply pins
to its cells and 2.0% from the bumps to the partitions' pins, because the two levels' drops add.

=========================================  =====  ========================  ========================
Level                                      Share  VDD                       VSS
=========================================  =====  ========================  ========================
Partition, supply pins to cells            1.0%   0.37% (run port-23)       0.39% (run port-23)
Top, bumps to the partitions' pins (own)   2.0%   0.48% (run top-24)        0.59% (run top-24)
Sum over both levels                       3.0%   0.85%                     0.97%
=========================================  =====  ========================  ========================

The top's figure is the project's own analysis (``make top-ir``), with each partition's sign-off current
spread over its M6 supply pins. The sign-off command reads 3.26% on VDD and 2.74% on VSS in run top-24
at one terminal at a partition's centre, where it draws the partition's whole current, and these
figures stand as a fault of the command in the pending list.


Scan
====

The block has nine scan chains, eight on ``clk`` and one on ``ring_clk``. Chain ``k`` runs from
``scan_in[k]`` through chain ``k`` of ``u_port0``, ``u_port1``, ``u_port2`` and ``u_port3`` and then
through the band's segment ``k`` to ``scan_out[k]``.

==========  ============  ======================================  =======================
Chain       Clock         Flip-flops in each partition            Flip-flops in the block
==========  ============  ======================================  =======================
0 to 7      ``clk``       1,488 or 1,489                          6,323 to 6,328
8           ``ring_clk``  139                                     694
==========  ============  ======================================  =======================

Every flip-flop is the kit's SDFH, whose only output is inverted, so each chain inverts at every stage.
``scan_en`` is high in shift and also opens every clock gate. In the ``shift`` mode both clocks run at
100 MHz and every port has a 4 ns budget. ``scan_en`` must change only between modes, with both clocks
stopped.


ECO revision
============

The ECO revision lets a held completion that carries the Relaxed Ordering attribute (header bit 109)
leave ahead of earlier posted writes to its destination while CONTROL bit 0 is set. CONTROL is register
0x001 of each partition, on ring nodes 1 to 4. The bit is stored in the core domain, cleared by
``rst_n`` and kept through ``ring_rst_n``. With the bit at 0 the ECO revision behaves exactly as the base
revision, and in the base revision writes to the bit are taken and the bit reads 0 (Tulameen-BWR
interface document, section ECO revision).

To enable the ECO, write 1 to CONTROL of each partition after ``credit_ready`` has risen; a ring read of
CONTROL returns the bit. Clearing it withdraws no completion already reported releasable. A relaxed
completion at the head of its destination's queue leaves ahead only while that queue waits behind at
most one posted write barrier (review finding C7), so under mixed traffic relaxed passes are rare: the
ECO never breaks an ordering rule, but it may give no gain, and in one of the ECO's test runs it gives
none (see open items).

The change sits in each partition's release condition: one flip-flop and 103 gates added by a scripted
stage on the routed base partition, with none of the base cells moved (Tulameen-BWR specification,
section ECO implementation). Macros, pins, the top and the clock tree are frozen, so the block keeps the
base revision's outline, pins, timing budgets and bumps. The partition's frozen items are judged by the
sign-off command against the base partition's routed database; the top's, whose database is the base
top's own, by the project's ``make eco-top-frozen``, since the command refuses a start that equals the
final layout. The new flip-flop is on an existing ``clk``
leaf and in scan chain 3, which is one stage longer in each partition (1,490 flip-flops), so a pattern
tool must take the ECO revision's chain lengths and inversions from its own netlist. Its views are built
into folders of their own, beside those of the base revision.


Known limitations
=================

* A completion can wait behind a non-posted request to the same destination, because each destination
  has one non-posted/completion FIFO. The block is free of deadlock only under the first crossbar
  condition above.
* Tenants of one port share its hold buffer. A tenant whose headers arrive above its rate for longer
  than the hold buffer absorbs fills it with unpaid entries, and the port then takes headers only as
  entries are freed, which slows every tenant of that port. A backlog of one tenant's non-posted
  requests does the same through NONPOSTED_LIMIT and ``west_nonposted_ready``. Isolation between the
  tenants of one port holds for bursts that the hold buffer absorbs.
* The SRAMs are ASAP7's register files with a typical Liberty view only. Every timing, power and drop
  figure that involves them is an estimate.
* The kit has no layout for the register files, so the GDS holds an empty cell for each, which the
  memory's own layout must replace.
* ASAP7 has one set of extraction rules, so the SPEF of every corner comes from one extraction and the
  three files are equal.
* The Liberty views are written from the ``func`` constraints without the outside driving cell. They
  leave out path exceptions given with ``-through`` or ``-to``, so they may be tighter than the layout.
* The partitions' pins on their band-facing edges abut the top's wires, so the block's own sign-off
  reads 3,236 ports with no top-level parasitics. The project's abutment check stands in for that part.


Open items
==========

The sign-off runs of commit 2ba4699 end SIGNOFF OPEN on listed rows only at both levels of the base
revision (runs port-23 and top-24) and at the ECO partition (run port-eco-13). The ECO top's run of the
same make (run top-eco-8) fails its mutant check, 25 of 30 (83.3%) against 85%, and is open otherwise
only on listed rows. The design is not signed off. The items below stand in the sign-off pending list, or are work left. The pending
rows are faults of the sign-off command ('tool:' rows) with an own check standing in, the throughput
miss of both revisions, and the real miss of the ECO revision's rule.

=========================================  ==========================================================
Item                                       Figure and cause
=========================================  ==========================================================
Headers passed per port                    1882 per 1,000 cycles against 2000, on pairs beside
                                           another tenant's held entries that are paid: each entry
                                           paid takes one cycle of its bank from ingress
                                           (specification, section Throughput and figures)
Static drop at the top                     VDD 3.26% and VSS 2.74% against 2.0% in run top-24, read
                                           at one terminal at a partition's centre (a fault of the
                                           command); the own drop at the partitions' pins, 0.48%
                                           and 0.59%, stands in
Top parasitics at SS, TT and FF            3,236 abutted ports without top-level wire (a fault of the
                                           command, the abutment check stands in)
Port buffers at the top                    the same ports, which the partition buffers inside (a fault
                                           of the command, the abutment check stands in)
DRC of the cells' layers                   checked by the sign-off command in a fifth of the windows
                                           (252 of the top's 1,260 in run top-24, 55 of the
                                           partition's 273); the own DRC covers every window of the
                                           top from V3 up only, and a run of the whole deck on the
                                           top was stopped for memory
Planned cells                              67,366 a partition and 18,364 in the band from synthesis
                                           (runs port-23 and top-24), about 2.8 and 1.3 times the
                                           specification's estimates, which the locked planned sizes
                                           double
ECO top mutants                            25 of 30 (83.3%) against 85% in run top-eco-8: no bench
                                           run sees a held completion lose its completion mark when
                                           it came in on the lane that the mutant changes; a failed
                                           check, not in the pending list
ECO coverage                               in the coverage check of both ECO levels, seed 6 of
                                           ``test=relaxed_toggle`` sees no relaxed pass, which the
                                           test requires (runs port-eco-13 and top-eco-8); the
                                           precise rule does not fit the ECO's 150-cell limit
=========================================  ==========================================================


Hand-off views
==============

``make handoff`` builds the views of the base revision, and ``make handoff REVISION=eco`` those of the
ECO revision. Each level and revision has a folder of its own under ``build/handoff``: ``bwr_port`` and
``bwr_top`` for the base revision, ``bwr_port_eco`` and ``bwr_top_eco`` for the ECO. The target depends
on the layout stages, rebuilds only what is out of date, and ends with a check that every file below
exists and is not empty. ``make handoff-check`` runs that check alone, and ``make handoff-check-bad``
shows it failing on a folder with a missing and an empty file.

=======================  ===================================================================================
File                     Contents
=======================  ===================================================================================
``NAME.gds``             layout of the level, with the cells' layouts and, at the top, the partitions'
``NAME.lef``             abstract with pins and obstructions
``NAME.ss.lib``          timing model at SS, 0.63 V, 100 C
``NAME.tt.lib``          timing model at TT
``NAME.ff.lib``          timing model at FF
``NAME.v``               routed gate netlist, with the scan chains
``NAME.ss.spef``         parasitics of the routed level at SS
``NAME.tt.spef``         parasitics at TT
``NAME.ff.spef``         parasitics at FF
``NAME.func.sdc``        constraints of the functional mode
``NAME.shift.sdc``       constraints of the scan shift mode
``NAME.common.sdc``      constraints that both modes read, with the budgets' helper call
``SHA256SUMS``           checksum of each file above
=======================  ===================================================================================

``NAME`` is ``bwr_port`` or ``bwr_top``. The partition's files are for the block's own assembly and
for flat timing. The chip needs those of ``bwr_top``, whose netlist instantiates ``bwr_port`` and whose
parasitics cover the top's own nets, so flat timing of the block reads the partition's netlist and
parasitics once for each of the four instances. The top's Liberty views and LEF are written by the
hand-off stage from the routed top, each corner in a session of its own with the partitions' view of
that corner. The common constraints take the budgets' reference from ``at_mean_arrival``, a procedure
of the sign-off command's SDC helper, which they source from the path in ``SIGNOFF_SDC_HELPER`` when the
procedure is not yet defined. A chip timing run that lacks the helper must define the procedure or
replace the two lines that call it.
