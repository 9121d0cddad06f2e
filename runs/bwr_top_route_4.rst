Top with joined abstract pins and a clock-stage ECO, run through whole sign-off
==============================================================================

Runs top-7 to top-9 rebuilt the top from the committed sources on a new machine, on eight threads,
after run port-5 had rebuilt the partition. Each took under five minutes from synthesis to GDS. The
sign-off command is now at version 1.6d.

Run top-7: the same layout again
--------------------------------

With the abstract of run top-6, the top came out with run top-6's figures (setup +8.0 ps at SS, hold
+6.4 ps at FF, no router marker). Two checks were run alone on it. The netlist simulations passed all
22 runs, now that the meter's assertions wait for a reset. The router check found the end-of-line
keep-outs again (746 markers in its first pass over the die, 742 of them ``Lef58EolKeepOut`` on M5):

.. code-block:: text

   violation type: Lef58EolKeepOut
           srcs: net:net289 inst:u_port3
           bbox = (68.0640, 125.7480) - (68.0640, 125.7480) on Layer M5

Each marker sits at the end of a top wire that lands on a band-facing pin (here ``ring_in_data[13]`` of
``u_port3``, whose pin reaches 0.084 um into the partition). The abstract repeats each pin's shape as an
obstruction rectangle, and where the partition's wire goes on along the track, that obstruction runs
past the pin's end. The checker reads both as another object inside the wire end's keep-out. That metal
is the pin's own net, so ``scripts/abstract_pins.py`` now joins it to the pin and drops the obstruction
rectangles that it replaces: 155 pins, 84 of them grown along their track, and no other obstruction
touches a pin.

Run top-8: joined pins
----------------------

The router check passed on this layout (``signoff run signoff/bwr_top.toml --only routing``). The
changed pins moved placement and the tree, and the flow's report read setup -9.8 ps at SS, on
``east_ready[0]`` into ``u_port0``:

.. code-block:: text

                      479.3  479.3   clock network delay (propagated)
                      555.0 1034.3 ^ input external delay
                14.2    0.0 1036.2 ^ u_port0/east_ready (bwr_port)
                      138.1 1249.1   clock network delay (propagated)
                     -189.7 1026.4   library setup time
                              -9.8   slack (VIOLATED)

On the routed wires the partitions' margins were lopsided. Delaying a partition's clock pin takes hold
from its inputs and gives it to the ports that it drives, and gives setup to its inputs:

.. list-table::
   :header-rows: 1

   * - Partition
     - Input hold at FF (ps)
     - Input setup at SS (ps)
     - Output hold at FF (ps)
   * - u_port0
     - 33.2
     - -9.8
     - 10.7
   * - u_port1
     - 18.1
     - 21.3
     - 26.4
   * - u_port2
     - 16.3
     - 22.9
     - 27.9
   * - u_port3
     - 28.9
     - 1.4
     - 12.3

Run top-9: clock-stage ECO
--------------------------

A new stage, ``flow/top_eco.tcl``, measures these margins on the routed database and puts one BUFx8
stage in front of the clock pin of each partition where that raises the least of the three (by the
stage's delay of about 13 ps at FF and 21 ps at SS). ``u_port0`` and ``u_port3`` took one, and only the
two clock nets were routed again:

.. list-table::
   :header-rows: 1

   * - Partition
     - Input hold at FF (ps)
     - Input setup at SS (ps)
     - Output hold at FF (ps)
   * - u_port0
     - 20.1
     - 10.1
     - 22.6
   * - u_port3
     - 14.7
     - 22.8
     - 25.0

.. list-table::
   :header-rows: 1

   * - Figure (flow's report)
     - Run top-6
     - Run top-9
   * - Setup WNS at SS (ps)
     - +8.0
     - +10.1
   * - Hold WNS at FF (ps)
     - +6.4
     - +10.2
   * - Router markers
     - 0
     - 0
   * - Tracks over capacity after repair on global-route wires
     - 89
     - 89
   * - Band cells (fill, decap and taps aside), SLVT share
     - 21,063, 8.2%
     - 21,045, 8.5%

Flat timing across the hierarchy agrees: setup +10.1 ps at SS and hold +10.2 ps at FF in func mode,
with clk skew over the block of 62.1 ps at SS and 22.6 ps at FF.

Sign-off
--------

The whole run (``signoff run signoff/bwr_top.toml``, commit f141606, patience 6, four jobs, 157
minutes) started from a separate checkout of that commit, so that work in the main checkout could not
reach it. It ended ``SIGNOFF FAIL`` with 20 checks passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        4 of 4 items passed
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 2.8017 % (at most 2), 19.6 mV at u_port1 (100.332, 383.484)
   FAIL  drc          3 of 6 items passed
           fail rule/M7.W.2: 699 of 'Max. horizontal width of M7 : 640nm' at (137.70, 286.74) ...
           fail rule/V4.S.1-2-3: 40 of 'Min. spacing between V4 : 33nm' at (141.52, 320.34) ...
           fail rule/V6.S.1-2-3: 7600 of 'Min. spacing between V6 : 45nm' at (137.22, 291.06) ...
   FAIL  sdc          21 of 22 items passed
           fail pending/run: nothing fails under the pending row bwr_top:sdc:run: remove the row
   FAIL  levels       0 of 1 items passed
           fail bwr_port: build/signoff/bwr_port/report.json says FAIL
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for bwr_top: run once with --record, and commit it
   OPEN  parasitics   0 of 3 items passed
   OPEN  electrical   12 of 13 items passed

Sign-off figures: setup slack 17.3 ps, hold slack 9.6 ps, power 201.7 mW, die 116,970 um2 (goal at
most 117,100), 18,272 cells from synthesis.

The audit of func mode at SS took 87 minutes and passed every item of sdc, exceptions, constrained and
clocks, which failed only on their stale rows; those rows and the routing, gate-level and timing rows
of run top-6 are gone. The top's mutant check passed (86.7% over all modules, 95% in control logic;
with the later queue tests 86.7% and 100%).

The DRC deck ran on 248 of the die's 1,239 windows for the first time at the top, and found three
rules broken that stock blocks keep. M7.W.2 and V6.S.1-2-3 lie in the top grid's via stacks from the
M6 straps to M9: their M7 pads take the 1.6 um width of the M8 and M9 straps, over M7's 0.64 um limit,
and their V6 arrays keep a cut pitch that the deck refuses. The grid needs M7 straps of at most 0.544
um under the M8 straps, with a cut pitch of its own for the M6 to M7 connection. V4.S.1-2-3 lies at the
partitions' band-facing edges, where the top's vias on the band-facing pins meet the partitions' own
V4 cuts, which the abstract does not show; that cause is inferred from the places only. None of these
was mended in this run; each stands in ``signoff/pending``.

The levels check read the partition's report from run port-5, which had failed on its record; run
port-6 passes and its report now stands there. The record check found no top rows in
``runs/signoff.csv``, since no top run has yet been made with ``--record``.

The static drop fails as in run top-6. The command draws each partition's whole current at one
terminal on M1 at its centre (``ir/VDD.voltage.csv``: ``u_port1`` at 0.6804 V), while the band's own
cells drop at most 2.4 mV (0.35%). A run of the ir check alone had read 0.36%, but there no partition
drew any current (each partition's terminal stayed at 0.700 V), so it showed nothing about this row,
and the row, which had been dropped on it, stands again. The parasitics and port-buffer checks fail
on the 3,236 abutted port nets as before; the abutment check stands in and passes.
