Partition clock tree and routing, first run
===========================================

The partition's netlist of the time (61,844 cells after synthesis at depth 96) was placed by the same
stages as in run port-2, in a die of 200.66 x 125.82 um, and then taken through the clock tree, repair
at both corners, fill, global and detailed routing and a hold repair on the extracted routing. The
stages are ``8_cts``, ``9_route`` and ``10_report`` of the layout build (``make port-route-report``).
Setup is read at SS and hold at FF, each with the constraints' derates and the locked uncertainty. The
routed figures come from parasitics extracted with the kit's rules. They rest on the register files'
typical view and are estimates.

Clock tree
----------

The register tree of ``clk`` has 11,908 sinks, 314 buffers in five levels and 294 leaf buffers. The tree
builder gave it 216.8 to 225.0 ps of latency at SS with 8.2 ps of skew and a slew of 37.8 ps at the
registers. ``ring_clk`` has 139 sinks and six buffers, with 70.4 to 72.7 ps of latency.

Each register file takes its two clocks from its own clock gates, so the 28 gates stand between the tree
and the SRAM clock pins. The design review (R16) asks for these pins to be clocked about 60 ps ahead of
the registers that drive their inputs. The gates were taken off ``clk`` while the register tree was
built, and then given a branch of their own: one buffer for each row of macros, fed from the root
buffer's output. Each gate was set beside its macro's clock pin and sized from ICGx1 to ICGx5.

The first trials showed why. An ICGx1 drives the 25 fF pin of a register file with a slew of 179 ps even
at FF, where sign-off allows 60 ps at a clock pin at the typical corner. With the gates left in place at
that size and hung two stages below the tree's root, the SRAM pins were 24 to 61 ps late at FF. Gates
hung on the port net added about 150 ps to every register's latency, because the port's outside driver
then drives wires across the whole die. The table gives the lead of the SRAM clock pins over the mean
register arrival for the ways of feeding the row buffers that were tried, each after repair on placement
wires.

.. list-table::
   :header-rows: 1

   * - Row buffers fed from
     - Lead at FF (ps)
     - Lead at SS (ps)
     - Hold cells of the tree stage
     - Setup WNS (ps)
   * - a root buffer of their own on the port net
     - -19 to 0
     - -15 to 6
     - 1,301
     - +23.3
   * - the tree two stages below its root
     - -7 to 16
     - -4 to 23
     - 1,005
     - +21.5
   * - the tree builder, on the gates' own net
     - -2 to 5
     - 4 to 11
     - 755
     - +21.7
   * - the output of the tree's root buffer (kept)
     - 15 to 36
     - 34 to 57
     - 466
     - +26.9
   * - the same, with a repeater halfway on each row's feed
     - 9 to 50
     - 15 to 63
     - 349
     - +20.6
   * - the same, with a repeater on the two rows over 120 um away
     - 7 to 63
     - 13 to 88
     - 546
     - +30.4

The kept branch raised the mean register arrival at SS from 239 to 267 ps on placement wires, because
the row buffers load the tree's first net. Much of the remaining lag is the wire from the root, which
lies on the south edge, to each row (about 110 ps at FF to the far rows, for one buffer stage).
Repeaters on those wires raised the largest lead to 50 to 63 ps at FF but left the smallest under 10 ps,
and cost either setup slack or hold cells, so neither was kept. The gates of one row spread over 40 to
80 um, so a branch with a buffer for each pair of macros, balanced against the other rows, is the next
thing to try.

Global route
------------

The first global route, with a flat adjustment of 0.3 on M2 to M6, left 44 tracks over the adjusted
capacity. Of these 29 were on M6, whose supply straps already take a share of its tracks, while M6 was
only 40% used and M2 25%. With 0.15 on M6 the same database left 17 tracks over, and every edge over
still had free tracks. In the kept run the route before repair left 20 tracks over and the one after
repair 11.

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage
     - Edges over
   * - M2
     - 24.6%
     - 0
   * - M3
     - 36.0%
     - 7
   * - M4
     - 46.0%
     - 0
   * - M5
     - 29.5%
     - 3
   * - M6
     - 35.0%
     - 10

Repair on global-route wires mended setup and then hold with a margin of 10 ps, and added 851 hold
cells.

Detailed route
--------------

The router converged in six iterations (7,430, 1,586, 487, 166, 79 and then no violations) in about 30
seconds on four threads. It laid 523,100 um of wire on M2 to M6 and 748,227 vias, with no wire on M1
beyond the cells' own pins. The antenna check found nothing, as expected, since the kit's technology LEF
has no antenna rules.

Hold on extracted wires
-----------------------

The first routed run stopped at the fillers, because the rows hold cells of all three threshold
voltages, each with its own implant, and only RVT fillers were offered. Fillers of all three kinds
mended it.

The next two runs routed clean, but hold at FF on the extracted wires was much thinner than on the
global route (+3.5 ps against +10.2 ps with a margin of 10 ps). The worst endpoints were registers of
the west ingress slots, fed straight from ``west_header`` pins. The worst path of the run with a margin
of 15 ps:

.. code-block:: text

   hold fast clk wns_ps 3.1 tns_ps 0.0 failing_endpoints 0

   Startpoint: west_header[144] (input port clocked by clk)
   Endpoint: u_ingress.slot[531]$_DFFE_PP_
     143.7  143.7   clock network delay (propagated)
     185.6   data arrival time
     166.5  166.5   clock network delay (propagated)
       3.1   slack (MET)

A hold margin of 15 ps on global-route wires in place of 10 ps added 99 hold cells and left the worst
endpoint at 3.1 ps, so no margin there foresees these pins. The kept flow extracts the routed wires,
repairs hold on them with a margin of 8 ps and routes the new and moved cells again. That added 301 hold
cells, and the second route took two seconds and ended with no violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Margin 10 ps
     - Margin 15 ps
     - Margin 10 ps and repair after routing (kept)
   * - Setup WNS at SS, ``clk`` (ps)
     - +27.7
     - +26.1
     - +27.7
   * - Hold WNS at FF, ``clk`` (ps)
     - +3.5
     - +3.1
     - +10.4
   * - Hold WNS at FF, ``ring_clk`` (ps)
     - +10.7
     - +14.6
     - +12.6
   * - Hold cells after the tree
     - 851
     - 950
     - 1,152

Routed result
-------------

The lines of the kept run's report (``10_report.txt``):

.. code-block:: text

   setup slow clk wns_ps 27.7 tns_ps 0.0 failing_endpoints 0
   setup slow ring_clk wns_ps 3202.8 tns_ps 0.0 failing_endpoints 0
   hold fast clk wns_ps 10.4 tns_ps 0.0 failing_endpoints 0
   hold fast ring_clk wns_ps 12.6 tns_ps 0.0 failing_endpoints 0
   sram_clock_lead slow mean_register_arrival_ps 240.0 lead_ps 40.4 to 57.7 over 28 pins
   sram_clock_lead fast mean_register_arrival_ps 155.0 lead_ps 22.3 to 37.1 over 28 pins
   cells_SL 3177 (4.6%)
   router_violations 0
   antenna_violations 0

The worst setup path is still the refill compare of stage C
(``u_meter.g_lane[1].u_refill.c_refill_less_cap[21]``). The partition holds 68,672 cells (fill and taps
aside) with 9,979.7 um2 of cell area, 54% of the core with the macros and taps. Of these, 1,618 are hold
cells. 83.7% of the cells are RVT, 11.6% LVT and 4.6% SLVT.

Not checked
-----------

The sign-off command was not run on the routed partition, and its configuration still names the placed
DEF. Scan shift mode was not timed on the routing, nor were clock slew at the typical corner, the spread
of the port registers about the mean arrival, IR drop, DRC and LVS. The SRAM clock lead (22 to 37 ps at
FF) is short of the review's 60 ps, and hold at the SRAM pins rests on hold cells for the rest. The top
has not yet been built on views of the routed partition.

Sign-off checks on the routed partition
---------------------------------------

The sign-off command was run on this routed DEF with ``--only slack,electrical,clocks,routing,placement``
(commit ``f8ec241``). It extracts its own parasitics and times every mode at the slow and fast corners::

    PASS  placement    4 of 4 items passed, 32 s
    PASS  routing      6 of 6 items passed, 862 s
    FAIL  electrical   12 of 13 items passed, 894 s
            fail port_buffers: 163 ports meet logic with no buffer or pad between: east_ready, grant_valid, node_id[0], node_id[1], node_id[2] and 158 more
    PASS  slack        36 of 36 items passed, 896 s
    PASS  clocks       16 of 16 items passed, 2201 s
    figures: ... setup_slack_ns=0.035992 hold_slack_ns=0.01022

Setup slack reads +36.0 ps and hold slack +10.2 ps over both modes and corners. The one failure is that
163 ports reach logic with no buffer between, because the flow buffers no port; the repair stage must add
port buffers before the next run. Equivalence, DRC, LVS, power and IR drop were not run on this layout.
Paths that touch the register files rest on their typical views and are estimates.
