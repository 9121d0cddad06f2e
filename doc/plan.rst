==========================
Tulameen-BWR specification
==========================

Tulameen-BWR is the peer-to-peer bandwidth regulator of a 16-port PCIe 6.0 switch. It keeps the
peer-to-peer traffic of one tenant from taking the bandwidth of another, and between tenants of one port
it does so for bursts that the hold buffer absorbs (section Known limitation). The switch carries four
of these blocks, and each block serves four x16 ports. A port delivers up to two TLP headers per cycle.
Each header is charged to a token bucket chosen by its source function and destination. A conforming
header whose queue is empty passes east at once. Any other header waits in a hold buffer, and a weighted
deficit round-robin at the top releases waiting headers against egress credits, so the share of idle
tenants is reclaimed by the busy ones.

The block is built on the ASAP7 PDK at 900 MHz as two levels. The hardened partition ``bwr_port`` serves
one port and is placed four times. The top level ``bwr_top`` holds the four partitions and a central band
with the shared scheduler. The customer's specification (Tulameen-BWR block implementation
specification) is the final word on all requirements. Ports, registers and the outcome of concurrent
requests are specified in the Tulameen-BWR interface document, and the faults found in review are listed
in the Tulameen-BWR design review.


Levels and instances
====================

=========  ============  ==========================  =============  ==============  ==============  ==========================
Level      Module        Instances                   Planned cells  Synthesis       Placed          SRAM macros
=========  ============  ==========================  =============  ==============  ==============  ==========================
Partition  ``bwr_port``  ``u_port0`` to ``u_port3``  24,000 each    67,366 each     74,823 each     14 ``fakeregfile_64x64``
Top        ``bwr_top``   one                         14,000 (band)  18,364 (band)   20,848 (band)   2 ``fakeregfile_128x64``
=========  ============  ==========================  =============  ==============  ==============  ==========================

Planned cells are the plan's estimate, about 110,000 for the block, and stay as its figure. The
measured counts are those of the partition's and the top's last sign-off runs (runs port-23 and
top-24), neither of which is signed off. Synthesis counts leave out the macros, and placed counts are
taken after the scan swap, repair, hold fixing and taps. The block comes to 287,828 cells from synthesis
and 320,140 placed, because the partition came out 2.8 times its planned size (section Hold-buffer
depth). The band exceeds its plan by 31%.

The block has 58 macros. The partition's 14 macros are the eight bucket banks and the six macros of
the hold buffer. The top's two macros hold the scheduler's deficits and quanta, and its served-byte
counters. Port ``p`` of the block is ``u_port<p>``, its ring node number is ``p + 1``, and lane ``l`` of
port ``p`` has index ``2p + l`` in the top-level buses.

SRAMs are reached only through ``sram_64x64`` and ``sram_128x64``, clock gates through ``clock_gate``,
synchronizers through ``sync_cell`` and resets through ``reset_sync``.


Clocks and modes
================

============  ============  ==============================  ====================  ================================
Clock         Port          Functional mode ``func``        Scan shift ``shift``  Contents
============  ============  ==============================  ====================  ================================
``clk``       ``clk``       1.111 ns (900 MHz)              10 ns                 datapath, queues, scheduler,
                                                                                  SRAMs, configuration registers
``ring_clk``  ``ring_clk``  10 ns, asynchronous to ``clk``  10 ns                 ring stages and the ring side of
                                                                                  each register crossing
============  ============  ==============================  ====================  ================================

The constraints name these two clocks and these two modes and no others. Uncertainty is 33 ps for setup
and 8 ps for hold on both clocks in both modes. Setup is signed off at SS, 0.63 V and 100 C, and hold at
FF, with 5% OCV and extracted parasitics. In ``shift`` the scan enable is held at 1 by case analysis and
both clocks run at 100 MHz.

Both SRAM types have a typical view only. They carry a 10% derate at the slow and fast corners, and any
timing, power or IR figure that rests on them is an estimate.

The only crossings between the clocks are the register handovers of the ring nodes, which pass a
four-phase request and acknowledge through ``sync_cell`` and hold their data stable in registers while
the request is up.


Partition pipeline
==================

A header on the west pins is registered at the clock edges below. A conforming header without contention
is on the east pins 8 cycles after it was on the west pins. The specification's limit is 9, so one spare
register cut remains. Cycle ``A`` is the cycle between edge 1 and edge 2, and its work is registered at
edge 2. The other stages are named the same way.

=====  =====  ===========================================================================================
Edge   Stage  Work
=====  =====  ===========================================================================================
1      W      West pin registers with a two-entry skid per lane. ``west_ready`` comes from one register.
2      A      Bucket index, bank select, bank arbitration of the three lanes and bank claims,
              hold-buffer reservation. The SRAM address is registered beside its bank.
3      SRAM   The macro samples the read address. A refresh beside a chained header is cancelled here
              when no header of that bucket follows.
4      R      Read data and its elapsed ticks are registered beside the bank and returned to its lane.
              Accesses to the same bucket further down the pipeline are matched.
5      E1     Newest matching word from the bypass table. The rate is multiplied by the elapsed time in
              four 4-bit slices.
6      E2     Slices summed and saturated into the refill. A word forwarded from one or two cycles
              ahead replaces the word read. Pass or hold decision prepared from the queue state.
7      C      Refill cap, compare and charge (the one-cycle loop). The pass or hold decision completes.
8      X      Bucket write-back from registers, east output FIFO or hold-buffer write.
=====  =====  ===========================================================================================

Two ingress lanes and one re-meter lane share these stages. The re-meter lane also carries the background
refresh and the configuration reads and writes of buckets.

==================  ===================================================================================
Unit                Function
==================  ===================================================================================
``ingress``         West registers and skid, lane pairing, split of a same-bank pair over two cycles in
                    arrival order
``meter``           Lane and bank arbitration, eight bucket banks, bypass table, refill, charge loop,
                    refresh and initialization sweep
``queue_manager``   32 linked queues, head, tail and next pointers, free lists per SRAM row,
                    reservations, entry state and ordering state
``hold_buffer``     Six ``sram_64x64`` as 2 rows of 64 entries by 3 columns of 64 bits. An entry holds the
                    128-bit header, the 32-bit sideband and 32 bits of entry state.
``admit``           Pass or hold decision, east output FIFO with skid
``remeter``         Charges the unpaid entries of each queue in queue order as tokens refill
``release``         Takes grants, reads entries, drives the release lane and dequeues. The release
                    condition sits in a separate module, ``release_rule``.
``queue_status``    Reports releasable entries and released lengths to the band
``ring_node``       Ring stage on ``ring_clk`` and the handover into the core domain
``port_registers``  Core-domain configuration and status registers
==================  ===================================================================================


Meter
=====

The meter follows the credit shaper described in Ingress Rate Control in Resilient Packet Rings (section
Rate Control using Shapers). The charge is byte-wise, credit is added at the set rate and it is capped at
the burst. The rules below fix the arithmetic, so that a reference model can match each bucket word bit
for bit.

Bucket word
-----------

A bucket is one 64-bit word. The bucket index is ``{source, destination}`` (9 bits, 512 buckets). Bank
select mixes source and destination bits, so that the traffic of one source to several destinations, or
of several sources to one destination, spreads over the banks.

===========  ======  ===========  =======================================================================
Field        Bits    Type         Unit
===========  ======  ===========  =======================================================================
tokens       63:42   signed 22    1/16 byte
timestamp    41:28   unsigned 14  tick of the last access (``now[17:4]``)
rate         27:12   unsigned 16  1/256 byte per cycle
burst        11:0    unsigned 12  16 bytes (burst bytes = 16 x burst)
===========  ======  ===========  =======================================================================

``bank = bucket[6:4] ^ bucket[2:0]`` and ``word = {bucket[8:7], bucket[3:0]}``, so that bank and word
together give back the bucket.

Charge rule
-----------

The meter counts time in ticks of 16 core cycles. ``now`` counts core cycles modulo 2^18 from 0 in the
first cycle of the initialization sweep, 65 cycles before ``west_ready`` rises, and a tick begins in
each cycle in which ``now[3:0]`` is 0. An access at core cycle ``now`` computes, in this order:

#. ``elapsed = (now[17:4] - timestamp) mod 2^14``, in ticks
#. ``refill = rate x elapsed``, in token units
#. ``refilled = min(tokens + refill, 16 x burst bytes + rate)``, computed without overflow
#. A header conforms when ``rate`` is 0 or ``refilled >= 16 x min(length, burst bytes)``.
#. A paid header of a bucket whose rate is not 0 leaves ``tokens = refilled - 16 x length``. Any other
   access leaves ``tokens = refilled``.
#. ``timestamp = now[17:4]``, on any access.

Each unit of rate, 1/256 byte per cycle, is one token of 1/16 byte per tick, so the refill is exact and
a bucket gains ``rate`` tokens in every tick however often it is accessed. The refill arrives at the
start of each tick, so a header may wait up to 15 cycles longer than under a continuous refill. The
bucket holds its burst and one tick's refill, so a source whose headers always wait loses no refill at
a tick start, whatever its rate and burst, and gets its set rate. In any window of ``L`` cycles a bucket
lets through at most this many bytes:

::

    burst bytes + debt of one header longer than the burst + rate x (L + 31) / 256

A rate of 0 marks the bucket unregulated. Its headers always conform and are not charged. Because a
header is charged its full length, tokens can go negative and the debt is repaid at the rate before the
next header of that bucket conforms. A header longer than the burst therefore conforms only with a full
bucket and still pays its full length, and a burst of 0 admits a header only when the tokens are at least
zero. Tokens stay between -131,056 and 1,113,855 units, so the 22-bit field cannot overflow.

``now`` is taken at stage C for every kind of access, 5 cycles after the access entered stage A. The
bank computes the elapsed ticks as it registers the read data at edge 4, against the time that the
access will have at stage C. The elapsed time between two accesses to one bucket is therefore the number
of ticks that begin after the stage C cycle of the first and up to that of the second.

A configuration write sets rate and burst, sets ``tokens = 16 x burst bytes`` and sets the timestamp to
``now[17:4]``. A configuration read returns the word after its refill, with its timestamp set the same
way.

Forwarding and bypass
---------------------

A bucket is read at edge 3. Its new word is registered at edge 7 and written back at edge 8 (stage X), so
the macro's write pins come from registers. A later access to the same bucket must see the result of the
earlier one at any distance, so its source word depends on the distance between their entries into stage
A.

==========  ========================================================================================
Distance    Source of the word
==========  ========================================================================================
1           the whole word of the earlier access. Rate and burst are taken at E2 from its stage C
            operands, and tokens at C from its new word.
2           the whole word of the earlier access from its stage X register at E2
3, 4 and 5  the bypass table, substituted at E1
6 or more   the SRAM
==========  ========================================================================================

The bypass table holds the words of the last three write-backs, three ages by three lanes. The
newest match wins, and the bank's data is dropped whenever a word matches. At distance 5 the read falls
in the cycle of the write, and the macro returns undefined data. A same-address collision always comes
with a match at that distance, so its read data is always discarded. Forwarding carries rate and burst
along with tokens and timestamp, so a configuration write one cycle ahead takes effect for the next
access.

At a distance ``d`` of 1 to 5 at most one tick can begin between the two accesses. A forwarded or
bypassed word gains ``refill = rate`` if a tick began in the ``d`` cycles up to the later access's stage
C (when that access has ``now[3:0] < d``), and 0 otherwise, so no multiplier is needed. A word read from the SRAM is
refilled by the charge rule.

Refill cap, compare, subtract and the forwarding at distance 1 form one loop that must close in one cycle
whatever register cuts are added elsewhere.

Refill product
--------------

A 16 by 14 bit product does not fit one cycle at SS, so it spans two stages. E1 multiplies the rate in
four 4-bit slices by the elapsed ticks, which the bank gives, and E2 sums the slices, saturates the sum
and applies the forwarding. E1 also adds the rate to the burst's tokens for the bucket's limit.

A refill of 1,244,911 tokens takes the lowest tokens (-131,056) to the largest limit (1,113,855), and any
larger refill gives the same word. The refill is therefore replaced by ``2^21 - 1`` as soon as one of the
three upper slices alone amounts to at least 1,244,911 tokens. The result is exact. The refills that are
not replaced stay below ``2^22``, so tokens plus refill fit the 24-bit sums of stage C.

Refresh and sweep
-----------------

The refresh keeps the elapsed time of every bucket from wrapping unseen. Each bank falls due every 3,072
cycles, the banks 384 cycles apart, and a due bank has its next word refreshed. The bank's refresh
pointer walks its 64 words in order, so a pass over a bank takes 196,608 cycles.

The refresh uses the re-meter lane and goes ahead of bucket commands and re-meter operations. In each
cycle it takes the lowest due bank that no ingress header reads, a claimed bank first. An ingress header
whose bucket is that of an ingress header that entered stage A in the previous cycle, on either lane,
gets its word by forwarding and does not read the bank. The refresh may then read another word of that
bank in the same cycle, and its write-back takes the bank's write port in stage X in place of that
header's. This is safe only while the next header of the same bucket follows in the next cycle and
writes the bucket later. If no ingress header of that bucket enters stage A in the next cycle, the
refresh is cancelled in the SRAM stage and the bank stays due. An ingress header whose bucket is the due word of its bank
refreshes it, and the pointer moves on without the re-meter lane.

A bank that has missed a whole period, and so owes two refreshes, is claimed from the ingress lanes for
one cycle. In that cycle ingress issues no header to that bank, a pair stays in order behind its lane 0,
and the refresh takes the bank. One bank is claimed at a time. A claim arises only when ingress reads a
bank in every cycle, each time for a bucket other than the one ingress took in the previous cycle (for
example two buckets of one bank that alternate on one lane). It then takes one cycle in 3,072 from that
bank's headers. Pairs on the same two banks with the same bucket on each lane, pairs that rotate over
the banks and random banks that differ within each pair lose no cycle to the refresh.

Whatever the traffic, every bucket is refreshed or accessed at least once in (64 + 2) x 3,072 cycles and
a few more, about 202,800 cycles. This is below the 262,128 cycles (16,383 ticks) that the elapsed ticks
can count.

Bucket commands and re-meter operations use a bank only in a cycle in which no ingress lane uses it and
the refresh leaves them the re-meter lane, a command ahead of a re-meter operation. One that has waited
16 cycles without being taken claims its bank from the ingress lanes for the next cycle, its 17th, in
which the refresh also leaves it the lane. A refresh claim due in that cycle goes first, and the
operation's claim follows in the next cycle. A re-meter operation claims only once no earlier operation
of its queue is in flight, so that the claim follows a result that shows the charge can pay. The earlier
results return within 6 cycles of the last operation taken, so a waiting command or re-meter operation
is taken within 17 cycles, or 18 when a refresh claim meets it. Ingress gives up at most one cycle in 17 of a bank while a command or re-meter
operation waits for that bank, and none while nothing waits.

One command is in flight at a time, and the word of a bucket read leaves the meter (``read_valid``) 6
cycles after the command was accepted.

After each core reset the initialization sweep writes all buckets to rate 0, burst 0 and tokens 0
(unregulated), one word of each bank per cycle. It takes 64 cycles, and the meter's ready rises in the
65th cycle after its reset is released.


Admission and hold buffer
=========================

Each header is given a hold-buffer entry at stage A, in a different SRAM row for each lane, because each
row has one write port. The entry goes back to its free list at stage X if the header passes. A pair that
cannot be given two entries in different rows is split over two cycles, lane 0 first. A pair on one bank
is split the same way.

``west_ready`` is high only when the free entries cover all headers already in the skid, in the pin
registers and in flight, and the meter has finished its sweep. The hold buffer therefore cannot overflow.

A header passes east when all of these hold:

* it conforms and is paid,
* its queue is empty, counting an entry that has been granted but is not yet on the release pins,
* the east output FIFO has room,
* for a non-posted or completion header, the posted queue of its destination is empty, and no posted
  header to its destination is in flight or in the east output FIFO.

Headers in flight count in each of these tests, and lane 0 of a cycle counts for lane 1 of the same
cycle. Any other header is held, and it is held paid if it was charged. Once a queue holds an unpaid
entry, all later headers to that queue are held unpaid. Ingress headers of a queue that already holds
unpaid entries skip the meter and leave their bank to the re-meter lane. Paid entries therefore form a
prefix of each queue.

``remeter`` charges the unpaid entries of each queue in queue order. It works on one queue at a time and
keeps several operations in flight while the next unpaid entries of that queue share one bucket and
length. Each success pays the first unpaid entry. A turn of 64 operations gives way to another queue
that holds unpaid entries, and a failed charge ends the turn. Every operation is taken within the bound
given in section Refresh and sweep, so a turn cannot wait for ever on a bank that ingress holds, and the
other queues are re-metered.

A charge at tick ``t`` leaves its bucket ``short = 16 x min(length, burst bytes) - tokens`` tokens from
paying another header of the same length. When a charge fails, or is paid while the next entry of the
run waits, and ``short`` is above 0 for a regulated bucket, the turn ends and the queue rests. It takes
no operation until tick ``t + min(ceil(short / rate), 8191)``, the first tick at which the refill covers
the shortfall. A queue is therefore charged again only when its head can pay, unless another charge of
the same bucket took the tokens first or the rest was cut at 8,191 ticks (131,056 cycles, reached only
by rates below ``short / 8191``). A configuration write of any bucket ends every rest. A shortfall of at
most one tick's refill gives the next tick at once. Any other is divided one quotient bit a cycle in 14
cycles, during which no new turn starts, and a result of an earlier turn that fails while the divider is
busy also gives the next tick.

Non-posted and completion headers may occupy at most ``NONPOSTED_LIMIT`` entries (default
``HOLD_DEPTH - 32``). ``west_nonposted_ready`` falls early enough that all non-posted and completion
headers already accepted still fit, while posted headers keep flowing. The remaining 32 entries keep
posted writes moving when non-posted requests are blocked, as PCIe requires.

The east output FIFO holds four entries, each the headers that leave in one cycle, so the two halves of
a pair split on one bank take two entries. It drives ``east_valid`` and its data from registers.


Ordering
========

Ordering follows PCIe as the customer's specification states it (section Function). The partition keeps
one posted queue and one non-posted/completion queue per destination, 32 queues in all, and both are
FIFOs.

* A posted header may pass held non-posted and completion headers.
* A non-posted or completion header never passes an earlier posted header to its destination, whether that
  header is held, in flight, in the east output FIFO, or granted but not yet on the release pins.
* A held entry also waits while an earlier header of its own queue is in the east output FIFO, so each
  queue is FIFO across both exits. For a posted entry these are all earlier posted headers to its
  destination.
* Ordering state stays correct however long an entry waits, so no sequence count may wrap unseen.

The non-posted ordering state names blockers instead of counting headers, so no sequence count exists to
wrap. Each non-posted/completion queue keeps a ring of up to four barriers. A barrier names the youngest
earlier posted header to the destination, by its hold entry while it is held or granted and by its east
output FIFO tag once it has passed, and it counts the entries waiting for it. Blockers leave in order, so
only the first barrier can clear. When the ring is full, a new blocker replaces the last one, which only
delays the entries that the last barrier held.

An entry is releasable when it is paid and ordering allows its release. Releasable entries form a prefix
of each queue. ``queue_status`` reports each growth of that prefix to the band and does not withdraw a
report. A grant releases the head of its queue, and the next grant for the same queue can follow in the
next cycle, because release follows the next pointers, which are held in flip-flops.


Scheduler
=========

The band's scheduler is a weighted deficit round-robin over the 128 queues of the block (block queue
``{port, queue}``). For each queue it keeps a releasable count, a round-done bit and the round-robin
pointer in flip-flops. Deficit and quantum share one word of one ``sram_128x64`` (signed 32-bit deficit,
32-bit quantum), and the 64-bit served-byte counter sits in the other. Both are updated by a
read-modify-write pipeline with forwarding.

A queue is eligible when its releasable count is above zero, the egress credit counter of its class and
destination is above zero, and its round-done bit is clear. One eligible queue is granted per cycle over
the block, picked round-robin from the pointer. The pick, the decrement of its count and the decrement of
its credit happen in one cycle, which is the top's one-cycle loop.

When a released length arrives from a partition, the queue is charged ``max(length, 64)`` bytes
(``CHARGE_MINIMUM``). Its deficit is debited by the charge and its served bytes are increased by the
charge, so a zero-length or short header counts 64 bytes. The deficit may go negative. A queue whose
deficit was at most the charge, and so is no longer positive after the debit, is marked done for the
round and gains its quantum once. When no eligible queue remains that is not done, all round-done bits
clear in the same cycle.

Every release therefore brings its queue at least 64 bytes nearer the end of its round, so rounds end
and every backlogged queue keeps a share of the releases. A queue of zero-length headers gets
quantum / 64 releases per round, 1,536 at the minimum quantum of 98,304. Over many rounds the served
bytes of backlogged queues follow their quanta. DEFICIT reads the deficit after these debits, and
SERVED_LOW and SERVED_HIGH read the sum of the charges.

Quantum minimum
---------------

A granted length reaches the deficit only after the round trip through the partition and the
read-modify-write pipeline. Up to ``GRANTS_BEFORE_DEBIT`` (11) further grants of the same queue can be
issued before the first debit lands, and an assertion checks this bound. A queue can therefore overdraw
its deficit by at most 12 headers of at most 8,192 bytes after it was last positive.

::

    QUANTUM_MINIMUM = 8,192 B x (1 + 11) = 98,304 B

Quantum writes are raised to at least this value. After a queue is marked done and gains its quantum,
the debits still in flight cannot take its deficit below 13 bytes, so it enters the next round with a
positive deficit. With a smaller quantum the deficit could stay negative across rounds, and all
backlogged queues would receive the same number of grants per round whatever their quanta. The quantum
minimum also keeps every quantum above the longest header. The sweep after a core reset writes quantum and deficit to 98,304
and served bytes to zero for all 128 queues.

Egress credits
--------------

The band keeps an 8-bit posted counter and an 8-bit non-posted/completion counter per destination. A
credit bit adds one and a grant of that class and destination subtracts one. The counters start at zero
after a core reset and count as given in the Tulameen-BWR interface (section Egress credits).


Resets and the register ring
============================

``rst_n`` (core) and ``ring_rst_n`` (ring) are active low and asynchronous at the pins. ASAP7 scan
flip-flops have no asynchronous reset, so all registers use a synchronous reset. Each level synchronizes
each reset in a ``reset_sync`` of its own and distributes it through registered stages. Data registers whose
value is unused while their valid bit is low have no reset. Control registers all have one.

A core reset returns the core-domain registers of its level to their reset values. At its end the sweep
writes all bucket words (64 cycles) in each partition and all deficit and counter words (128 cycles) at
the top. During reset and sweep ``west_ready``, ``west_nonposted_ready`` and ``credit_ready`` are low and
each ring node answers requests for its level with a retry. A ring reset alone clears the ring domain and
the words on the ring, and leaves core-domain state and traffic untouched. The interface document gives
the full behaviour of each reset.

The ring runs from ``ring_in`` through the top's node (node 0) and the nodes of ``u_port0`` to
``u_port3`` (nodes 1 to 4) to ``ring_out``. A node registers and forwards one 48-bit word per ring cycle.
It takes a request addressed to it off the ring, hands it to its core domain through the four-phase
handover and returns the response in the next free slot. The request word is held in ring-domain
registers without reset, so a ring reset in the middle of a handover leaves either a complete access or
none.


Protocol models
===============

The ordering rules and the meter's pipeline are model-checked by ``make model``, outside CI, at the
smallest size at which requests collide. The model checker explores every reachable state, and a model
passes when the run ends within five minutes without an error. The models, their checks and the rule
changes that each check was seen to catch are described in the document Protocol models.

Ordering model
--------------

The ordering model is a message model of one partition. Each event is one rule (a header arrives, a
decision is made, a grant is sent, a header leaves), and every interleaving of events is explored, so
cycle timing is replaced by arbitrary delay. The decision computes paid, queue empty, FIFO room and the
posted rule as this specification states them, with the decided headers ahead counted as in flight,
while conformance is chosen freely. Hold entries form a symmetric set, so the first free entry stands
for any. Egress credits are not counted. The crossbar returns a credit whenever a grant wants one, and
a start choice gives a crossbar that never returns non-posted credits, against which posted writes must
still flow. A variant (``make -C model ordering-r11``) adds peers that return non-posted credits only
while no completion to them waits behind a request, which is the case of the known limitation. The
relaxed-ordering enable is set and cleared freely, but only while a relaxed completion is inside the
block, which keeps its value out of every other state.

================================  ======================================  ==============================
Quantity                          Model                                   Design
================================  ======================================  ==============================
Destinations                      2                                       16
Hold entries                      4                                       96
``NONPOSTED_LIMIT``               2                                       64 (reset value)
East output FIFO                  2 headers                               4 lane pairs
Headers inside the block at once  4                                       96 entries, skid and FIFO
Header kinds                      posted, non-posted, relaxed completion  all classes
================================  ======================================  ==============================

Four headers inside the block are the limit, because five took more than ten minutes. To stay within
the time the model also leaves out the token arithmetic, cycle timing, the SRAM row of an entry, the
release pipeline beyond the grant message, the deficit and round-robin state of the scheduler, the ring
and the plain completion. A relaxed completion with the enable clear stands for a plain one.

Pipeline model
--------------

The pipeline model is a cycle model of one bucket bank. Each rule is one clock cycle, and the rule's
parameters are that cycle's inputs (the west headers, ``east_ready``, a grant and a re-meter request).
The stages follow the edges of section Partition pipeline, with the west skid, the hold-buffer count,
one queue and the east output FIFO around them. A reference bucket is refilled every cycle and charged
when stage C charges, and the refilled tokens at stage C must equal it.

A bucket word is reduced to its tokens (0 to 5) and the distance to its timestamp (0 to 5, saturated
where the refill reaches the burst). Rate 1 per cycle and a burst of 5 are fixed, and the two buckets
carry headers of 5 and 2 units. A charge must outlast four cycles of refill, or a stale word at the
forwarding and bypass distances would refill to the same value and go unseen. The model writes the bank
at the end of stage C, one cycle before the design's stage X, so its bypass table holds the write-backs
of two cycles where the design's holds three ages.

=====================  ======  ==============================
Quantity               Model   Design
=====================  ======  ==============================
Buckets                2       512, 64 per bank
Bucket banks           1       8
Hold entries           5       96
West skid              4       two entries per lane
East output FIFO       2       4 lane pairs
=====================  ======  ==============================

With one bank a pair is always split, so two lanes never read in one cycle. The model leaves out
configuration writes, the refresh, unregulated buckets, debt below zero tokens and the timestamp wrap,
and it leaves ordering, classes and destinations to the ordering model.

Findings
--------

The counterexamples below were found while the models were written, or when a rule of this
specification was removed from a model. Finding names in brackets are those of the Tulameen-BWR design
review. Bench runs are named by their test (``test=`` and the name).

.. list-table::
   :header-rows: 1
   :widths: 32 12 38 18

   * - Counterexample
     - Model
     - Rule that prevents it
     - Bench run
   * - A held request passes a header of its own queue that waits in the east output FIFO (B3)
     - ordering
     - A held entry of either queue waits while an earlier header of its own queue is in the east
       output FIFO.
     - ``request_behind_east_fifo``, ``posted_behind_east_fifo``
   * - A request and a completion to one destination deadlock in the non-posted/completion queue
       (R11)
     - ordering, R11 variant
     - None in the design. The crossbar must return non-posted credits without waiting for this
       block's traffic (section Known limitation).
     - ``r11_dependency``
   * - A non-posted limit of 3 of 4 entries stops posted writes for good without non-posted credits
       (B4)
     - ordering
     - Writes of ``NONPOSTED_LIMIT`` above ``HOLD_DEPTH - 16`` store ``HOLD_DEPTH - 16``.
     - ``nonposted_limit_clamp``
   * - A relaxed completion reported under the enable is withdrawn when the enable clears
     - ordering
     - Releasability is latched per entry when it is reported, and a clear withdraws no report.
     - none in the base revision, which never releases a completion early
   * - A second access to a bucket refills the forwarded word again (S5)
     - pipeline
     - Elapsed time is taken to stage C, and the whole word is forwarded at distances 1 and 2 with
       the refill of the time between.
     - ``same_bucket_distance``
   * - An older bypass entry is taken ahead of a newer one
     - pipeline
     - The newest matching word wins.
     - ``newest_bypass``
   * - The write-back of another word of the same bank is taken
     - pipeline
     - Bypass entries match on the whole bucket index.
     - ``bypass_address``
   * - The read data of a collision is used
     - pipeline
     - A match at distance 5 always drops the bank's data.
     - ``same_bucket_distance``
   * - A header is paid behind an unpaid one still in flight
     - pipeline
     - Later headers of a queue with an unpaid entry, queued or at stage X, are held unpaid.
     - ``unpaid_in_flight``
   * - The hold buffer is full at stage A
     - pipeline
     - ``west_ready`` counts the skid, the pin registers and the headers in flight.
     - ``skid_full``
   * - The east output FIFO overflows
     - pipeline
     - A passed header at stage X counts against the FIFO's room.
     - none

The relaxed case can arise only in the ECO revision, and the east output FIFO's room has no directed
bench run.

Running
-------

``make model`` runs both models. ``make -C model ordering-r11`` runs the R11 variant, which passes
only when the checker finds the deadlock. Each run uses two threads.

=================  ==========  ======  ======================================
Run                States      Time    Result
=================  ==========  ======  ======================================
ordering           912,386     93 s    no error
pipeline           4,473,850   99 s    no error
ordering, R11      912,362     96 s    "every header leaves" violated
=================  ==========  ======  ======================================


Floorplan
=========

The block is a column of five rows. From north to south they are ``u_port0``, ``u_port1``, the central
band, ``u_port2`` and ``u_port3``. The two southern partitions are mirrored about the x axis (MX), so that
each partition's band-facing edge faces the band. Headers enter each partition at its west edge and leave
at its east edge, and these edges lie on the block's west and east edges. The band holds the scheduler,
the egress credits, the top's ring node and both ``sram_128x64``. Its east side carries the egress credit
pins and ``credit_ready``, and its west side the top's ring, scan, clock and reset pins.

Partition pins
--------------

==================  ======  ======  =====================================  ===============================
Edge                Layer   Pins    Stretch of the edge                    Interfaces
==================  ======  ======  =====================================  ===============================
West                M4      325     between the two rows of bucket banks   ``west_*``
East                M4      484     whole edge                             ``east_*``, ``east_release_*``
Band-facing         M5      155     between bucket banks and hold buffer   ``grant_*``, ``status_*``,
                                                                           ``ring_*``, ``scan_*``,
                                                                           ``node_id``, clocks and resets
==================  ======  ======  =====================================  ===============================

The band-facing edge is the south edge of ``u_port0`` and ``u_port1``, and after mirroring the north edge
of ``u_port2`` and ``u_port3``. Nets of ``u_port0`` and ``u_port3`` reach the band on M7 over the
neighbouring partition, which routes only up to M6.

Macro placement
---------------

The data flows from west to east, so the bucket banks fill the west half of the partition and the hold
buffer the east half. Each macro has its 208 signal pins on one 28 um edge on M4. The banks stand as two
facing pairs along the south edge and two along the north edge, flush with the core, one macro of a pair
in MY and the other in R0, so that both pin edges face one channel of logic. That channel holds the
address, write data and read-data registers of both banks, and room for hold delay cells. The hold
buffer has one row of three macros along each edge. The first two of a row form a facing pair, and the
third, in MY, faces a strip of logic along the east edge. The middle of the partition, between the north
and south macro rows, carries the header pipeline.

Macros lie flush with the core edge or at least 14 um from it, and the channel of a facing pair is 14 um
plus the halos, because a row piece beside a macro needs about 14 um to take a tap cell.


Power and clock
===============

A partition routes on M1 to M6, and the top routes signals up to M7. The partition grid uses M1 and M2
rails with M5 and M6 straps, and the partition's supply pins are its M6 straps. The top adds M8 and M9
straps, and its grid uses M7 only in via stacks down to the partitions' M6 straps. The top's own M6
stripes stand clear of every partition edge, because a stripe across an edge is cut into short pieces
around the partition's own M6 wires, and such a piece under an M7 strap takes via arrays from both grids.
The top's view of a partition keeps its exact shapes within 2 um of each edge, and each band-facing pin
takes in the partition's own metal that continues it on its track, so that a top wire that ends on the
pin meets only its own net there. The top is fed at bumps whose pitch is derived below. Sign-off adds 1.5
mW to each ``fakeregfile_64x64`` and 2.5 mW to each ``fakeregfile_128x64`` on top of their Liberty power,
and SRAM clocks are gated by their enables.

Each level builds a clock tree of its own. The top's tree balances the band's registers against the
partitions' clock pins, using the insertion delay of the partitions' timing views. The tree is built on
placement estimates, and routing moves each partition's clock pin against the band's registers by up to
about 12 ps. A scripted ECO on the routed top then measures, for each partition, hold at FF at its inputs,
setup at SS at its inputs and hold at FF at the ports that it drives, and puts one buffer stage (about 13
ps at FF and 21 ps at SS) in front of its clock pin where that raises the least of the three. An SRAM's
hold time exceeds a flip-flop's clock-to-output at FF, so SRAM clock pins are clocked about 60 ps ahead of
the registers that drive them. RVT is the main threshold voltage. LVT and SLVT are used only by timing
repair, and SLVT is at most 28% of cells, the specification's limit.


Scan
====

Scan flip-flops replace all registers after the floorplan, and the chains are stitched by location
after a first global placement. Each partition has eight ``clk`` chains and one ``ring_clk`` chain. At
the top, chain ``k`` runs from ``scan_in[k]`` through chain ``k`` of ``u_port0``, ``u_port1``,
``u_port2`` and ``u_port3``, and then through the band's own segment ``k`` to ``scan_out[k]``. The band's
segment stands at the end, so that scan insertion rewires only the top's scan outputs and no partition
input, which the equivalence check holds to synthesis. The wire from ``u_port3`` crosses ``u_port2`` on
M7, as the scan outputs did before. Chain 8 joins the four partitions' ring chains and the band's
``ring_clk`` flip-flops in the same way. No chain ends on the first stage of a synchronizer.

=========================  ==========================================  =========================
Chain                      Partition (each of four)                    Top
=========================  ==========================================  =========================
0 to 7 (``clk``)           1,488 or 1,489 flip-flops                   6,323 to 6,328
8 (``ring_clk``)           139 flip-flops                              694
=========================  ==========================================  =========================

The band's segments hold 371 or 372 flip-flops on ``clk`` and 138 on ``ring_clk``. Every flip-flop is
the kit's SDFH, which has only an inverted output, so each chain inverts at every stage. The scan shift
simulation (``make scan-port``, ``make scan-top``) shifts a pattern through every chain of the routed
netlists and compares each output with the delayed input.

``scan_en`` also drives the test enable of the clock gates, and it gets a buffer tree.


RTL freeze
==========

The RTL of both levels is frozen at commit 425fdec, its last change, once the first full pass had routed
and streamed both levels. From the freeze on, an RTL change needs a reason from a report, a review finding
or a failing test, and its commit names that reason. Five such changes have been made. The first two
touch only assertions, and synthesis drops the flag that they add. The meter's lane assertions wait for a reset to
have been seen (commit f0da881), because the top's whole sign-off run (run top-6) saw them fire from a
random start before the reset had passed its synchronizer. The scheduler's, the deficit FIFO's and the
egress credits' assertions wait in the same way (commit f455f0f), because testbench runs from random
values failed on them at 1 ns. Two later changes answer review findings of the Tulameen-BWR design
review. The queue manager bounds the entry index at every read of the 96-entry arrays (C1, commit
bcd686c), so that the partition's equivalence runs with the reference's unknowns held strictly. The ring
node's handover after a ring reset waits for a clear round trip with the core (C2, commit 62984e5), so
that it holds at any ratio of the clocks. The fifth mends four defects of regulation and scheduling
found by directed tests at the pins (commit d6dd50d): the refill counts whole ticks, the refresh reads
beside chained headers and claims a bank only after a missed period, waiting commands and re-meter
operations claim their bank, and every release is charged at least 64 bytes. Coverage of both levels runs in CI from the freeze on, and the
outlines join the targets as locked limits (the partition's 1.6:1 within 2% and a die of at most 25,300
um2, the top's die of at most 117,100 um2; after the busy-bank mends the limits became 26,700 um2 and
123,300 um2, so that the partition's outline is sized by its 52% rule on the mended netlist). The ECO leaves the frozen RTL as it is and comes as a patch
that the build applies to a copy.


ECO readiness
=============

The customer is still qualifying relaxed ordering for peer-to-peer completions. The base revision holds
every completion behind earlier posted writes to its destination. The ECO lets a held completion that
carries the Relaxed Ordering attribute leave ahead of those writes while CONTROL bit 0 is set. All other
traffic keeps the base rules.

The base design carries what the ECO needs:

* ``port_registers`` decodes writes to CONTROL bit 0 and brings the write strobe and data out to
  ``release_rule`` (``control_write``, ``control_data``). In the base revision nothing is stored and the
  bit reads 0.
* The completion class and the Relaxed Ordering attribute (header bit 109) of each held
  non-posted/completion entry are flip-flops that reach ``release_rule``. A written keep constraint keeps
  them through synthesis, because the base rule does not read the attribute.
* ``release_rule`` is placed beside the hold-buffer macros, with room for about 80 gates and one
  flip-flop on an existing clock leaf and scan chain.

The ECO applies to the head of a non-posted/completion queue. The releasable prefix is reported whenever
it grows, for any reason, so a completion already waiting at the head when the bit is set is reported.
Clearing the bit withdraws no entry already reported releasable. The frozen set is the macros, the pins,
the top and the clock tree, and at most 150 partition cells may be added or moved.


ECO implementation
==================

The ECO revision is built from the frozen base sources with one patch applied to a copy
(``eco/rtl.patch``). It changes four modules.

==================  ======================================================================================
Module              Change
==================  ======================================================================================
``release_rule``    Stores CONTROL bit 0 in ``relaxed_enable``, loaded from ``control_data`` when
                    ``control_write`` is high and cleared by the core reset. While the bit is set, a
                    destination whose ordered count is 0, whose queue has at most one barrier and whose
                    queue head is a completion with the attribute is given an ordered count of 1, so the
                    paid head alone is releasable.
``queue_manager``   Reports for each destination whether its non-posted/completion queue waits behind at
                    most one barrier (``one_barrier``). A grant of a head that waits lowers the first
                    barrier's count, so a head that waits in a later barrier, behind a first barrier that
                    relaxed completions have drained, must not leave (review finding C7).
``port_registers``  Returns ``relaxed_enable`` in bit 0 of a CONTROL read.
``bwr_port``        Connects ``relaxed_enable`` from ``release_rule`` to ``port_registers``, and
                    ``one_barrier`` from ``queue_manager`` to ``release_rule``.
==================  ======================================================================================

The one-barrier condition is safe but narrow: with mixed traffic a queue often waits behind two or more
barriers, and ``test=relaxed_toggle`` at seed 3 sees no relaxed pass in a whole run (review finding C7).
The precise condition, that the first barrier still counts a waiting entry, does not fit the ECO: it
selects one of four seven-bit counts a destination, which the routed base does not carry as a net, and
the ECO stage copied 442 cells for it against the limit of 150 (review finding C7). It needs a new
synthesis of the partition, not an ECO.

The queue status holds each count that it has reported until the grant, so an entry reported under the
bit stays releasable after the bit clears, and a grant of a waiting head lowers the count of its first
barrier as in the base.

On the layout the ECO is a scripted stage on the routed base partition (``flow/port_eco.tcl``). It
follows the new flip-flop's fan-out to the first gate whose output equals an old input while the
flip-flop is at reset, copies those cones (one per destination) and the read-data bit's cone from the ECO
netlist, and sweeps the gates left without a load. The new cells are placed beside ``release_rule`` with
every other cell locked, the flip-flop is swapped for its scan twin, joined to an existing ``clk`` leaf
(``clkbuf_leaf_123_clk``) and inserted into scan chain 3, which becomes one stage longer. Only the
touched nets are routed again. The stage compares the edited block with the ECO netlist at every
register, macro and output pin before it writes the database.

==================================  ==========  ==========
Item                                Base        ECO
==================================  ==========  ==========
Cells added by the stage            none        104
Cells moved                         none        0
Cells removed (no load left)        none        10
Flip-flops of the partition         12,054      12,055
Scan chain 3                        1,489       1,490
==================================  ==========  ==========

The top's ECO revision is the base top's routed database as it is, around the ECO partition's views and
GDS. The sign-off command's frozen check refuses a start that equals the final layout, so the ECO top's
configuration has no such table, and ``make eco-top-frozen`` compares the ECO top's DEF with the base
top's section by section (die, rows, components, pins, supply and signal nets) and the two merged GDS
files cell by cell outside the partition; it fails on a moved component and on a removed shape of the
top cell (``make eco-top-frozen-bad``).


Sizes and margins
=================

Partition outline
-----------------

The outline is 1.6:1, wider than tall, sized for 52% utilization (standard cells, taps and macros over
the core) from the area of the scan-mapped netlist. Scan flip-flops replace all registers before
placement, so an outline sized from the plain netlist comes out too small.

The first estimate below uses the planned cell count, the review's flip-flop count (the Tulameen-BWR
design review, R15) and an assumed average of about 0.081 um2 for the other cells and taps, about 1.4
times a NAND2xp5. The measured area that replaced it follows the estimate.

=============================================  ==========================================  ============
Item                                           Basis                                       Area (um2)
=============================================  ==========================================  ============
Macros                                         14 x 8.36 um x 28.0 um                      3,277
Scan flip-flops                                7,600 x 0.3645 um2                          2,770
Other cells and taps                           16,400 x about 0.081 um2                    1,328
Total placed                                                                               7,375
Core at 52%                                    7,375 / 0.52                                14,183
=============================================  ==========================================  ============

::

    width  = sqrt(1.6 x 14,183 um2) = 150.6 um    ->  151 um
    height = 150.6 um / 1.6        =  94.1 um     ->   94 um

The first estimate is therefore 151 um by 94 um (estimate). The macros take 23% of that core and the scan
flip-flops 20%.

The first placement of the partition, at depth 128, took the outline from the measured scan-mapped area
(the run record Partition placement, first full netlist, section Outline). Its netlist was about 2.8
times the planned cell count.

=============================================  ==========================================  ============
Item                                           Basis                                       Area (um2)
=============================================  ==========================================  ============
Macros                                         14 x 8.36 um x 28.0 um                      3,277
Cells, every register as its scan twin         67,374 cells, 13,005 registers              10,170
Taps                                                                                       about 226
Total placed                                                                               13,673
Core at 52%                                    13,673 / 0.52                               26,294
=============================================  ==========================================  ============

::

    width  = sqrt(1.6 x 26,294 um2) = 205.1 um    ->  205.20 um
    height = 205.1 um / 1.6         = 128.2 um    ->  128.52 um

Width and height are rounded up to whole sites and rows, so the placed core is 205.20 um by 128.52 um
against the first estimate of 151 um by 94 um. Utilization reached 53% after the scan swap and global
placement.

The placement at the chosen depth of 96 (run port-2) took the outline from its own scan-mapped area in
the same way (the run record Partition placement at depth 96, section Outline).

=============================================  ==========================================  ============
Item                                           Basis                                       Area (um2)
=============================================  ==========================================  ============
Macros                                         14 x 8.36 um x 28.0 um                      3,277
Cells, every register as its scan twin         61,715 cells, 12,047 registers              9,380
Taps                                                                                       about 219
Total placed                                                                               12,876
Core at 52%                                    12,876 / 0.52                               24,761
=============================================  ==========================================  ============

::

    width  = sqrt(1.6 x 24,761 um2) = 199.0 um    ->  199.15 um
    height = 199.0 um / 1.6         = 124.4 um    ->  124.74 um

The die around that core was 200.23 um by 125.82 um.

The layout build sizes the core by the same rule on the netlist that it lays out. For the netlist of the
busy-bank mends (67,380 cells, 12,912 registers) the floorplan stage reads these areas:

=============================================  ==========================================  ============
Item                                           Basis                                       Area (um2)
=============================================  ==========================================  ============
Macros                                         14 x 8.36 um x 28.0 um                      3,277
Cells, every register as its scan twin         67,380 cells, 12,912 registers              10,096
Taps                                                                                       about 225
Total placed                                                                               13,599
Core at 52%                                    13,599 / 0.52                               26,151
=============================================  ==========================================  ============

::

    width  = sqrt(1.6 x 26,151 um2) = 204.6 um    ->  204.77 um
    height = 204.6 um / 1.6         = 127.8 um    ->  127.98 um

The die around that core is 205.85 um by 129.06 um. The figures of the three outlines follow.

=====================================  ===============  ===============  ===============
Figure                                 Depth 128        Depth 96         Busy-bank mends
                                       (run port-1)     (run port-2)     (run port-20)
=====================================  ===============  ===============  ===============
Cells from synthesis                   67,374           61,715           67,380
Die (um)                               206.28 x 129.60  200.23 x 125.82  205.85 x 129.06
Die area (um2)                         26,733           25,193           26,567
Outline aspect                         1.59             1.59             1.595
Utilization                            53%              54%              52.9%
=====================================  ===============  ===============  ===============

The present die is 87% larger than the first estimate of 151 um by 94 um, and within the sign-off goals
of 1.6:1 within 2% and at most 26,700 um2 (section RTL freeze). Its utilization is the placed cells'
area in the core, fill and decap left out, read by the project's target check.

The pin stretches below were derived on the first estimate, and the larger placed outline only gives
them more room. The west pins fit between the macro rows, 325 pins over about 36 um, one per 0.11 um or
every second M4 track. The east edge has one pin per 0.19 um, every fourth M4 track. The band-facing pins
share the 27 um between bucket banks and hold buffer, one per 0.17 um on M5.

Band and block outline
----------------------

The band is as wide as a partition. Its height is taken from the same rule as the partition's outline,
assuming the partition's share of flip-flops for the band's 14,000 cells (an estimate until the top's
scan-mapped area is measured).

=============================================  ==========================================  ============
Item                                           Basis                                       Area (um2)
=============================================  ==========================================  ============
Macros                                         2 x 8.36 um x 33.6 um                       562
Scan flip-flops                                4,430 x 0.3645 um2                          1,615
Other cells and taps                           9,570 x about 0.081 um2                     775
Core at 52%                                    2,952 / 0.52                                5,677
=============================================  ==========================================  ============

5,677 um2 over 151 um gives a band about 38 um tall, which also clears the 33.6 um height of an upright
``fakeregfile_128x64``. With four partitions and four channels of 10 um, the block comes to about 151 um
by 454 um (estimate).

The first placement of the top, around the partition placed at depth 128, took a band 57.78 um tall,
sized for the band's measured scan-mapped cells and its SRAMs, channels of 10.8 um and a die of
206.28 um by 597.78 um (the run record Top placement, first full netlists, section Floorplan).

Around the partition of the busy-bank mends the band keeps its 57.78 um, which the height of its SRAMs
with two channels sets, since its 2,533 um2 of scan-mapped cells at 50% would need less. The partitions
stand where their M4 pins fall on the top's tracks, which makes the channels 10.81 um. The die is
205.85 um by 595.89 um, 122,663 um2 against the goal of 123,300 um2 and the estimate of 151 um by
454 um.

Channels
--------

The channels between neighbouring rows are at most 12 um wide, the specification's limit. Each channel
takes the 155 band-facing nets of one partition from their M5 pins up to the top's M7, and holds the
top's clock, reset and scan-enable buffers for that partition.

If each of the 155 nets needs one horizontal jog in the channel, the jogs use M4 and M6 (20.8 plus
15.6 tracks per um). At half of these tracks, 155 jogs need 155 / 18.2 = 8.5 um. One row of the top's
buffers and the spacing to the partition outlines bring this to 10 um, which is the planned channel
width and leaves 2 um below the limit.

Latency
-------

========================================================  ========
Path                                                      Edges
========================================================  ========
West pin register (W)                                     1
Bank select and SRAM address register (A)                 1
SRAM input register (SRAM)                                1
Read-data register (R)                                    1
Bypass, refill and charge (E1, E2, C)                     3
East output FIFO register (X)                             1
Total, west pins to east pins                             8
========================================================  ========

The specification's limit is 9 cycles, so one spare register cut remains. The macro's input register
counts as a cut. The top adds no register on the west, east and credit paths, because each partition
registers its pins and its west and east edges lie on the block's edges.

Port budgets
------------

The west and east budgets of the top apply unchanged at the partition's pins, because the top adds no
register and no wire of note on these paths. Budgets count from the mean clock arrival at the registers,
and the top's tree is balanced against the partitions' timing views, so the two levels of clock insertion
take nothing from them.

=====================================  ================  ===============  ===================================
Ports                                  Clock             Delay (in, out)  Internal path left at SS
=====================================  ================  ===============  ===================================
``west_*``                             ``clk``           445 ps           1,111 - 33 - 445 = 633 ps
``east_*``, ``east_release_*``         ``clk``           555 ps           1,111 - 33 - 555 = 523 ps
``credit_*`` (top only, to the band)   ``clk``           555 ps           523 ps
``ring_*``                             ``ring_clk``      4 ns             10 - 0.033 - 4 = 5.967 ns
``scan_*`` in ``shift``                both              4 ns             5.967 ns
=====================================  ================  ===============  ===================================

Band-facing ports
-----------------

The band drives ``grant_*`` from registers and registers ``status_*`` as they arrive. The partition
registers ``grant_*`` at its pins and drives ``status_*`` from registers. Each path between the two levels
therefore runs from a register to a register through one partition pin, and its period is split three
ways.

=============================================  =====  ========
Part of the path                               Share  Time
=============================================  =====  ========
Band register and wiring to the band's edge    0.3    333 ps
Channel wire to the partition's pin            0.3    333 ps
Partition wiring and register behind the pin   0.4    444 ps
=============================================  =====  ========

The longest channel wire belongs to ``u_port0`` and ``u_port3``. It crosses the neighbouring partition
(94 um tall in the first estimate, 129.6 um as first placed) and two channels of at most 12 um, about
160 um on M7 with its via stacks. By the platform's M7 figures (12.5 ohm/um, 0.147 fF/um) that is
2.0 kohm and 23.5 fF. Driven by one RVT BUFx4 at the slow corner it takes about 90 ps, which leaves room
in its 333 ps for repeaters.

The partition is therefore constrained with 0.6 of the period outside its band-facing pins, and the ring
ports are split the same way.

=====================================  ================  ===============  ===================================
Ports of ``bwr_port``                  Clock             Delay (in, out)  Internal path left at SS
=====================================  ================  ===============  ===================================
``grant_*``, ``status_*``              ``clk``           666 ps           1,111 - 33 - 666 = 412 ps
``ring_*``, ``node_id``                ``ring_clk``      6 ns             10 - 0.033 - 6 = 3.967 ns
``scan_in``, ``scan_out`` in ``func``  clock of chain    40% of period,   634 ps or 5.967 ns
                                                         444 ps or 4 ns
``scan_en`` in ``func``                ``clk``           611 ps           1,111 - 33 - 611 = 467 ps
every port in ``shift``                both              4 ns             5.967 ns
=====================================  ================  ===============  ===================================

``scan_en`` is shared by the four partitions. Its delay is the top's 444 ps plus about 167 ps for the
top's buffer tree to each partition's pin, which leaves the partition 467 ps for its own tree to every
scan flip-flop. These shares are estimates until the flat timing of ``bwr_top`` checks them.

IR drop
-------

The specification allows 3% static IR drop per rail. The top's sign-off reads a hardened partition by its
pins, so the drop inside a partition, from its supply pins to its cells, adds to the drop at the top,
from the bumps to the partition's pins. The limit is shared out as 1.0% inside the partition and 2.0% at
the top.

The top's grid and its bumps are sized for the placed power at the typical corner with half of the
input bits toggling in every cycle (input activity 0.5), 195.5 mW a partition. Sign-off reads the power
of the sustained workload of the testbench, 52.2 mW a partition (run port-23), 29.8 mW of it in the 14
SRAMs. The sizing figure is used because the pitch and the grid are fixed before the top is routed,
when no workload figure exists, and a pitch found too wide later could only be mended by moving the
bumps. The workload is also one traffic mix of many, and the sizing figure covers traffic that toggles
more than the testbench drives. The partition's sizing figure comes from its own routed database, as its
timing view carries no power. Each SRAM adds the specification's figure to its Liberty power, and the
SRAMs rest on typical-only models, so all these figures are estimates.

==========================================  ================================  ===================
Item                                        Sizing load (activity 0.5)        Workload (sign-off)
==========================================  ================================  ===================
Partition                                   174.5 + 14 x 1.5 = 195.5 mW       52.2 mW (port-23)
Band                                        27.5 + 2 x 2.5 = 32.5 mW          11.2 mW (top-24)
Block                                       4 x 195.5 + 32.5 = 814.4 mW       220.2 mW (top-24)
Density over the die of 0.1227 mm2          6.64 W/mm2                        1.79 W/mm2
==========================================  ================================  ===================

The band's workload figure is the block's less four partitions. The sizing load is 3.7 times the
workload, over the block and over a partition.

The top is fed at bumps on its M9 straps. Its drop grows with the power density and with the square of
the bump pitch. On the thin M9 of the ASAP7 PDK, a grid at 1.6 W/mm2 whose rails each have a bump every
50 um, fed at points on the straps under a 16 um pad, drops 1.3% of the supply. The pitch aims at 1.5%,
three quarters of the top's 2.0%, because the scaling from the reference grid is approximate.

::

    density       = 814.4 mW / (205.85 um x 595.89 um) = 814.4 mW / 0.1227 mm2 = 6.64 W/mm2
    drop at 50 um = 1.3% x 6.64 / 1.6                                         = 5.39%
    pitch         = 50 um x sqrt(1.5 / 5.39)                                  = 26.4 um

By the same scaling the workload's 1.79 W/mm2 drops 0.41% at this pitch, so the bumps keep a margin of
3.7 times the workload's current at the top. Sized for the workload alone the pitch would be about 51
um.

VDD bumps stand on a square grid of 26.4 um centred on the die, and VSS bumps at the centres between
them, 176 and 147 bumps. Each bump feeds the M9 straps of its rail under its pad at three points, and
these points are given to sign-off as the top's supply sources. ``scripts/bumps.py`` derives the pitch
and writes the points into ``signoff/bwr_top.bumps.toml`` from the two power reports (``make bumps``).

The layout flow's own analysis of the routed top loads each partition with its sign-off power and reads
the drop at the partitions' supply pins. Sign-off's IR check draws each partition's whole current at
one terminal on M1 at its centre, while the partition's supply pins are its M6 straps across it, so its
top figure is the drop to that one point.

=========================================  ========  ==========================  ==========================
Level                                      Share     VDD                         VSS
=========================================  ========  ==========================  ==========================
Partition, supply pins to cells            1.0%      0.37% (sign-off, port-23)   0.39% (sign-off, port-23)
Top, bumps to the partitions' pins         2.0%      0.48% (own, top-24)         0.59% (own, top-24)
Top, bumps to each partition's centre      2.0%      3.26% (sign-off, top-24)    2.74% (sign-off, top-24)
Sum with the own top figure                3.0%      0.85%                       0.97%
Sum with sign-off's top figure             3.0%      3.62%                       3.13%
=========================================  ========  ==========================  ==========================

The sum with sign-off's top figure exceeds 3% on both rails, by 0.62% on VDD and 0.13% on VSS, because
that figure is the drop to one point at each partition's centre. The own figure at the partitions' pins
stands in for it in the target check. At the sizing load the own analysis reads 1.79% on VDD and 2.19%
on VSS at the pins. VSS reads
higher than VDD because the VSS bumps, at the centres between the VDD bumps, leave no bump within about
23 um of the die's sides, so the VSS straps there are fed through the M8 straps from their neighbours.


Hold-buffer depth
=================

The depth is the parameter ``HOLD_DEPTH``. The customer's specification plans 128 entries and accepts 96
to 192, and depth sets burst absorption, not throughput. The free lists, next pointers, entry state and
ordering state scale with the depth and are flip-flops. The SRAM rows number ``ceil(HOLD_DEPTH / 64)``,
three macros each.

=================  ==========  ==================  =========================================
``HOLD_DEPTH``     SRAM rows   Hold-buffer macros  Partition macros
=================  ==========  ==================  =========================================
96                 2           6                   14
128                2           6                   14
192                3           9                   17, above the floorplan's 14
=================  ==========  ==================  =========================================

The partition keeps 14 macros, so the depth here is at most 128. Between 96 and 128 the depth changes
only flip-flops. The depth is chosen from the first synthesis counts of ``bwr_port`` at the slow corner.

=================  ==========  ==========  ==========
``HOLD_DEPTH``     Cells       Registers   Macros
=================  ==========  ==========  ==========
96                 63,870      11,946      14
128                66,970      12,445      14
=================  ==========  ==========  ==========

The chosen depth is 96, the nearer of the two to the planned 24,000 cells. ``NONPOSTED_LIMIT`` resets to
``HOLD_DEPTH - 32``, which is 64.

Neither count is near the plan. The partition synthesizes to 67,366 cells and 12,912 registers (run
port-23), 2.8 times the plan's 24,000 cells and 1.7 times the 7,600 flip-flops of the first outline
estimate (the Tulameen-BWR design review, R15). The band has 18,364 cells and 3,120 registers (run
top-24) against its planned 14,000 cells. The table gives the cells of each unit from a synthesis run of
the partition at depth 96 with the hierarchy kept, and the registers of each unit as named in the
netlist of run port-6, the partition signed off before the busy-bank mends. The flat netlist names only
its registers, so its logic cannot be assigned to units by name. The rows of ``meter`` and ``remeter``
come from a synthesis of each unit alone after the busy-bank mends, which added the rest state of the
queues and its divider, and a fourth sum and the limit operands in each lane of the meter.

==================  ==========  =========  ==========================================================
Unit                Cells       Registers  Largest register groups
==================  ==========  =========  ==========================================================
``queue_manager``   25.2k       3,480      ordering barriers (960), next pointers (672), head, tail,
                                           length and unpaid state of the 32 queues (1,120)
``meter``           20.6k       2,865      refill and charge of the three lanes (780), registers
                                           beside the eight banks (576), write-back words (192)
``admit``           10.2k       3,544      headers carried from stage A to X (1,680), east output
                                           FIFO (1,438)
``queue_status``    2.6k        561
``ingress``         2.6k        692        west registers and skid
``hold_buffer``     1.6k        326
``remeter``         4.2k        718        rest tick of each of the 32 queues (448), divider
``port_registers``  1.1k        281
the rest            about 1.2k  445        ``ring_node`` (219), release lane (212), resets and others
==================  ==========  =========  ==========================================================

The rest is the flat count less the units above, and ``release_rule`` holds 542 of its cells. Most of
the excess over the plan lies in three places. Every header is carried whole in flip-flops from stage A
to stage X and again in the east output FIFO, which takes 3,118 registers of ``admit`` before any logic.
The queue manager keeps its next pointers, per-queue state and ordering barriers in flip-flops, because
release follows the next pointers from one cycle to the next and several lanes update queues in the same
cycle, and the logic that selects and updates this state is most of its 25.2k cells. The meter has
a refill product, forwarding and compare for each of its three lanes.

The sign-off limit on size is 1.5 times the locked cell count of the partition (48,000), which is 72,000
cells, and both depths are below it.


Throughput and figures
======================

The top-level testbench prints these figures from its sustained workload, and sign-off holds them as
goals.

=============================  ================================================================  =============
Figure                         Meaning                                                           Goal
=============================  ================================================================  =============
``port_headers_per_kcycle``    lowest over the four ports and over the workload's bank patterns  at least 2000
                               (random banks that differ within each pair, pairs on banks 0 and
                               1 with one bucket a lane, pairs that rotate over the banks,
                               pairs on banks 0 and 1 with lane 0 alternating between two
                               buckets, pairs on banks 7 and 4 with lane 0 on changing buckets
                               beside unpaid entries of a slow bucket of bank 7, and the same
                               pairs beside another tenant's held entries of bank 7 that are
                               paid through the window) of headers passed east on the pass
                               lanes per 1,000 cycles, measured over 4,224 cycles, or over
                               1,000 cycles beside paid entries, while 88 held entries last
``block_releases_per_kcycle``  releases per 1,000 cycles over the block while releasable         at least 1000
                               entries and credits are available, the lower of a phase with
                               many backlogged queues and a phase with one
``pass_latency_cycles``        longest west-to-east latency of a conforming header without       at most 9
                               contention
=============================  ================================================================  =============

``port_headers_per_kcycle`` misses its goal at 1882 (the testbench's workload in the simulator, commit
b79847e), on pairs beside another tenant's held entries that are paid. That tenant's bucket of bank 7
refills at 8 bytes a cycle, so its 64-byte entries become payable faster than the re-meter can pay them
while ingress reads bank 7 in every cycle. Each entry paid is a re-meter charge that waits 16 cycles for
a free read of the bank and then claims it from ingress for one cycle (section Known limitation), so
59 entries are paid in the 1,000-cycle window and the pairs lose 59 cycles: 2000 x 16/17 is about 1882.
Meeting the goal needs a charge of a held entry that takes no read of its bank, for instance a copy of
a held bucket's word kept outside the bank; no such design has been made.

Random banks, pairs on two fixed banks, rotating banks and pairs beside unpaid entries give 2000, and
lane 0 alternating between two buckets of bank 0 gives 1999: ingress then reads bank 0 in every cycle
for a bucket other than the one of the cycle before, so the refresh finds neither a free nor a shared
read of that bank and claims it for one cycle in each 3,072-cycle period (section Refresh and sweep),
one cycle in the window. A bank with one read port cannot both serve such a stream in every cycle and
keep the elapsed time of its other buckets from wrapping. Unpaid entries beside the pairs cost no cycle
while they cannot pay.


Known limitation
================

Each destination has one non-posted/completion FIFO, as the customer's specification fixes it, so a
completion can wait behind a non-posted request to the same destination. Two peers that read each other,
and that each withhold acceptance of new requests until their completions can leave, can deadlock
when each one's completion waits behind its read to the other (the Tulameen-BWR design review, R11).

The block is free of this deadlock only if the crossbar returns non-posted/completion credits to the
block without waiting for traffic from this block. This condition is a requirement on chip integration.
The ordering model is run both with and without it.

Tenants of one port share its hold buffer. A tenant whose headers arrive above its rate for longer than
the hold buffer absorbs fills it with unpaid entries, and the port then takes headers only as entries
are freed, which slows every tenant of that port. A backlog of one tenant's non-posted requests does the
same through NONPOSTED_LIMIT and ``west_nonposted_ready``. Isolation between the tenants of one port
holds for bursts that the hold buffer absorbs.

A bucket bank has one read port. While ingress uses a bank in every cycle, each re-meter operation on
that bank waits 16 cycles and claims the bank from ingress in its 17th (section Refresh and sweep). The
held entries of the bank's buckets are then paid one in 17 cycles at most, or one in 18 when a refresh
claim meets an operation, whatever their rates, and ingress gives up one cycle of that bank for each
entry paid and none for a charge that cannot pay (section Admission and hold buffer). A tenant held
above its rate on such a bank gets at most one header every 17 cycles, 3.8 bytes a cycle with 64-byte
headers, and the refill beyond that is lost at its bucket's limit. The refresh takes one cycle in 3,072
of a bank that ingress reads in every cycle for changing buckets.
