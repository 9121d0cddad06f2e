Top grid clear of the partition edges
=====================================

Runs port-21 and top-22 are one ``make signoff`` of the base revision (``REVISIONS=base``) on a clone of
commit 893a0f5 beside the locked limits, with an empty build folder, and the sign-off command (version
1.6d) with ``--record`` on 8 cores for the partition and 11 for the top. Run top-eco-6 is the command's
coverage and drc checks alone (``--only coverage,drc``, 4 cores) on the ECO top of the same commit,
built in a second clone, so it is no sign-off. Run port-eco-11 is the ECO partition's sign-off of the
same commit in that clone (12 cores, ``--record``). The ECO top's whole sign-off was not made on this
commit.

The changes against the make of commit d120f03 (runs port-20, top-21, port-eco-10 and top-eco-5):

- The top's M6 stripes have an offset of 0.882 um where it was 0.54 um.
- The testbench has the directed test ``release_in_flight`` in the directed extra bench of all four
  configurations, and ``make release-lane-fault`` runs it on a copy of the RTL without the release
  lane's in-flight mark.
- The pending list has the ECO top's coverage row for ``test=relaxed_toggle`` seed 6.

The layouts, both built twice (once in each clone) with equal DEFs and GDS:

.. code-block:: text

   0defb25959ab2b6221896af77300f17e9d3997799b6a3f959a60146d3c282d89  bwr_port/9_route.def
   312bed3016109efb23f2981a44b5e5e4f5120d82fe185d4b88f030917c653551  bwr_top/8_eco.def
   cfb859534b2e1eb4aab65a2443ab86000de0a201ad17971ff5351722a9bf82ea  bwr_top/final.gds

The partition's DEF is that of run port-20, since nothing of the partition changed.

The V6 fault
------------

In run top-21 the command's drc found 4 markers of V6.S.1-2-3 and the own upper-layer DRC 16, all where
the M7 strap at x 19.16 to 19.70 um crosses the VDD stripe at y 128.916 to 129.204 um. That stripe lay
across u_port3's band-facing edge at 129.096 um. The grid cut it around the partition's own M6 wires
near the edge, which the partition's view carries as obstructions, into a 0.266 um piece that lay wholly
under the M7 strap. The core grid's M6-M7 connection put a 4 by 3 array on that piece, and the partition
grid's connection put two 4 by 1 arrays at its ends, 3 nm from the first. With the offset of 0.54 um,
four stripes lay across partition edges (y 129.06, 139.86, 326.70 and 595.62 um), and two pieces shorter
than 3 um were left.

The offset of 0.882 um moves every stripe by 0.342 um, so that no stripe crosses any of the seven
partition edges (each stripe lies at least 0.15 um from them), and no stripe piece shorter than 3 um is
left. The grid stage was read for V6 cuts of different arrays closer than 45 nm: 2 pairs at the old
offset, none at the new one. The top's route report then gave setup +18.9 ps at SS and hold +10.6 ps at
FF, against +17.0 and +10.7 ps in run top-21 (sign-off figures below).

.. code-block:: text

                          run top-21 (offset 0.54)   run top-22 (offset 0.882)
   sign-off drc           FAIL, 4 V6.S.1-2-3         PASS, 3 of 3
   own upper-layer DRC    FAIL, 16 V6.S.1-2-3        PASS, V6.S.1-2-3 0
   ECO top drc            not ended (top-eco-5)      PASS, 3 of 3 (run top-eco-6)

The top
-------

Run top-22 ended SIGNOFF OPEN, with 24 checks passed and only listed items open:

.. code-block:: text

   PASS  slack        36 of 36 items passed   setup +18.6 ps (func, SS), hold +10.7 ps (FF)
   PASS  equiv, lvs, routing, crossings, bench, coverage, gatesim, power (220.2 mW),
         mutants (26 of 30, 19 of 20; 83.3% by the design's own bench alone)
   PASS  drc          3 of 3 items passed
           note: the deck ran on 252 of the die's 1260 windows
   OPEN  parasitics   0 of 3 items passed     the listed 'tool:' rows (3,236 abutted ports)
   OPEN  electrical   12 of 13 items passed   port_buffers, the listed 'tool:' row
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 3.255 % (at most 2), 22.8 mV at u_port3 (102.924, 61.596) [open: tool: ...]
           fail drop/VSS: 2.7404 % (at most 2), 19.2 mV at u_port3 (102.924, 65.916) [open: tool: ...]
   OPEN  levels       bwr_port: run port-21 says OPEN
   OPEN  goals        bench_port_headers_per_kcycle: 1882 (at least 2000)
   SIGNOFF OPEN bwr_top (not signed off): 24 passed; open: ir, parasitics, electrical, levels, goals

The command's drop figures equal those of run top-21 within 0.001 points. Both are read at the one
terminal at u_port3's centre where the command loads the partition's whole current, away from the
stripes that moved. The own checks of the make all passed (19 of
19): the upper-layer DRC of the top with no V6.S.1-2-3 marker, the scan shift of both levels, the
four-state reset simulation, flat timing (setup +17.6 ps at SS, hold +10.6 ps at FF), the abutment check,
the own drop stage (0.848% on VDD and 0.973% on VSS with the partition's own drop), the target check and
each bad-input case.

The ECO top
-----------

Run top-eco-6 read the ECO top, whose database and GDS outside the partition equal the base top's (the
own frozen check of the same build):

.. code-block:: text

   OPEN  coverage     1 of 2 items passed
           error run: run test=relaxed_toggle,seed=6 of bwr_top_tb does not pass: BENCH FAIL: 1 errors
           in test relaxed_toggle, after: ERROR cycle 8094 (9001.084 ns) test relaxed_toggle: no
           completion with the attribute left ahead of an earlier posted write while the enable was set
           [open: the ECO patch fixed for review finding C7 ...]
   PASS  drc          3 of 3 items passed
           note: the deck ran on 252 of the die's 1260 windows
   SIGNOFF PARTIAL bwr_top_eco (not signed off): 1 passed; open: coverage; not run: the rest

The coverage run fails as the ECO rule's listed miss says, and the row now stands for this configuration
too.

Run port-eco-11 ended SIGNOFF OPEN with 27 checks passed, frozen, equiv, bench and mutants among them,
open on the throughput goal and on the same listed coverage run, with the figures of run port-eco-10
(setup +24.7 ps, hold +10.9 ps, mutants 90% and 75%). Its bench and mutant check ran the directed extra
bench with ``release_in_flight`` on the ECO sources.

The release-lane test
---------------------

With the statement that marks a queue in the release lane removed (``release_lane.sv``, the loop over
the two lane stages), a header of that queue that reaches stage E2 in the two cycles between the grant
and the release pins reads its queue as empty and passes east. It still leaves after the released
entry, 3 cycles after its stage E2, so no order check saw it, and every run passed. The new test lets a
held entry out with one credit and sends a second header of the same queue, or a completion behind a
held posted write, at distances of -4 to 7 cycles from that credit. It fails when a header whose stage
E2 came before the release pins is passed, or when one whose E2 came after is held, and unless both
cycles of the window are hit. On the RTL it passes in 12,431 cycles (seeds 1 to 5, and seeds 1 to 3 on
the ECO sources); on the copy without the mark it gives 6 errors on every seed from 1 to 5:

.. code-block:: text

   ERROR cycle 3267 (3633.460 ns) test release_in_flight: tag 35 port 0 posted dest 4 src 13 len 64
   accepted 3230 passed east, but at its stage E2 in cycle 3235 the earlier tag 31 port 0 posted dest 4
   src 12 len 64 accepted 3069 was not yet on the release pins (cycle 3237)
   BENCH FAIL: 6 errors in test release_in_flight

The mutant check's draw of run port-21 did not include that statement, and it caught 27 of 30 and 15 of
20 as in run port-20.

Run port-21 ended SIGNOFF OPEN with 27 checks passed, only the listed throughput goal open, and the
figures of run port-20: setup +24.7 ps, hold +10.9 ps, 52.2 mW, IR 0.39%, coverage 99.85% of lines and
98.24% of branches, gatesim 24 of 24, and mutants 90% and 75% (83.3% by the design's own bench alone).
