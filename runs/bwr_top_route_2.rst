Top routing with the edge-exact abstract
========================================

Runs top-4 and top-5 took the top through the same stages as run top-3, on the partition of run port-4,
with three changes that run top-3 called for. Setup is read at SS and hold at FF on parasitics extracted
with the kit's rules, as in the flow's routed report (``9_report.txt``). Figures that involve an SRAM rest
on its typical view and are estimates.

Changes
-------

The partition's abstract is now written with every shape of a busy layer kept within 2 um of its edge
(the router's hook in ``tools/abstract.tcl``). With the default growth, one merged M5 obstruction covered
the band-facing pins from 68.06 to 78.84 um, and run top-3 ended with 13 spacing markers there.

The scan enable's paths into ``ring_clk`` are bounded by one ring period in the top's functional
constraints, as the enable changes only between modes. Under the core period that bounds data from
``clk``, these four paths into the partitions' ``scan_en`` pins missed by up to 55.7 ps, because the
enable's budget counts from the band's mean clock arrival (about 420 ps at SS), which the bound, set
with ``-ignore_clock_latency``, does not take off the capture side.

In run top-4 routing took 12.3 ps of hold from the west inputs of ``u_port2``, which go straight from the
top's ports to the partition's pins, so no hold cell can stand on them:

.. code-block:: text

   u_port2/west_header[139] (bwr_port)   246.15  245.86   -0.29 (VIOLATED)
   u_port2/west_header[152] (bwr_port)   245.70  245.52   -0.18 (VIOLATED)
   u_port2/west_header[158] (bwr_port)   245.71  245.54   -0.16 (VIOLATED)

The clock tree stage now keeps 20 ps of input hold in hand at the partitions, against 12 ps before. This
clocks the partitions' registers earlier against the band's and costs setup on the paths into them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-3
     - top-4
     - top-5 (kept)
   * - Setup WNS at SS, ``clk`` (ps)
     - +21.0
     - +22.2
     - +7.8
   * - Setup WNS at SS, crossing bounds (ps)
     - -55.7
     - met
     - met
   * - Hold WNS at FF (ps)
     - +1.6
     - -0.3 (3 endpoints)
     - +9.9
   * - Router markers
     - 13
     - 0
     - 0
   * - Tracks over capacity after repair
     - 1
     - not read
     - 112 on 112 edges, each with free tracks

The worst setup path of run top-5 runs from ``east_ready[3]`` into ``u_port3``. The band's registers
arrive at 426 to 448 ps at SS (skew 21.7 ps) and 259 to 275 ps at FF, and the partitions' clock pins at
147 to 184 ps at SS. The band's SRAM clock pins lead its registers by 62 ps at FF. The band holds 21,131
cells (fill, decap and taps aside), 81.3% RVT, 11.6% LVT and 7.1% SLVT.

Flat timing of run top-5, with each partition's routed netlist and extraction under its instance and the
port budgets counted from the top's own registers as at the top's sign-off, gives the same worst slacks
in both modes: setup +7.8 ps at SS and hold +9.9 ps at FF. The scan shift simulation passes every top
chain (6,323 to 6,328 flip-flops on ``clk``, 694 on ``ring_clk``).

Not checked
-----------

Runs top-4 and top-5 were made in a build folder of their own. The sign-off command's whole run on the
top follows the partition's, on the main build of the same commit.
