Fourth release run: both revisions after the regulation and scheduling mends
============================================================================

Runs port-11, port-eco-6, top-14 and top-eco-3 are one ``make signoff`` of both revisions on a fresh
clone of commit af4bd33 with an empty build folder, on the machine's 15 cores: both levels of the base
revision resynthesized and laid out from the RTL of the mends (commit d6dd50d) on eight threads, the ECO
stage on the new routed partition, the sign-off command (version 1.6d) on all four configurations with
``--record``, and the project's own checks. Core counts were pinned: 5 for each partition's sign-off, 3
for the upper-layer DRC, 4 for the make steps, then 8 for the top's sign-off and 7 for the ECO top's.

The mends
---------

Four defects of regulation and scheduling were reproduced by directed tests at the pins of ``bwr_top``
and mended in one RTL change (commit d6dd50d), with the specification, the interface and the reference
model following:

- The meter dropped up to 15/16 of a token at each access, because the refill was
  ``(rate x elapsed) >> 4`` with the timestamp set to ``now``. A bucket below rate 16 that the re-meter
  tried every few cycles never refilled. The refill now counts whole ticks of 16 cycles and stamps the
  start of the tick, so a bucket gains ``rate`` tokens a tick however often it is accessed.
- Re-meter operations and bucket commands took a bank only in a cycle that ingress left free, so a flow
  that used one bank in every cycle held them off for ever, and the re-meter turn that waited never
  ended. An operation that has waited 16 cycles now claims its bank for the next cycle.
- A released length of 0 never brought its queue nearer the end of its round, so a backlogged queue of
  zero-length headers kept the round open and every other backlogged queue of the block starved. Every
  release is now charged at least 64 bytes in the deficit and the served bytes.
- A bank that ingress read in every cycle missed its refresh turns and was claimed for one cycle in 48,
  so pairs on two fixed banks passed 1,916 headers per 1,000 cycles. The refresh now takes any due bank
  that ingress does not read, reads beside an ingress header whose word is forwarded from the cycle
  before (cancelled in the SRAM stage unless the next header of that bucket follows), is met by an
  ingress header of the due bucket, and falls due every 192 cycles. A claim remains only for a bank that
  ingress reads in every cycle for changing buckets.

Directed tests of the testbench (the second extra bench), on the RTL before and after the mends:

.. code-block:: text

   test                  before                                          after
   slow_bucket_refill    source-7 header still waiting after 6,148       12th rate-8 header leaves in cycle 4,118
                         cycles; rates 1, 5, 8, 15, 17, 31 reach 56,     (reference 4,100); rates 1 to 300 at their
                         86, 89, 89, 97 and 95% of their rate            set rate over 16,384 cycles
   busy_bank_remeter     both held headers unpaid after 3,000 cycles;    paid 639 and 642 cycles after they were
                         BUCKET_COMMAND busy after 40 reads              taken; BUCKET_COMMAND not busy at the first read
   zero_length_round     4 KB queue released 28 times, then never;       24 releases of the 4 KB queue in every
                         SERVED of the zero-length queue 0               2,000 cycles beside 1,976 zero-length ones
   same_bank_pairs       1,916 headers per 1,000 cycles                  2,000

The workload's figure ``port_headers_per_kcycle`` is now the lowest over four bank patterns, each over
4,224 cycles: random banks that differ within each pair, pairs on banks 0 and 1 with one bucket a lane,
pairs that rotate over the banks, and pairs on banks 0 and 1 with lane 0 alternating between two buckets.
The first three give 2000 (before the mends 2000, 1916 and 1966). The last gives 1990 (1916 before): ingress
reads bank 0 in every cycle for a bucket other than the one of the cycle before, so the refresh finds no
free or shared read and claims the bank once a period. That figure misses the goal of 2000 and stands in
the pending list of all four configurations.

A first attempt of this make, on commit f821884, was stopped after 36 minutes: the ECO partition's
frozen check failed, because its exceptions still named the gates that the ECO stage had removed from
the old netlist. The resynthesis renamed them; the stage still removes ten, and commit af4bd33 names
them from its log.

The layouts that this make built:

.. code-block:: text

   7f17515e57c551cd35966572f89c60197348f300905bc04acf94408e4b3519d5  bwr_port/9_route.def
   e3a682f2d312519fb93eb334c3b34627c50ad70261d6716fba84839984782729  bwr_port/final.gds
   6bf76e6684d404e93406cdadb22403b31c4a81712b53d44730a4ced976216e62  bwr_top/8_eco.def
   d9821df4f1d31b3dacf5569be59923aa025a8151b2c027366f19cc0d7979a86e  bwr_top/final.gds
   f1e806d3bd0db058802b8be57568a4ed3f92481dfc0a771c37c888bb8aafcfb2  bwr_port_eco/9_route.def
   924ebea218652e5ed0ed5ef43b9c2d6c677df0419c0b161b2bc022ad25a62c67  bwr_port_eco/final.gds
   6bf76e6684d404e93406cdadb22403b31c4a81712b53d44730a4ced976216e62  bwr_top_eco/8_eco.def
   de0354bbcd3ef2b8a501cbbff573544d55487fff92236c707512be00a541d7c5  bwr_top_eco/final.gds

Order and wall time
-------------------

.. code-block:: text

   PASS  build-port (217 s)
   PASS  build-top (154 s)
   PASS  build-eco (262 s)
   PASS  equiv-port-eco (24 s)
   PASS  scan-port (9 s)
   PASS  scan-port-fails-on-bad-input (9 s)
   PASS  scan-top (14 s)
   PASS  scan-top-fails-on-bad-input (17 s)
   PASS  four-state (1 s)
   PASS  four-state-fails-on-bad-input (2 s)
   PASS  flat-timing (63 s)
   PASS  flat-timing-fails-on-bad-input (7 s)
   PASS  abutment-fails-on-bad-input (1 s)
   PASS  drc-upper-fails-on-bad-input (6 s)
   PASS  scan-port-eco (10 s)
   PASS  scan-top-eco (18 s)
   PASS  four-state-eco (2 s)
   PASS  flat-timing-eco (84 s)
   PASS  top-frozen-eco (29 s)
   PASS  top-frozen-eco-fails-on-bad-input (53 s)
   FAIL  signoff-port (4416 s)
   SIGNOFF FAIL bwr_port (not signed off): 26 passed; failed: mutants; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  abutment (4 s)
   FAIL  signoff-port-eco (4585 s)
   SIGNOFF FAIL bwr_port_eco (not signed off): 26 passed; failed: coverage; open: mutants, goals; not applicable: antenna, rebuilt, levels, faults, record
   PASS  abutment-eco (10 s)
   PASS  drc-upper (4881 s)
   FAIL  signoff-top (5161 s)
   SIGNOFF FAIL bwr_top (not signed off): 24 passed; failed: levels; open: ir, parasitics, electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  top-ir (8 s)
   PASS  targets (7 s)
   PASS  targets-fail-on-bad-input (4 s)
   FAIL  signoff-top-eco (4565 s)
   FAIL  top-ir-eco (7 s)
   FAIL  targets-eco (12 s)
   26 passed, 6 failed, wall time 2 h 43 min (9836 s)

The make took 2 h 43 min. Six steps failed: the partitions' and the base top's sign-off runs (below),
the ECO top's run, which the kernel killed for memory, and the ECO top's drop and target checks, which
read that run's report.

The partitions
--------------

Run port-11 passed 26 checks and failed one. Slack is +45.6 ps at SS in both modes and hold +10.1 ps at
FF, the die 25,193 um2 at 1.591:1, 61,666 cells from synthesis, 51.1 mW on the workload, the drop 0.42%
on VDD and 0.44% on VSS, coverage 99.8% of lines and 98.2% of branches. Its mutant check failed:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 4404 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
           note: survivor 4 (all): rtl/meter_bypass.sv:124: u_meter.u_bypass.e1_pick_age[24] stuck at 0 ...
           note: survivor 6 (all): rtl/meter_refresh.sv:71: u_meter.u_refresh.word[43] stuck at 1 in
                 'word[b] <= word[b] + 1'b1;' ... (Yosys's $mux, pin A, bit 1 of 6)
           note: survivor 16 (all): rtl/first_one.sv:26: ... level_found[46] stuck at 0 ...
           note: survivor 22 (all): rtl/sram_64x64.sv:29: u_meter.g_bank[3].u_bank.address_valid stuck at 1 ...
           note: survivor 26 (all): rtl/clock_gate.sv:8: ... test_enable stuck at 1 ...
   OPEN  goals        4 of 5 items passed
           fail bench_port_headers_per_kcycle: 1990 (at least 2000) [open: ...]
   SIGNOFF FAIL bwr_port (not signed off): 26 passed; failed: mutants; open: goals

The RTL of the mends changed the draw. Survivor 6 is bank 7's refresh pointer with bit 1 held at 1,
which skips word 1 of that bank: the check across the timestamp wrap used only word 62 of each bank.
``test=buckets`` now adds word 1 of every bank to that check (commit f7afb83), so that every bit of each
pointer must take both values, and fails on that mutant (the bucket of source 6 and destination 1 is not
refilled across the wrap and its header is held), as a run of the simulator on the mutated RTL showed.
The CI function check of commit f7afb83 on a clean clone then caught 26 of 30 and 15 of 20 of the same
draw. Run port-12 is a whole run of the partition's configuration on commit 0ddef26 (the better wrap
check and the pending list of this record) on this make's partition layout, copied into a clean clone,
with ``--record``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3236 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
   OPEN  goals        4 of 5 items passed
           fail bench_port_headers_per_kcycle: 1990 (at least 2000) [open: ...]
   SIGNOFF OPEN bwr_port (not signed off): 27 passed; open: goals

It wrote the same rows to ``runs/signoff.csv`` as run port-11. The top's levels check, run alone on
that run's report with the top's layout of this make, reads "report.json says OPEN [open: listed at the
block's level]" instead of failing; the rest of run top-14 was not repeated.

Run port-eco-6 passed 26 checks, the frozen check among them (111 cells added, 0 moved, 10 removed) and
equivalence, LVS and slack (+45.6 ps). Its coverage check failed on the pending list alone:

.. code-block:: text

   FAIL  coverage     3 of 4 items passed, 3406 s
           fail pending/run: nothing fails under the pending row bwr_port_eco:coverage:run: remove the row
   OPEN  mutants      0 of 1 items passed, 4497 s
           error run: with no mutant on, run test=relaxed_toggle,seed=3 of bwr_top_tb does not pass on the
           RTL as Yosys reads it: ... no completion with the attribute left ahead of an earlier posted write
           while the enable was set
   SIGNOFF FAIL bwr_port_eco (not signed off): 26 passed; failed: coverage; open: mutants, goals

On the new base, ``test=relaxed_toggle`` at seed 4 passes and at seed 3 sees no relaxed pass in the
mutant check's simulation and in the simulator outside sign-off (seeds 3, 7 and 19 of 1 to 20), while
the coverage check's build of the same run passes it. The pending list keeps the mutant rows and drops
the coverage rows.

The top
-------

Run top-14 passed 24 checks and failed one, levels, which reads run port-11's report:

.. code-block:: text

   PASS  slack        36 of 36 items passed
           setup/func/SS 0.037877 ns, hold/func/FF 0.009435 ns (both modes)
   PASS  sdc, exceptions, constrained, clocks (the timing audit)
   PASS  lvs, routing, drc (248 of 1,239 windows), equiv, rtl, gatesim, bench, power (215.8 mW)
   PASS  coverage     lines 99.747 %, branches 98.211 %
   PASS  mutants      86.667 % (26 of 30), control 95 % (19 of 20)
   OPEN  ir           drop/VDD 3.3914 % (at most 2), 23.7 mV at u_port3 (100.116, 62.652) [open: tool: ...]
   OPEN  parasitics   3236 of 24946 loaded nets have no or partial parasitics [open: tool: ...]
   OPEN  electrical   port_buffers: 3236 ports meet logic with no buffer [open: tool: ...]
   FAIL  levels       fail bwr_port: build/signoff/bwr_port/report.json says FAIL
   OPEN  goals        fail bench_port_headers_per_kcycle: 1990 (at least 2000) [open: ...]
   SIGNOFF FAIL bwr_top (not signed off): 24 passed; failed: levels; open: ir, parasitics, electrical, goals

The command's drop on VDD rose from 3.16% to 3.39% with the partition's power (51.1 mW on the longer
workload, 47.5 mW before). The own stage reads 0.31% on VDD and 0.66% on VSS at the partitions' pins,
0.73% and 1.10% with the partition's own drop, and the target check passed all 22 targets.

Run top-eco-3 was killed by the kernel for memory at about 20 minutes, while the three other sign-off
runs and a local CI run (function and mutant checks of both levels) ran beside it. Its log ends after
equivalence: lock, placement, size, structure, design, grid, slack, corners and equiv had passed, and
parasitics and electrical were open on the 'tool:' rows. No verdict, no record rows and no drop or
target figures of the ECO top come from this make.

Own checks
----------

Every own check of the make passed, each also failing on its bad input where it has one: scan shift
through every chain of both levels and of the ECO revision, the four-state reset simulation, flat timing
across the hierarchy, the abutment check, the upper-layer DRC of the whole top (4,881 s), the ECO top
against the base top, the drop at the partitions' pins under sign-off's loads, and the target check (22 targets). The ECO top's
drop and target checks failed because the ECO top's run left no report.

Local CI run
------------

CI's script was run on a clean clone of commit f7afb83 with an empty HOME, while the make's four
sign-off runs were still running (the load reached 45 on the 15 cores). It passed:

.. code-block:: text

   PASS  flow-port (105 s)
   PASS  placed-port (3 s)
   PASS  equiv_port (52 s)
   PASS  early-port (502 s)
   PASS  early-top (283 s)
   PASS  floorplan-check (14 s)
   PASS  floorplan-check-fails-on-bad-input (2 s)
   PASS  scan-port (22 s)
   PASS  scan-port-fails-on-bad-input (20 s)
   PASS  four-state (4 s)
   PASS  four-state-fails-on-bad-input (5 s)
   PASS  targets-check-fails-on-bad-input (7 s)
   PASS  abutment-check-fails-on-bad-input (2 s)
   PASS  function-port (2184 s)
   PASS  function-top (2184 s)
   PASS  coverage-port (2300 s)
   PASS  coverage-top (2320 s)
   17 passed, 0 failed

The memory that this run took beside the three sign-off runs is the likely cause of the kernel's kill
of run top-eco-3; a local CI run should not share the machine with the top's sign-off runs.

What was not run or not finished
--------------------------------

- The ECO top's whole sign-off on the new base (run top-eco-3 was killed, see above), and so the ECO
  top's drop and target checks and its record rows. The rows of ``bwr_top_eco`` in ``runs/signoff.csv``
  are still those of run top-eco-2 on the earlier base.
- A whole make with the wrap check of commit f7afb83: run port-12 stands for the partition on this
  make's layout, and only the top's levels check was run again on its report.
- DRC of the cells' layers on every window, as before (runs of the whole deck never finished).
- The mutant survivors that stay in the partition's draw with the better test: a bypass age of the
  re-meter lane (``meter_bypass.sv``), a member of the first-one tree (``first_one.sv``), a macro's read
  enable held high (``sram_64x64.sv``) and a clock gate's test pin held high (``clock_gate.sv``), and five
  in control logic; none is tested further.

