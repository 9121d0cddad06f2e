Partition placement at depth 96
===============================

The hold-buffer depth was set to 96 and each west ready pin was given its own copy of the ready
register. The partition was taken through the same stages as in the first run, with the partition's
scan enable budgeted at 611 ps. Figures are from the layout build of commit ``f75661c``.

Outline
-------

Synthesis gave 61,715 cells and 12,047 registers. The scan-mapped area is 9,380.1 um2 of cells, 3,277.1
um2 of SRAMs and about 218.5 um2 of taps, which at 52% and 1.6:1 gives a core of 199.15 x 124.74 um and
a die of 200.23 x 125.82 um.

Timing and congestion
---------------------

Placed setup slack of ``clk`` is +15.8 ps with no failing endpoint, and -14.7 ps on wires from a global
route, which is within the target of -55 ps. The worst paths are in the meter's refill product (stage
E2 into C)::

      15.8  34 u_meter.g_lane[2].u_refill.e2_slice[21]$_DFFE_PP_/QN u_meter.g_lane[2].u_refill.c_refill_less_cap[20]$_DFFE_PP_/D
      20.9  25 u_meter.g_bank[4].u_bank.read_rate[13]$_DFFE_PP_/QN u_meter.g_lane[1].u_refill.e2_slice[74]$_DFFE_PP_/D
      21.6  25 u_meter.u_bypass.e1_pick_bank[1]$_DFF_P_/QN u_meter.g_lane[0].u_refill.e2_slice[73]$_DFFE_PP_/D

The global route leaves 29 tracks over capacity on 41 edges. Repair left 78.0% RVT, 14.4% LVT and 7.5%
SLVT cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Depth 128 (first run)
     - Depth 96
   * - Cells after synthesis
     - 67,374
     - 61,715
   * - Die (um)
     - 206.28 x 129.60
     - 200.23 x 125.82
   * - Utilization after repair
     - 53%
     - 54%
   * - WNS, placement wires (ps)
     - +15.2
     - +15.8
   * - WNS, global-route wires (ps)
     - -16.0
     - -14.7
   * - Overflow (tracks)
     - 43
     - 29
   * - SLVT share
     - 3.3%
     - 7.5%

Scan
----

Eight ``clk`` chains of 1,488 to 1,489 flops and one ``ring_clk`` chain of 139 flops.

Not checked
-----------

Hold, the clock tree, routing and IR drop are not in this run.
