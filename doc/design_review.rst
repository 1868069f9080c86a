==========================
Estampie-EVF design review
==========================

The plan was reviewed against the requirements by reviewers who had no part in
writing it and who were given only the requirements and the plan. They worked
concrete cases through it step by step, recomputed its area, pin, timing,
clock and power budgets, and reported only faults that they could show with a
failing case. The plan was fixed and reviewed again in the same way, which
added cases S1 to S5. Later work that changed the architecture added L1 and
L2, each with the run that showed it. The following table lists every finding
with the test or run that covers it. Runs of the top-level testbench are named
by their ``test=`` plusarg and the step within the run. The protocol models
and their planted faults are run by ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - When every delay is 1, the slot at now+1 fills in each wheel, and the
       four spill channels and crossbar output 9 then offer up to five writes
       a cycle to two single-port macros. A store that cannot push back has to
       drop events while it is almost empty.
     - high
     - Every store writer has valid and ready. The store writes two events a
       cycle ahead of its reads and stalls a writer only for bandwidth. It
       discards only when all 512 entries are full.
     - test=spill: the write rate with the four spill channels busy (at
       least 1.8 a cycle), then floods with no discard below 512 entries
   * - R2
     - Three lanes expand a 255-entry net into one wheel with a single delay.
       About 250 more events spill than the store can hold, and a silent drop
       with time still advancing corrupts the simulation.
     - high
     - A discard at a full store is counted in ``DROP_COUNT``, sets a sticky
       status bit and stops the time until a core reset. Every run fails on a
       discard that it does not test.
     - test=spill, and the counter check at the end of every run
   * - R3
     - The store re-injects 20 events for wheel 3 while evaluator 3 holds
       ``ev3_out_ready`` low and waits on ``ev3_in_ready``. The wheel pushes
       back on crossbar output 3, lane 3's own fanouts to wheel 3 queue behind
       the re-injected ones, and nothing moves again.
     - high
     - The store re-injects only against release credits that the wheel
       grants. A link flit for the current time spills. The wheel's ingress
       never waits on its release side.
     - make model (model/evf_messages.m, model/evf_wheel.m), test=stall
   * - R4
     - A net changes to 1 and then to 0 at time T and drives pin p with a delay
       of 3. The first flit fills the last place in slot T+3 and the second
       spills. With no rule for merging the two, p can end at 1.
     - high
     - At each time the wheel releases its slot first and then the store's
       events of that time in write order.
     - test=order
   * - R5
     - The last flit of a step sits alone in a crossbar output register. Every
       listed source is quiet, a new time is broadcast, and the flit is then
       written into a slot that stands for a later time.
     - high
     - Every register that can hold a flit reports busy, the crossbar's grant
       and output stages and the tile spill register included, and all
       reports reach the time-advance unit with the same delay.
     - make model (model/evf_messages.m), test=latency, and the
       ``LATE_COUNT`` check in every run
   * - R6
     - An event with a delay of 40 leaves the expander with port 9. When the
       store re-injects it on crossbar input 9 the port is still 9, so it
       returns to the store at every step.
     - high
     - The store and the link receiver write the port field of every flit
       that they inject.
     - test=spill, test=link
   * - R7
     - The core of one slice is reset while its peer holds 3 credits and its
       receive buffer holds 5 of the peer's flits. The 5 credits never return,
       the peer's link output stalls and its time stops. A credit count
       reloaded at reset would instead overrun the peer's buffer.
     - high
     - Each side signals that it is up. Transmit credits reset to 0 and are
       cleared while the peer is down, the receiver returns its credits after
       a reset, and a sender flags flits that may have been lost.
     - make model (model/evf_messages.m), test=link, test=reset
   * - R8
     - At power-up, with ``rst_n`` low and ``scan_en`` at 0, a clock gate
       whose enable comes from unreset logic is unknown. Gated slot counts
       never see their reset and ``evK_out_valid`` stays unknown.
     - high
     - Each clock gate's enable is ORed with its domain's synchronized reset.
       The specification gives a shortest reset pulse of 4 cycles.
     - Four-state Icarus run after reset, test=reset
   * - R9
     - The table macros have no write mask, so loading half a word needs a
       read and a write, and back-to-back expansion never leaves a free cycle
       for the read. A load issued while the core is held in reset is never
       acknowledged, so ``apb_pready`` never rises.
     - high
     - Whole words are staged in APB registers and written in one cycle. The
       load wins the SRAM port and the expander waits a cycle. A core-domain
       access during a core reset ends with PSLVERR. The outcome for an event
       under expansion is specified.
     - test=apb, test=reset
   * - R10
     - A link flit one step behind the current time looks 2^32 - 1 steps
       ahead. It is stored, and the minimum then moves the time backwards.
     - medium
     - An offset of 2^31 or more is behind the current time. Such a flit is
       discarded and counted, never stored, and minima are taken on offsets
       with valid bits.
     - test=wrap, test=link
   * - R11
     - A step releases at most 8 events per wheel and lasts about 25 to 31
       cycles, so a long run of many steps gives about 2 to 3 events a cycle,
       not 4. With the time held, the wheels and store fill in about 520
       cycles.
     - high
     - The requirement is read as the sustained rate over many steps under
       uniform random fanout, which test=workload measures as
       ``events_per_cycle``. The slice misses it, because about 51 cycles of
       every step are fixed by the pipeline (plan, section 14), and the miss
       is listed as open. The fabric rate into empty wheels is measured
       separately as ``burst_events_per_cycle``.
     - test=workload, test=wheel_rate
   * - R12
     - Counted from the ideal clock edge, 480 ps of insertion plus an output
       delay of 356 ps leave every evaluator output about 100 ps short of
       setup.
     - high
     - No change. Port budgets count from the mean clock arrival at the port
       registers, because the evaluators and the link are clocked from the
       same balanced chip tree. The slice's insertion is handed over as its
       latency target.
     - signoff timing at every level, flat timing run
   * - R13
     - With a 48 um centre column, the north region had room for about
       620 um2 of the about 750 um2 of time-advance, link and store control,
       and the crossbar came to 58 to 66% utilization in 48 by 86 um.
     - high
     - The centre column was widened to 64 um and the die to about 344 by
       168 um. L2 later widened the column to 86.40 um.
     - Floorplan check script, placement of every level
   * - S1
     - Slices A and B are running and only A's core is reset. A's transmitter
       restarts at 0 credits, but B's receiver was not reset and has no rule
       that makes it return credits, so A regains at most those of the flits
       that B still buffers. A's link flits then wait forever, its crossbar
       stays busy and its time stops. A peer model that grants 8 credits at
       every link-up hides the fault.
     - high
     - A receiver returns no credit while its peer is down. At link-up it
       returns one credit per free entry, then one per occupied entry as it
       drains.
     - make model, fault ``BUG_RESET_CREDITS``. test=link, peer reset alone
       with the credits regained
   * - S2
     - Slices A and B are at time 100. A net in A changes twice at 100 and
       drives a pin in B with a delay of 32. The first flit reaches B at 100,
       32 ahead, and is stored. B legally advances to 101, and the second flit
       arrives 31 ahead and goes into the slot. At 132 the slot is released
       before the stored event, and the pin ends with the older value.
     - high
     - Events stored because they were 32 or more ahead form a far class that
       the store re-injects first, ending with a marker. The wheel then
       releases its slot, and after it the full-slot and current-time events.
     - make model, fault ``BUG_NO_MARKER``. test=order, link pair for one
       pin and time
   * - S3
     - At time 50 a wheel grants credits that the store does not use. Slot 51
       holds 8 events and a ninth for the same pin is stored. The store sees
       time 51 before the wheel does and spends the old credits, so with the
       evaluator stalled the ninth event enters the release queue before the
       slot is read.
     - high
     - Unused credits lapse at every new time. The store counts only credits
       whose epoch is the current one, and the wheel restarts its count at
       the same point.
     - make model, fault ``BUG_STALE_CREDITS``. test=order, unused credits
       followed by a full slot
   * - S4
     - The slice is quiet at 100 with its next wheel event at 120 and a safe
       time of 101. A flit for 101 enters the receive buffer, and in the next
       cycle the safe time legally rises to 110. A safe time taken through one
       register meets busy reports from before the flit arrived, all quiet,
       and 110 is broadcast. The flit is then discarded as late.
     - high
     - ``xs_safe_time`` is captured at the same edge as the receive flits and
       delayed by the same 3 edges as every busy report.
     - make model, fault ``BUG_FRESH_SAFE``. test=link, safe time rising
       after a flit
   * - S5
     - Flits sent on the link but not yet received were in no busy report, and
       the safe time had no stated meaning. A sends B a flit for 101, becomes
       quiet and advances to 101, so B, taking A's time plus 1 as safe, may
       advance to 102 before the flit arrives. If the peer's time itself is
       used instead, both slices stop at 100.
     - high
     - The link transmitter is busy until all its credits have returned or
       the peer is down. ``xs_safe_time`` is defined as the earliest time that
       a flit not yet received can carry.
     - make model, fault ``BUG_TX_NOT_BUSY``. test=link, time holds while
       the peer keeps the slice's flits
   * - L1
     - The peer is reset twice at the shortest legal pulse while flits and
       credits are in flight both ways. A flit that the transmitter took from
       crossbar output 8 in the cycle in which the peer went down was
       discarded, although it had never left the slice, and its event was
       lost. The top-level testbench showed it.
     - high
     - The link holds such a flit in its transmit register and sends it once
       the peer is back and has returned a credit.
     - test=link, two short peer resets
   * - L2
     - Measured area against the plan's outline. At the first placement the
       top's movable cells filled 78.6% of its free area in the 343.872 by
       168.48 um die and global placement stalled, and the crossbar at
       ``QDEPTH`` 4 came to 68% utilization in 63.936 by 86.40 um against its
       50% target. The top's own logic is about 37,000 cells against the
       13,000 planned.
     - high
     - The floorplan is resized from the placed areas: the tile to 133.632 by
       86.40 um at 52%, the crossbar to 86.40 by 86.40 um at 50%, and the die
       to 381.312 by 190.08 um, with channels of 11.52 and 9.432 um.
     - Floorplan check script, placement of every level

Two budgets had no failing case. One is the hold buffering of the 2,112
station crossings and of the SRAM inputs, which need about 50 ps of hold,
against the 8% hold-buffer limit. The other is the split of the IR drop limit
into 1.0% per partition and 2.0% at the top. Both are measured from the first
full pass of the flow, and the figures are given in the README with the runs
that made them.
