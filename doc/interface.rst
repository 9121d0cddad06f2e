======================
Tulameen-BWR interface
======================

``bwr_top`` takes TLP headers from the port logic of four switch ports at its west pins and hands them
to the crossbar at its east pins. A header leaves at once on a pass lane, or later on the release lane of
its port against an egress credit. A daisy-chained register ring configures the block. ``bwr_port`` is
the partition that serves one port. The meter arithmetic, the pass and hold rule and the scheduler rule
are given in the Tulameen-BWR specification (sections Meter, Admission and hold buffer, Ordering and
Scheduler).

Core-domain ports are sampled and driven on the rising edge of ``clk``, and ring ports on the
rising edge of ``ring_clk``. A transfer on a valid and ready pair happens in a cycle in which both are
high. Lane ``l`` of port ``p`` has index ``i = 2p + l`` in the top-level buses, a header of lane ``i``
sits at bits ``[128i +: 128]`` and its sideband at ``[32i +: 32]``. Bit 0 is the least significant bit
of a field.


Ports of ``bwr_top``
====================

==========================  =====  =====  ============  ==================================================
Port                        Dir    Width  Clock         Meaning
==========================  =====  =====  ============  ==================================================
``clk``                     in     1                    core clock, 900 MHz
``rst_n``                   in     1      async         core reset, active low
``ring_clk``                in     1                    ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``              in     1      async         ring reset, active low
``west_valid``              in     8      ``clk``       header valid of lane ``i``
``west_header``             in     1024   ``clk``       128-bit TLP header of lane ``i``
``west_sideband``           in     256    ``clk``       32-bit sideband of lane ``i``
``west_ready``              out    8      ``clk``       bits ``2p`` and ``2p + 1`` are always equal
``west_nonposted_ready``    out    4      ``clk``       port ``p`` may start to present a non-posted or
                                                        completion header
``east_valid``              out    8      ``clk``       pass lane ``i`` valid
``east_header``             out    1024   ``clk``       header of pass lane ``i``
``east_sideband``           out    256    ``clk``       sideband of pass lane ``i``
``east_ready``              in     4      ``clk``       bit ``p`` moves both pass lanes of port ``p``
``east_release_valid``      out    4      ``clk``       release lane of port ``p`` valid, one cycle per
                                                        header
``east_release_header``     out    512    ``clk``       header of release lane ``p`` at ``[128p +: 128]``
``east_release_sideband``   out    128    ``clk``       sideband of release lane ``p`` at ``[32p +: 32]``
``credit_posted``           in     16     ``clk``       bit ``d``: one posted header credit returned for
                                                        destination ``d``
``credit_nonposted``        in     16     ``clk``       bit ``d``: one non-posted/completion header credit
                                                        returned for destination ``d``
``credit_ready``            out    1      ``clk``       credit bits are counted
``ring_in_valid``           in     1      ``ring_clk``  ring word valid
``ring_in_data``            in     48     ``ring_clk``  ring word
``ring_out_valid``          out    1      ``ring_clk``  ring word valid
``ring_out_data``           out    48     ``ring_clk``  ring word
``scan_en``                 in     1                    scan enable, low in functional mode
``scan_in``                 in     9                    chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``
``scan_out``                out    9                    chain outputs
==========================  =====  =====  ============  ==================================================

Each functional output of the top comes straight from a register in a partition or in the band. The top adds no
register between its pins and a partition's west or east pins.


Ports of ``bwr_port``
=====================

The partition serves one port. Its west, east and scan ports are those of the top at a lane width of two,
and it adds the band-facing ports below. Its parameter ``HOLD_DEPTH`` sets the number of hold-buffer
entries (Tulameen-BWR specification, section Hold-buffer depth).

==========================  =====  =====  ============  ==================================================
Port                        Dir    Width  Clock         Meaning
==========================  =====  =====  ============  ==================================================
``clk``, ``ring_clk``       in     1                    core and ring clocks
``rst_n``, ``ring_rst_n``   in     1      async         core and ring resets, active low
``node_id``                 in     3      static        ring node number, tied 1 to 4 for ``u_port0`` to
                                                        ``u_port3``
``west_valid``              in     2      ``clk``       header valid of lane ``l``
``west_header``             in     256    ``clk``       lane ``l`` at ``[128l +: 128]``
``west_sideband``           in     64     ``clk``       lane ``l`` at ``[32l +: 32]``
``west_ready``              out    2      ``clk``       both bits from one register
``west_nonposted_ready``    out    1      ``clk``       registered
``east_valid``              out    2      ``clk``       pass lanes, lane 0 older
``east_header``             out    256    ``clk``
``east_sideband``           out    64     ``clk``
``east_ready``              in     1      ``clk``       moves both pass lanes
``east_release_valid``      out    1      ``clk``       release lane, no ready
``east_release_header``     out    128    ``clk``
``east_release_sideband``   out    32     ``clk``
``grant_valid``             in     1      ``clk``       grant of one queue of this port
``grant_queue``             in     5      ``clk``       ``{class != posted, destination}``
``status_release_valid``    out    1      ``clk``       the releasable count of ``status_release_queue``
                                                        grew by one
``status_release_queue``    out    5      ``clk``
``status_length_valid``     out    1      ``clk``       a granted entry was released
``status_length_queue``     out    5      ``clk``
``status_length``           out    13     ``clk``       its length in bytes
``ring_in_valid``           in     1      ``ring_clk``
``ring_in_data``            in     48     ``ring_clk``
``ring_out_valid``          out    1      ``ring_clk``
``ring_out_data``           out    48     ``ring_clk``
``scan_en``                 in     1
``scan_in``                 in     9
``scan_out``                out    9
==========================  =====  =====  ============  ==================================================

``west_ready``, ``west_nonposted_ready``, the pass lanes and the release lane are driven from registers.


Header and sideband
===================

=============  ==========  ==================================================================
Field          Bits        Meaning
=============  ==========  ==================================================================
length         sb[12:0]    charge length in bytes, 0 to 8,191
source         sb[17:13]   source function, 0 to 31
destination    sb[21:18]   destination port of the switch, 0 to 15
class          sb[23:22]   0 posted, 1 non-posted, 2 completion, 3 treated as completion
reserved       sb[31:24]   not read
relaxed        hdr[109]    Relaxed Ordering attribute, read only by the ECO revision
=============  ==========  ==================================================================

A header's bucket is ``{source, destination}`` (9 bits) and its queue within the port is
``{class != posted, destination}`` (5 bits). The block queue at the top is ``{port, queue}`` (7 bits).
Header and sideband leave on the pass or release lane bit for bit as they were taken on the west pins.


Handshakes
==========

West ingress
------------

A header is taken on lane ``l`` in a cycle in which ``west_valid[l]`` and ``west_ready[l]`` are high.
Both bits of ``west_ready`` of a port come from one register, so a presented pair is taken in one cycle.
The port logic presents a single header on lane 0, and lane 1 is valid only together with lane 0. Lane 0
holds the older header of a pair. A presented header, its sideband and its valid bit stay unchanged
until the header is taken, and ``west_valid`` does not depend on ``west_ready``.

``west_nonposted_ready`` is high while the non-posted and completion headers in the skid, in flight and
held number at most NONPOSTED_LIMIT - 4, and rises again once they number at most NONPOSTED_LIMIT - 2.
In a cycle in which ``west_nonposted_ready`` is low, the port logic presents no non-posted or completion
header. A non-posted or completion header that was presented and not taken is withdrawn when
``west_nonposted_ready`` falls, which is the one exception to the rule above. A posted header on lane 1
then moves to lane 0, and it may be taken ahead of the withdrawn header, because a posted header may pass
non-posted and completion headers.

``west_ready`` is high only when the free hold-buffer entries cover all headers already taken and not
yet decided, and the meter has finished its sweep. A port takes two headers per cycle while its pairs
hit different banks and entries are free. A pair on one bank passes the meter in two cycles, lane 0
first. After a header is taken, its stage A is the next cycle unless a split pair, a claim on its bank
or a full hold buffer holds it in the skid.

The skid holds two pairs. ``west_ready`` is low in the cycle after one in which the oldest pair in the
skid could not be issued whole, which is caused by the first half of a pair split on one bank, a claim
on its bank (by the refresh, a bucket command or a re-meter operation) or a full hold buffer. The hold
buffer fills to ``HOLD_DEPTH`` or one less, depending on how pairs arrive.

A conforming header whose queue is empty, with room in the east output FIFO and no contention, is on
the east pins 8 cycles after the cycle in which it was taken.

East pass lanes
---------------

``east_valid[l]`` marks a header on pass lane ``l``. A single header leaves on lane 0, lane 1 is valid
only together with lane 0, and lane 0 holds the older header. All valid lanes are transferred in a cycle
in which ``east_ready`` is high. Valid bits, headers and sidebands stay unchanged until transferred.
``east_ready`` may stay low for any time. Headers that cannot enter the east output FIFO are held, and
none is lost.

Release lane
------------

``east_release_valid`` is high for one cycle per released header and has no ready. Each release is
covered by one egress credit of its class and destination, taken by the scheduler when it granted the
release. The releases of a port leave in the order of their grants.

A release is on the pins 4 cycles after its grant reaches the partition, and 5 cycles after the
scheduler took its credit. A credit returned in a cycle counts from the next cycle. One queue can
therefore be released in every cycle only while the crossbar's allowance for its class and destination
is at least 6 plus the crossbar's return delay, counted in cycles from the release on the pins to the
returned credit bit. A smaller allowance limits that queue to the allowance per round trip.

Grant and status
----------------

These ports join a partition and the band, and are seen only at the partition's pins.

* ``grant_valid`` with ``grant_queue`` releases the head of that queue. The band grants at most one queue
  per cycle over the block, and only a queue for which more entries have been reported releasable than
  granted. Grants for one queue may come in consecutive cycles.
* ``status_release_valid`` reports that one more entry of ``status_release_queue`` is releasable. A
  partition sends at most one report per cycle, serializes a backlog and does not withdraw a report.
* ``status_length_valid`` reports the length of each released entry, one report per grant, in grant
  order. The band relies on it coming back at most 6 cycles after the grant, and the partition drives
  it in the cycle of the release, 4 cycles after the grant.

Egress credits
--------------

A bit of ``credit_posted`` or ``credit_nonposted`` returns one header credit of that class for
destination ``d``. Any number of bits may be high in one cycle. The band keeps an 8-bit counter per class
and destination, which starts at zero after a core reset. Credit bits are ignored while ``credit_ready``
is low. A release of a posted header uses a posted credit of its destination, and a release of a
non-posted or completion header a non-posted credit.

For each class and destination, the number of releases does not exceed the credits returned since
``credit_ready`` last rose.


Ordering at the east pins
=========================

The order of two headers is the order in which they were taken on the west pins of their port, with lane
0 ahead of lane 1 in one cycle. The order in which they leave is the cycle in which they are transferred on
a pass lane or driven on the release lane, with pass lane 0 ahead of pass lane 1. For the headers of one port to
one destination:

* posted headers leave in order,
* headers of one queue leave in order,
* a non-posted or completion header never leaves before, or in the same cycle as, an earlier posted
  header,
* a posted header may leave before earlier non-posted and completion headers.

The ECO revision relaxes the third rule for completions that carry the Relaxed Ordering attribute, as
given under ECO revision below. Headers to different destinations have no order.

These rules hold however long a header waits. A held non-posted or completion entry waits for the
youngest earlier posted header to its destination, which the partition names by its hold entry or its
east output FIFO tag, so no sequence count exists to wrap. Each non-posted/completion queue keeps up to
four such barriers. When all four are in use, a new blocker replaces the last one, which only delays the
entries that waited for it.


Register ring
=============

Ring word
---------

=============  ==========  ==================================================================
Field          Bits        Meaning
=============  ==========  ==================================================================
operation      [47:45]     see the table below
node           [44:42]     0 for the top, 1 to 4 for ``u_port0`` to ``u_port3``
register       [41:32]     register index
data           [31:0]      write data, or the value of a read response
=============  ==========  ==================================================================

=====  ==================  ==========================================================================
Code   Operation           Meaning
=====  ==================  ==========================================================================
0      read                request, from the ring master
1      write               request, from the ring master
2      read response       the data field holds the register's value
3      write response      the write was done, or ignored for a read-only register
4      retry               the node was busy, or its core domain was in reset or in its sweep, and
                           nothing was done
5      error               no such register, and nothing was done
=====  ==================  ==========================================================================

A response carries the node number and register of its request. Its data field is zero except in a read
response. Words with codes 6 and 7 are not used and pass all nodes unchanged.

Operation
---------

The ring runs from ``ring_in`` through node 0 and nodes 1 to 4 to ``ring_out``. Each node registers and
forwards one word per ring cycle, so a word that no node takes is on ``ring_out`` 5 ring cycles after it
was on ``ring_in``. A word with ``ring_in_valid`` low is an empty slot.

A node takes a read or write addressed to it off the ring when it is idle and its core domain accepts
requests, and leaves an empty slot in its place. Otherwise it replaces the request by a retry in the same
slot. It hands a request it has taken to its core domain, and puts the response into the next empty slot
that reaches it. Words for other nodes and all responses pass unchanged. A node holds one request at a
time. Requests for node numbers 5 to 7 leave on ``ring_out`` unchanged.

The ring master may have one request in flight per node, resends a request that came back as a retry, and
leaves empty slots so that responses can join the ring.


Registers
=========

Registers are 32 bits wide and sit in the core domain of their level. A read of an index that is not
listed gives an error response, and so does a write. A write to a read-only register is ignored and gets
a write response. Bits not listed read as zero and ignore writes. The reset values hold from the end of
a core reset.

Partition registers
-------------------

=======  ===================  ======  ==================  ================================================
Index    Name                 Access  Reset               Fields
=======  ===================  ======  ==================  ================================================
0x000    ID                   RO      0x4257_5250
0x001    CONTROL              RW      0                   [0] relaxed-ordering enable (ECO revision). In
                                                          the base revision writes are taken and not
                                                          stored, and the bit reads 0.
0x002    BUCKET_SELECT        RW      0                   [8:0] bucket index
0x003    BUCKET_CONFIG        RW      0                   [27:16] burst, [15:0] rate
0x004    BUCKET_COMMAND       RW      0                   write 1: write BUCKET_CONFIG to the selected
                                                          bucket. Write 2: read the selected bucket into
                                                          BUCKET_WORD. A written word other than 1 or 2
                                                          is ignored. Read: [0] busy.
0x005    BUCKET_WORD_LOW      RO      0                   bits 31:0 of the last bucket word read
0x006    BUCKET_WORD_HIGH     RO      0                   bits 63:32 of the last bucket word read
0x007    NONPOSTED_LIMIT      RW      HOLD_DEPTH - 32     [7:0] most entries held by non-posted and
                                                          completion headers. A written value above
                                                          HOLD_DEPTH - 16, bits 31:8 included, stores
                                                          HOLD_DEPTH - 16.
0x008    PASSED_COUNT         RO      0                   headers passed east, wrapping
0x009    HELD_COUNT           RO      0                   headers held, wrapping
0x00a    RELEASED_COUNT       RO      0                   headers released, wrapping
0x00b    STATUS               RO      see text            [31] ready, [7:0] free hold-buffer entries
=======  ===================  ======  ==================  ================================================

The bucket word has tokens at [63:42], timestamp at [41:28], rate at [27:12] and burst at [11:0], in the
units of the Tulameen-BWR specification (section Meter). A bucket read returns the word after its
refill, with the timestamp set to the tick of the read. STATUS reads
``0x8000_0000 + HOLD_DEPTH`` once the sweep has ended and no header is held. Each header taken counts
once in PASSED_COUNT or HELD_COUNT, and each release once in RELEASED_COUNT.

A bucket command takes the selected bucket and configuration as they are when the command is written.
BUCKET_COMMAND reads busy from that write until the meter has taken a write, or until the word of a read
has reached BUCKET_WORD. The meter takes a command within 17 core cycles, or 18 when a refresh claim
meets it, and a read reaches BUCKET_WORD 6 cycles later, so busy lasts at most about 23 core cycles
plus the ring's time. A command written while busy is ignored.

Top registers
-------------

=========  ===================  ======  ==================  ================================================
Index      Name                 Access  Reset               Fields
=========  ===================  ======  ==================  ================================================
0x000      ID                   RO      0x4257_5254
0x001      QUEUE_SELECT         RW      0                   [6:0] block queue ``{port, queue}``
0x002      QUANTUM              RW      98,304              [23:0] quantum in bytes. Bits 31:24 are
                                                            ignored, and a value of [23:0] below 98,304
                                                            stores 98,304.
0x003      QUEUE_COMMAND        RW      0                   write 1: write QUANTUM as the selected queue's
                                                            quantum and set its deficit to it. Write 2:
                                                            read the deficit and served bytes of the
                                                            selected queue. A written word other than 1
                                                            or 2 is ignored. Read: [0] busy.
0x004      DEFICIT              RO      0                   signed deficit in bytes after the debits of
                                                            the releases' charges, from the last read
0x005      SERVED_LOW           RO      0                   bits 31:0 of the served bytes, the sum of the
                                                            charges of the releases, from the last read
0x006      SERVED_HIGH          RO      0                   bits 63:32 of the served bytes
0x007      RELEASE_COUNT        RO      0                   grants over the block, wrapping
0x008      STATUS               RO      see text            [31] ready
0x010+d    CREDIT (d = 0..15)   RO      0                   [15:8] non-posted credits, [7:0] posted credits
                                                            of destination ``d``
=========  ===================  ======  ==================  ================================================

STATUS reads ``0x8000_0000`` once the top's sweep has ended. The sweep sets quantum and deficit of each
queue to 98,304 and its served bytes to zero. A release is charged its length, but at least 64 bytes
(Tulameen-BWR specification, section Scheduler). QUEUE_COMMAND reads busy from its write until the
scheduler has taken a write, or until the words of a read have reached DEFICIT and SERVED, and a command
written while busy is ignored.


Concurrent requests
===================

This section gives the outcome wherever two requests can meet on one address or resource.

One bucket
----------

Ingress lanes, re-meter operations, the refresh and bucket configuration writes and reads all act on a
bucket in the order in which they enter stage A. At any distance in cycles, each access sees the result
of all earlier ones, as if the accesses were applied one at a time with ``now`` equal to their
cycle of stage C, 5 cycles after stage A. Two accesses to one bucket never enter stage A in one cycle.

* A header taken after BUCKET_COMMAND has read not busy following a configuration write is metered with
  the new rate and burst. A header of that bucket that reached stage A before the command uses the old
  word, and one after it finds ``tokens = 16 x burst bytes``.
* A bucket read returns the word as left by all accesses that entered stage A before it.
* A re-meter charge and an ingress header of one bucket are charged in stage A order, so the one ahead
  may leave too few tokens for the other.

One bank
--------

==========================================  ===========================================================
Requests in one cycle                       Outcome
==========================================  ===========================================================
Both ingress lanes on one bank              lane 0 enters stage A first and lane 1 in the next cycle
Ingress lane and a command or re-meter      the ingress lane wins until the command or operation has
operation on one bank                       waited 16 cycles, and then the claim below takes the bank
Ingress lane and a claim of its bank        the claim wins, the header waits a cycle, and lane 1 of a
                                            pair does not go ahead of lane 0
Ingress header of the bucket due for        the header refreshes the bucket, and the refresh needs no
refresh                                     cycle of the re-meter lane
Ingress header that forwards its word and   both enter stage A, and the refresh's write-back replaces
a refresh of another word of its bank       the header's, or the refresh is cancelled if no header of
                                            that bucket follows in the next cycle
Refresh, command and re-meter operation     one of them uses the re-meter lane, in that order of
                                            priority
==========================================  ===========================================================

A header forwards its word when its bucket is that of an ingress header one cycle ahead. A command or
re-meter operation claims its bank for one cycle after it has waited 16 cycles, so it is taken within 17
cycles, or 18 when a refresh claim meets it. While one waits, ingress gives up at most one cycle in 17
of that bank. The refresh claims a bank for one cycle only after the bank has missed a whole refresh
period, which happens only while ingress reads the bank in every cycle for a bucket other than the one
it took in the previous cycle, and then takes one cycle in 3,072 of that bank. With no claim, no cycle
is taken from ingress. Every bucket is refreshed or accessed within about 202,800 cycles whatever the
traffic (Tulameen-BWR specification, section Refresh and sweep).

A queue whose bucket cannot pay its next entry rests until the refill covers the shortfall, and a
re-meter operation claims its bank only once the earlier operations of its queue have returned, so
ingress gives up a cycle only for a charge that can pay. While
ingress uses a bank in every cycle, the held entries of that bank's buckets are paid one in 17 cycles
at most, or one in 18 when a refresh claim meets an operation, whatever their rates, and ingress gives
up one cycle of that bank for each entry paid. A tenant held above its rate on such a bank therefore
gets at most one header every 17 cycles, and the refill beyond that is lost at its bucket's limit
(Tulameen-BWR specification, section Known limitation).

One queue
---------

* An enqueue and a release of one queue in one cycle both take effect. The release takes the old head,
  and the new entry joins at the tail, or becomes the head if the granted entry was the only one.
* A header to a queue whose last entry has been granted but is not yet on the release pins in the
  header's stage E2, 5 cycles after it was taken, finds the queue not empty. It is held and leaves after
  that entry.
* A re-meter charge and a new header of one queue act in stage A order. A header that finds an unpaid
  entry ahead of it in its queue, counting headers still in the pipeline, is held unpaid. Paid entries
  stay a prefix of the queue. A header whose queue already holds unpaid entries when it is issued skips
  the meter and leaves its bank to the re-meter lane.
* Re-metering works on one queue at a time. Several operations are in flight while the next unpaid
  entries of that queue share one bucket and length, and each success pays the first unpaid entry.
* A held entry also waits while an earlier header of its own queue is in the east output FIFO, so each
  queue is FIFO across the pass lanes and the release lane.
* A grant of a queue and a status report of the same queue in one cycle are both counted, and the
  releasable count at the band is unchanged. The pick of that cycle does not see the new report.

One hold entry
--------------

Two headers cannot receive one entry. An entry returned at stage X, or freed by a release, goes back to
its free list only after the release has read it from the macro, so an entry is never written in the
cycle in which it is read. The free count in STATUS returns to ``HOLD_DEPTH`` when the block is idle.

Credits and grants
------------------

A credit bit and a grant of the same class and destination in one cycle are both counted, and the
counter is unchanged. The pick of a cycle uses the counter as it stood at the start of the cycle, so a
credit returned in a cycle serves a grant in a later cycle.

One register from the ring and from the pipeline
------------------------------------------------

* NONPOSTED_LIMIT applies to the decisions after the write. Lowering it below the entries already held
  drops nothing, and ``west_nonposted_ready`` stays low until they fall to the threshold of the new limit
  given under West ingress.
* A counter read in the cycle of an increment returns the value before or after it, and the order is
  free. The same holds for DEFICIT, SERVED and the credit registers.
* A quantum write and a debit of the same queue that land in one cycle take effect in either order, and
  the order is free. The charge of each release is added to the served bytes once.
* A QUEUE_COMMAND shares the deficit pipeline with the debits. While one waits, the scheduler withholds
  one grant in eight cycles until the command is taken, so the release rate dips below one per cycle.


Resets
======

Each reset is asynchronous at the pins and synchronized inside each level. ``rst_n`` resets the core
domain of both levels, and ``ring_rst_n`` the ring domain of both levels. Each reset pin stays low for at
least 24 cycles of ``clk`` (``rst_n``) or 4 cycles of ``ring_clk`` (``ring_rst_n``), with that clock
running.

Core reset alone
----------------

The core-domain registers return to their reset values. Headers in the skid, in flight, in the east output
FIFO and in the hold buffer are dropped, and nothing is reported for them. When the reset ends, each
partition runs its 64-cycle sweep of the bucket words and the top its 128-cycle sweep of deficits and
counters. Afterwards all buckets are unregulated, the registers hold their reset values, the credit
counters are zero and ``credit_ready`` rises. ``west_ready`` and ``west_nonposted_ready`` rise 69 core
cycles, and ``credit_ready`` 133, after ``rst_n`` rises, one more when ``rst_n`` rises close to a clock
edge.

A ring request for a level in reset or in its sweep is answered with a retry. A request that its node
had already handed to the core domain when the reset came is answered once. The answer comes either from
its service before the reset, whose effect the reset then undoes, or from a second service after the
sweep, so the ring master reads back a register written across a core reset.

Ring reset alone
----------------

The ring-domain registers return to their reset values, except the held request word of each node. Words
on the ring are lost, and ``ring_out_valid`` is low during the reset. Core-domain state and traffic are
not affected. A handover in progress ends with either a complete access or none. An access that the core
domain had started completes without a response, so the ring master reads the register back when it
needs to know. After the reset each node answers requests for it with a retry until its handover has
settled. The ring master sends no word before the eighth ring cycle after ``ring_rst_n`` rises, and a
word sent earlier may be lost without a response.

Outputs during reset
--------------------

====================================================  =============================  ==================
Output                                                Core reset and sweep           Ring reset
====================================================  =============================  ==================
``west_ready``, ``west_nonposted_ready``              low                            not affected
``east_valid``, ``east_release_valid``                low                            not affected
``status_release_valid``, ``status_length_valid``     low                            not affected
``credit_ready``                                      low                            not affected
``ring_out_valid``, ``ring_out_data``                 not affected, retry for the    low
                                                      level in reset
====================================================  =============================  ==================

Each output reaches the state in the table within 5 cycles of its clock after its reset pin falls. A
header or credit taken in those cycles is dropped with the reset.

A header presented in the first cycle after ``rst_n`` rises waits for ``west_ready``, which rises when
the sweep ends. Credit bits in that cycle are ignored, because ``credit_ready`` is still low. No port
takes a transfer while the logic behind it is in reset.


ECO revision
============

The ECO revision stores CONTROL bit 0 in the core domain. The core reset (``rst_n``) clears it to 0, and
the ring reset (``ring_rst_n``) leaves it as it is, since it resets only the ring side of each node. A
ring read of CONTROL returns the stored bit in bit 0 and zeros above it, and writes to bits 31:1 are
ignored. While it is 1, a held completion (class 2 or 3) whose header has bit 109 set is releasable once
it is paid and at the head of its non-posted/completion queue, ahead of earlier posted writes to its
destination wherever they are, provided that the held entries of its queue wait for one posted write
only. The queue keeps a barrier for each posted write that a group of its entries waits for, and a
barrier stays until its posted write leaves, even once relaxed completions have left ahead of it; while
the queue has two or more barriers, its head waits as in the base revision. Non-posted requests, completions without the attribute and the pass rule
on the west keep the base rules, so a completion that arrives while a posted write to its destination is
held is still held.

A write to the bit takes effect from the first release decision after the write reaches the core domain,
and it is in effect when the write response leaves the node. Setting the bit reports a completion that
was already waiting at the head. Clearing it withdraws no entry already reported releasable, and later
decisions follow the base rule. An entry reported releasable under the bit may therefore still leave
ahead of earlier posted writes after the bit has cleared, and an entry not yet reported waits for them
again. Non-posted requests that carry the attribute never gain a right from the bit. With the bit at 0,
the ECO revision behaves exactly as the base revision.


Requirements on the neighbours
==============================

The crossbar must:

* be reset with the core domain of the block,
* return its initial allowance of egress credits only after ``credit_ready`` rises,
* keep at most 255 credits of one class and destination outstanding to the block,
* return non-posted/completion credits without waiting for traffic from this block, which is the
  condition for deadlock freedom given in the Tulameen-BWR specification (section Known limitation),
* take each release, since the release lane has no ready,
* deliver the headers of one port to one destination in the order in which they leave the east pins.
  Headers that leave in one cycle on a pass lane and on the release lane may be delivered in either
  order.

The port logic must present headers as given under West ingress, and honour ``west_nonposted_ready``.

The reset source must hold each reset pin low for the time given under Resets.

The ring master must follow the rules under Register ring and Resets.
