Top placement with the depth-96 partition
=========================================

The top was placed again around the abstract and slow-corner view of the depth-96 partition. Figures
are from the layout build of commit ``f75661c``.

Cause and fix
-------------

In the first run every partition's ``west_ready[1]`` missed by 147.6 ps at the top, because one
register drove both lane pins of a port and the two pins lie far apart on the west edge. Each pin now
has a copy of the register beside it. The partitions' ``scan_en`` pins missed by up to 128.9 ps because
the partition took the same 40% of the period outside its pin as the top does at its own pin, which left
the top's tree no time. The partition now takes 611 ps (the top's 444 ps and 167 ps for the top's
tree).

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - This run
   * - WNS of ``clk``, placement wires (ps)
     - -128.9
     - -18.0
   * - TNS (ps), failing endpoints
     - -422.5, 9
     - -31.8, 2
   * - WNS, global-route wires (ps)
     - -56.1
     - +0.7
   * - Overflow (tracks)
     - 29
     - 11
   * - Die (um)
     - 206.28 x 597.78
     - 200.23 x 582.66

The two endpoints that still fail are the scan enables of ``u_port3`` and ``u_port0``::

     -18.0   6 scan_en u_port3/scan_en
     -13.8   7 scan_en u_port0/scan_en
      15.4  39 u_scheduler.u_deficit.c_forward_far$_SDFF_PP0_/QN u_scheduler.u_deficit.u_deficit_memory.u_macro/wdata_in[63]

They are the farthest partitions from the scan-enable pin, and their gap is within the target of -55 ps.
The band's cells are 85.7% RVT, 10.2% LVT and 4.1% SLVT.

Not checked
-----------

The band's scan flops are swapped but not stitched into the top's chains, hold is not timed, and
nothing is routed.
