First release run: one make signoff of both revisions
=====================================================

Runs port-8, port-eco-2, top-11 and top-eco-1 are one ``make signoff`` on a fresh clone of commit
5ce0f58 with an empty build folder, on the machine's 15 cores: both levels of both revisions rebuilt from
synthesis to GDS on eight threads (the ECO from the routed base by its scripted stage), the sign-off
command on each of the four configurations with ``--record``, and the project's own checks. The layouts
are byte for byte those of runs port-7 and top-10 and of the ECO stage of run port-eco-1: the routed
DEFs and merged GDS files of this run have the same SHA-256 as the ones built in the working tree from
the same sources.

Order and wall time
-------------------

The partition's and the ECO partition's sign-off runs started as soon as their layouts were built and
ran side by side, beside the upper-layer DRC of the whole top and the own checks. Each top's run started
when its partition's run had passed, the two tops side by side. Core counts were pinned: 5 and 5 for the
two partitions, 3 for the upper-layer DRC, 4 for the make steps, then 8 and 7 for the two tops.

.. code-block:: text

   PASS  build-port (392 s)
   PASS  build-top (227 s)
   PASS  build-eco (361 s)
   PASS  equiv-port-eco (55 s)
   PASS  scan-port (36 s)
   PASS  scan-port-fails-on-bad-input (14 s)
   PASS  scan-top (28 s)
   PASS  scan-top-fails-on-bad-input (39 s)
   PASS  four-state (4 s)
   PASS  four-state-fails-on-bad-input (4 s)
   PASS  flat-timing (106 s)
   PASS  flat-timing-fails-on-bad-input (13 s)
   PASS  abutment-fails-on-bad-input (2 s)
   PASS  drc-upper-fails-on-bad-input (10 s)
   PASS  scan-port-eco (35 s)
   PASS  scan-top-eco (75 s)
   PASS  four-state-eco (5 s)
   PASS  flat-timing-eco (147 s)
   PASS  top-frozen-eco (44 s)
   PASS  top-frozen-eco-fails-on-bad-input (84 s)
   PASS  signoff-port (7428 s)
   SIGNOFF PASS bwr_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  abutment (8 s)
   FAIL  signoff-port-eco (10410 s)
   SIGNOFF FAIL bwr_port_eco (not signed off): 28 passed; failed: coverage; not applicable: antenna, rebuilt, levels, faults, record
   PASS  abutment-eco (23 s)
   PASS  drc-upper (10849 s)

At the landing the make was still running: the partition's sign-off had ended after 2 h 4 min, the ECO
partition's after 2 h 32 min (with the failure below), and the top's run had been in its timing audit
for over two and a half hours. The own drop stage and the target checks come after the top's run and
had not run.

Partition, run port-8
---------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  grid         7 of 7 items passed
   PASS  structure    6 of 6 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    5 of 5 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  macros       7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bwr_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup slack +57.7 ps at SS and hold slack +10.2 ps at FF in both modes, power 47.5 mW on the workload
(27.1 mW of it in the SRAMs, at their typical view), static drop 0.40% on VDD, line coverage 99.8% and
branch coverage 98.3% (99.5% and 97.6% by the main bench alone), mutants caught 86.7% over all modules
and 85% in control logic. The figures equal those of run port-7, and the record check wrote the same
rows. The rtl check notes that 16 of 38,073 compare points, bits of the refill comparators' carry, rest on
20,000 random cycles rather than a proof.

ECO partition, run port-eco-2
-----------------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    6 of 6 items passed
   PASS  frozen       6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  rtl          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  routing      6 of 6 items passed
   ERROR coverage     1 of 2 items passed
           error run: run test=relaxed_toggle,seed=2 of bwr_top_tb does not pass: BENCH FAIL: 20 errors in test relaxed_toggle, after: ERROR cycle 5456 (6067.350 ns) test relaxed_toggle: ordering: tag 2932 port 2         completion dest 2 src 7 len 2
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL bwr_port_eco (not signed off): 28 passed; failed: coverage; not applicable: antenna, rebuilt, levels, faults, record

The ECO partition of the first patch passed 28 checks, the frozen check against run port-8's routed
database among them (91 cells added, 0 moved, 10 removed, ``eco_cells_changed`` 91 against the goal of
150), equivalence with the resynthesized netlist, LVS, slack (setup +56.8 ps at SS, hold +10.2 ps at FF),
the bench's twelve runs and the mutants. It failed coverage, where the extra bench's run
``test=relaxed_toggle +seed=2`` let a completion without the attribute pass an earlier posted write:

.. code-block:: text

   ERROR cycle 5456 (6067.350 ns) test relaxed_toggle: ordering: tag 2932 port 2         completion
   dest 2 src 7 len 28 accepted 5237 left on the release lane: header passed the earlier post[ed ...]

The bench's own model of this run, run by hand at seeds 1 to 20 of the same test, failed at 9 of them
(3, 6, 7, 9, 12, 13, 14, 16 and 20) with the same kind of error; seed 2 passed there, so the coverage
model's run differs from the bench's at that seed. The cause and the fix are review finding C7 of the
design review. The record check wrote this run's figures to ``runs/signoff.csv`` in the run's clone;
they are not committed, since the run is of a patch that was withdrawn.

Top, run top-11
---------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   OPEN  parasitics   0 of 3 items passed
           fail SS: 3236 of 25443 loaded nets have no or partial parasitics (unrouted or open?): east_header[0], east_header[1000], east_header[1001], [...]
           fail TT: 3236 of 25443 loaded nets have no or partial parasitics (unrouted or open?): east_header[0], east_header[1000], east_header[1001], [...]
           fail FF: 3236 of 25443 loaded nets have no or partial parasitics (unrouted or open?): east_header[0], east_header[1000], east_header[1001], [...]
   OPEN  electrical   12 of 13 items passed
           fail port_buffers: 3236 ports meet logic with no buffer or pad between: east_header[0], east_header[1000], east_header[1001], east_header[1 [...]
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  crossings    6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  macros       11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   OPEN  ir           1 of 2 items passed
           fail drop/VDD: 3.158 % (at most 2), 22.1 mV at u_port3 (100.332, 62.652) [open: tool: 3.16% (22.1 mV) against the top's 2.0% in run top-10  [...]
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   (the timing audit of func mode at SS, then sdc, exceptions, constrained, clocks, levels, goals and
   record, still running at the landing)

Read from the command's timing reports of this run: setup +46.1 ps at SS and hold +10.5 ps at FF, in
both modes, as in run top-10. The mutants caught 26 of 30 over all modules and 20 of 20 in control logic
(86.7% and 100%); DRC found no judged marker in the 248 windows that it drew. The three open checks are
the 'tool:' rows of the pending list, tried again here with the same result: 3,236 abutted port nets
without a wire or a buffer of the top's own, and 3.16% (22.1 mV) on VDD at the one terminal at
``u_port3``'s centre where the command loads the partition's whole current.

The run had no verdict at the landing. Its func-mode audit at SS had written 32,447 rows against the
41,820 of the shift mode's finished one; in run top-9 the same audit took 87 minutes alone.

ECO top, run top-eco-1
----------------------

The ECO top's run started beside the base top's once run port-eco-2 had ended, and was stopped after its
placement, size, structure, design and grid checks had passed, when the failure of run port-eco-2 was
seen: its levels check could not pass on a partition run that failed, and its cores were given to the
base top's run. The make's later ECO steps (the ECO top's drop and targets) then failed for want of
its report.

ECO patch fixed for C7, run port-eco-3
--------------------------------------

The fixed patch lets a relaxed head leave only while its queue waits behind at most one barrier. It was
taken through the ECO stage on run port-8's routed database in the working tree, with its own checks,
after the make above; no sign-off run has been made of it.

.. code-block:: text

   eco summary: cells_added 104 cells_removed 10 substitution_points 16 rewired_pins 49 nets_rerouted 230 router_markers 0
   u_release_rule.relaxed_enable$_SDFFE_PP0P_: clock leaf clkbuf_leaf_123_clk, scan chain scan_in[3] to scan_out[3] after u_queue_status.releasable\[129\]$_DFF_P_, 1490 flops now
   Verdict: EQUIVALENT (exit 0)
   SCAN SHIFT PASS (partition, chain 3 of 1,490) and SCAN SHIFT PASS (top)
   FOUR-STATE PASS bwr_port: 16 outputs known after reset
   FOUR-STATE PASS bwr_top: 18 outputs known after reset
   func slow setup wns_ps 43.6, func fast hold wns_ps 10.5, shift fast hold wns_ps 10.5 (flat, PASS)
   PASS: the ECO top's database and its GDS outside the partition equal the base top's

The flow's reports read setup +86.4 ps and hold +10.5 ps in the partition, +44.6 ps and +10.7 ps at the
top. The stage's scan insertion now follows inverters as well as buffers when it walks a chain to its
scan output: with the fixed patch the new flip-flop sits in a part of chain 3 where the walk met an
inverter and stopped.

The testbench, built by hand in the simulator from the fixed patch and the ECO's testbench (the bench's
own model and options), ran ``test=relaxed_toggle`` at seeds 1 to 20 and the other relaxed and several
base runs:

.. code-block:: text

   +test=relaxed_enable, relaxed_attribute_only, relaxed_nonposted,
    relaxed_clear_after_report, relaxed_resets, workload, ordering, queues, soak : BENCH PASS
   +test=relaxed_toggle +seed=1 to 20 : BENCH PASS but for
   +test=relaxed_toggle +seed=4 : BENCH FAIL: 1 errors in test relaxed_toggle
   +test=relaxed_toggle +seed=12, 15 and 16 : the same
   ERROR cycle 7989 (8884.324 ns) test relaxed_toggle: no completion with the attribute left ahead of
   an earlier posted write while the enable was set

No run breaks an ordering rule. The four that fail saw no relaxed pass at all, since the fixed rule
allows one only while the destination's queue waits behind one barrier. Seed 4 stands in the ECO's extra
benches as a listed miss.

The project's own checks
------------------------

Every own check that had run passed, and each check with a bad input failed on it:

- scan shift through every chain of the partition and the top, base and ECO (nine chains a partition;
  chain 3 of the ECO partition one flip-flop longer);
- the four-state reset simulation of both levels, base and ECO (16 partition outputs and 18 top outputs
  known after reset);
- flat timing of the top with each partition's routed netlist and parasitics: func mode setup +43.1 ps
  at SS and hold +10.5 ps at FF, shift mode hold +10.5 ps; on the ECO revision's first patch +43.3 ps
  and +10.5 ps;
- the abutment check (3,236 abutted port nets, no fault, the partition's port buffers passed in run
  port-8) on both revisions (the ECO's on the first patch);
- the ECO top's frozen check: its DEF and its GDS outside the partition equal the base top's;
- the upper-layer DRC of the whole top (rules of V3 to V9 and M4 to M9, 109 rules, 24 minutes on three
  threads): markers only in classes that stock blocks break too, none in the rules held to zero:

.. code-block:: text

   rules 109 markers 13056
   rule M4.S.3 192
   rule M4.S.4 128
   rule M4.S.5 10362
   rule M5.S.5 2260
   rule V4.M5.AUX.2 4
   rule V5.M6.AUX.2 12
   rule V6.M7.AUX.2 28
   rule V7.M8.AUX.2 70

The own drop stage (``make top-ir``) and the target check read the top's sign-off report and run after
the top's run, so they had not run in this make at the landing.
