Partition rebuilt on a new machine, with the sign-off command at 1.6d
=====================================================================

Run port-5 rebuilt the partition from the committed sources on a machine with an empty build folder,
at commit 100a586 (``make port-route-report port-views port-gds`` on eight threads, 6.3 minutes from
synthesis to GDS). The only RTL change since run port-4 holds the meter's lane assertions until a
reset has been seen; synthesis drops the flag, and the routed partition came out with run port-4's
figures again: setup +25.3 ps at SS, hold +10.9 ps at FF, no router marker, 68,863 cells with 4.3%
SLVT. The GDS is now written without time stamps, so the same DEF streams to the same bytes.

The sign-off command, now at version 1.6d, ran every check once (``signoff run
signoff/bwr_port.toml``, 90 minutes with four jobs, on commit 100a586 and its build).

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  crossings    5 of 5 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)
   FAIL  record       18 of 19 items passed
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): outline_aspect
   SIGNOFF FAIL bwr_port (not signed off): 27 passed; failed: record; open: mutants

The two configuration faults of run port-4 are gone: crossings and electrical pass. The one failure is
a figure that this version of the command measures and the record did not hold. It was written with
``signoff run signoff/bwr_port.toml --only size,placement,goals --record`` (1.59485 against the run's
1.5948), and no whole run has been made since to show the record check passing.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run port-4
     - Run port-5
   * - Setup slack at SS (ns)
     - 0.0326
     - 0.0326
   * - Hold slack at FF (ns)
     - 0.0108
     - 0.0108
   * - Power (mW)
     - 47.2
     - 47.2
   * - Static drop, worse rail (%)
     - 0.368
     - 0.368
   * - Mutants, all modules and control (%)
     - 70, 80
     - 70, 80
   * - Line and branch coverage (%)
     - passes
     - 99.5, 98.4

The mutant survivors are those of run port-4 and stand in ``signoff/pending``.

Run port-6: the whole run again with the queue tests
----------------------------------------------------

A new testbench run, ``test=queues``, answers the mutant survivors. It holds every queue of each port
behind the east FIFO, holds unpaid runs behind slow buckets, pays same-queue pairs on two banks through
the re-meter, bounds the re-meter's wait beside two failing runs (37 to 48 cycles against a bound of
315), and checks exact bucket words at charge time and across retries. The twelve runs take about 17 s
together. The same layout then went through the whole sign-off run again (commit c600d39, from a
separate checkout, with ``--record``, 93 minutes beside the top's run):

.. code-block:: text

   PASS  mutants      2 of 2 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS bwr_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutant check catches 26 of 30 over all modules (86.7%, bar 85%) and 17 of 20 in control logic
(85%, bar 70%). Each of the four survivors over all modules changes no output that a bench can see: a
refresh walk that starts at another word of the same periodic schedule, a first-free search leaf for
entry 110 of a 96-entry buffer, a bank's read enable stuck on while its read clock keeps the real
enable, and a write gate's test pin stuck on while the macro's write enable still decides. The record
wrote the same 18 figures that ``runs/signoff.csv`` held, so the file is unchanged. This is the
partition's first SIGNOFF PASS.
