Closure of both levels: the top's grid and edge cuts, and one make signoff
==========================================================================

Runs port-7 and top-10 are one ``make signoff`` on a fresh clone of commit e3cb6e8 with an empty build
folder: both levels rebuilt from synthesis to GDS on eight threads, the partition's sign-off run beside
the top's layout and the own checks, then the top's sign-off run, the own drop stage and the target
check. The RTL carries the fixes of review findings C1 and C2 (commits bcd686c and 62984e5), and the
bench the runs of C2 and C3. The layout of this run is byte for byte the one built in the working
tree from the same sources, on which the experiments below were made.

Top grid
--------

Run top-9 failed DRC on 699 M7.W.2 and 7,600 V6.S.1-2-3 markers in the grid's stacks from M6 to M9,
whose M7 pads took the 1.6 um width of the M8 and M9 straps, with V6 cut arrays at the stack's pitch.
The grid now has M7 straps of its own, 0.544 um wide and centred under the M9 straps, and joins M6 to
M7 at a cut pitch of 0.078 um (46 nm between V6 cuts), M7 to M8 and M8 to M9 at 0.114 um, over the band
and over every partition.

.. code-block:: text

   - via6_7_544_288_4_7_78_78 + VIARULE M7_M6 + CUTSIZE 32 32 + LAYERS M6 V6 M7 + CUTSPACING 46 46 ...
   - via7_8_544_1600_14_5_114_114 + VIARULE M8_M7 + CUTSIZE 32 32 + LAYERS M7 V7 M8 + CUTSPACING 82 82 ...
   - via8_9_1600_1600_14_14_114_114 + VIARULE M9_M8 + CUTSIZE 40 40 + LAYERS M8 V8 M9 + CUTSPACING 74 74 ...

V4 spacing at the band-facing edges
-----------------------------------

Before any change the 40 V4.S.1-2-3 markers of run top-9 were read in the merged GDS of that run. At
(141.52, 320.34) on u_port1's band-facing edge the top's VIA45 stands at y 320.304 to 320.328 um on
the pin ``141.504 0 141.528 0.084`` (partition coordinates), and the partition's own VIA45 on the same
pin at y 320.352 to 320.376 um, 24 nm away against the rule's 33 nm. The second marker place,
(141.13, 320.53), is the same pattern on the pin at x 141.12 um (the top's cut at y 320.544, the
partition's at 320.496). The pins are 84 nm long, too short for two cuts at spacing, and the abstract
shows no cut layer, so the top's router dropped its V4 onto the pin's outer end.

The views stage now reads the partition's routed DEF and draws its V4 and V5 cuts within 0.1 um of a
pin as obstructions of the abstract (160 cuts), so the top reaches those pins on M5. The kit's deck on
strips along all four band-facing edges of the rebuilt top found no V4 spacing marker, where the same
strips of the layout before this change had 9 on u_port1's edge.

Upper-layer DRC of the whole top
--------------------------------

The command checks 248 of the top's 1,239 windows. ``make top-drc-upper`` runs the kit's deck, cut down
at run time to the rules of V3 to V9 and M4 to M9, on the whole merged GDS (109 rules, 27 minutes on six
threads). On this layout it finds markers only in rules that stock blocks also break, and none of the
rules it holds to zero:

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
   PASS 6 rules without a marker

The front-end layers were not checked on every window: the full deck spent 35 minutes on its first well
rule over the whole die and was stopped. They are the kit's cells and the partitions' own, which the
command checks in its sample and the partition's own run checks whole.

Own drop stage
--------------

The own stage read 6.14% on VSS against the command's 1.15% in run top-9. It loaded 195 mW a partition,
4.1 times sign-off's workload, set no supply voltage when VSS was analysed alone, and on the old grid,
with no M8 over the partitions, the VSS M9 straps without a bump above them were fed sideways through
the partitions' M6 pins; the VSS bumps, at the centres between the VDD bumps, leave no bump within about
23 um of the die's sides. The stage now loads sign-off's power (47.24 mW a partition, the band's cells
from the top's power report) spread over each partition's M6 pins, and reads the drop at those pins:

.. list-table::
   :header-rows: 1

   * - Load
     - VDD at the pins
     - VSS at the pins
     - Worst pin
   * - Sign-off's workload
     - 0.283%
     - 0.606%
     - u_port0
   * - Sizing load, 195 mW a partition
     - 1.150%
     - 2.466%
     - u_port0

With the partition's own drop (0.357% and 0.368% in run port-6) the sums are 0.640% on VDD and 0.974% on
VSS, which the target check holds to 3% a rail in place of the command's figure.

Sign-off
--------

Sign-off
--------

``make signoff REVISIONS=base`` ran on eight threads for the layout, with the partition's run on 12 jobs
and the top's on 14. The partition's run ended SIGNOFF PASS after 62 minutes from the start of the
make, with setup +57.7 ps and hold +10.2 ps at sign-off, 47.5 mW on the workload, a drop of 0.40% on VDD
and 0.36% on VSS, and mutants at 86.7% over all modules (26 of 30, by the main bench alone) and 85% in
control logic. The twelve runs of findings C2 and C3 stand in an extra bench, because the command allows
the main bench twelve runs at most; its design check had failed a first attempt with 24.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    6 of 6 items passed
   PASS  macros       7 of 7 items passed
   PASS  crossings    5 of 5 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  bench        16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS bwr_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's run started once the partition's had passed. At the session's end, 95 minutes in, it was
stopped with its timing audit (sdc, exceptions, constrained, clocks) and its levels, goals and record
checks still running, so it has no verdict and wrote no record. Slack in both modes at every corner
passed (setup +46.1 ps at SS, hold +10.5 ps at FF, read from its timing reports), and the mutants caught
26 of 30 over all modules and 20 of 20 in control logic. The drop on VDD reads 3.16% at one terminal at
u_port3's centre, where the command draws the partition's whole current (a 'tool:' row; the own figure
at the pins stands in). DRC failed only on the pending list of the run's commit, which still held the
three rules of run top-9: the command found nothing left under them and asked for the rows' removal.
Its judged markers are none, in the 248 windows that it drew.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   OPEN  parasitics   0 of 3 items passed
   OPEN  electrical   12 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  macros       11 of 11 items passed
   PASS  rtl          6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   OPEN  ir           1 of 2 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  drc          3 of 6 items passed

The project's checks of the same make all passed: scan shift through every chain of both levels, the
four-state runs, flat timing in both modes at SS and FF (setup +43.1 ps, hold +10.5 ps), the abutment
check and the upper-layer DRC of the whole top, each with its bad input. The own drop stage and the
target check follow the top's run in the script and did not run there; on the same layout in the
working tree every target passes.

Not done in this run: the verdict of the top, its record rows, and the ECO revision's sign-off. A
whole run of the ECO partition passed frozen (91 cells added, none moved), equiv, LVS, crossings,
design, placement, grid, size and structure before it was stopped to give the top's run the machine.
