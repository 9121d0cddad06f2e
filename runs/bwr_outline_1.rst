Sign-off in the outline sized by the 52% rule
=============================================

Runs port-20, top-21, port-eco-10 and top-eco-5 are one ``make signoff`` of both revisions on a clone of
commit d120f03 beside the locked limits, with an empty build folder: both levels of the base revision
synthesized and laid out from the RTL of the busy-bank mends, the ECO stage on the routed partition, the
sign-off command (version 1.6d) on all four configurations with ``--record``, and the project's own
checks. Core counts were the make's pinned ones: 5 for each partition's sign-off, 3 for the upper-layer
DRC, 4 and 8 for the make's steps, then 8 for the top's sign-off and 7 for the ECO top's. Nothing else
ran on the machine's 15 cores but the drawing of the pictures for about 11 minutes. A first start of
the same make on commit ea09a09 was stopped after its first layout steps, when the top's bump file was
found to cover the old die; commit d120f03 writes it again.

``runs/signoff.csv`` holds the recorded figures of runs port-20, top-21 and port-eco-10; its
``bwr_top_eco`` rows are still those of run top-eco-4.

The changes against the runs of the last record (runs port-19 and top-20, commit 2f81099):

- The partition's core takes the size of the 52% rule on the present netlist, 204.768 um by 127.98 um,
  where it was held at 199.584 um by 124.74 um. The locked goals allow a die of 26,700 um2 for the
  partition and 123,300 um2 for the top.
- The top's bump file is written again for the new die.
- The testbench's workload has a sixth bank pattern, pairs beside another tenant's held entries that are
  paid, and the throughput figure is the lowest of the six per 1,000 cycles.
- The top's scan-enable branch buffers take names apart from their nets (commit 76a8d91), and the
  timestamp wrap runs in its own test (commit 3629e7a), both after run top-20.

The layouts, whose DEFs the same flow on another build folder of the same commit rebuilt byte for byte:

.. code-block:: text

   0defb25959ab2b6221896af77300f17e9d3997799b6a3f959a60146d3c282d89  bwr_port/9_route.def
   58a0dbbb9b45166985c302e8002745a669830a1da485b36a212d60d24320ea2a  bwr_port/final.gds
   24040fffc7730bc376874663e8e22a6e2f0d327abebcd462e3a926e82502946e  bwr_top/8_eco.def
   666c56d566dc7ddc2f8cf843a133abcbf00b02b6c267789e923340436cca8828  bwr_top/final.gds
   67cadbe930aa2be85226e2a1dc646e38464e7e6350142a9d02394cecb106c648  bwr_port_eco/9_route.def
   c114ef670141d4ca88900ac75292533b7e3960c6669ccac54dd1f2ebbf645f23  bwr_port_eco/final.gds
   24040fffc7730bc376874663e8e22a6e2f0d327abebcd462e3a926e82502946e  bwr_top_eco/8_eco.def
   67b36b0b10fda57fb106d0b03f43895441efe603d45d77827f3be58f56f24fbd  bwr_top_eco/final.gds

The partition
-------------

The flow's floorplan read 10,096 um2 of cells with every register as its scan twin, 3,277 um2 of macros
and about 225 um2 of taps, and sized a core of 204.768 um by 127.98 um (die 205.848 um by 129.06 um).
After routing the flow reported setup +17.6 ps at SS and hold +11.1 ps at FF, no router or antenna
violations, and 4.9% SLVT cells. Run port-20 ended SIGNOFF OPEN, with 27 checks passed and only the
listed throughput goal open:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
           setup/func/SS +24.7 ps, hold/func/FF +10.9 ps (both modes)
   PASS  bench        16 of 16 items passed
   PASS  power        4 of 4 items passed     52.2 mW on the workload
   PASS  coverage     3 of 3 items passed     lines 99.85 %, branches 98.24 %
                                              (99.6 % and 97.6 % by the design's own bench alone)
   PASS  ir           2 of 2 items passed     0.39 % (2.7 mV)
   PASS  drc          3 of 3 items passed     55 of 273 windows
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
           all: 90 % (at least 85), 27 of 30 caught; control: 75 % (at least 70), 15 of 20 caught
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
   OPEN  goals        4 of 5 items passed
           fail bench_port_headers_per_kcycle: 1882 (at least 2000) [open: ...]
           die_area_um2: 26567 (at most 26700)
   SIGNOFF OPEN bwr_port (not signed off): 27 passed; open: goals;
           not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off command reads 53.9% utilization (cells 10,743 um2 and macros 3,277 um2 in a core of
26,206 um2), 67,366 cells from synthesis, 12,912 registers and 74,823 placed cells. The project's target
check reads 52.9%, with fill and decap left out. Both lie within 52% plus or minus 3%; the locked core of
the runs before gave 56.8% and 55.9%.

Gatesim passed all 24 runs since the timestamp wrap left ``test=buckets``. The mutant check caught 27 of
30 with every bench; the design's own bench alone, which is what binds at a release, caught 25 (83.3%),
below 85%. The three survivors are those that change nothing at the pins (the README's Status).

Throughput
----------

The workload's figures on the routed sign-off run, per 1,000 cycles and the lowest over the four ports:

.. code-block:: text

   random               2000
   same_banks           2000
   rotating_banks       2000
   alternating_bucket   1999
   beside_unpaid        2000
   beside_paid          1882   (59 held entries paid in the 1,000-cycle window on every port)

Beside paid entries, each entry paid is a re-meter charge that waits 16 cycles for a free read of bank 7
and then claims the bank from ingress for one cycle, so the pairs lose one cycle for each entry paid.
Without the sixth pattern the lowest figure would be 1999, as in run port-19.

The ECO partition
-----------------

The ECO stage on the new base added 101 cells and removed 6, with 16 substitution points, 48 pins
rewired, 220 nets routed again and no router markers. The own equivalence check passed.

Run port-eco-10 ended SIGNOFF OPEN, with 27 checks passed, equiv, frozen and mutants among them (setup
+24.7 ps, hold +10.9 ps), and two listed items open: the throughput goal, and coverage, whose run
``test=relaxed_toggle,seed=6`` of the extra bench fails as the ECO rule's listed miss says ("no
completion with the attribute left ahead of an earlier posted write while the enable was set").

The top
-------

Run top-21 ended SIGNOFF FAIL, with 23 checks passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed   setup +17.0 ps (func, SS), hold +10.7 ps (FF)
   PASS  equiv, lvs, routing, bench, coverage, gatesim, power (220.1 mW), mutants (26 of 30, 19 of 20)
   OPEN  parasitics   0 of 3 items passed     the listed 'tool:' rows (3,236 abutted ports)
   OPEN  electrical   12 of 13 items passed   port_buffers, the listed 'tool:' row
   FAIL  ir           0 of 2 items passed
           fail drop/VSS: 2.74 % (at most 2), 19.2 mV at u_port3 (102.924, 65.916)
           fail drop/VDD: 3.2556 % (at most 2), 22.8 mV at u_port3 (102.924, 61.596) [open: tool: ...]
   FAIL  drc          3 of 4 items passed
           fail rule/V6.S.1-2-3: 4 of 'Min. spacing between V6 : 45nm' at (19.31, 129.18) in bwr_top,
           (19.31, 129.10) in bwr_top, (19.50, 129.10) in bwr_top and 1 more
           note: the deck ran on 252 of the die's 1260 windows
   OPEN  levels       bwr_port: run port-20 says OPEN
   OPEN  goals        bench_port_headers_per_kcycle: 1882 (at least 2000)
   SIGNOFF FAIL bwr_top (not signed off): 23 passed; failed: ir, drc;
           open: parasitics, electrical, levels, goals

The V6 markers are a fault of the top's grid. Where the M7 strap at x 19.16 to 19.70 um crosses the M6
stripe at y 128.916 to 129.204 um, which lies across u_port3's band-facing edge at 129.096 um, three V6
arrays stand over one another (two of 4 by 1 cuts and one of 4 by 3 cuts) with cuts 3 nm apart: the
core grid's M6 to M7 connection and the partition grid's both make vias on that crossing. The outline of
the runs before put no M6 stripe of the core grid across a partition's edge there. The grid was not
mended in this session.

The VSS drop is read, as the listed VDD drop is, at the one terminal where the command loads a
partition's whole current. VSS passed at 1.23% in run top-14 and rose with the bump grid written for the
larger die (pitch 26.4 um). The own stage (``make top-ir``) reads 0.48% on VDD and 0.59% on VSS at the
partitions' pins, and 0.85% and 0.97% with the partition's own drop. A 'tool:' row for VSS was added to
the pending list after the run; the run itself reads FAIL.

The ECO top
-----------

Run top-eco-5 had not ended when the session landed. The checks that had ended passed as in run top-21,
and ir failed on VSS as there (2.74%). Its drc check, on the same top database, can be expected to find
the same V6 markers.

The project's own checks
------------------------

The other own checks of the make passed: the scan shift of both levels and of the ECO revision, the four-state
reset simulation, flat timing (setup +17.6 ps at SS, hold +10.0 ps at FF; the ECO revision +10.4 ps
hold), the ECO top against the base top outside the partition, the abutment check, and each check's
bad-input case. Two own checks failed. The upper-layer DRC of the top (V3 to V9 on every window) found 16 markers of
V6.S.1-2-3, 8 at the crossing described under The top and 8 in the frames of the two via masters placed
there. The target check failed ``ir_sum_VSS`` (3.126%: 0.386% in the partition and the command's 2.740% at
the top), which the own figures (``ir_own_VSS`` 0.973%) pass; the others passed: outline 1.595:1,
utilization 52.9%, channels 10.81 um, SLVT 4.9% in the partition, 7.5% in the top, 58 macros.
