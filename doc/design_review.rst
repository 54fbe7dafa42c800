Frondelite-SF Design Review
===========================

The plan of Frondelite-SF was reviewed before its RTL was written, from the
requirements and the plan alone, by working concrete cases through it. Every
finding below has a failing case, a severity, the fix now in the Frondelite-SF
Specification (or the reason for none), and the test or run that covers it.
The fixed plan was reviewed a second time, which gave cases C1 to C6.

Tests are named by testbench run and case, as ``test=RUN/CASE``. A run
named alone is a sign-off or flow run. The testbench cases are still being
written, and none of them has run yet.

1 First review
--------------

The findings of the first review are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A replayed write-back matched its own entry, which was still pending
       until its completion, and parked again, so the entry was never freed
       and west ready finally stayed low. A Req arriving just after the
       BIRsp parked on an entry that would never replay again.
     - High
     - Entries pass through ALLOCATED, ISSUED and ANSWERED. A replay skips
       its own entry, requests that match an ANSWERED entry join its list, a
       BI request never merges into an ANSWERED entry, and an entry is freed
       only when its list is empty and nothing that matched it is in flight.
     - test ``test=directed/dr1_birsp_window`` and the pipeline model
   * - DR-2
     - Two Reqs for one set, one cycle apart, took the same free way because
       the first allocation was still in its decision register, and one
       ownership record was lost. A write that drained between a lookup's
       read and its merge, and a victim's invalidation not yet buffered, were
       missed the same way.
     - High
     - L4 merges every write to the set made after the lookup's read (the
       last-drained entry, the write buffer and the E5 register), and E5
       merges the decision of the lookup one stage ahead.
     - test ``test=directed/dr2_same_set`` and the pipeline model
   * - DR-3
     - Six allocating Reqs to one bank (a 4 KiB stride) in consecutive
       cycles overflowed the two-entry write buffer, because the arbiter saw
       it full too late. The lost allocation made a later owner write-back
       drop.
     - High
     - A buffer entry is reserved at L1 and released at E5 when no write
       results, and the buffer has four entries. A one-bank stream runs at
       one lookup every two cycles, which is contention.
     - test ``test=directed/dr3_one_bank_stream`` and the pipeline model
   * - DR-4
     - A Req that missed in a set whose two lines the host held parked for
       the victim's back-invalidate, about 555 cycles. Once a slice held
       4,096 lines, every miss did so, against the 7-cycle bound.
     - High
     - The Req is forwarded at the fixed latency. The victim's record moves
       into a tracker entry, the new line takes the way at once, and
       requests for the victim's line are checked against the record. Only
       a full tracker parks the Req.
     - test ``test=directed/dr4_full_set_miss``
   * - DR-5
     - A second copy of an accepted BIRsp, arriving during the replays or
       while the completion was held back, was accepted again and gave a
       second table update and a second completion. A BIRsp with a
       predicted BITag was accepted before its BISnp had left.
     - High
     - A BIRsp is accepted only for an ISSUED entry (BISnp sent, no BIRsp
       yet). Every other BIRsp is dropped and counted.
     - test ``test=directed/dr5_duplicate_birsp``
   * - DR-6
     - When the east receiver stopped taking messages, the messages already
       in W0 to E5 had nowhere to go, because the lane never stalls. A
       valid/ready loop on two entries would have limited the rate to
       12.8 GB/s.
     - High
     - The east Req and RwD channels use credits, reserved at the west
       handshake and released at E5 when a message is dropped or parked.
       Full rate needs 12 credits.
     - test ``test=directed/dr6_credit_stall``
   * - DR-7
     - After a core reset with 32 BISnps outstanding, generations restarted
       at 0 and a stale BIRsp matched the first new entry. The ownership
       table was never cleared, so the first lookup read unknown contents,
       and the kit model could not clear a bit in simulation.
     - High
     - Every way is written with the all-I codeword after core reset, with
       the ports closed, and BIRsps are dropped and counted through a
       configurable quiet time. Both macros are simulated with the project's
       own models, and macro enables are off in shift.
     - test ``test=reset/dr7_core_reset_outstanding`` and the four-state
       simulation after reset
   * - DR-8
     - One lane carries Req, RwD, BIRsp updates and replays, so at 53
       million back-invalidates per second a write-back stream falls to 50.8
       to 54.2 GB/s, and of a Req and a RwD arriving together one takes 8
       cycles.
     - Medium
     - None to the lane. The slice's share of two x16 links carries fewer
       than 900 million M2S messages per second, so one lane at 900 million
       has room for BIRsps and replays. Those cycles are stated as
       contention, and 57.6 GB/s is one RwD with its beat in every cycle.
     - test ``test=workload/dr8_workload``
   * - DR-9
     - Correction, tag compare, merge, the 130 um trip to the central band,
       the bank select, the decision and the next state came to about
       1,055 ps in one cycle, or 1,143 ps with uncertainty and OCV, against
       1,111 ps.
     - Medium
     - Syndromes and raw data are registered at L3, L4 does the correction,
       hit and merge, the decision moves to E5, and the table write enters
       the buffer at E6. The replay head is held in a register beside L1.
     - run ``dr9_placed_timing``
   * - DR-10
     - The storage alone came to about 17,700 flip-flops, 56.5% on a
       290 x 145 um core before scan and hold cells. The central band held
       the header store, the tracker and four data stages at about 51%,
       while the columns were at 15%.
     - Medium
     - The first outline is about 300 x 150 um, from 10,000 um2 with scan
       flip-flops counted, and is recomputed from the first synthesis. The
       tracker moves to the west column and the header store to the east
       column, the bank channels widen to about 12 um, and data registers
       have no reset.
     - run ``dr10_area`` (the synthesis count and the floorplan check)
   * - DR-11
     - With 31 entries pending, BI requests in two consecutive cycles both
       saw a free entry, and a miss into a full set could need one in the
       same cycle.
     - Medium
     - ``e_bireq_ready`` is withdrawn while the free entries are no more
       than the BI requests in flight, and a Req that finds no free entry
       parks on the wait list until one is free.
     - test ``test=directed/dr11_tracker_full``

2 Second review
---------------

The cases found in the second review are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - C1
     - An owner's write-back or a BIConflict for a line with a pending
       BISnp was parked until the BIRsp, while the host sends that BIRsp
       only after those messages have completed, so neither side could go
       on.
     - High
     - A BIConflict passes at once, unchecked and never parked. An owner's
       write-back passes at once while the line's entry is ALLOCATED or
       ISSUED.
     - test ``test=directed/c1_owner_writeback``
   * - C2
     - A write-back already in L1 to L4 when a Req at E5 evicted its line
       matched no entry and found the way holding the new line, so the
       owner's write-back was dropped and its data lost.
     - High
     - Late match. When an entry is allocated for a line, every lookup for
       that line in L1 to L4, and the one being matched, takes the new
       entry as its match and is checked against its record.
     - test ``test=directed/c2_late_match``
   * - C3
     - A Req that hit a line held by another requester was not covered.
       Passing it would overwrite the holder's record, so the holder's
       later write-back would be dropped.
     - High
     - Holder recall. A tracker entry takes the holder's record, the way
       becomes I, a BISnp is sent and the Req parks on the entry. With no
       free entry the Req parks on the wait list.
     - test ``test=directed/c3_holder_recall``
   * - C4
     - Evicting a line that already had a BI pending opened a second entry
       and a second BISnp for that line, so the victim's record and the
       pending BI were tracked apart.
     - High
     - Victim match. When the victim's line has an ALLOCATED or ISSUED
       entry, the victim record moves into it, with no new entry and no
       BISnp.
     - test ``test=directed/c4_victim_pending``
   * - C5
     - With the ports open during the quiet time, new BISnps could be sent
       and their valid BIRsps dropped as quiet, so those entries were never
       answered.
     - Medium
     - The Req, RwD and BI request ports stay closed until the quiet time
       is over, so every BIRsp in it answers a BISnp from before the reset.
     - test ``test=reset/c5_quiet_time``
   * - C6
     - A reset of one clock domain alone cleared only its own end of the
       register-port handshake, so the other end saw a toggle difference
       and repeated an old access.
     - Medium
     - Each reset is also synchronized into the other clock and resets the
       handshake at both ends. A request held high across the reset is not
       taken again.
     - test ``test=reset/c6_reset_register_port``
