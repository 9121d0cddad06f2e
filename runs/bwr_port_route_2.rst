Partition with port buffers, streamed and run through whole sign-off
====================================================================

Run port-4 took the partition from the netlist of synthesis (61,830 cells) through the whole layout flow
with every port buffered in the repair stage, through the clock tree and routing, and then wrote the views
that the top reads and streamed the GDS (``make port-route-report port-views port-gds``). The whole flow
took 5.6 minutes on four threads. The sign-off command then ran every check on it once
(``signoff run signoff/bwr_port.toml``, 105 minutes with four jobs). Figures that involve an SRAM rest on
its typical view and are estimates.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run port-3
     - Run port-4
   * - Setup WNS at SS, flow's report (ps)
     - +27.7
     - +25.3
   * - Hold WNS at FF, flow's report (ps)
     - +10.4
     - +10.9
   * - Tracks over capacity after the repair on global-route wires
     - 11
     - 18
   * - Router markers
     - 0
     - 0
   * - SRAM clock lead over the registers at FF (ps)
     - 22 to 37
     - 18 to 37
   * - Cells (fill, decap and taps aside), SLVT share
     - not read
     - 68,863, 4.3%

Each view is written in a session with one corner's libraries, from copies of the constraints without
``set_driving_cell``, on the report stage's extraction. At the smallest slew and load, the clock-to-output
of ``east_valid[0]`` is 451 ps in the slow view and 246 ps in the fast one. A first stream lost nothing: every cell
of the DEF found its layout, and the register files, which have none, stay empty as black boxes.

The first sign-off attempt stopped in every netlist check: the clock tree stage named each SRAM row's
buffer and its net alike (``sram_clock_bucket_north``), and a Verilog reader refuses a cell and a signal
of one name. The buffers are now ``sram_clock_buffer_ROW``; the layout is otherwise the same.

Sign-off
--------

The run ended ``SIGNOFF FAIL`` with 25 checks passed, two failed and one open:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  rtl          7 of 7 items passed
   FAIL  crossings    4 of 5 items passed
           fail other/rst_n: rst_n, ring_rst_n: matches no crossing that an earlier entry has not taken
   FAIL  electrical   13 of 14 items passed
           fail pending/port_buffers: nothing fails under the pending row bwr_port:electrical:port_buffers: remove the row
   OPEN  mutants      1 of 2 items passed
           fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)

Both failures are of the configuration, not of the layout. The crossing entry for the resets in shift
mode matched nothing, because in shift mode the resets reach no synchronizer as a crossing; it is
removed. The port buffers now pass, so their pending row is removed. The mutant score is listed in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Value
   * - Setup slack, SS / TT / FF (ns)
     - 0.0326 / 0.1598 / 0.2235
   * - Hold slack, FF / TT / SS (ns)
     - 0.0108 / 0.0174 / 0.0288
   * - Clock latency, skew, slew at the registers
     - 234 ps, 16.6 ps, 27.7 ps
   * - Power on the workload
     - 47.2 mW, of which 27.1 mW in the register files (estimate)
   * - Static IR drop
     - 0.368% (2.6 mV), fed over the M6 supply pins
   * - Utilization
     - 53.7%
   * - Cells placed, synthesized
     - 68,863, 61,830

The DRC deck ran on 55 of the die's 273 windows. LVS traced the GDS's metal and vias to every cell's pins,
with the register files as black boxes, since ASAP7 has no LVS deck. The ``rtl`` check proved all but
31 of 38,052 compare points, and those 31 (bits of the refill comparators) rest on 20,000 random cycles.

Not checked
-----------

The run read the configuration of its time, so the two configuration faults are mended but not seen
passing in a whole run. The top's power estimate for the bump pitch took 195 mW per partition at the
typical corner with half of all inputs toggling, four times the 47.2 mW that sign-off reads on the
workload, so the pitch is conservative.
