Busy-bank mends: layouts and a sign-off that did not finish
===========================================================

Three defects of regulation and throughput on a busy bank were mended in the RTL (commits a79cddd,
cb21755 and a4ea725): the bucket holds its burst and one tick's refill, a queue that cannot pay rests
until its refill covers the shortfall and claims its bank only with its earlier results back, and the
timestamps count ticks so the refresh period is 3,072 cycles. Both levels were synthesized and laid out
again after each change. The sign-off command was run on the first layout of the partition and the top
with some groups only, and a whole ``make signoff`` of commit 63d1dec was stopped when the partition's
outline proved larger than its locked goal. No sign-off of the mended design has reached a verdict.

Runs
----

Every figure below is from the flow's own routed report (``10_report.txt`` of the partition,
``9_report.txt`` of the top), setup at SS and hold at FF, unless it names the sign-off command.

.. code-block:: text

   run        commit   what                                         setup    hold     note
   port-14    a79cddd  partition, whole flow, 8 threads             +30.4    +12.2    die 26,511 um2
                       sign-off --only logic,layout,timing,decks    +45.6    +10.6    21 passed, no failure
   top-16     a79cddd  top, whole flow                              +13.5    +9.1
                       sign-off --only logic,layout,timing          stopped  stopped  parasitics and
                                                                                      electrical open
                                                                                      (the 'tool:' rows)
   port-15    cb21755  partition, whole flow                        +45.7    +10.5
   port-16    a4ea725  partition, whole flow                        +17.6    +11.1    die 26,511 um2
   top-17     a4ea725  top, whole flow                              -20.2    +6.0     scan_en into u_port1
   top-18     63d1dec  top with scan enable branches                +18.3    +10.2
   port-17    29ffc39  partition in its locked outline, 4 threads   +27.8    +10.7    55.9% placed

Run port-14's partial sign-off passed placement, size, structure, grid, crossings, LVS, macros, equiv,
parasitics, electrical, slack, corners, routing, clocks, constrained, sdc, exceptions, rtl, drc, power
and ir, with setup +45.6 ps, hold +10.6 ps and 52.8 mW. It did not run the function checks, and it did not judge
the outline, which the goals check holds to 25,300 um2.

The ECO stage on run port-16's layout added 101 cells and removed 6 (limit 150). The frozen check of
the ECO configuration first failed because its exceptions named the gates that the ECO had removed from
the old base; they now name the six of the new base, and the check passed in the stopped make. The
same run failed the command's equiv check:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 2187 s
           fail registers: 1 of 12941 registers' next states differ from the synthesised netlist:
           u_port_registers.response_data[0]

The register is the read-back of CONTROL, whose bit 0 the ECO adds, so the ECO stage's edit of its cone
on the new base is wrong. The ECO's own equivalence check of the same layout ended undecided after its
600-second budget. On the base of commit a79cddd the own check had passed in 26 s. On run port-18's
locked-outline layout the ECO stage added the same 101 cells and removed the same 6, and the own check
was again undecided ("no relation between the registers was found"). This is open.

Top setup into a partition's scan enable
----------------------------------------

Run top-17 failed setup at SS by 20.2 ps, on one path:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_port1 (rising edge-triggered flip-flop clocked by clk)
      444.00  944.14 v input external delay
      ... nine rebuffers, BUFx6f and BUFx12f, about 20 ps each ...
        1.25 1157.8  v u_port1/scan_en (bwr_port)
     -134.6 1137.6     library setup time
                -20.2  slack (VIOLATED)

The partition's scan enable setup at its pin rose to 134.6 ps with the larger netlist, and the top's
tree, shared with the band's 3,120 scan flops, reached the partition's pin at the end of a chain of
rebuffers. The repair after the global route ended at -47.7 ps, and a trial repair on the routed wires
left -6.6 ps. Commit 63d1dec gives each partition's pin a buffer of its own on the port's net, beside
the pin, ahead of the band's tree. Run top-18 then met setup by 18.3 ps.

Partition outline
-----------------

The floorplan sized the core for 52% of the scan-mapped netlist, so the mended netlist (67,380 cells,
12,912 registers) gave a die of 26,511 um2, over the locked goal of 25,300 um2. The stopped make would
have failed its goals check on it. Commit 29ffc39 keeps the core locked at 199.584 um by 124.74 um.
Run port-17 placed the netlist there at 55.9% after repair, routed it with no marker and met timing.
The utilization is above the outline's target of 52% plus or minus 3%.

Not run
-------

- The sign-off command on the layout in the locked outline, on both levels and both revisions.
- The function checks of the command (bench, mutants, coverage, gatesim) on the mended RTL, other than
  those of CI.
- The project's own checks on the locked-outline layout. In the stopped make the scan shift, four-state,
  flat timing and ECO top checks and their bad inputs passed on the layouts of commit 63d1dec, the
  abutment, drop and target checks were not reached, and the ECO's own equivalence check ended
  undecided after its 600-second budget ("INCONCLUSIVE: budget-exhausted"), which counts as a failure.
