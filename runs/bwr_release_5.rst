Fifth release run: both revisions, whole, after the wrap check
==============================================================

Runs port-13, port-eco-7, top-15 and top-eco-4 are one ``make signoff`` of both revisions on a fresh
clone of commit 861f5f0 with an empty build folder, on the machine's 15 cores with nothing else
running: both levels of the base revision synthesized and laid out from the RTL, the ECO stage on the
routed partition, the sign-off command (version 1.6d) on all four configurations with ``--record``, and
the project's own checks. Core counts were the make's pinned ones: 5 for each partition's sign-off, 3
for the upper-layer DRC, 4 and 8 for the make's steps, then 8 for the top's sign-off and 7 for the ECO
top's. It is the first whole make with the wrap check of commit f7afb83, and the first in which the ECO
top's sign-off ran to its verdict on the base of the regulation and scheduling mends.

The RTL, the flow and the constraints are those of the fourth release run, and the make rebuilt the
same layouts, byte for byte:

.. code-block:: text

   7f17515e57c551cd35966572f89c60197348f300905bc04acf94408e4b3519d5  bwr_port/9_route.def
   e3a682f2d312519fb93eb334c3b34627c50ad70261d6716fba84839984782729  bwr_port/final.gds
   6bf76e6684d404e93406cdadb22403b31c4a81712b53d44730a4ced976216e62  bwr_top/8_eco.def
   d9821df4f1d31b3dacf5569be59923aa025a8151b2c027366f19cc0d7979a86e  bwr_top/final.gds
   f1e806d3bd0db058802b8be57568a4ed3f92481dfc0a771c37c888bb8aafcfb2  bwr_port_eco/9_route.def
   924ebea218652e5ed0ed5ef43b9c2d6c677df0419c0b161b2bc022ad25a62c67  bwr_port_eco/final.gds
   6bf76e6684d404e93406cdadb22403b31c4a81712b53d44730a4ced976216e62  bwr_top_eco/8_eco.def
   de0354bbcd3ef2b8a501cbbff573544d55487fff92236c707512be00a541d7c5  bwr_top_eco/final.gds

The clone stood where no lock of the sign-off limits was in reach, so the lock check of all four runs
reads "not applicable". The lock check was run alone (``--only lock``) on all four configurations of a
clone of the same commit beside the lock, and passed on each; the whole runs did not compare it.

Order and wall time
-------------------

.. code-block:: text

   PASS  build-port (359 s)
   PASS  build-top (257 s)
   PASS  build-eco (330 s)
   PASS  equiv-port-eco (37 s)
   PASS  scan-port (18 s)
   PASS  scan-port-fails-on-bad-input (18 s)
   PASS  scan-top (23 s)
   PASS  scan-top-fails-on-bad-input (30 s)
   PASS  four-state (2 s)
   PASS  four-state-fails-on-bad-input (2 s)
   PASS  flat-timing (131 s)
   PASS  flat-timing-fails-on-bad-input (14 s)
   PASS  abutment-fails-on-bad-input (1 s)
   PASS  drc-upper-fails-on-bad-input (11 s)
   PASS  scan-port-eco (17 s)
   PASS  scan-top-eco (40 s)
   PASS  four-state-eco (4 s)
   PASS  flat-timing-eco (136 s)
   PASS  top-frozen-eco (40 s)
   PASS  top-frozen-eco-fails-on-bad-input (80 s)
   PASS  signoff-port (7227 s)
   SIGNOFF OPEN bwr_port (not signed off): 26 passed; open: goals;
     not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  abutment (9 s)
   PASS  signoff-port-eco (7754 s)
   SIGNOFF OPEN bwr_port_eco (not signed off): 26 passed; open: mutants, goals;
     not applicable: lock, antenna, rebuilt, levels, faults, record
   PASS  abutment-eco (11 s)
   PASS  drc-upper (8132 s)
   PASS  signoff-top (6125 s)
   SIGNOFF OPEN bwr_top (not signed off): 23 passed; open: ir, parasitics, electrical, levels, goals;
     not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS  top-ir (15 s)
   PASS  targets (12 s)
   PASS  targets-fail-on-bad-input (5 s)
   PASS  signoff-top-eco (7291 s)
   SIGNOFF OPEN bwr_top_eco (not signed off): 22 passed;
     open: mutants, ir, parasitics, electrical, levels, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS  top-ir-eco (14 s)
   PASS  targets-eco (17 s)
   32 passed, 0 failed, wall time 4 h 27 min (16070 s)

Every step passed, and the four sign-off runs ended OPEN with no check failed. The make took 4 h 27 min
against 2 h 43 min for the fourth release run with the same steps: synthesis and layout of the partition
took 359 s against 217 s, and the partition's sign-off 7,227 s against 4,416 s, so this machine ran the
same work about 1.6 times slower, with nothing else on it. The make pins its core counts, and its
layouts repeat byte for byte at those counts (above).

The partitions
--------------

Run port-13 passed 26 checks and is open only on the throughput goal:

.. code-block:: text

   PASS  slack        36 of 36 items passed
           setup/func/SS +45.6 ps, hold/func/FF +10.1 ps (both modes)
   PASS  equiv, lvs, routing, drc (55 of 273 windows), rtl, gatesim, bench, power (51.1 mW), ir (0.44%)
   PASS  coverage     lines 99.8 %, branches 98.2 % (99.5 % and 97.5 % by the design's own bench alone)
   PASS  mutants      2 of 2 items passed, 7208 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: survivor 4 (all): rtl/meter_bypass.sv:124: u_meter.u_bypass.e1_pick_age[24] stuck at 0 ...
           note: survivor 16 (all): rtl/first_one.sv:26: ... level_found[46] stuck at 0 ...
           note: survivor 22 (all): rtl/sram_64x64.sv:29: u_meter.g_bank[3].u_bank.address_valid stuck at 1 ...
           note: survivor 26 (all): rtl/clock_gate.sv:8: ... test_enable stuck at 1 ...
           note: control: 70.0% by the design's own bench alone, which is what binds at a release
   OPEN  goals        4 of 5 items passed
           fail bench_port_headers_per_kcycle: 1990 (at least 2000) [open: ...]
   SIGNOFF OPEN bwr_port (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna,
           rebuilt, levels, faults, record

Its mutant check scored 86.7% (26 of 30) and 75% (15 of 20) of control, as run port-12 did on the
same layout. With the design's own bench alone, which is what a release run binds, the control figure
is 70.0%, exactly the bar of 70%. Every figure and every row that ``--record``
wrote equals run port-11's and port-12's: ``runs/signoff.csv`` did not change.

Run port-eco-7 passed 26 checks, among them frozen (111 cells added, 0 moved, 10 removed), equivalence,
LVS, slack (+45.6 ps setup, +10.1 ps hold) and coverage (99.8% and 98.2%), and is open on the ECO's
listed miss and the throughput goal:

.. code-block:: text

   OPEN  mutants      0 of 1 items passed, 7394 s
           error run: with no mutant on, run test=relaxed_toggle,seed=3 of bwr_top_tb does not pass on the
           RTL as Yosys reads it: BENCH FAIL: 1 errors in test relaxed_toggle, after: ERROR cycle 8368
           (9305.772 ns) test relaxed_toggle: no completion with the attribute left ahead of an earlier
           posted write while the enable was set ... [open: ...]
   OPEN  goals        5 of 6 items passed
           fail bench_port_headers_per_kcycle: 1990 (at least 2000) [open: ...]
   SIGNOFF OPEN bwr_port_eco (not signed off): 26 passed; open: mutants, goals; not applicable: lock,
           antenna, rebuilt, levels, faults, record

Its coverage check passes without the coverage rows that the fourth release run removed from the pending
list. Its record rows equal run port-eco-6's.

The top
-------

Run top-15 passed 23 checks, and is open on the three 'tool:' rows, on levels, which reads run port-13's
verdict (open on the listed throughput goal), and on the throughput goal itself:

.. code-block:: text

   PASS  slack        36 of 36 items passed
           setup/func/SS 0.037877 ns, hold/func/FF 0.009435 ns (both modes)
   PASS  sdc, exceptions, constrained, clocks (the timing audit)
   PASS  lvs, routing, drc (248 of 1,239 windows), equiv, rtl, gatesim, bench, power (215.8 mW)
   PASS  coverage     lines 99.747 %, branches 98.211 % (99.5 % and 97.7 % by the design's own bench alone)
   PASS  mutants      86.667 % (26 of 30), control 95 % (19 of 20)
   OPEN  ir           drop/VDD 3.3914 % (at most 2), 23.7 mV at u_port3 (100.116, 62.652) [open: tool: ...]
   OPEN  parasitics   3236 of 24946 loaded nets have no or partial parasitics [open: tool: ...]
   OPEN  electrical   port_buffers: 3236 ports meet logic with no buffer [open: tool: ...]
   OPEN  levels       fail bwr_port: .../bwr_port/report.json says OPEN [open: listed at the block's level]
   OPEN  goals        fail bench_port_headers_per_kcycle: 1990 (at least 2000) [open: ...]
   SIGNOFF OPEN bwr_top (not signed off): 23 passed; open: ir, parasitics, electrical, levels, goals

Every figure equals run top-14's, and its record rows did not change. The top's levels check no longer
fails: it reads a partition run whose only open item is listed.

Run top-eco-4 is the ECO top's first whole sign-off on the base of the mends. It passed 22 checks and is
open on the same items as run top-15 and on the ECO's listed miss:

.. code-block:: text

   PASS  slack        36 of 36 items passed
           setup/func/SS 0.03775 ns, hold/func/FF 0.009435 ns (both modes)
   PASS  sdc, exceptions, constrained, clocks (the timing audit)
   PASS  lvs, routing, drc (248 of 1,239 windows), equiv, rtl, gatesim, bench, power (215.8 mW)
   PASS  coverage     lines 99.748 %, branches 98.223 % (99.5 % and 97.7 % by the design's own bench alone)
   OPEN  mutants      error run: with no mutant on, run test=relaxed_toggle,seed=3 of bwr_top_tb does
                      not pass on the RTL as Yosys reads it ... [open: ...]
   OPEN  ir           drop/VDD 3.3917 % (at most 2), 23.7 mV at u_port3 (100.116, 62.652) [open: tool: ...]
   OPEN  parasitics   3236 of 24946 loaded nets have no or partial parasitics [open: tool: ...]
   OPEN  electrical   port_buffers: 3236 ports meet logic with no buffer [open: tool: ...]
   OPEN  levels       fail bwr_port: build/signoff/bwr_port_eco/report.json says OPEN [open: listed at
                      the block's level]
   OPEN  goals        fail bench_port_headers_per_kcycle: 1990 (at least 2000) [open: ...]
   SIGNOFF OPEN bwr_top_eco (not signed off): 22 passed; open: mutants, ir, parasitics, electrical, levels, goals

``--record`` replaced the rows of ``bwr_top_eco`` in ``runs/signoff.csv``, which were still those of run
top-eco-2 on the base before the mends: setup slack +37.8 ps (+46.7 before), hold +9.4 ps (+10.5),
215.8 mW (203.1), die 116,721 um2 (116,973), and the throughput figures of the four bank patterns.

Own checks
----------

Every own check of the make passed, each also failing on its bad input where it has one: scan shift
through every chain of both levels and of the ECO revision, the four-state reset simulation, flat timing
across the hierarchy (setup +35.2 ps, hold +9.6 ps, both revisions), the abutment check, the upper-layer
DRC of the whole top (8,132 s), the ECO top against the base top, the drop at the partitions' pins under
sign-off's loads, and the target check (22 targets), for both revisions. The own drop stage reads 0.31%
on VDD and 0.66% on VSS at the partitions' pins, 0.73% and 1.10% with the partition's own drop, for
both revisions; this is the first make in which the ECO top's drop and target checks ran on the base of
the mends.

Local CI run
------------

CI's script was run after the make, with the machine to itself, on a clean clone of commit 861f5f0 with
an empty HOME. It passed:

.. code-block:: text

   PASS  flow-port (78 s)
   PASS  placed-port (4 s)
   PASS  equiv_port (43 s)
   PASS  early-port (363 s)
   PASS  early-top (124 s)
   PASS  floorplan-check (7 s)
   PASS  floorplan-check-fails-on-bad-input (3 s)
   PASS  scan-port (15 s)
   PASS  scan-port-fails-on-bad-input (12 s)
   PASS  four-state (5 s)
   PASS  four-state-fails-on-bad-input (4 s)
   PASS  targets-check-fails-on-bad-input (10 s)
   PASS  abutment-check-fails-on-bad-input (2 s)
   PASS  function-port (1774 s)
   PASS  function-top (1774 s)
   PASS  coverage-port (1970 s)
   PASS  coverage-top (2060 s)
   17 passed, 0 failed

What was not run or not finished
--------------------------------

- The lock check inside the four whole runs (the clone had no lock in reach); it was run alone on the
  same commit, see above.
- DRC of the cells' layers on every window, as before (runs of the kit's whole deck never finished).
- The mutant survivors that stay in the draw: in the partition a bypass age of the re-meter lane
  (``meter_bypass.sv``), a member of the first-one tree (``first_one.sv``), a macro's read enable held
  high (``sram_64x64.sv``) and a clock gate's test pin held high (``clock_gate.sv``), and five in
  control logic; in the top a bit of a round-robin pointer's wrap value (``round_robin.sv``), a bit of
  a held command burst (``meter.sv``), a clock gate's enable held high (``clock_gate.sv``) and a bit of a
  re-meter operation's bank (``bwr_pkg.sv``), and one in control logic, a command's taken flag
  (``meter.sv``). None is tested further.
- No mutant of the ECO revision is scored (the listed miss above).
