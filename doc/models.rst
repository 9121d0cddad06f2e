Protocol models
===============

The ordering rules of PCIe that the partition enforces, and the meter pipeline
that reads and writes bucket words several cycles apart, are checked with two
Murphi models in ``model/``. Rumur translates each model to C, which is
compiled with ``-O2 -mcx16`` and explores every reachable state. A model
passes when the checker ends within five minutes and reports no error.

``ordering.m`` is a message model. Each rule is one event (a header arrives,
a decision is made, a grant is sent, a header leaves), and every interleaving
of events is explored. ``pipeline.m`` is a cycle model. Each rule is one clock
cycle of the partition pipeline, and the rule's parameters are that cycle's
inputs.

Ordering model
--------------

Contents
~~~~~~~~

One partition with its west lanes, hold buffer, queues, east output FIFO,
release lane and the scheduler with its egress credits.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Part
     - Held in the model
   * - West lanes
     - One header or a pair per event, lane 0 older. A pair needs two free
       entries (both ready bits equal). Non-posted and completion headers are
       offered only while ``west_nonposted_ready`` would be high.
   * - Hold buffer
     - Entries as a symmetric set. Each header takes an entry at stage A. The
       payload is written at stage X for a held header and the entry returns
       at stage X for a passed one.
   * - Pipeline
     - Headers between A and X in order. The pass or hold decision is made for
       the oldest undecided header, and at most one pair of decided headers
       waits for stage X.
   * - Decision
     - Conformance is chosen freely. Paid, queue empty, FIFO room and the
       posted rule are computed as the specification states them, with the
       decided headers ahead counted as in flight.
   * - Queues
     - A posted queue and a non-posted/completion queue per destination, with
       per-entry paid, reported and ordering state.
   * - Ordering state
     - Per held non-posted or completion entry, the count of earlier posted
       writes to its destination still inside the block, set at the decision
       and decremented as each posted write to that destination leaves.
   * - Re-meter
     - Pays the oldest unpaid entry of a queue at any time.
   * - Queue status
     - Reports the next entry of a queue's releasable prefix. The scheduler
       adds it to the queue's count.
   * - Scheduler
     - Grants any queue with a count and a credit of its class. The grant is
       a message to the partition, which checks that the head was reported.
   * - Release lane
     - Takes the grant, reads the head entry, drives the pins, returns the
       entry and sends the released length back.
   * - East FIFO
     - Two headers. Back-pressure is free, and a transfer moves one header or
       a pair.
   * - Crossbar
     - Returns each credit at a time of its choosing. A start choice gives a
       crossbar that never returns non-posted credits.
   * - Relaxed ordering
     - The enable is set and cleared freely while a relaxed completion is
       inside the block.

Every header carries its arrival rank among the headers inside the block.
The rank and a list of the headers inside, in arrival order, exist only for
the checks.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Model
     - Design
   * - Destinations
     - 2
     - 16
   * - Hold entries
     - 4
     - 128
   * - ``NONPOSTED_LIMIT``
     - 2
     - ``HOLD_DEPTH`` - 32
   * - East FIFO
     - 2
     - at least 4
   * - Headers inside the block at once
     - 4
     - about 140
   * - Header kinds
     - posted, non-posted, completion with Relaxed Ordering
     - all classes
   * - Egress credits
     - returned on demand
     - 8-bit counters

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - Ownership
     - Every entry is free, in flight or in exactly one queue. The free and
       non-posted counts match the entries.
   * - Conservation
     - Every header inside the block is held in exactly one place.
   * - Data
     - The header that leaves matches the one that entered at its rank, and a
       released entry belongs to the granted queue.
   * - Order
     - A leaving header has no earlier header of its own queue inside the
       block, and a non-posted or completion header has no earlier posted
       write to its destination inside the block. The exception is a relaxed
       completion reported releasable while the enable was set. Lane 0 of an
       east pair is older than lane 1.
   * - Queue state
     - A paid entry is never linked behind an unpaid one. The ordering state
       equals the number of earlier posted writes. A reported entry stays
       releasable. The non-posted limit holds.
   * - Messages
     - A grant for an empty queue or an unreported head, a released length
       without a grant, and a count beyond the hold buffer are errors.
   * - Deadlock
     - From every state all headers can leave. With non-posted credits never
       returned, every posted write can still leave and the west can take a
       new pair.

Left out
~~~~~~~~

The model keeps no token arithmetic, no cycle timing, no row of an entry (one
write per cycle is the pipeline's concern), no release pipeline beyond the
grant message, no deficit or round-robin state, no plain completion without
Relaxed Ordering (a relaxed completion with the enable clear behaves as one),
and no ring. Credits are not counted: a grant takes a credit when the crossbar
would return one. At most four headers are inside the block at once, because
five took more than ten minutes.

Pipeline model
--------------

Contents
~~~~~~~~

One bucket bank with two buckets, used by the two ingress lanes and the
re-meter lane. Stages follow the plan's edges (W, A, SRAM, R, E1, E2, C, X).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Table or stage
     - Held in the model
   * - West skid
     - Up to four headers in arrival order. ``west_ready`` is a register,
       high when the skid and the free entries both cover a further pair.
   * - Stage A
     - The oldest west header takes the bank and a hold entry. Otherwise the
       re-meter lane may take the bank for the oldest unpaid entry.
   * - Bucket bank
     - One word per bucket. A read and a write of the same word in one cycle
       leave the read data unknown.
   * - Bucket word
     - Tokens (0 to 5) and the distance to its timestamp (0 to 5, saturated
       where the refill reaches the burst). Rate 1 per cycle and burst 5 are
       fixed. Bucket 0 carries 5-unit headers, bucket 1 carries 2-unit ones.
   * - Bypass table
     - The write-backs of the last two cycles, newest first, used at E1.
   * - Stage C
     - Whole-word forwarding from the write-backs one and two cycles back,
       refill to the C cycle, compare, charge, and the pass or hold decision
       with the stage-X header counted as in flight.
   * - Queue
     - One queue fed by both buckets, with paid and re-metering flags.
   * - East FIFO
     - Two headers, with ``east_ready`` free each cycle.
   * - Reference
     - A bucket per bucket, refilled every cycle and charged when stage C
       charges.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - Newest word
     - The refilled tokens at stage C equal the reference (no lost charge, no
       double refill).
   * - Collision
     - Read data of a same-word collision is never used.
   * - Paid prefix
     - Paid entries form a prefix of the queue. A re-meter operation is never
       issued twice for one entry.
   * - Overflow
     - No header finds the hold buffer full at stage A, the west skid never
       overflows, and the east FIFO never overflows. Free and reserved entries
       add up.

Left out
~~~~~~~~

The model has one bank, so a pair is always split and two lanes never read
in one cycle. It has no configuration writes, no refresh, no unregulated
bucket and no debt beyond zero tokens. Timestamps are held as distances, so a
wrap is not modelled. Ordering, classes and destinations are left to the
ordering model.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Finding
     - Case
     - Decision
   * - Held request passes its own queue
     - Two non-posted headers to one destination as a pair. Lane 0 conforms
       and waits in the east FIFO under back-pressure. Lane 1 is held unpaid,
       is re-metered, granted and released before lane 0 leaves.
     - A held entry of either queue is releasable only when no header of its
       own queue waits in the east FIFO. The posted rule already had this.
   * - Design review finding R11
     - With peers that withhold non-posted credits while a completion to them
       waits behind a request, a request and a completion to one destination
       deadlock in the non-posted/completion queue.
     - No fix. Deadlock freedom needs a crossbar that returns non-posted
       credits without waiting for this block's traffic. The checker finds
       the deadlock (``ordering-r11``) and none under that condition.
   * - Non-posted limit too high
     - With ``NONPOSTED_LIMIT`` at three of four entries and non-posted credits
       withheld, the free entries never cover a pair, so no posted write is
       accepted again.
     - ``NONPOSTED_LIMIT`` must leave the entries that ``west_ready`` needs to
       rise. A larger register write is clamped to ``HOLD_DEPTH`` less that
       margin.
   * - Relaxed completion reported under the enable
     - If the reported state follows the enable, clearing it withdraws an
       entry the scheduler already counts.
     - Releasability is latched per entry when it is reported.
   * - Refill time
     - The refill must be computed for the cycle of stage C. The word's
       timestamp is that cycle, so forwarding at distances 1 and 2 adds the
       refill of the time between (the model refills every cycle, and the
       design at the start of each tick of 16 cycles).
     - Elapsed time is taken to stage C, never to the read.
   * - Bypass depth
     - Write-backs one and two cycles before E1 cover the stale read and the
       collision. Forwarding one and two cycles before C covers the rest.
     - Two cycles of write-backs in the bypass table, newest first, matched
       on the whole bucket index.

Each rule of the plan and the specification was also removed or changed once,
and the checker then failed as the table shows.

.. list-table::
   :header-rows: 1

   * - Model
     - Rule removed or changed
     - Checker result
   * - ordering
     - own-queue FIFO rule for held requests
     - passed an earlier header of its queue
   * - ordering
     - held posted write waits for the east FIFO
     - passed an earlier header of its queue
   * - ordering
     - held headers in flight count for queue empty
     - passed an earlier header of its queue
   * - ordering
     - posted writes in flight count for a request
     - passed an earlier posted write
   * - ordering
     - ``NONPOSTED_LIMIT`` raised from 2 to 3
     - posted writes stop without non-posted credits
   * - ordering
     - relaxed release latched at report
     - a reported entry stays releasable
   * - ordering
     - later headers of a queue with an unpaid entry are held unpaid
     - paid entry linked behind an unpaid one
   * - pipeline
     - forwarding from one cycle back
     - stale bucket word
   * - pipeline
     - forwarding from two cycles back
     - stale bucket word
   * - pipeline
     - bypass entry from two cycles back
     - read data of a collision used
   * - pipeline
     - newest bypass entry first
     - stale bucket word
   * - pipeline
     - bypass match on the bucket
     - stale bucket word
   * - pipeline
     - unpaid header at stage X held back the next
     - paid entries are a prefix
   * - pipeline
     - skid counted in ``west_ready``
     - hold buffer overflow
   * - pipeline
     - passed header at stage X counted in FIFO room
     - east FIFO overflow

Tests
-----

Each counterexample is a directed run of the top-level testbench, named in
the Run column, except the ECO revision's, which the base revision's bench
cannot run. Buckets are set with burst 1024 bytes and rate 1 byte per cycle
unless stated, and cycles count from the first header on the west pins.

.. list-table::
   :header-rows: 1
   :widths: 20 40 26 14

   * - Test
     - Stimulus
     - Expected
     - Run
   * - ``request_behind_east_fifo``
     - ``east_ready`` low from cycle 0 to 1500. Two 1024-byte non-posted
       requests of one source to one destination, from a full bucket, on
       lanes 0 and 1 in cycle 0. Non-posted credits available.
     - Lane 1 is held and released only after lane 0 has left on the east
       pins. The same with two completions.
     - ``test=request_behind_east_fifo``
   * - ``posted_behind_east_fifo``
     - As above with two posted writes.
     - The second write leaves after the first.
     - ``test=posted_behind_east_fifo``
   * - ``r11_dependency``
     - No non-posted credit for destination 5. A 64-byte read to 5, then a
       64-byte completion to 5, from an empty bucket so that both are held.
       Credits withheld for 1000 cycles, then one credit, then another.
     - Nothing is released while credits are withheld. Then the read leaves,
       then the completion.
     - ``test=r11_dependency``
   * - ``nonposted_limit_clamp``
     - ``NONPOSTED_LIMIT`` written to ``HOLD_DEPTH``. Non-posted credits held
       at zero. Requests until ``west_nonposted_ready`` falls, then posted
       writes.
     - The register reads back the clamped value and posted writes keep
       leaving.
     - ``test=nonposted_limit_clamp``
   * - ``relaxed_clear_after_report``
     - ECO revision. A posted write to destination 3 from an empty bucket
       (held unpaid), then a relaxed completion to 3 from a full bucket. Set
       the enable, wait for the release report, clear the enable, then grant.
     - The completion is released ahead of the write and the scheduler's
       count stays consistent.
     - none
   * - ``same_bucket_distance``
     - Two 1024-byte headers of one bucket at distance 1 to 8 cycles at stage
       A, starting from a full bucket.
     - The first passes and the second is held in every case.
     - ``test=same_bucket_distance``
   * - ``newest_bypass``
     - Burst 128 bytes. Three 64-byte headers of one bucket at stage A in
       cycles 1, 2 and 5.
     - The first two pass and the third is held.
     - ``test=newest_bypass``
   * - ``bypass_address``
     - Buckets 0x000 and 0x011 (same bank, words 0 and 1), both full. A
       1024-byte header of 0x000, then one of 0x011 three and four cycles
       later.
     - Both pass.
     - ``test=bypass_address``
   * - ``unpaid_in_flight``
     - A 1024-byte posted write from source 1 to destination 2 whose bucket
       holds 1000 bytes, and one cycle later a 16-byte posted write from
       source 2 (full bucket) to destination 2.
     - Both are held and the second stays unpaid until the first is paid.
       They are released in order.
     - ``test=unpaid_in_flight``
   * - ``skid_full``
     - Pairs of 1024-byte headers of one emptied bucket on every cycle that
       ``west_ready`` allows, with no grants.
     - No header is lost, the held count never exceeds ``HOLD_DEPTH``, and
       ``west_ready`` stays low while the buffer is full.
     - ``test=skid_full``

Running
-------

``make -C model`` runs both models and ``make -C model ordering-r11`` runs the
deadlock counterexample, which passes only when the checker finds it. Outputs
go to ``build/model``. The runs use two threads.

.. list-table::
   :header-rows: 1

   * - Target
     - States
     - Time
     - Result
   * - ``ordering``
     - 912,386
     - 104 s
     - no error
   * - ``pipeline``
     - 4,473,850
     - 118 s
     - no error
   * - ``ordering-r11``
     - 912,362
     - 95 s
     - "every header leaves" violated
