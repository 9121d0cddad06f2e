Third release run: make signoff of the base revision with the fixed target check
===============================================================================

Runs port-10 and top-13 are one ``make signoff`` with ``REVISIONS=base`` on a fresh clone of commit
605f5d8 with an empty build folder, on the machine's 15 cores: both levels of the base revision rebuilt
from synthesis to GDS on eight threads, the sign-off command (version 1.6d) on each with ``--record``, and
the project's own checks, among them the target check fixed after the second release run (commit
b4a682c). Core counts were pinned: 8 for the partition's sign-off, 3 for the upper-layer DRC, 4 for the
make steps, then 11 for the top's sign-off. The ECO revision was left out of the make: it is open on a
real miss of its rule, not on a 'tool:' row (review finding C7 and the pending list), and its runs of
this session are recorded apart below.

No source of the base revision changed since the second release run (commit ada19a9): the commits
between them change the bench's structure (review finding C5), the ECO revision's patches and
configurations, the pending list, the records and the target check. The
record check wrote the same rows to ``runs/signoff.csv`` as runs port-9 and top-12 (the file is
unchanged), and every figure below equals theirs. The layouts that this make built, for a later
comparison:

.. code-block:: text

   e517ccbf9ae25086215b768f99e81d6af22ffdeed428ca27138a51a1f5d2cf02  bwr_port/9_route.def
   e45d46aee690cac005c50905d0f2f820911b0fbb452d3bafdbfa40f016657372  bwr_port/final.gds
   5171e866c8c4904efb900c4bf3bfb4929e97de6b0f4327c433d85823d15193f8  bwr_top/8_eco.def
   3ef5035c04b294edaf2f468769f5e37ad4a60a098b339c9f21e2f9a17b13337e  bwr_top/final.gds

Order and wall time
-------------------

.. code-block:: text

   PASS  build-port (270 s)
   PASS  build-top (182 s)
   PASS  scan-port (14 s)
   PASS  scan-port-fails-on-bad-input (14 s)
   PASS  scan-top (23 s)
   PASS  scan-top-fails-on-bad-input (19 s)
   PASS  four-state (1 s)
   PASS  four-state-fails-on-bad-input (2 s)
   PASS  flat-timing (68 s)
   PASS  flat-timing-fails-on-bad-input (7 s)
   PASS  abutment-fails-on-bad-input (1 s)
   PASS  drc-upper-fails-on-bad-input (6 s)
   PASS  signoff-port (2634 s)
   SIGNOFF PASS bwr_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  abutment (5 s)
   PASS  drc-upper (2457 s)
   PASS  signoff-top (6344 s)
   SIGNOFF OPEN bwr_top (not signed off): 26 passed; open: ir, parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  top-ir (8 s)
   PASS  targets (9 s)
   PASS  targets-fail-on-bad-input (4 s)
   19 passed, 0 failed, wall time 2 h 34 min (9274 s)

The make took 2 h 34 min against 4 h 38 min for the second release run on the machine of that session.
The partition's run took 44 minutes (89.5 in run port-9), its bench models now converting in about a
minute (review finding C5); the top's took 1 h 46 min (3 h 0 min in run top-12), its timing audit of
func mode at SS again the long pole (the clocks, exceptions, constrained and sdc checks ended at 6,333 to
6,338 s, the other checks by 3,235 s). This machine is not the one of the second run, so the two times
are not a like-for-like comparison of the audit.

Partition, run port-10
----------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 48 s
   PASS  size         2 of 2 items passed, 58 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  structure    6 of 6 items passed, 71 s
   PASS  grid         7 of 7 items passed, 75 s
   PASS  equiv        6 of 6 items passed, 287 s
   PASS  lvs          7 of 7 items passed, 314 s
   PASS  crossings    5 of 5 items passed, 361 s
   PASS  macros       7 of 7 items passed, 615 s
   PASS  bench        16 of 16 items passed, 647 s
   PASS  parasitics   3 of 3 items passed, 929 s
   PASS  electrical   13 of 13 items passed, 929 s
   PASS  slack        36 of 36 items passed, 932 s
   PASS  corners      11 of 11 items passed, 932 s
   PASS  coverage     3 of 3 items passed, 1968 s
   PASS  routing      6 of 6 items passed, 2021 s
   PASS  drc          3 of 3 items passed, 2294 s
   PASS  gatesim      24 of 24 items passed, 2338 s
   PASS  exceptions   3 of 3 items passed, 2421 s
   PASS  constrained  19 of 19 items passed, 2422 s
   PASS  clocks       16 of 16 items passed, 2422 s
   PASS  sdc          21 of 21 items passed, 2424 s
   PASS  power        4 of 4 items passed, 2429 s
   PASS  ir           2 of 2 items passed, 2584 s
   PASS  rtl          7 of 7 items passed, 2601 s
   PASS  mutants      2 of 2 items passed, 2623 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bwr_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures, as in run port-9: setup slack +57.7 ps at SS and hold slack +10.2 ps at FF; 63,572 timed
endpoints; power 47.5 mW on the workload; static drop 0.40% on VDD and 0.36% on VSS; line coverage
99.8% (1,258 of 1,260) and branch coverage 98.3% (451 of 459); mutants caught 86.7% (26 of 30) over all
modules and 85% (17 of 20) in control logic; 61,879 cells from synthesis; die 25,248 um2 at 1.595:1.
The command's DRC ran on 55 of the die's 273 windows and judged no marker (28,873 markers lie in 12 rules
that stock blocks break too, which it does not judge).

Top, run top-13
---------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 22 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  structure    6 of 6 items passed, 45 s
   PASS  design       14 of 14 items passed, 51 s
   PASS  grid         7 of 7 items passed, 145 s
   PASS  equiv        6 of 6 items passed, 207 s
   OPEN  parasitics   0 of 3 items passed, 250 s
           fail SS: 3236 of 25443 loaded nets have no or partial parasitics (unrouted or open?): east_header[0], [...] [open: tool: [...]
           fail TT: 3236 of 25443 loaded nets have no or partial parasitics (unrouted or open?): east_header[0], [...] [open: tool: [...]
           fail FF: 3236 of 25443 loaded nets have no or partial parasitics (unrouted or open?): east_header[0], [...] [open: tool: [...]
   OPEN  electrical   12 of 13 items passed, 250 s
           fail port_buffers: 3236 ports meet logic with no buffer or pad between: east_header[0], [...] [open: tool: [...]
   PASS  slack        36 of 36 items passed, 251 s
   PASS  corners      11 of 11 items passed, 252 s
   PASS  lvs          7 of 7 items passed, 1006 s
   PASS  crossings    6 of 6 items passed, 1229 s
   PASS  rtl          6 of 6 items passed, 1244 s
   PASS  macros       11 of 11 items passed, 1283 s
   PASS  bench        16 of 16 items passed, 1298 s
   PASS  power        4 of 4 items passed, 1392 s
   PASS  coverage     3 of 3 items passed, 1423 s
   PASS  routing      6 of 6 items passed, 1476 s
   PASS  gatesim      24 of 24 items passed, 1558 s
   OPEN  ir           1 of 2 items passed, 1619 s
           fail drop/VDD: 3.158 % (at most 2), 22.1 mV at u_port3 (100.332, 62.652) [open: tool: 3.16% (22.1 mV) [...]
   PASS  mutants      2 of 2 items passed, 3220 s
   PASS  drc          3 of 3 items passed, 3235 s
   PASS  clocks       16 of 16 items passed, 6333 s
   PASS  exceptions   3 of 3 items passed, 6333 s
   PASS  constrained  19 of 19 items passed, 6334 s
   PASS  sdc          21 of 21 items passed, 6338 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN bwr_top (not signed off): 26 passed; open: ir, parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Only the three 'tool:' rows of the pending list are open, each tried again here with the same result as
in runs top-10 to top-12: 3,236 abutted port nets without a wire or a buffer of the top's own
(parasitics at SS, TT and FF, and port_buffers), and 3.16% (22.1 mV) on VDD at the one terminal at
``u_port3``'s centre where the command loads the partition's whole current. The levels check passed on
run port-10's report.

Figures, as in run top-12: setup slack +46.1 ps at SS and hold slack +10.5 ps at FF in both modes;
power 203.1 mW on the workload, each partition counted with its own run's 47.5 mW; VSS drop 1.14%; line
coverage 99.7% (1,532 of 1,536) and branch coverage 98.3% (575 of 585); mutants caught 86.7% over all
modules (26 of 30) and 100% in control logic (20 of 20); 18,418 cells of the top's own from synthesis;
die 116,973 um2 against the goal of at most 117,100. The command's DRC ran on 248 of the die's 1,239
windows and judged no marker (163,115 markers lie in 15 rules that stock blocks break too).

The project's own checks
------------------------

Every own check of the make passed, and each one with a bad input failed on it: scan shift through every
chain of both levels, the four-state reset simulation, flat timing (func setup +43.1 ps at SS, hold +10.5
ps at FF in both modes), the abutment check on run port-10's report, the upper-layer DRC of the whole top
(109 rules of V3 to V9 and M4 to M9 on every window, 41 minutes on three threads: 13,056 markers, all in
the classes that stock blocks break too, M4.S.3 192, M4.S.4 128, M4.S.5 10,362, M5.S.5 2,260 and V4 to
V7 AUX.2 114, as in both earlier release runs, and none in the six rules held to zero), the own drop
stage at the partitions' pins, and the fixed target check, which passed all 22 targets in this make:

.. code-block:: text

   ir_sum_VDD   3.0%  3.557% (0.399 partition + 3.158 top), the command's figure, which ir_own stands in for (tool: row in the pending list) INFO
   ir_sum_VSS   3.0%  1.504% (0.360 partition + 1.144 top)                   PASS
   ir_own_VDD   3.0%  0.683% (0.399 partition + 0.284 top at u_port0 pins)   PASS
   ir_own_VSS   3.0%  0.970% (0.360 partition + 0.610 top at u_port0 pins)   PASS
   22 targets, 0 failed

The other targets: outline 1.595:1, utilization 52.9%, channels 10.84 um, band edges, supply-only M8
and M9, SLVT 6.3% (partition), 6.9% (band) and 6.3% (block), and 58 macros.

ECO revision, runs port-eco-5 and top-eco-2
------------------------------------------

After the make, the ECO half of ``make signoff`` was run by hand in the same clone, on its base build:
the ECO stage and views, equivalence, the ECO partition's whole sign-off run with ``--record`` on 14
cores, then the ECO top's whole run with ``--record`` on 13 cores beside the ECO's own checks. The ECO
stage copied the same 104 cells and removed the same 10 as in run port-eco-4.

.. code-block:: text

   PASS  build-eco (230 s)
   PASS  equiv-port-eco (19 s)
   PASS  signoff-port-eco (2053 s)
   SIGNOFF OPEN bwr_port_eco (not signed off): 27 passed; open: coverage, mutants; not applicable: antenna, rebuilt, levels, faults, record
   PASS  abutment-eco (6 s)
   PASS  scan-port-eco (8 s)
   PASS  scan-top-eco (14 s)
   PASS  four-state-eco (1 s)
   PASS  flat-timing-eco (86 s)
   PASS  top-frozen-eco (22 s)
   PASS  top-frozen-eco-fails-on-bad-input (43 s)

Run port-eco-5 is the first run of the ECO partition on the pending list that holds both of its rows,
and on the bench of review finding C5. It ends SIGNOFF OPEN on those two rows only, where run port-eco-4
ended FAIL on the mutant check, whose row was added after it:

.. code-block:: text

   OPEN  coverage     1 of 2 items passed, 858 s
           error run: run test=relaxed_toggle,seed=4 of bwr_top_tb does not pass: BENCH FAIL: 1 errors in test relaxed_toggle, after: ERROR cycle 8166 (9081.148 ns) test relaxed_toggle: no completion with the attribute left [...]
   OPEN  mutants      0 of 1 items passed, 1096 s
           error run: with no mutant on, run test=relaxed_toggle,seed=4 of bwr_top_tb does not pass on the RTL as Yosys reads it: BENCH FAIL: 1 errors in test relaxed_toggle [...]

The other 27 checks pass with the figures of run port-eco-4: the frozen check (104 cells changed
against the goal of 150, the clock tree's one allowed change and the placement's ten), equivalence,
LVS, DRC, slack (setup +56.6 ps at SS, hold +10.2 ps at FF in both modes), the main bench's runs and the
extra runs, the gate-level runs, power (47.5 mW) and drop (0.40% on VDD); the record check left
``runs/signoff.csv`` unchanged.

Run top-eco-2 is the ECO top's first whole run on the fixed patch (run top-eco-1, on the first patch,
was stopped after its grid check), on 13 cores beside the ECO's own checks; it took about 1 h 31 min,
its timing audit again the long pole (5,455 s). Abridged, the passed checks on one line:

.. code-block:: text

   PASS  lock, placement, size, structure, grid, equiv, crossings, design, rtl, slack, corners, macros,
         power, lvs, bench, routing, gatesim, drc, clocks, exceptions, constrained, sdc, goals (23)
   OPEN  parasitics   0 of 3 items passed, 187 s    [the base top's 'tool:' rows]
   OPEN  electrical   12 of 13 items passed, 188 s  [port_buffers, the base top's 'tool:' row]
   OPEN  coverage     1 of 2 items passed, 964 s
           error run: run test=relaxed_toggle,seed=4 of bwr_top_tb does not pass [...]
   OPEN  ir           1 of 2 items passed, 1023 s
           fail drop/VDD: 3.1581 % (at most 2), 22.1 mV at u_port3 (100.332, 62.652) [open: tool: [...]
   OPEN  mutants      0 of 1 items passed, 1086 s
           error run: with no mutant on, run test=relaxed_toggle,seed=4 of bwr_top_tb does not pass [...]
   OPEN  levels       0 of 1 items passed, 0 s
           fail bwr_port: build/signoff/bwr_port_eco/report.json says OPEN [open: listed at the block's level]
   N/A   frozen       the configuration freezes nothing
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN bwr_top_eco (not signed off): 23 passed; open: coverage, mutants, ir, parasitics, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup slack +46.7 ps at SS and hold slack +10.5 ps at FF in both modes, power 203.1 mW,
VSS drop 1.14%, die 116,973 um2, DRC without a judged marker in the command's 248 windows. The levels
check is open because the ECO partition's run is open, on rows listed at the partition's level. Its
record rows are the first of ``bwr_top_eco`` in ``runs/signoff.csv``.

The ECO's own checks pass: scan shift through every chain, the four-state reset simulation, flat timing
(func setup +43.6 ps at SS, hold +10.5 ps at FF), the abutment check on run port-eco-5's report, the ECO
top's frozen check against the base top (which also fails on its bad input), the own drop stage, and
the target check on run top-eco-2's report (22 targets; the own drop 0.68% on VDD and 0.97% on VSS with
the partition's, SLVT 6.3% in the partition and 6.9% in the band):

.. code-block:: text

   PASS  top-ir-eco (11 s)
   PASS  targets-eco (15 s)
   wall 7795 s

DRC of the cells' layers on every window: tried, not finished
------------------------------------------------------------

The command checks a fifth of each die's windows (248 of the top's 1,239, 55 of the partition's 273),
and the upper-layer DRC covers every window of the top only for the layers from V3 up. Three runs of the
kit's whole deck (every section but the off-grid one) were made on this make's GDS files to cover the
cells' layers on every window too; none finished, and no figure comes from them:

- on the whole top, three threads, beside the top's sign-off run and a local CI run: the kernel stopped
  it for memory after 2 h 8 min, at 19.7 GB, 48 minutes into the latch-up rule ACTIVE.LUP.1 (a 30 um
  sizing of the active layer); it wrote no report;
- on the partition's GDS, and on the top's GDS without its four partitions (``make port-drc-all`` and
  ``make top-drc-band``, commit d38040b, which leave ACTIVE.LUP.1 out, since that rule had run 30 and 40
  minutes on those two GDS files without ending in a first attempt), three threads each at a lower
  priority, beside run top-eco-2: stopped after 1 h 17 min to keep the machine for the landing's CI
  run, the partition's in the LIG section (rule LIG.LISD.S.9B) and the top's in the V0 section (rule
  V0.LISD.EN.2), before M1.

So the band's cells on M1 to M3 and the lower vias, and the partition's, are checked in the command's
sampled windows only. ``make drc-all-bad`` shows the whole-deck run failing on two close V4 cuts.

Local CI runs
-------------

CI's script was run on clean clones with an empty HOME, the first two beside a timing audit (two
threads):

.. code-block:: text

   commit 605f5d8 (cores 4, 3, 2, 2, flow 4; beside the whole-deck DRC above)
   PASS  function-port (1039 s)
   PASS  function-top (1573 s)
   PASS  coverage-port (1573 s)
   PASS  coverage-top (1573 s)
   17 passed, 0 failed
   wall 1573.22 s

   commit 23f4d91 (cores 4, 5, 2, 2, flow 2)
   PASS  function-port (969 s)
   PASS  function-top (984 s)
   PASS  coverage-port (984 s)
   PASS  coverage-top (984 s)
   17 passed, 0 failed
   wall 983.99 s

   commit bfeb120 (the same cores, the machine to itself)
   PASS  function-port (889 s)
   PASS  function-top (889 s)
   PASS  coverage-port (889 s)
   PASS  coverage-top (889 s)
   17 passed, 0 failed
   wall 888.84 s

The coverage lines are the times at which CI waited for each check, not the checks' own times (800 and
806 s in the first run, 785 and 803 s in the second, 680 and 701 s in the third).
