Sixth release run: both revisions, whole, in the delivered outline
===================================================================

Runs port-22, port-eco-12, top-23 and top-eco-7 are one ``make signoff`` of both revisions on a fresh
clone of commit 9fad3b3 with an empty build folder, beside the locked limits, on the machine's 15 cores
with nothing else running: both levels of the base revision synthesized and laid out from the RTL, the
ECO stage on the routed partition, the ECO top built as the base top's database around the ECO
partition, the sign-off command (version 1.6d) on all four configurations with ``--record``, and the
project's own checks. Core counts were the make's pinned ones: 5 for each partition's sign-off, 3 for
the upper-layer DRC, 4 and 8 for the make's steps, then 8 for the top's sign-off and 7 for the ECO top's.
It is the first whole sign-off of the ECO top in the outline of commit d120f03 and the grid of commit
2f4080f.

Against the make of commit 893a0f5 (runs port-21, top-22, port-eco-11 and top-eco-6), commit 9fad3b3
changes no RTL, constraint or flow file. The pending list has no row ``bwr_top_eco:mutants:run``, since
the ECO partition's mutant check of run port-eco-11, which runs the same testbench runs on the same
patched RTL, passed every run with no mutant on. The make rebuilt the layouts of that commit byte for
byte:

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

   PASS  build-port (373 s)
   PASS  build-top (256 s)
   PASS  build-eco (373 s)
   PASS  equiv-port-eco (38 s)
   PASS  scan-port (15 s)
   PASS  scan-port-fails-on-bad-input (16 s)
   PASS  scan-top (29 s)
   PASS  scan-top-fails-on-bad-input (29 s)
   PASS  four-state (3 s)
   PASS  four-state-fails-on-bad-input (2 s)
   PASS  flat-timing (134 s)
   PASS  flat-timing-fails-on-bad-input (13 s)
   PASS  abutment-fails-on-bad-input (2 s)
   PASS  drc-upper-fails-on-bad-input (9 s)
   PASS  scan-port-eco (27 s)
   PASS  scan-top-eco (58 s)
   PASS  four-state-eco (5 s)
   PASS  flat-timing-eco (174 s)
   PASS  top-frozen-eco (56 s)
   PASS  top-frozen-eco-fails-on-bad-input (105 s)
   PASS  signoff-port (7334 s)
   SIGNOFF OPEN bwr_port (not signed off): 27 passed; open: goals;
     not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  abutment (7 s)
   PASS  signoff-port-eco (8759 s)
   SIGNOFF OPEN bwr_port_eco (not signed off): 27 passed; open: coverage, goals;
     not applicable: antenna, rebuilt, levels, faults, record
   PASS  abutment-eco (17 s)
   PASS  drc-upper (9187 s)
   PASS  signoff-top (6637 s)
   SIGNOFF OPEN bwr_top (not signed off): 24 passed; open: ir, parasitics, electrical, levels, goals;
     not applicable: frozen, antenna, rebuilt, faults, record
   PASS  top-ir (15 s)
   PASS  targets (11 s)
   PASS  targets-fail-on-bad-input (4 s)
   FAIL  signoff-top-eco (7679 s)
   SIGNOFF FAIL bwr_top_eco (not signed off): 22 passed; failed: mutants;
     open: coverage, ir, parasitics, electrical, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  top-ir-eco (25 s)
   PASS  targets-eco (23 s)
   failed: signoff-top-eco
   31 passed, 1 failed, wall time 4 h 52 min (17543 s)

Every check of all four configurations ran to its verdict. The make failed on one step: the ECO top's
sign-off, whose mutant check failed (below). The other 31 steps passed.

The partitions
--------------

Run port-22 passed 27 checks, the lock check among them, and is open only on the throughput goal:

.. code-block:: text

   PASS  slack        36 of 36 items passed   setup +24.7 ps (func, SS), hold +10.9 ps (FF), both modes
   PASS  lock, equiv, lvs, routing, drc (55 of 273 windows), rtl, gatesim, bench, power (52.2 mW),
         ir (0.39%), electrical (13 of 13, port_buffers among them), parasitics (3 of 3)
   PASS  coverage     lines 99.85 %, branches 98.24 % (99.6 % and 97.6 % by the design's own bench alone)
   PASS  mutants      2 of 2 items passed
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
           note: survivor 17 (all): rtl/first_one.sv:26: ... level_found[46] stuck at 0 ...
           note: survivor 22 (all): rtl/sram_64x64.sv:29: u_meter.g_bank[3].u_bank.address_valid stuck at 1 ...
           note: survivor 26 (all): rtl/clock_gate.sv:8: ... u_read_gate.test_enable stuck at 1 ...
           note: control: 75.0% by the design's own bench alone, which is what binds at a release
   OPEN  goals        4 of 5 items passed
           fail bench_port_headers_per_kcycle: 1882 (at least 2000) [open: ...]
   SIGNOFF OPEN bwr_port (not signed off): 27 passed; open: goals; not applicable: frozen, antenna,
           rebuilt, levels, faults, record

Its mutant check scored 90% (27 of 30) and 75% (15 of 20) of control.

Run port-eco-12 passed 27 checks, among them lock, frozen (101 cells added, 0 moved, 6 removed),
equivalence, LVS, slack (setup +24.7 ps, hold +10.9 ps) and mutants (90% and 75%; 83.3% and 75% by the
design's own bench alone), and is open on the ECO's listed miss and the throughput goal:

.. code-block:: text

   OPEN  coverage     1 of 2 items passed
           error run: run test=relaxed_toggle,seed=6 of bwr_top_tb does not pass: BENCH FAIL: 1 errors
           in test relaxed_toggle, after: ERROR cycle 8094 (9001.084 ns) test relaxed_toggle: no
           completion with the attribute left ahead of an earlier posted write while the enable was set
           [open: ...]
   OPEN  goals        5 of 6 items passed
           fail bench_port_headers_per_kcycle: 1882 (at least 2000) [open: ...]
   SIGNOFF OPEN bwr_port_eco (not signed off): 27 passed; open: coverage, goals; not applicable:
           antenna, rebuilt, levels, faults, record

The record rows that ``--record`` wrote for both partitions equal those of runs port-21 and port-eco-11.

The top
-------

Run top-23 passed 24 checks, the lock check among them, and is open on the three 'tool:' rows, on
levels, which reads run port-22's verdict (open on the listed throughput goal), and on the throughput
goal itself:

.. code-block:: text

   PASS  slack        36 of 36 items passed   setup +18.6 ps (func, SS), hold +10.7 ps (FF), both modes
   PASS  lock, equiv, lvs, routing, crossings, bench, gatesim (24 of 24), power (220.2 mW), macros
   PASS  drc          3 of 3 items passed
           note: the deck ran on 252 of the die's 1260 windows; --seed draws others
   PASS  coverage     lines 99.75 %, branches 98.28 % (99.5 % and 97.8 % by the design's own bench alone)
   PASS  mutants      2 of 2 items passed
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
           note: survivor 6 (all): rtl/round_robin.sv:45: bit 3 of the value after
                 'last <= INDEX_BITS'(WIDTH - 1);' stuck at 0, in u_port1.u_queue_status.u_pick.last
           note: survivor 10 (all): rtl/meter.sv:322: bit 6 of the value after 'if (!command_busy) begin'
                 inverted, in u_port0.u_meter.command_burst_held
           note: survivor 16 (all): rtl/clock_gate.sv:8: u_port0.u_hold_buffer...u_write_gate.enable
                 stuck at 1 at pin ENA
           note: survivor 24 (all): rtl/bwr_pkg.sv:120: bit 0 of 'bucket[6:4] ^ bucket[2:0]' stuck at 1,
                 in u_port0.u_meter.operation_bank
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
           note: survivor 93 (control): rtl/meter.sv:261: '!command_taken' stuck at 1 in
                 '((command_valid && !command_busy) || remeter_valid) && !command_taken'
   OPEN  parasitics   0 of 3 items passed
           fail SS: 3236 of 24656 loaded nets have no or partial parasitics (unrouted or open?) [open: tool: ...]
           (TT and FF the same)
   OPEN  electrical   12 of 13 items passed
           fail port_buffers: 3236 ports meet logic with no buffer or pad between [open: tool: ...]
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 3.255 % (at most 2), 22.8 mV at u_port3 (102.924, 61.596) [open: tool: ...]
           fail drop/VSS: 2.7404 % (at most 2), 19.2 mV at u_port3 (102.924, 65.916) [open: tool: ...]
   OPEN  levels       fail bwr_port: build/signoff/bwr_port/report.json says OPEN [open: listed at the
                      block's level]
   OPEN  goals        fail bench_port_headers_per_kcycle: 1882 (at least 2000) [open: ...]
   SIGNOFF OPEN bwr_top (not signed off): 24 passed; open: ir, parasitics, electrical, levels, goals;
           not applicable: frozen, antenna, rebuilt, faults, record

Its mutant check scored 86.7% (26 of 30) and 95% (19 of 20) of control. The four survivors of the
draw of all logic and the one of control were not studied. The 'tool:' rows were run again with the
command at 1.6d, and read as in run top-22.

The ECO top
-----------

Run top-eco-7 is the first whole sign-off of the ECO top in this outline. It passed 22 checks, among
them lock, slack, equivalence, LVS, drc, gatesim, bench and power, and ended **SIGNOFF FAIL** on its
mutant check:

.. code-block:: text

   PASS  slack        36 of 36 items passed   setup +19.1 ps (func, SS), hold +10.7 ps (FF), both modes
   PASS  lock, design, equiv, lvs, routing, crossings, macros, bench, gatesim (24 of 24),
         power (220.2 mW), rtl, clocks, sdc, constrained, exceptions
   PASS  drc          3 of 3 items passed
           note: the deck ran on 252 of the die's 1260 windows; --seed draws others
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
           note: all: 80.0% by the design's own bench alone, which is what binds at a release
           note: survivor 2 (all): eco/src/rtl/queue_manager.sv:329: '!lane_posted[lane]' inverted, in
                 the logic of u_port3.u_queue_manager.entry_completion
           note: survivors 6, 10, 16 and 24 (all): those of run top-23
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
           note: survivor 93 (control): that of run top-23
   OPEN  coverage     1 of 2 items passed
           error run: run test=relaxed_toggle,seed=6 of bwr_top_tb does not pass: BENCH FAIL: 1 errors
           in test relaxed_toggle, after: ERROR cycle 8094 (9001.084 ns) test relaxed_toggle: no
           completion with the attribute left ahead of an earlier posted write while the enable was set
           [open: ...]
   OPEN  parasitics   0 of 3 items passed
           fail SS: 3236 of 24656 loaded nets have no or partial parasitics (unrouted or open?) [open: tool: ...]
           (TT and FF the same)
   OPEN  electrical   12 of 13 items passed
           fail port_buffers: 3236 ports meet logic with no buffer or pad between [open: tool: ...]
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 3.2553 % (at most 2), 22.8 mV at u_port3 (102.924, 61.596) [open: tool: ...]
           fail drop/VSS: 2.7406 % (at most 2), 19.2 mV at u_port3 (102.924, 65.916) [open: tool: ...]
   OPEN  levels       fail bwr_port: build/signoff/bwr_port_eco/report.json says OPEN [open: listed at
                      the block's level]
   OPEN  goals        fail bench_port_headers_per_kcycle: 1882 (at least 2000) [open: ...]
   SIGNOFF FAIL bwr_top_eco (not signed off): 22 passed; failed: mutants; open: coverage, ir, parasitics,
           electrical, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

The mutant check scores the ECO top for the first time, since every bench run now passes with no mutant
on, and its draw of all logic catches 25 of 30, below the bar of 85%. The draw differs from the base
top's by one mutant in the ECO's own logic: survivor 2 inverts the posted term of the flag that marks a
held entry as a completion, so that no held entry is marked a completion, and no bench run saw a
difference at the pins. The other four survivors and the control survivor are those of run top-23,
where the base draw catches 26 of 30. This is a failed check, not a listed miss: the pending list has
no row for it. Its cause, a testbench that does not see a held completion lose its completion mark in
the ECO revision, is not mended in this run.

The 'tool:' rows read for the ECO top its own figures, equal to the base top's to within 0.001 points
of drop, since the ECO top is the base top's database around the ECO partition, whose current differs
by 0.004 mW.

The own checks
--------------

Every own check of the make passed, each bad-input case among them:

- The upper-layer DRC of the whole top (V3 to V9 on every window): the six rules held to zero markers
  have none, V6.S.1-2-3 among them.
- Flat timing of the top with each partition's routed netlist and parasitics: setup +17.6 ps at SS and
  hold +10.6 ps at FF for the base revision, setup +17.6 ps and hold +10.2 ps for the ECO revision.
- The own drop stage: the top grid's worst drop at the partitions' pins with the partition's sign-off
  current, with the partition's own drop, 0.848% on VDD and 0.973% on VSS (base), and 0.849% and 0.973%
  (ECO).
- The abutment check of both revisions (3,236 abutted port nets, no fault), the scan shift of both
  levels of both revisions, the four-state reset simulation, the target checks and the ECO top's frozen
  check (its DEF and its GDS outside the partition equal the base top's).

The record rows that ``--record`` wrote for the ECO top (``runs/signoff.csv``) now come from run
top-eco-7; those of the other three configurations did not change.
