Partition placement, first full netlist
=======================================

The first full netlist of ``bwr_port`` was taken through floorplan, pins, power grid, scan swap,
timing-driven global placement, scan stitching, repair and legal placement. It decided the outline.

Outline
-------

The netlist has 67,374 cells and 13,005 registers, against about 24,000 cells and 7,600 registers in
the plan. Its scan-mapped area is 10,169.7 um2 of cells (every register counted as its scan twin)
and 3,277.1 um2 of SRAMs, with about 226 um2 of taps. At 52% utilization and 1.6:1 this gives a
core of 205.20 x 128.52 um and a die of 206.28 x 129.60 um, against the plan's first estimate of
151 x 94 um. The plan's floorplan section should take the new outline, and the top grows with it.
The synthesized count stays within the sign-off ratio of 1.5 times the locked cell count of 48,000.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell area (um2)
     - Utilization
   * - floorplan and pins
     - 12,499
     - 47%
   * - power grid and taps
     - 12,617
     - 48%
   * - scan swap
     - 13,565
     - 51%
   * - global placement and stitching
     - 13,914
     - 53%
   * - repair and legal placement
     - 13,963
     - 53%

Timing and congestion
---------------------

Placed setup slack of ``clk`` is +15.2 ps with no failing endpoint, and -16.0 ps on wires from a
global route, which is within the target of -55 ps. ``ring_clk`` has 3.39 ns to spare. The worst
paths, from the run's report::

      15.2  20 u_queue_manager.ordered_count[27]$_DFFE_PP_/QN u_queue_status.ahead_two[19]$_DFF_P_/D
      29.7  26 u_meter.u_bypass.e1_pick_bank[20]$_DFF_P_/QN u_meter.g_lane[2].u_refill.e2_high[21]$_DFFE_PP_/D
      29.9  24 u_meter.u_bypass.e1_pick_age[0]$_DFF_P_/QN u_meter.g_lane[0].u_refill.e2_low[18]$_DFFE_PP_/D
      33.8  22 u_queue_manager.entry_counted[13]$_DFFE_PP_/QN u_queue_manager.counted_destination[3]$_DFF_P_/D

The columns are slack in ps, cells on the path, start and end. The refill product of stage E2 and the
queue manager's counting are the tightest logic, each of 20 to 26 cells. The global route leaves 43
tracks over capacity on 41 gcell edges, most over the macros, where only M5 and M6 are free.
Repair left 86.2% RVT, 10.5% LVT and 3.3% SLVT cells, under the limit of 28% SLVT.

Scan
----

Eight ``clk`` chains of 1,608 or 1,609 flops and one ``ring_clk`` chain of 139 flops were stitched by
location. Each synchronizer's first stage shifts straight into its second stage, so no chain ends on
a first stage. The floorplan check passes on the placed DEF (outline, utilization, keep-outs, pin
sides, macro orientation, chains and layers), and fails on a copy of the macro rows with one bucket
bank flipped.

Not checked
-----------

Hold was not timed, the clock tree was not built and nothing was routed. The partition's IR drop was
not computed. The channel blockages planned for the SRAM pin channels were not used, because a
partial blockage over the fixed taps fails the placement check, and the channels did not overfill at
this density.
