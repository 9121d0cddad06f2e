==========================
Tulameen-BWR design review
==========================

The plan of Tulameen-BWR was reviewed against the customer's specification by reviewers who had no part
in it. Each finding below was shown with a concrete failing case. Findings R1 to R18 come from the review
of the plan, S1 to S6 from a second review of the fixed plan, B1 to B4 were found while the design
was built, C1 to C6 come from reading the closed design and its runs, and C7 from the release run of the ECO
revision. The fixes are part of the Tulameen-BWR specification and the Tulameen-BWR interface.

Bench runs are named by their test (``test=meter`` and so on). ``make model`` runs the ordering and
pipeline models. Layout runs are named by stage and level. "Planned" marks a test or run that does not
exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two 4096-byte headers of one full bucket (burst 4096 bytes, rate 16 bytes per cycle) arrive one
       cycle apart. The second reads the word before the first is written back and also conforms, so
       8,192 bytes pass. A read in the cycle of the write-back returns undefined data.
     - serious
     - Bypass table at E1, forwarding from stage C to the access one cycle behind, and collision read
       data discarded.
     - ``test=meter``, gaps of 0 to 8 cycles after idle, a sustained stream, configuration writes and
       word reads in mid-stream. The window bound is checked in every run.
   * - R2
     - A posted write to destination 5 waits in the east register under ``east_ready`` low. A later
       completion to 5 is held, granted and leaves on the release lane first. With a ready per lane, a
       completion on lane 1 also left before a posted write on lane 0.
     - serious
     - One ready per port with lane 0 older, and an east output FIFO with a skid. A header passes only
       if the FIFO has room, and posted headers in the FIFO count for ordering.
     - ``test=ordering``
   * - R3
     - One row of the hold buffer is full. A pair that must both be held needs two writes into the other
       row, which has one write port, and headers already past stage W have nowhere to go.
     - serious
     - An entry is reserved at stage A in a different row for each lane, a pair that cannot be reserved
       is split, and ``west_ready`` follows the free entries.
     - ``test=banks``, hold-buffer fill
   * - R4
     - A granted queue waited for the round trip to its new head, so one queue released at most one
       header in six cycles. A tenant within its rate filled the buffer behind one held header and
       stalled its port.
     - serious
     - The partition reports releasable entries per queue, the band keeps a count and may grant one
       queue in consecutive cycles, and release follows the next pointers.
     - ``test=scheduler`` and ``test=workload``, figure ``block_releases_per_kcycle``
   * - R5
     - An unpaid 2048-byte head waits while later 256-byte writes of the same tenant conform and use up
       the refill. The head waits about 2,100 cycles instead of about 130.
     - serious
     - Once a queue holds an unpaid entry, later headers to it are held unpaid, and unpaid entries are
       charged in queue order.
     - ``test=meter``
   * - R6
     - With tokens clamped at zero, a tenant with a burst of 256 bytes sending 1024-byte headers ran at
       four times its rate, and a burst of 0 gave unlimited traffic.
     - serious
     - Signed tokens, conformance against the smaller of length and burst, the full length charged, and
       rate 0 for an unregulated bucket.
     - ``test=meter``
   * - R7
     - After a core reset the first header was metered against an undefined bucket word and the first
       pick read an undefined deficit. Credits outstanding across the reset were lost or counted past
       the limit.
     - serious
     - Initialization sweep after each core reset, with ``west_ready`` low and ring requests retried.
       Credit counters start at zero and the crossbar is reset with the core domain.
     - ``test=resets`` and ``test=credits``. Gate-level runs from random start states, planned.
   * - R8
     - With deficits only in SRAM the one-cycle pick could not see them, and quanta of 3000 and 1000
       bytes on 500-byte headers were served 1:1. Asking for a deficit of at least the head's length
       starved a queue whose quantum was below its header length.
     - serious
     - Round-done bits in flip-flops. The deficit is debited by the released length and may go
       negative, a queue done for the round gains its quantum, and all round-done bits clear together.
     - ``test=scheduler``
   * - R9
     - The base release rule does not read the Relaxed Ordering bits, so synthesis removes them with
       their multiplexers, and the ECO would need well over 150 cells.
     - serious
     - The class and attribute flip-flops of held entries are kept by a written keep constraint.
     - Synthesis of ``bwr_port``, whose script keeps the registers by name and fails when a name
       matches nothing. ECO trial on the placed base, planned.
   * - R10
     - A Relaxed Ordering completion already at the head when the bit is set changes no head, so the
       band is never told. Clearing the bit after a report would withdraw a grant in flight.
     - serious
     - The releasable prefix is reported whenever it grows, the ECO applies to the head of the
       non-posted/completion queue, and clearing the bit withdraws nothing already reported.
     - ``test=relaxed`` on the base revision. The ECO side is planned with the ECO.
   * - R11
     - Peers A and B read each other and each accepts no new read until it can send its completions.
       A's completion to B waits behind A's read to B, which waits for a non-posted credit from B, and
       the same holds the other way.
     - serious
     - None within the customer's specification, which fixes one non-posted/completion FIFO per
       destination. The specification states the condition for deadlock freedom on the crossbar.
     - ``test=relaxed``, peers under the stated condition, and the ordering model's counterexample
       target (``make model``)
   * - R12
     - A held non-posted entry waits for credits while more than half the range of a posted sequence
       count is released to its destination. Its comparison flips and it stays ineligible.
     - minor
     - The ordering state is correct however long an entry waits.
     - ``test=relaxed``, 4,500 posted writes while a read waits for a non-posted credit
   * - R13
     - Counting the SRAM's input register, the first pipeline had nine edges from west pin to east pin,
       so any further cut broke the limit of 9. Registering the top's ports as well gave 11.
     - serious
     - The pass or hold decision completes in C, so X follows C, and the top adds no register on these
       paths. Eight edges leave one spare cut.
     - ``test=workload``, figure ``pass_latency_cycles`` (8)
   * - R14
     - A 16 by 16 refill product at SS is about six full-adder levels of 116 to 133 ps, and with the
       final adder and saturation about 1.3 ns against a period of 1.111 ns.
     - serious
     - The product spans stages E1 and E2.
     - Placed timing of ``bwr_port``
   * - R15
     - About 7,600 scan flip-flops take 2,770 um2. An outline of 146 um by 91 um at 52% then left
       0.046 um2 for each other cell, less than a NAND2xp5, and the scan swap took placement to 56%.
     - serious
     - The outline is sized from the scan-mapped area, first estimate 151 um by 94 um.
     - The floorplan stage, which sizes the outline from the scan-mapped area (placed utilization 53%
       at depth 128)
   * - R16
     - At FF a scan flip-flop's clock-to-output is about 51 ps after derate, against the SRAM's 55 ps
       hold time plus 8 ps uncertainty. Each SRAM input misses hold by 7 to 12 ps at zero skew, and a
       gated SRAM clock makes it worse.
     - serious
     - SRAM clock pins are clocked about 60 ps early, and the pin channels keep room for delay cells.
     - Sign-off's slack check of the routed partition (run port-4, hold +10.8 ps at FF), with the SRAM
       clock pins 18 to 37 ps ahead of the registers at FF in the partition and 50 ps in the band
       (run top-6)
   * - R17
     - At about 45 mW per partition (3.4 W/mm2 on the first outline), scaling the kit's 2.7% at
       1.6 W/mm2 with 50 um bumps gives about 5.7% at the top.
     - serious
     - The bump pitch is derived from the power density (drop grows with the square of the pitch). The
       split stays at 1.0% and 2.0%, because the two levels' drops add.
     - Sign-off's IR check of the partition (run port-4, 0.37%) and of the top fed at its bumps (run
       top-6), and the project's sum over both levels (``make check-targets``)
   * - R18
     - With 100 to 150 ps of top tree and 260 to 300 ps inside the partition, an east output of
       ``u_port0`` would have 20 ps to spare or miss by 70 ps if its budget counted from the clock pin.
     - minor
     - None needed, because budgets count from the mean clock arrival at the registers and the top's
       tree is balanced against the partitions' timing views.
     - Flat timing of ``bwr_top``, planned
   * - S1
     - A posted write P1 to destination 5 waits in the east output FIFO under ``east_ready`` low. A later
       posted write P2 to 5, held earlier, is paid, granted and leaves on the release lane before P1.
     - serious
     - A held posted entry is releasable only after all earlier posted headers to its destination have
       left the east output FIFO. A granted entry counts as queued until it is on the release pins.
     - ``test=ordering``
   * - S2
     - The crossbar, reset with the block, returns its full allowance as soon as the reset ends, while
       the top is still in its 128-cycle sweep and ignores credit bits. The allowance is lost, the
       counters stay at zero and nothing is ever released.
     - serious
     - The top drives ``credit_ready``, and the crossbar returns its allowance only after it rises.
     - ``test=credits``
   * - S3
     - Non-posted requests to a destination without non-posted credits are held until they fill the
       buffer. ``west_ready`` falls, posted writes can no longer enter, and the traffic that would free
       the credits waits behind them.
     - serious
     - Non-posted and completion headers hold at most ``NONPOSTED_LIMIT`` entries (default
       ``HOLD_DEPTH - 32``), and ``west_nonposted_ready`` stops them at the west while posted writes
       flow.
     - ``test=banks``
   * - S4
     - Up to 11 grants of one queue are issued before its first debit lands, so with a small quantum the
       deficit stays negative after the queue gains its quantum. All backlogged queues are then served
       about the same number of headers per round whatever its quantum.
     - serious
     - Quantum writes are raised to at least 98,304 bytes, 8,192 bytes times (1 + 11), and an assertion
       checks the bound of 11 grants.
     - ``test=scheduler``
   * - S5
     - An access one cycle behind another to the same bucket took the forwarded tokens, already
       refilled to the time of the first access, and refilled them again from the older timestamp of
       the word it read. The interval was credited twice and the tenant exceeded its rate.
     - serious
     - The whole word is forwarded at distances 1 and 2, with the refill of the ticks that began between
       the two accesses.
     - ``test=meter``
   * - S6
     - With one ready register per lane, lane 1 could be taken while lane 0 was refused. A completion on
       lane 1 entered ahead of the older posted write on lane 0 and passed it.
     - serious
     - Both bits of ``west_ready`` of a port come from one register, so a pair is taken in one cycle.
     - ``test=ordering``, and the check of both ready bits in every run
   * - B1
     - A stream that holds one bank in every cycle keeps the refresh, which yields the bank to the
       ingress lanes, off the other 63 buckets of that bank. A meter unit test that held one bank for
       20,000 cycles saw a bucket wait 22,658 cycles for its refresh, and its elapsed time wrapped.
     - serious
     - A bank that has missed a whole refresh period is claimed from the ingress lanes for one cycle.
       Since commit d6dd50d the refresh also reads beside an ingress header whose word is forwarded,
       so a claim arises only when one bank is read in every cycle for changing buckets. Timestamps
       count ticks, so the refresh period is 3,072 cycles and such a bank gives up one cycle in 3,072.
     - ``test=timestamp_wrap`` checks the refresh across the timestamp wrap, and ``test=same_bank_pairs`` the
       throughput of pairs on two fixed banks
   * - B2
     - The release figure read 914 to 927 per 1000 cycles with an allowance of 16 non-posted credits and
       a credit return of 2 to 12 cycles, because the credit round trip exceeded the allowance.
     - minor
     - None in the design. The interface states the allowance that a full release rate needs, and the
       workload's allowance covers the round trip.
     - ``test=workload``, figure ``block_releases_per_kcycle``
   * - B3
     - Two non-posted headers of one destination arrive as a pair with ``east_ready`` low. Lane 0 passes
       into the east FIFO, lane 1 is held, re-metered, granted and released before lane 0 leaves.
     - serious
     - A held entry of either queue waits while an earlier header of its own queue is in the east FIFO.
     - Ordering model of ``make model``, ``test=ordering``
   * - B4
     - A non-posted limit that leaves fewer free entries than ``west_ready`` needs to rise stops posted
       writes for good (the ordering model at 3 of 4 entries).
     - serious
     - A write of NONPOSTED_LIMIT above HOLD_DEPTH - 16 stores HOLD_DEPTH - 16.
     - Ordering model of ``make model``, ``test=nonposted_limit_clamp``

   * - C1
     - At a hold depth of 96 a 7-bit entry index can point past ``entry_next``, ``entry_completion`` and
       ``entry_relaxed`` in states that reset never reaches. The reference then reads an unknown, and the
       partition's equivalence passed only because it let the netlist match any value there. With the
       strict setting the proof ends undecided on the hold buffer's read address.
     - minor
     - Every read of those arrays gives 0 for an index at or past the depth, and the equivalence is back
       on its strict setting.
     - The partition's equivalence in CI (``make equiv-port``) and the command's ``equiv`` and ``rtl``
   * - C2
     - A ring reset in the middle of a handover sent the ring node back to idle, and with a ring clock
       near or above the core clock it took a new word while the core still served or acknowledged the
       cut request, or still saw it through its synchronizer. The stale acknowledge completed the next
       access with the old response. The 9:1 ratio of the clocks hid it, and the mutant that removes the
       wait for the acknowledge to fall survived.
     - serious
     - After a ring reset the node asks the core for a clear round trip (``ring_request_clear``,
       ``core_acknowledge_clear``, each through a ``sync_cell``) before it takes a word. A normal handover
       stays guarded by the wait for the acknowledge to fall alone.
     - ``test=ring_fastest`` (ring 0.3 ns), ``test=ring_fast`` (0.8 ns) and ``test=ring_near`` (1.123 ns),
       each with ring accesses in mid-traffic and across a ring reset and a core reset alone
   * - C3
     - The protocol models' counterexamples had no bench test of their name, so a later change could
       reopen one unseen.
     - minor
     - Each counterexample of the Tests table of the protocol models is a bench run of that name.
     - ``test=nonposted_limit_clamp``, ``test=newest_bypass``, ``test=bypass_address`` and the other
       runs named in the specification's section Protocol models
   * - C4
     - The specification's outline section ended at the depth-128 placement, and its planned size was
       less than half the measured count.
     - minor
     - The section gives the measured depth-96 area, outline and utilization, and the count by unit.
     - Run port-6 and the whole runs of the release
   * - C5
     - CI took 24 to 28 minutes against an aim of 20. The time went into building simulation models,
       not into the bench runs, which take about a second each: the bench called every test from its
       one main process, so every test and every task that a test calls was built into that process,
       and the simulator's conversion of the bench grew with the square of its size (720 s of a
       12-minute conversion went into one optimization pass over that process; the design alone
       converts in 12 s). A sign-off run builds such a model for the main bench and for each extra
       bench, again for each bench with coverage and for the mutants, and CI runs the function and
       coverage checks at both levels. The top's mutant check was then CI's longest step, on 3 of
       the 15 cores while the rest stood idle.
     - minor
     - Each test runs in an initial block of its own, started by the main process once the clocks and
       loops run; the main process still fails an unknown test name. A bench model converts in 58 s
       instead of 720 s. All 24 runs of the main and extra benches print the same lines as before, word
       for word, and so do the ECO's 34 runs. CI's four sign-off runs now take 4, 5, 2 and 2 cores and
       the flow 2 (before: 4, 3, 2, 2 and 4). No check was dropped: CI runs the same 17 steps.
     - Local runs of CI's script on clean clones with an empty HOME: 2,597 s at commit db511b6, 1,573 s
       after the bench change (commit 605f5d8), 984 s with the new core shares (commit 23f4d91), both
       beside a sign-off run's two-thread timing audit, and 889 s at commit bfeb120 with the machine to
       itself (the third release run's record, section Local CI runs). CI took 918 s at the landing of
       commit 33dc37b. The directed tests and the longer workload of the mends add runs: a local run at
       commit f7afb83 beside four sign-off runs took about 39 minutes (the fourth release run's record).
   * - C6
     - The bump pitch and the own drop stage took 195 mW a partition while sign-off reads 47.2 mW, and
       the own stage read 6.14% on VSS against the command's 1.15%. The stage loaded four times the
       workload's power, set no supply voltage for a VSS-only analysis, and the old grid had no M8
       over the partitions, so the VSS straps without a bump were fed sideways through the partitions'
       M6 pins.
     - minor
     - The specification states that the placed figure sizes the grid and the bumps, with the margin
       over the workload. The own stage loads sign-off's power spread over each partition's supply pins
       and reports the sizing load apart, and the grid has M7 and M8 straps over every partition.
     - ``make top-ir`` and the target check in ``make signoff``
   * - C7
     - ECO revision: with the enable set, ``test=relaxed_toggle`` let a completion without the attribute
       pass an earlier posted write (first seen in the coverage check of run port-eco-2, at seed 2; the
       bench's model of that run failed at 9 of seeds 1 to 20, 3 and 6 first). A grant of a relaxed head
       that waits lowers the waiting count of the destination's first barrier. Once relaxed completions
       had drained the first barrier, whose posted write was still held, the next relaxed head waited in
       a later barrier, and its grant took the drained count below zero; when that posted write left,
       the ordered count wrapped and let every paid entry go. The ordering model does not model the
       barrier counts and could not see it.
     - serious
     - The ECO patch lets a relaxed head leave only while its queue has at most one barrier
       (``one_barrier`` from the queue manager), where every held entry waits in the first barrier.
       A precise rule (the first barrier still counting a waiting entry) selects and tests one of four
       seven-bit counts a destination. It was written and run through the ECO stage in the working
       tree, not committed: with the condition inside the ordered count the stage found no substitution
       point and copied 752 cells; with the relaxed term added to bit 0 of the releasable count
       (the same function) it copied 442 cells, most of them the selection of the first barrier's count,
       for which the routed base has no net to reuse (its count is merged into the ordered count's
       adder). Both are far over the ECO's limit of 150 added or moved cells, so the narrow rule stays.
     - ``test=relaxed_toggle`` at seeds 3 and 6, added to the ECO's extra benches. On the fixed patch,
       in the bench's own model, no run of seeds 1 to 20 breaks an ordering rule, and the relaxed and
       base runs pass, but some seeds see no relaxed completion pass in the whole run, which the test
       requires: with mixed traffic the queue rarely has one barrier only. These were seeds 4, 12, 15 and
       16 of 1 to 20, and on the base of the regulation and scheduling mends (commit d6dd50d) they are
       seeds 3, 7 and 19. The failing run in the ECO's extra benches (seed 4, then seed 3) stands as a
       listed miss, which only a rule that does not fit the ECO's limit would mend. In the ECO
       partition's sign-off runs up to port-eco-6 it left the mutant check without a score, since that
       check needs every bench run to pass first; in run port-eco-11 every run passes in the mutant
       check, which scores the ECO revision, and the coverage check's build fails seed 6. In
       runs port-eco-4 and port-eco-5 seed 4 also failed in the coverage check. In run port-eco-6 the
       coverage check's build passed seed 3, while the mutant check's simulation and the simulator
       outside sign-off did not.

The ordering model of ``make model`` also covers R2, S1, S3 and S6, and the pipeline model covers R1
and S5.

Since S4 raised all quanta to at least 98,304 bytes, a quantum below the longest header (8,191 bytes)
can no longer be written, and the last case of R8 is covered by the clamp.
