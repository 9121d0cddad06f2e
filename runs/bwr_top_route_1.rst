Top clock tree and routing, first run
=====================================

The top was taken from its placement through scan stitching, port buffers and repair, the clock tree,
repair at both corners, global and detailed routing on M2 to M7, fill, and a hold repair on extracted
wires (stages ``5_stitch`` to ``9_report`` and ``9_ir``, ``make top-route-report top-ir``). The partition
under it was built from the same commit's netlist (61,844 cells after synthesis) through its own routing,
and the top read that routed partition through its slow and fast views, which are the same, byte for
byte, as those of the main build of the time. Setup is read at SS and hold at FF on parasitics extracted
with the kit's rules. Figures that involve an SRAM rest on its typical view and are estimates.

Scan
----

The band's 3,113 scan flops were stitched by location into eight ``clk`` segments of 371 or 372 flops and
one ``ring_clk`` segment of 138, each put in front of ``u_port2/scan_in[k]``. Placement had already put
buffers on the chains between the partitions, so the segment goes behind them. The stage then walks every
top chain from ``scan_in[k]`` to ``scan_out[k]``. On the unstitched placement the walk failed with 3,113
flops on no chain, and on the stitched one every chain passes ``u_port0`` to ``u_port3`` in order, with
no synchronizer's first stage followed by anything but its second.

Port buffers
------------

Of the top's 3,392 ports, 3,236 lie on the pin of the partition that they meet. A buffer of the top's own
would have to stand in a channel, up to 60 um from the pin, on a wire that leaves through the partition's
edge, so these nets are kept as they are and marked dont_touch. The other ports got 140 buffers, and
``scan_en`` a buffer tree.

Clock tree
----------

The tree builder balanced the band's registers against the least insertion of the partition's view (164
ps at SS), while the partition's registers arrive up to 240 ps behind its pin. Hold at FF on the west
inputs of the partitions, which are timed from the band's mean arrival and on whose nets nothing can be
added, then missed by up to 50.7 ps, while hold at their east outputs had 60 to 100 ps in hand. Making
the partitions' pins earlier was tried first. Hung on the root of the tree, the wires to the far
partitions loaded it and moved every band register 75 ps later at FF, so that was dropped.

The kept stage measures both hold slacks of each partition at FF and delays the band's branches, one
buffer stage at a time, until the worst input hold has 12 ps in hand. Then the SRAM branch is hung, and
each partition's pin takes buffer stages beside it for what its input hold has over. ``ring_clk`` pins
are hung on the taps that bring each partition's latest register to the band's mean at FF.

.. code-block:: text

   u_port3: hold at FF -40.6 ps at its inputs, 87.3 ps at its outputs
   band registers 54.4 ps later at FF, 52.6 ps wanted
   band delay buffers: 4
   u_port0: hold at FF 11.1 ps at its inputs, 26.0 ps at its outputs
   u_port1: hold at FF 5.7 ps at its inputs, 33.7 ps at its outputs

Matched at FF, the partitions' registers come up to 107 ps before the band's mean at SS, because the
wire-heavy branches to the partitions slow down less from FF to SS than the band's buffer-heavy tree.
That costs setup on the paths into the partitions at SS (``scan_en`` of ``u_port3`` missed by 42 ps after
the tree and met after the repair on global-route wires).

Routing
-------

The first detailed route ended with 3,087 markers and no extraction (RCX-0577, shorts). 2,427 were
RightWayOnGridOnly on M4 at the die's west and east edges: the partitions stood at heights where their M4
pins fell between the top's tracks. The floorplan now places each partition where its pins fall on the
top's M4 tracks, which widens the channels to 10.836 um. Most of the rest sat on the pins of the band's
``fakeregfile_128x64``, whose supply bars start 24 nm from its pins, in line with about a third of them,
so that no wire can end on those pins within the spacing rules. The band now reads a copy of the macro's
LEF with the bars 72 nm from the pins, as in ``fakeregfile_64x64``. The macro has no drawn layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - Partitions on tracks
     - And SRAM bars trimmed (kept)
   * - Router markers
     - 3,087
     - 707
     - 13
   * - Markers on the die's edges
     - 2,427
     - 0
     - 0
   * - Markers at the band's SRAM pins
     - 636
     - about 630
     - 0
   * - Extraction
     - refused
     - refused
     - done

The 13 markers left are Metal Spacing on M5 between a top net and a partition's obstruction, at the
band-facing edge beside ``ring_in_data[15]``, ``node_id[0]`` and ``scan_out[0]`` of every partition, and
once more on ``u_port2``. The partition's abstract grows and merges its shapes, so that one obstruction
on M5 covers the stretch of band-facing pins from 68.06 to 78.84 um. A trial with the abstract written
from the same routed partition by ``write_abstract_lef -bloat_factor 0 -edge_detail 2``, which keeps the
exact shapes within 2 um of the edge (2 MB against 100 MB with every shape), routed with no marker.

.. list-table::
   :header-rows: 1

   * - Figure
     - Abstract of the views (kept)
     - Exact shapes within 2 um of the edge
   * - Router markers
     - 13
     - 0
   * - Setup WNS at SS, ``clk`` (ps)
     - +21.0
     - +12.9
   * - Hold WNS at FF, ``clk`` (ps)
     - +1.6
     - +4.5
   * - Tracks over capacity, before and after repair
     - 9 and 1
     - 89 and 89
   * - Run from floorplan to report
     - 2 minutes
     - 2 minutes

The router laid 147,186 um of wire (39,653 um on M7) and 193,625 vias. Every global-route edge over
capacity still had free tracks.

Routed result
-------------

The lines of the report (``9_report.txt`` and ``9_ir.txt``):

.. code-block:: text

   setup slow clk wns_ps 21.0 tns_ps 0.0 failing_endpoints 0
   setup slow all wns_ps -55.7 tns_ps -188.1 failing_endpoints 4
   hold fast clk wns_ps 1.6 tns_ps 0.0 failing_endpoints 0
   hold fast ring_clk wns_ps 12.3 tns_ps 0.0 failing_endpoints 0
   clock clk slow band_registers 2975 latency_ps 412.8 to 423.4 mean 419.8 skew_ps 10.7
   clock clk fast u_port1 pin_ps 114.9 inside_ps 106.6 to 155.2 registers_from_band_mean_ps -34.3 to +14.3
   clock clk fast sram_clock_lead_ps 59.9 to 60.1 over 4 pins
   cells 20998
   cells_SL 1782 (8.5%)
   router_violations 13
   ir VDD feed_points 792 worst_drop_mv 9.23 worst_drop_pct 1.32
   ir VSS feed_points 630 worst_drop_mv 43.00 worst_drop_pct 6.14

The four failing endpoints are the partitions' ``scan_en`` pins in the group of the crossing bounds
(set_max_delay from ``clk`` to ``ring_clk``). Their input delay counts from the band's mean arrival (420
ps at SS), which the bound, set with -ignore_clock_latency, does not take off the capture side, so the
miss grows with the top's tree. It is a matter of the constraints. The worst hold at FF is on the west
inputs of ``u_port1``. The band holds 20,998 cells (fill, decap and taps aside), 77.8% RVT, 13.7% LVT and
8.5% SLVT. The stages from floorplan to routing took about two minutes on four threads.

Not checked
-----------

The sign-off command was not run on this layout. The drop analysis gives each partition its power at one
terminal, and its ground reading of 6.1% is not understood. Scan shift mode, flat timing, DRC, LVS and
the equivalence of the routed netlist were not run.
