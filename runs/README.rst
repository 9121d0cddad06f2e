Layout runs
===========

Each row is one run of the layout flow on the netlist that synthesis gave at the time. Slack is setup
slack of ``clk`` at the slow corner (SS, 0.63 V, 100 C) with the constraints' 5% derates and the locked
uncertainty of 33 ps. For a placed run it is read on wires estimated from the placement, and in
brackets on wires estimated from a global route. For a routed run it is read on extracted wires, and
hold is read there at the fast corner (FF). Overflow is the count of tracks over capacity after the
global route, and DRC the count of the router's markers. Figures that involve an SRAM rest on its
typical view and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2), utilization
     - Record
   * - port-1
     - bwr_port
     - repair and legal placement
     - +15.2 (-16.0)
     - 0
     - not timed
     - 43 tracks on 41 edges
     - not routed
     - 13,963 in a 206.3 x 129.6 um die, 53%
     - `bwr_port_place_1.rst`_
   * - top-1
     - bwr_top
     - global placement
     - -128.9 (-56.1)
     - -422.5
     - not timed
     - 29 tracks on 29 edges
     - not routed
     - 110,268 in a 206.3 x 597.8 um die, 89% with the partitions
     - `bwr_top_place_1.rst`_
   * - port-2
     - bwr_port
     - repair and legal placement
     - +15.8 (-14.7)
     - 0
     - not timed
     - 29 tracks on 41 edges
     - not routed
     - 13,316 in a 200.2 x 125.8 um die, 54%
     - `bwr_port_place_2.rst`_
   * - top-2
     - bwr_top
     - global placement
     - -18.0 (+0.7)
     - -31.8
     - not timed
     - 11 tracks on 12 edges
     - not routed
     - 104,122 in a 200.2 x 582.7 um die, 89% with the partitions
     - `bwr_top_place_2.rst`_
   * - port-3
     - bwr_port
     - clock tree, detailed route and fill
     - +27.7
     - 0
     - +10.4 at FF
     - 11 tracks on 11 edges
     - 0
     - 13,366 in a 200.7 x 125.8 um die, 54%
     - `bwr_port_route_1.rst`_
   * - top-3
     - bwr_top
     - clock tree, detailed route and fill
     - +21.0 (-55.7 on the crossing bounds)
     - -188.1
     - +1.6 at FF
     - 1 track on 1 edge
     - 13
     - 104,450 in a 200.7 x 582.9 um die, 89% with the partitions
     - `bwr_top_route_1.rst`_
   * - port-4
     - bwr_port
     - clock tree, detailed route, fill, GDS and a whole sign-off run
     - +25.3
     - 0
     - +10.9 at FF
     - 18 tracks on 18 edges
     - 0
     - 13,357 in a 200.7 x 125.8 um die, 54%
     - `bwr_port_route_2.rst`_
   * - top-4
     - bwr_top
     - clock tree, detailed route and fill
     - +22.2
     - 0
     - -0.3 at FF (3 endpoints)
     - not read
     - 0
     - not read
     - `bwr_top_route_2.rst`_
   * - top-5
     - bwr_top
     - clock tree, detailed route, fill and GDS
     - +7.8
     - 0
     - +9.9 at FF
     - 112 tracks on 112 edges
     - 0
     - 104,446 in a 200.7 x 582.9 um die, 89% with the partitions
     - `bwr_top_route_2.rst`_
   * - top-6
     - bwr_top
     - clock tree, detailed route, fill, GDS and a whole sign-off run
     - +8.0
     - 0
     - +6.4 at FF
     - 89 tracks on 89 edges
     - 0 (890 in sign-off's routing check)
     - 104,446 in a 200.7 x 582.9 um die, 89% with the partitions
     - `bwr_top_route_3.rst`_
   * - port-5
     - bwr_port
     - rebuilt on a new machine: clock tree, detailed route, fill, GDS and a whole sign-off run
     - +25.3
     - 0
     - +10.9 at FF
     - 18 tracks on 18 edges
     - 0
     - 13,357 in a 200.7 x 125.8 um die, 54%
     - `bwr_port_route_3.rst`_
   * - port-6
     - bwr_port
     - run port-5's layout, a whole sign-off run with the queue tests (SIGNOFF PASS)
     - +25.3
     - 0
     - +10.9 at FF
     - 18 tracks on 18 edges
     - 0
     - 13,357 in a 200.7 x 125.8 um die, 54%
     - `bwr_port_route_3.rst`_
   * - top-7
     - bwr_top
     - rebuilt on a new machine: clock tree, detailed route, fill and GDS
     - +8.0
     - 0
     - +6.4 at FF
     - not read
     - 0 (746 in sign-off's routing check)
     - not read
     - `bwr_top_route_4.rst`_
   * - top-8
     - bwr_top
     - clock tree, detailed route, fill and GDS, on the abstract with joined pins
     - -9.8 (1 endpoint)
     - -9.8
     - +10.2 at FF
     - 89 tracks on 89 edges
     - 0 (0 in sign-off's routing check)
     - not read
     - `bwr_top_route_4.rst`_
   * - top-9
     - bwr_top
     - top-8 with the clock-stage ECO, GDS and a whole sign-off run
     - +10.1
     - 0
     - +10.2 at FF
     - 89 tracks on 89 edges
     - 0
     - 104,424 in a 200.7 x 582.9 um die, 89% with the partitions
     - `bwr_top_route_4.rst`_
   * - port-7
     - bwr_port
     - C1 and C2 in the RTL, the views' cuts beside the pins; make signoff from a fresh clone, whole sign-off run
     - +86.4
     - 0
     - +10.5 at FF
     - 13 tracks on 13 edges
     - 0
     - 13,439 in a 200.7 x 125.8 um die, 54%
     - `bwr_top_route_5.rst`_
   * - top-10
     - bwr_top
     - M7 straps, partition cuts in the abstract; the same make signoff, whole sign-off run
     - +44.0
     - 0
     - +10.7 at FF
     - 2 tracks on 2 edges (1 after repair)
     - 0
     - 104,558 in a 200.7 x 582.9 um die, 89% with the partitions
     - `bwr_top_route_5.rst`_
   * - port-eco-1
     - bwr_port (ECO)
     - relaxed-ordering ECO on run port-7's routed database, whole sign-off run
     - +86.4
     - 0
     - +10.5 at FF
     - incremental
     - 0
     - 91 cells added, 0 moved, 10 removed
     - `bwr_top_route_5.rst`_
   * - port-8
     - bwr_port
     - release 1.0: one make signoff of both revisions on a fresh clone, whole sign-off run (the layout of port-7)
     - +86.4
     - 0
     - +10.5 at FF
     - 13 tracks on 13 edges
     - 0
     - 13,439 in a 200.7 x 125.8 um die, 54%
     - `bwr_release_1.rst`_
   * - port-eco-2
     - bwr_port (ECO)
     - the same make, the first ECO patch on run port-8's database, whole sign-off run: failed coverage (review finding C7)
     - +86.4
     - 0
     - +10.5 at FF
     - incremental
     - 0
     - 91 cells added, 0 moved, 10 removed
     - `bwr_release_1.rst`_
   * - top-11
     - bwr_top
     - the same make, whole sign-off run with --record (the layout of top-10); in its timing audit at the landing, no verdict
     - +44.0
     - 0
     - +10.7 at FF
     - 2 tracks on 2 edges (1 after repair)
     - 0
     - 104,558 in a 200.7 x 582.9 um die, 89% with the partitions
     - `bwr_release_1.rst`_
   * - top-eco-1
     - bwr_top (ECO)
     - the same make, the base top's database around run port-eco-2's partition; stopped after its grid check once port-eco-2 had failed
     - +44.3
     - 0
     - +10.7 at FF
     - as top-11
     - 0
     - as top-11
     - `bwr_release_1.rst`_
   * - port-eco-3
     - bwr_port (ECO)
     - the ECO patch fixed for review finding C7, on run port-8's database, with its own checks; no sign-off run
     - +86.4
     - 0
     - +10.5 at FF
     - incremental
     - 0
     - 104 cells added, 0 moved, 10 removed
     - `bwr_release_1.rst`_
   * - port-9
     - bwr_port
     - one make signoff of the base revision on a fresh clone, whole sign-off run with --record (the layout of port-7)
     - +86.4
     - 0
     - +10.5 at FF
     - 13 tracks on 13 edges
     - 0
     - 13,439 in a 200.7 x 125.8 um die, 54%
     - `bwr_release_2.rst`_
   * - top-12
     - bwr_top
     - the same make, whole sign-off run with --record (the layout of top-10)
     - +44.0
     - 0
     - +10.7 at FF
     - 2 tracks on 2 edges (1 after repair)
     - 0
     - 104,558 in a 200.7 x 582.9 um die, 89% with the partitions
     - `bwr_release_2.rst`_
   * - port-eco-4
     - bwr_port (ECO)
     - the ECO patch fixed for review finding C7 (the layout of port-eco-3), whole sign-off run with --record
     - +86.4
     - 0
     - +10.5 at FF
     - incremental
     - 0
     - 104 cells added, 0 moved, 10 removed
     - `bwr_release_2.rst`_
   * - port-10
     - bwr_port
     - one make signoff of the base revision on a fresh clone of commit 605f5d8, whole sign-off run with --record (the layout of port-7)
     - +86.4
     - 0
     - +10.5 at FF
     - 13 tracks on 13 edges
     - 0
     - 13,439 in a 200.7 x 125.8 um die, 54%
     - `bwr_release_3.rst`_
   * - top-13
     - bwr_top
     - the same make, whole sign-off run with --record (the layout of top-10)
     - +44.0
     - 0
     - +10.7 at FF
     - 2 tracks on 2 edges (1 after repair)
     - 0
     - 104,558 in a 200.7 x 582.9 um die, 89% with the partitions
     - `bwr_release_3.rst`_
   * - port-eco-5
     - bwr_port (ECO)
     - the ECO stage on run port-10's database in the same clone after the make, whole sign-off run with --record: open on the listed miss
     - +86.4
     - 0
     - +10.5 at FF
     - incremental
     - 0
     - 104 cells added, 0 moved, 10 removed
     - `bwr_release_3.rst`_
   * - top-eco-2
     - bwr_top (ECO)
     - the base top's database around run port-eco-5's partition, whole sign-off run with --record: open on the listed miss, the 'tool:' rows and levels
     - +44.6
     - 0
     - +10.7 at FF
     - as top-13
     - 0
     - as top-13
     - `bwr_release_3.rst`_

   * - port-11
     - bwr_port
     - one make signoff of both revisions on a fresh clone of commit af4bd33, the RTL of the mends resynthesized and laid out again, whole sign-off run with --record: failed on mutants (25 of 30), open on the throughput goal
     - +45.6
     - 0
     - +10.1 at FF
     - 17 tracks on 17 edges
     - 0
     - 13,338 in a 200.2 x 125.8 um die, 54%
     - `bwr_release_4.rst`_
   * - port-eco-6
     - bwr_port (ECO)
     - the ECO stage on run port-11's database in the same make, whole sign-off run with --record: failed on a stale coverage row of the pending list, open on the listed miss and the throughput goal
     - +45.6
     - 0
     - +10.1 at FF
     - incremental
     - 0
     - 111 cells added, 0 moved, 10 removed
     - `bwr_release_4.rst`_
   * - port-12
     - bwr_port
     - whole sign-off run with --record of commit 0ddef26 (the better wrap check) on run port-11's layout: open on the throughput goal only
     - +45.6
     - 0
     - +10.1 at FF
     - as port-11
     - 0
     - as port-11
     - `bwr_release_4.rst`_
   * - top-14
     - bwr_top
     - the same make, whole sign-off run with --record: failed on levels (it reads run port-11), open on the 'tool:' rows and the throughput goal
     - +37.9
     - 0
     - +9.4 at FF
     - 3 tracks on 3 edges
     - 0
     - 116,721 um2 die (200.2 x 582.9 um)
     - `bwr_release_4.rst`_
   * - top-eco-3
     - bwr_top (ECO)
     - the base top's database around run port-eco-6's partition, whole sign-off run: killed by the kernel for memory after its equivalence check, no verdict
     - met (slack check passed)
     - 0
     - met
     - as top-14
     - not reached
     - as top-14
     - `bwr_release_4.rst`_

   * - port-13
     - bwr_port
     - fifth release make (commit 861f5f0, fresh clone, layout byte for byte that of port-11), whole sign-off run with --record: open on the throughput goal only
     - +45.6
     - 0
     - +10.1 at FF
     - as port-11
     - 0
     - as port-11
     - `bwr_release_5.rst`_
   * - port-eco-7
     - bwr_port (ECO)
     - the same make, ECO stage on run port-13's layout, whole sign-off run with --record: open on the ECO's listed miss and the throughput goal
     - +45.6
     - 0
     - +10.1 at FF
     - incremental
     - 0
     - 111 cells added, 0 moved, 10 removed
     - `bwr_release_5.rst`_
   * - top-15
     - bwr_top
     - the same make, whole sign-off run with --record: open on the 'tool:' rows, the throughput goal and levels (run port-13 is open on that goal)
     - +37.9
     - 0
     - +9.4 at FF
     - as top-14
     - 0
     - 116,721 um2 die (200.2 x 582.9 um)
     - `bwr_release_5.rst`_
   * - top-eco-4
     - bwr_top (ECO)
     - the same make, the base top's database around run port-eco-7's partition, whole sign-off run with --record: open on the same items as top-15 and the ECO's listed miss
     - +37.8
     - 0
     - +9.4 at FF
     - as top-14
     - 0
     - as top-15
     - `bwr_release_5.rst`_
   * - port-14
     - bwr_port
     - busy-bank mends, first RTL (commit a79cddd): whole flow, then sign-off with --only logic,layout,timing,decks: 21 passed, none failed; the die outgrew the locked goal
     - +30.4 (sign-off +45.6)
     - 0
     - +12.2 at FF (sign-off +10.6)
     - not read
     - 0
     - 26,511 um2 die, 53%
     - `bwr_busy_bank_1.rst`_
   * - top-16
     - bwr_top
     - the same RTL: whole flow, then sign-off with --only logic,layout,timing, stopped
     - +13.5
     - 0
     - +9.1 at FF
     - not read
     - 0
     - as top-15 but the wider partition
     - `bwr_busy_bank_1.rst`_
   * - port-15
     - bwr_port
     - busy-bank mends, claim rule (commit cb21755): whole flow
     - +45.7
     - 0
     - +10.5 at FF
     - not read
     - 0
     - 26,511 um2 die
     - `bwr_busy_bank_1.rst`_
   * - port-16
     - bwr_port
     - busy-bank mends, rest after a late result (commit a4ea725): whole flow; its ECO stage added 101 cells and removed 6, and the ECO's sign-off equiv failed on one register in a stopped make
     - +17.6
     - 0
     - +11.1 at FF
     - not read
     - 0
     - 26,511 um2 die
     - `bwr_busy_bank_1.rst`_
   * - top-17
     - bwr_top
     - the same RTL: whole flow, setup failed on the scan enable into u_port1
     - -20.2
     - -20.2
     - +6.0 at FF
     - not read
     - 0
     - as top-16
     - `bwr_busy_bank_1.rst`_
   * - top-18
     - bwr_top
     - scan enable branches (commit 63d1dec): whole flow
     - +18.3
     - 0
     - +10.2 at FF
     - not read
     - 0
     - as top-16
     - `bwr_busy_bank_1.rst`_
   * - port-17
     - bwr_port
     - locked core (commit 29ffc39), 4 threads: whole flow
     - +27.8
     - 0
     - +10.7 at FF
     - not read
     - 0
     - 25,248 um2 die, 55.9%
     - `bwr_busy_bank_1.rst`_
   * - port-18
     - bwr_port
     - the same commit, 8 threads as make signoff takes it: whole flow, the same figures as port-17; no sign-off
     - +27.8
     - 0
     - +10.7 at FF
     - not read
     - 0
     - 25,248 um2 die (200.66 x 125.82 um), 55.9%
     - `bwr_busy_bank_1.rst`_
   * - top-19
     - bwr_top
     - the same commit, around run port-18: whole flow; no sign-off
     - +18.7
     - 0
     - +10.4 at FF
     - not read
     - 0
     - 116,973 um2 die (200.66 x 582.93 um)
     - `bwr_busy_bank_1.rst`_
   * - port-19
     - bwr_port
     - sign-off of commit 2f81099 on run port-18's layout: SIGNOFF FAIL on gatesim (buckets timed out)
     - +35.3
     - 0
     - +10.5 at FF
     - 0
     - 0
     - 25,248 um2 die, 56.8%
     - `bwr_busy_bank_2.rst`_
   * - top-20
     - bwr_top
     - sign-off of commit 2f81099 on run top-19's layout: SIGNOFF FAIL, the netlist unreadable (a buffer named as its net)
     - +18.7
     - 0
     - +10.0 at FF
     - 0
     - 0
     - 116,973 um2 die (200.66 x 582.93 um)
     - `bwr_busy_bank_2.rst`_
   * - port-eco-8
     - bwr_port_eco
     - ECO stage of commit e412d7e: sign-off stopped after electrical failed slew (19 pins)
     - not read
     - 0
     - not read
     - 0
     - 0
     - 101 cells added, 6 removed
     - `bwr_busy_bank_2.rst`_
   * - port-eco-9
     - bwr_port_eco
     - ECO stage and sign-off of commit 3757c3e: SIGNOFF FAIL on gatesim, coverage and mutants
     - +35.3
     - 0
     - +10.5 at FF
     - 0
     - 0
     - 102 cells added, 6 removed
     - `bwr_busy_bank_2.rst`_
   * - port-20
     - bwr_port
     - make signoff of commit d120f03: the outline sized by the 52% rule, whole flow and sign-off: SIGNOFF OPEN on the throughput goal
     - +24.7
     - 0
     - +10.9 at FF
     - not read
     - 0
     - 26,567 um2 die (205.85 x 129.06 um), 53.9%
     - `bwr_outline_1.rst`_
   * - top-21
     - bwr_top
     - the same make, around run port-20: SIGNOFF FAIL on drc (V6 arrays of the grid stacked at u_port3's edge) and ir (VSS at one terminal)
     - +17.0
     - 0
     - +10.7 at FF
     - not read
     - 0 by the router; 4 V6 markers by sign-off
     - 122,663 um2 die (205.85 x 595.89 um)
     - `bwr_outline_1.rst`_
   * - port-eco-10
     - bwr_port_eco
     - the same make, the ECO stage on run port-20: SIGNOFF OPEN on the listed coverage miss and the throughput goal
     - +24.7
     - 0
     - +10.9 at FF
     - 0
     - 0
     - 101 cells added, 6 removed
     - `bwr_outline_1.rst`_
   * - top-eco-5
     - bwr_top_eco
     - the same make: sign-off not ended at the landing
     - not read
     - not read
     - not read
     - not read
     - not read
     - the base top's database
     - `bwr_outline_1.rst`_
   * - port-21
     - bwr_port
     - make signoff of the base revision on commit 893a0f5 (the top's grid clear of the partition edges, the release_in_flight test): the layout of run port-20, SIGNOFF OPEN on the throughput goal
     - +24.7
     - 0
     - +10.9 at FF
     - not read
     - 0
     - 26,567 um2 die (205.85 x 129.06 um), 53.9%
     - `bwr_grid_1.rst`_
   * - top-22
     - bwr_top
     - the same make: M6 stripes at offset 0.882 um, SIGNOFF OPEN on listed items only (drc passes)
     - +18.6
     - 0
     - +10.7 at FF
     - not read
     - 0 by the router; 0 by sign-off
     - 122,663 um2 die (205.85 x 595.89 um)
     - `bwr_grid_1.rst`_
   * - port-eco-11
     - bwr_port_eco
     - the ECO partition's sign-off on commit 893a0f5 in a second clone: SIGNOFF OPEN on the listed coverage miss and the throughput goal
     - +24.7
     - 0
     - +10.9 at FF
     - 0
     - 0
     - 101 cells added, 6 removed
     - `bwr_grid_1.rst`_
   * - top-eco-6
     - bwr_top_eco
     - the command's coverage and drc checks alone on the ECO top of commit 893a0f5 (no sign-off): drc passes, coverage open on the listed relaxed_toggle run
     - not read
     - not read
     - not read
     - not read
     - 0 by sign-off
     - the base top's database
     - `bwr_grid_1.rst`_
   * - port-22
     - bwr_port
     - make signoff of both revisions on commit 9fad3b3: the layout of run port-21, SIGNOFF OPEN on the throughput goal
     - +24.7
     - 0
     - +10.9 at FF
     - not read
     - 0
     - 26,567 um2 die (205.85 x 129.06 um), 53.9%
     - `bwr_release_6.rst`_
   * - top-23
     - bwr_top
     - the same make: the layout of run top-22, SIGNOFF OPEN on listed items only
     - +18.6
     - 0
     - +10.7 at FF
     - not read
     - 0 by the router; 0 by sign-off
     - 122,663 um2 die (205.85 x 595.89 um)
     - `bwr_release_6.rst`_
   * - port-eco-12
     - bwr_port_eco
     - the same make: the ECO stage's layout of run port-eco-11, SIGNOFF OPEN on the listed coverage miss and the throughput goal
     - +24.7
     - 0
     - +10.9 at FF
     - 0
     - 0
     - 101 cells added, 6 removed
     - `bwr_release_6.rst`_
   * - top-eco-7
     - bwr_top_eco
     - the same make: the base top's database around run port-eco-12's partition, whole sign-off run with --record: SIGNOFF FAIL on the mutant check (83.3% of 30 against 85%), open on the listed items of top-23 and the ECO rule's listed miss
     - +19.1
     - 0
     - +10.7 at FF
     - not read
     - 0 by sign-off
     - the base top's database
     - `bwr_release_6.rst`_
   * - port-23
     - bwr_port
     - make signoff of both revisions on commit 2ba4699: the layout of run port-21, SIGNOFF OPEN on the throughput goal
     - +24.7
     - 0
     - +10.9 at FF
     - not read
     - 0
     - 26,567 um2 die (205.85 x 129.06 um), 53.9%
     - `bwr_release_7.rst`_
   * - top-24
     - bwr_top
     - the same make: the layout of run top-22, SIGNOFF OPEN on listed items only
     - +18.6
     - 0
     - +10.7 at FF
     - not read
     - 0 by the router; 0 by sign-off
     - 122,663 um2 die (205.85 x 595.89 um)
     - `bwr_release_7.rst`_
   * - port-eco-13
     - bwr_port_eco
     - the same make: the ECO stage's layout of run port-eco-11, SIGNOFF OPEN on the listed coverage miss and the throughput goal
     - +24.7
     - 0
     - +10.9 at FF
     - 0
     - 0
     - 101 cells added, 6 removed
     - `bwr_release_7.rst`_
   * - top-eco-8
     - bwr_top_eco
     - the same make: the base top's database around run port-eco-13's partition, whole sign-off run with --record: SIGNOFF FAIL on the mutant check (83.3% of 30 against 85%, survivor 2 still alive), open on the listed items of top-24 and the ECO rule's listed miss
     - +19.1
     - 0
     - +10.7 at FF
     - not read
     - 0 by sign-off
     - the base top's database
     - `bwr_release_7.rst`_

.. _bwr_port_place_1.rst: bwr_port_place_1.rst
.. _bwr_top_place_1.rst: bwr_top_place_1.rst
.. _bwr_port_place_2.rst: bwr_port_place_2.rst
.. _bwr_top_place_2.rst: bwr_top_place_2.rst
.. _bwr_port_route_1.rst: bwr_port_route_1.rst
.. _bwr_top_route_1.rst: bwr_top_route_1.rst
.. _bwr_port_route_2.rst: bwr_port_route_2.rst
.. _bwr_top_route_2.rst: bwr_top_route_2.rst
.. _bwr_top_route_3.rst: bwr_top_route_3.rst
.. _bwr_port_route_3.rst: bwr_port_route_3.rst
.. _bwr_top_route_4.rst: bwr_top_route_4.rst
.. _bwr_top_route_5.rst: bwr_top_route_5.rst
.. _bwr_release_1.rst: bwr_release_1.rst
.. _bwr_release_2.rst: bwr_release_2.rst
.. _bwr_release_3.rst: bwr_release_3.rst
.. _bwr_release_4.rst: bwr_release_4.rst
.. _bwr_release_5.rst: bwr_release_5.rst
.. _bwr_release_6.rst: bwr_release_6.rst
.. _bwr_release_7.rst: bwr_release_7.rst
.. _bwr_busy_bank_1.rst: bwr_busy_bank_1.rst
.. _bwr_busy_bank_2.rst: bwr_busy_bank_2.rst
.. _bwr_outline_1.rst: bwr_outline_1.rst
.. _bwr_grid_1.rst: bwr_grid_1.rst

The pictures are ``bwr_port_routed.png`` (the routed partition, the layout of run port-20) and
``bwr_top_routed.png`` (the routed top, the layout of run top-22, with the partitions drawn from their
abstract). ``make pictures`` draws them
from the routed databases. At the top's scale the band's cells are too small to be drawn.
