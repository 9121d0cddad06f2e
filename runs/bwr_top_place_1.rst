Top placement, first full netlists
==================================

The top was floorplanned with the placed partition as a block (its abstract and slow-corner timing
view), and its own cells were placed around the band's two SRAMs.

Floorplan
---------

The partitions stand in one column, ``u_port0`` and ``u_port1`` in R0 and ``u_port2`` and ``u_port3``
mirrored about the x axis, so that every band-facing edge faces the band. The channels between
``u_port0`` and ``u_port1`` and between ``u_port2`` and ``u_port3`` are 10.8 um. The band is
57.78 um tall, sized for its 2,523.4 um2 of scan-mapped cells at 50% plus its SRAMs, and the die is
206.28 x 597.78 um. All 3,236 west and east pins of the top take the shape of the partition pin that
they connect to, on the block's edge. The grid has M1 and M2 rails, M5 and M6 straps in the band and
channels, and M8 and M9 straps over the whole block, joined to each partition's M6 straps by stacks
from M9.

The first grid, with M6 straps at a pitch of 4.32 um, left the rows of the channel between
``u_port3`` and ``u_port2`` cut off from the rest of the supply once the partition grew to 129.6 um,
since neither of its two VDD straps met a stack. At a pitch of 2.16 um every channel holds several
straps of each net, and both nets pass the connectivity check.

Timing
------

After global placement, the worst slack of ``clk`` is -128.9 ps (-56.1 ps on wires from a global
route), with a TNS of -422.5 ps over 9 endpoints::

    -128.9   5 scan_en u_port2/scan_en
     -75.5   5 scan_en u_port3/scan_en
     -29.6   1 u_port0/west_ready[1] west_ready[1]
     -11.2  39 u_scheduler.u_deficit.c_forward_far$_SDFF_PP0_/QN u_scheduler.u_deficit.u_deficit_memory.u_macro/wdata_in[63]

The first four endpoints are the partitions' ``scan_en`` pins, whose timing view carries the buffer
tree to every scan enable in the partition. In the functional mode the enable is held, so this is a
question of its budget in the constraints, not of placement. The ``west_ready`` outputs lose 29.6 ps
to the partition's own output path. The band's deficit update misses by 11.2 ps over 39 cells.

Not done
--------

The band's scan flops were swapped but not stitched into the top's chains, hold was not timed, and
nothing was routed.
