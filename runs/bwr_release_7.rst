Seventh release run: both revisions, whole, with the ECO test of a reloaded head
================================================================================

Runs port-23, port-eco-13, top-24 and top-eco-8 are one ``make signoff`` of both revisions on a fresh
clone of commit 2ba4699 with an empty build folder, beside the locked limits, on the machine's 15 cores:
both levels of the base revision synthesized and laid out from the RTL, the ECO stage on the routed
partition, the ECO top built as the base top's database around the ECO partition, the sign-off command
(version 1.6d) on all four configurations with ``--record``, and the project's own checks. Core counts
were the make's pinned ones (5 for each partition's sign-off, 3 for the upper-layer DRC, 4 and 8 for
the make's steps, then 8 for the top's sign-off and 7 for the ECO top's). Two to three more cores ran
testbench and mutant checks of later commits beside it, so its wall time is not comparable with run
top-eco-7's.

The cause
---------

Run top-eco-7 failed its mutant check on survivor 2, the flag that marks a held entry as a completion
written with its posted term inverted, so that no held entry is marked. A completion that becomes the
head of its queue straight from an enqueue takes the mark from the lane, and one that becomes the head
by a reload from the hold buffer takes it from that flag. The directed ECO tests put the completion at
the head straight from an enqueue, and the random runs of ``test=relaxed_toggle`` did not fail with the
flag lost.

Commit 2ba4699 adds ``test=relaxed_reload_head`` to the ECO testbench patch and to the ECO
configurations' extra bench. On every port an entry of the non-posted queue (a request, a completion
without the attribute, one with it) is held by its bucket's debt and arrives ahead of a posted write
held longer, and a paid completion with the attribute waits behind it. Once the entry ahead leaves, the
completion is the head by reload and, with CONTROL bit 0 set, must leave within 300 cycles, ahead of the
write. In the simulator it passes on the patched RTL (8,429 cycles) and fails on all four ports of a
copy with the posted term inverted for both ingress lanes ("did not leave within 300 cycles"). Against
commit 9fad3b3 nothing else changes: the make rebuilt every layout byte for byte.

.. code-block:: text

   0defb25959ab2b6221896af77300f17e9d3997799b6a3f959a60146d3c282d89  bwr_port/9_route.def
   58a0dbbb9b45166985c302e8002745a669830a1da485b36a212d60d24320ea2a  bwr_port/final.gds
   312bed3016109efb23f2981a44b5e5e4f5120d82fe185d4b88f030917c653551  bwr_top/8_eco.def
   cfb859534b2e1eb4aab65a2443ab86000de0a201ad17971ff5351722a9bf82ea  bwr_top/final.gds
   67cadbe930aa2be85226e2a1dc646e38464e7e6350142a9d02394cecb106c648  bwr_port_eco/9_route.def
   c114ef670141d4ca88900ac75292533b7e3960c6669ccac54dd1f2ebbf645f23  bwr_port_eco/final.gds
   312bed3016109efb23f2981a44b5e5e4f5120d82fe185d4b88f030917c653551  bwr_top_eco/8_eco.def
   0aa326df3a341cc192a0f9fd612e2ef0bc127484ecbda3e0d2e5b152621a627c  bwr_top_eco/final.gds

Order and wall time
-------------------

.. code-block:: text

   PASS  build-port (352 s)
   PASS  build-top (261 s)
   PASS  build-eco (420 s)
   PASS  equiv-port-eco (44 s)
   PASS  scan-port (28 s)
   PASS  scan-port-fails-on-bad-input (29 s)
   PASS  scan-top (38 s)
   PASS  scan-top-fails-on-bad-input (49 s)
   PASS  four-state (5 s)
   PASS  four-state-fails-on-bad-input (5 s)
   PASS  flat-timing (149 s)
   PASS  flat-timing-fails-on-bad-input (14 s)
   PASS  abutment-fails-on-bad-input (2 s)
   PASS  drc-upper-fails-on-bad-input (8 s)
   PASS  scan-port-eco (22 s)
   PASS  scan-top-eco (45 s)
   PASS  four-state-eco (3 s)
   PASS  flat-timing-eco (124 s)
   PASS  top-frozen-eco (57 s)
   PASS  top-frozen-eco-fails-on-bad-input (95 s)
   PASS  signoff-port (7962 s)
   SIGNOFF OPEN bwr_port (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, l
   PASS  abutment (7 s)
   PASS  signoff-port-eco (8946 s)
   SIGNOFF OPEN bwr_port_eco (not signed off): 27 passed; open: coverage, goals; not applicable: antenna, rebu
   PASS  abutment-eco (20 s)
   PASS  drc-upper (9430 s)
   PASS  signoff-top (7096 s)
   SIGNOFF OPEN bwr_top (not signed off): 24 passed; open: ir, parasitics, electrical, levels, goals; not appl
   PASS  top-ir (25 s)
   PASS  targets (18 s)
   PASS  targets-fail-on-bad-input (8 s)
   FAIL  signoff-top-eco (9071 s)
   PASS  top-ir-eco (32 s)
   PASS  targets-eco (36 s)
   failed: signoff-top-eco
   31 passed, 1 failed, wall time 5 h 19 min (19182 s)

Every check of all four configurations ran to its verdict. The make failed on one step, the ECO top's
sign-off, on its mutant check (below); the other 31 steps passed.

The partitions
--------------

Run port-23 passed 27 checks, the lock check among them, and is open only on the throughput goal. Every
figure equals run port-22's:

.. code-block:: text

   PASS  slack        36 of 36 items passed   setup +24.7 ps (func, SS), hold +10.9 ps (FF), both modes
   PASS  lock, equiv, lvs, routing, drc (55 of 273 windows), rtl, gatesim, bench, power (52.2 mW),
         ir (VDD 0.369%, VSS 0.386%), electrical (13 of 13), parasitics (3 of 3)
   PASS  coverage     lines 99.85 %, branches 98.24 %
   PASS  mutants      all 90% (27 of 30), control 75% (15 of 20); 83.3% and 75% by the design's own
                      bench alone, which is what binds at a release
   OPEN  goals        fail bench_port_headers_per_kcycle: 1882 (at least 2000) [open: ...]
   SIGNOFF OPEN bwr_port (not signed off): 27 passed; open: goals; not applicable: frozen, antenna,
           rebuilt, levels, faults, record

Run port-eco-13 passed 27 checks, among them lock, frozen (101 cells added, 0 moved, 6 removed),
equivalence, LVS, slack (setup +24.7 ps, hold +10.9 ps), bench (16 of 16, with the new run) and mutants
(90% and 75%), and is open on the ECO's listed miss and the throughput goal, as run port-eco-12 was:

.. code-block:: text

   OPEN  coverage     1 of 2 items passed
           error run: run test=relaxed_toggle,seed=6 of bwr_top_tb does not pass: BENCH FAIL: 1 errors
           in test relaxed_toggle, after: ERROR cycle 8094 (9001.084 ns) test relaxed_toggle: no
           completion with the attribute left ahead of an earlier posted write while the enable was set
           [open: ...]
   OPEN  goals        fail bench_port_headers_per_kcycle: 1882 (at least 2000) [open: ...]
   SIGNOFF OPEN bwr_port_eco (not signed off): 27 passed; open: coverage, goals; not applicable:
           antenna, rebuilt, levels, faults, record

The new run passes in the coverage check's build too; only seed 6 of ``test=relaxed_toggle`` fails
there.

The top
-------

Run top-24 passed 24 checks and is open on the three 'tool:' rows, on levels, which reads run port-23's
verdict, and on the throughput goal. Every figure equals run top-23's:

.. code-block:: text

   PASS  slack        36 of 36 items passed   setup +18.6 ps (func, SS), hold +10.7 ps (FF), both modes
   PASS  lock, equiv, lvs, routing, crossings, bench, gatesim (24 of 24), power (220.2 mW), macros,
         drc (252 of 1260 windows)
   PASS  coverage     lines 99.75 %, branches 98.28 %
   PASS  mutants      all 86.7% (26 of 30), control 95% (19 of 20); 83.3% and 95% by the design's own
                      bench alone; survivors 6, 10, 16 and 24 (all) and 93 (control), those of run top-23
   OPEN  parasitics   fail SS, TT, FF: 3236 of 24656 loaded nets have no or partial parasitics [open: tool: ...]
   OPEN  electrical   fail port_buffers: 3236 ports meet logic with no buffer or pad between [open: tool: ...]
   OPEN  ir           fail drop/VDD: 3.255 % (at most 2), 22.8 mV at u_port3 (102.924, 61.596) [open: tool: ...]
                      fail drop/VSS: 2.7404 % (at most 2), 19.2 mV at u_port3 (102.924, 65.916) [open: tool: ...]
   OPEN  levels       fail bwr_port: build/signoff/bwr_port/report.json says OPEN [open: listed at the
                      block's level]
   OPEN  goals        fail bench_port_headers_per_kcycle: 1882 (at least 2000) [open: ...]
   SIGNOFF OPEN bwr_top (not signed off): 24 passed; open: ir, parasitics, electrical, levels, goals;
           not applicable: frozen, antenna, rebuilt, faults, record

The ECO top
-----------

Run top-eco-8 passed 22 checks, among them lock, slack, equivalence, LVS, drc, gatesim, power and bench
(16 of 16, with ``test=relaxed_reload_head``), and ended **SIGNOFF FAIL** on its mutant check, as run
top-eco-7 did:

.. code-block:: text

   PASS  slack        36 of 36 items passed   setup +19.1 ps (func, SS), hold +10.7 ps (FF), both modes
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
           note: all: 80.0% by the design's own bench alone, which is what binds at a release
           note: survivor 2 (all): eco/src/rtl/queue_manager.sv:329: '!lane_posted[lane]' inverted, in
                 the logic of u_port3.u_queue_manager.entry_completion
           note: survivors 6, 10, 16 and 24 (all), 93 (control): those of run top-24
   OPEN  coverage     error run: run test=relaxed_toggle,seed=6 ... [open: ...]
   OPEN  parasitics, electrical (port_buffers), ir (drop/VDD 3.2553 %, drop/VSS 2.7406 %) [open: tool: ...]
   OPEN  levels, goals (bench_port_headers_per_kcycle 1882) [open: ...]
   SIGNOFF FAIL bwr_top_eco (not signed off): 22 passed; failed: mutants; open: coverage, ir, parasitics,
           electrical, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

The new test did not catch survivor 2. Run again by hand with the command's mutant model
(``+signoff_mutant=2``), ``test=relaxed_reload_head`` passes in 8,429 cycles, as it does with no mutant
on. The command inverts the term in one of the two copies that the loop over the ingress lanes
unrolls, while the copy of the RTL on which the test was seen to fail had it inverted for both lanes.
The test's completions therefore reach the hold buffer on the lane whose copy is intact. The test that
closes the miss must hold the completion from the other lane, for instance by sending it in the same
cycle as another header; it is not written, and the mutant check was not run again. The check stays a
failed check with no pending row.

The 'tool:' rows read for the ECO top its own figures, equal to run top-eco-7's.

The own checks
--------------

Every own check of the make passed, each bad-input case among them, with the figures of the make of
commit 9fad3b3:

- The upper-layer DRC of the whole top (V3 to V9 on every window): the six rules held to zero markers
  have none.
- Flat timing of the top with each partition's routed netlist and parasitics: setup +17.6 ps at SS and
  hold +10.6 ps at FF for the base revision, setup +17.6 ps and hold +10.2 ps for the ECO revision.
- The own drop stage: 0.848% on VDD and 0.973% on VSS (base), with the partition's own drop.
- The abutment check of both revisions, the scan shift of both levels of both revisions, the four-state
  reset simulation, the target checks (22 of 22) and the ECO top's frozen check.

The rows that ``--record`` wrote to ``runs/signoff.csv`` equal those of the make of commit 9fad3b3.

After the make
--------------

Commit 18f3065 runs the cases of ``test=busy_bank_remeter`` also on bank 2 of every port, for survivor
24 of the base top (one bit of the bank number in the meter's operation claim). The sign-off command's
checks were run alone on that commit, not as part of a make: design and bench (16 of 16 passed),
coverage of the top (passed, 99.5% of lines and 97.8% of branches by the design's own bench alone) and
the top's mutant check:

.. code-block:: text

   PASS  mutants      2 of 2 items passed
           all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
           control: 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
           survivors 6, 10, 16 (all) and 93 (control); 24 caught by test=busy_bank_remeter

Since the run is in an extra bench, the share of the design's own bench alone does not change. The
partition's and both ECO configurations' sign-off runs were not repeated on that commit.
