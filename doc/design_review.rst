Frondelite-SF Design Review
===========================

The plan of Frondelite-SF was reviewed before its RTL was written, from the
requirements and the plan alone, by working concrete cases through it. The
fixed plan was reviewed a second time, which gave cases C1 to C6. Four more
faults were found in the decided rules while the RTL was written, and the
protocol models found seven (Frondelite-SF Protocol Model Checks, section 5).
The 1.0 GHz speed grade was reviewed from the requirements, the speed-grade
section of the Frondelite-SF Architecture (section 10), the limits of both
grades, and release 1.1's specification, interface, integration notes,
constraints and run record. One run of release 1.1's testbench at 1.000 ns
gave finding SG-5.
The spare cells and metal-only changes of release 1.3 were reviewed from the
requirements and the plan's section on them (Frondelite-SF Architecture,
section 11), looking for faults across the whole design that the change
brings in or exposes, which gave findings MO-1 to MO-5. The ECO of release
1.4 gave findings ME-1 to ME-5, and the plan of release 2.0 findings PR-1
to PR-5, each reviewed in the same way from the requirements and the plan.
Every finding below has a failing case, a severity, the fix as built, which
the Frondelite-SF Specification and Interface describe, and the test or run
that covers it.

Tests are named ``test=RUN/CASE``, where RUN is a run of the top-level
testbench (``latency``, ``workload``, ``review``, ``limits``, ``second``,
``security``, ``reset_single``, ``reset_register``, ``mixed``, ``models``,
``structures`` or ``registers``) and CASE the case that it reports. The
messages and pipeline models are run on the rules as built (Frondelite-SF
Protocol Model Checks, section 4), and each of their counterexamples is a
directed case of ``test=models``.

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
       only when its list is empty and nothing that matched it is in flight
       (see also P2 in section 4).
     - ``test=review/dr1_birsp_window`` and the pipeline model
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
     - ``test=review/dr2_same_set`` and the pipeline model
   * - DR-3
     - Six allocating Reqs to one bank (a 4 KiB stride) in consecutive
       cycles overflowed the two-entry write buffer, because the arbiter saw
       it full too late. The lost allocation made a later owner write-back
       drop.
     - High
     - A buffer entry is reserved at L1 and released at the E6 edge when no
       write results, and a bank admits a lookup only below 4 reservations.
       A one-bank stream runs at one lookup every two cycles, which is
       contention. The buffer had four entries and has two since T1.
     - ``test=review/dr3_one_bank_stream`` and the pipeline model
   * - DR-4
     - A Req that missed in a set whose two lines the host held parked for
       the victim's back-invalidate, about 555 cycles. Once a slice held
       4,096 lines, every miss did so, against the 7-cycle bound.
     - High
     - The Req is forwarded at the fixed latency. The victim's record moves
       into a tracker entry, the new line takes the way at once, and
       requests for the victim's line are checked against the record. Only
       a tracker without an entry for E5 parks the Req.
     - ``test=review/dr4_full_set_miss`` and
       ``test=latency/latency_full_set``
   * - DR-5
     - A second copy of an accepted BIRsp, arriving during the replays or
       while the completion was held back, was accepted again and gave a
       second table update and a second completion. A BIRsp with a
       predicted BITag was accepted before its BISnp had left.
     - High
     - A BIRsp is accepted only for an ISSUED entry (BISnp sent, no BIRsp
       yet). Every other BIRsp is dropped and counted.
     - ``test=review/dr5_duplicate_birsp`` and
       ``test=security/security_birsp``
   * - DR-6
     - When the east receiver stopped taking messages, the messages already
       in W0 to E5 had nowhere to go, because the lane never stalls. A
       valid/ready loop on two entries would have limited the rate to
       12.8 GB/s.
     - High
     - The east Req and RwD channels use credits, taken at the west
       handshake and released at the E6 edge when a message is dropped or
       parked. Full rate needs 12 credits.
     - ``test=limits/dr6_credit_stall``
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
     - ``test=limits/dr7_core_reset_outstanding`` and
       ``test=reset_single/reset_core_alone``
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
     - ``test=workload/workload``
   * - DR-9
     - Correction, tag compare, merge, the 130 um trip to the central band,
       the bank select, the decision and the next state came to about
       1,055 ps in one cycle, or 1,143 ps with uncertainty and OCV, against
       1,111 ps.
     - Medium
     - Syndromes and raw data are registered at L3, L4 does the correction,
       hit and merge, the decision moves to E5, and the table write enters
       the buffer at E6. The replay head is held in a register beside L1.
     - The first placement run, R6 (+38.3 ps after timing repair at the
       slow corner, wires estimated from placement). Routed timing is not
       yet covered.
   * - DR-10
     - The storage alone came to about 17,700 flip-flops, 56.5% on a
       290 x 145 um core before scan and hold cells. The central band held
       the header store, the tracker and four data stages at about 51%,
       while the columns were at 15%.
     - Medium
     - The outline is computed from the synthesized netlist with scan cells
       counted, 321.84 x 160.92 um at 53% with 16 tracker entries. The tracker is in the west column
       and the header store in the east column, the bank channels are 12 um
       wide, and data registers have no reset.
     - The placement runs R6 and P16 (synthesis count and floorplan check)
   * - DR-11
     - With 31 entries pending, BI requests in two consecutive cycles both
       saw a free entry, and a miss into a full set could need one in the
       same cycle.
     - Medium
     - ``e_bireq_ready`` is withdrawn while the free entries are no more
       than the BI requests in B0 and B1, a BI request that still finds none
       waits in B1, and a Req that finds no entry for E5 parks on the wait
       list until one is free.
     - ``test=limits/dr11_tracker_full``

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
       ISSUED, and a replayed write-back passes unless it meets an ANSWERED
       entry.
     - ``test=second/c1_owner_writeback``
   * - C2
     - A write-back already in L1 to L4 when a Req at E5 evicted its line
       matched no entry and found the way holding the new line, so the
       owner's write-back was dropped and its data lost.
     - High
     - Late match. When an entry is allocated for a line, every lookup for
       that line in L1 to L4, and the one being matched, takes the new
       entry as its match and is checked against its record.
     - ``test=second/c2_late_match``
   * - C3
     - A Req that hit a line held by another requester was not covered.
       Passing it would overwrite the holder's record, so the holder's
       later write-back would be dropped.
     - High
     - Holder recall. A tracker entry takes the holder's record, the way
       becomes I, a BISnp is sent and the Req parks on the entry. With no
       entry for E5 the Req parks on the wait list.
     - ``test=second/c3_holder_recall``
   * - C4
     - Evicting a line that already had a BI pending opened a second entry
       and a second BISnp for that line, so the victim's record and the
       pending BI were tracked apart.
     - High
     - Victim match. When the victim's line has an ALLOCATED or ISSUED
       entry, the victim record moves into it, with no new entry and no
       BISnp.
     - ``test=second/c4_victim_pending``
   * - C5
     - With the ports open during the quiet time, new BISnps could be sent
       and their valid BIRsps dropped as quiet, so those entries were never
       answered.
     - Medium
     - The Req, RwD and BI request ports stay closed until the quiet time
       is over, so every BIRsp in it answers a BISnp from before the reset.
       BIRsps are still taken in it and dropped.
     - ``test=second/c5_quiet_time`` and
       ``test=security/security_quiet``
   * - C6
     - A reset of one clock domain alone cleared only its own end of the
       register-port handshake, so the other end saw a toggle difference
       and repeated an old access.
     - Medium
     - Each reset is also synchronized into the other clock and resets the
       handshake at both ends. A request that a reset cuts before its
       acknowledge is served again if ``csr_req`` is still high, and an
       acknowledged request is never taken twice.
     - ``test=second/c6_reset_register_port`` and
       ``test=reset_register/reset_register_sweep``, and
       ``test=registers/register_acknowledged_not_repeated`` for an
       acknowledged request held high over each kind of reset, which fails
       on a copy of the RTL that re-arms the port at every reset.

3 Disposition of the second review
----------------------------------

The second review's cases stand as follows:

* C1 is fixed. Owner write-backs and BIConflicts pass at once, and replayed
  write-backs pass unless they are behind an ANSWERED entry.
* C2 is fixed by the late match.
* C3 is fixed by the holder recall.
* C4 is fixed by the victim match.
* C5 is fixed. The ports stay closed through the quiet time, and BIRsps are
  taken and dropped in it.
* C6 is fixed. Each reset is synchronized into the other domain for the
  handshake, and a request cut before its acknowledge is served again.

4 Later findings
----------------

The faults found in the decided rules (F1 to F4) and by the protocol models
(M1 to M4 and P1 to P3, as numbered in the Frondelite-SF Protocol Model
Checks) are listed in the table below. M3 and M4 are the model
counterexamples of F3 and F1.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Finding
     - Severity
     - Fix as built
     - Covered by
   * - F1
     - A replayed write-back parked again on any match. When a newer entry
       for its line had been allocated after the park, it waited for that
       entry's BIRsp, which the host sends only after the write-back
       completes.
     - High
     - A replayed write-back parks only on an ANSWERED match. With an
       ALLOCATED or ISSUED match, or none, it passes at once and writes
       nothing.
     - As M4
   * - F2
     - Requests parked on an ANSWERED entry that a newer entry then
       superseded replayed into the newer entry, behind requests that had
       arrived later and parked there directly. The rules did not state
       this order, so it could not be verified.
     - Medium
     - The order is specified. Such replays park at the end of the newer
       entry's list, behind the requests that parked there directly.
     - ``test=review/f2_superseded_replay_order``
   * - F3
     - Parked Reqs could fill the serializer while their entry waited for a
       BIRsp. West ready then closed the RwD channel too, so the host could
       not send the write-back that its BIRsp waits for.
     - High
     - Reqs leave the last 8 slots to write-backs, and 2 more are kept in
       hand for a Req and a RwD taken at one edge. ``w_req_ready`` needs 10
       free slots beyond the requests in flight, ``w_rwd_ready`` needs 2.
     - As M3
   * - F4
     - The ready registers cleared at the first edge of a core reset, so a
       transfer could still be taken at an edge at which ``core_rst_n`` was
       already low.
     - Medium
     - Every ready and valid output of the core domain is gated by the
       synchronized core reset, which asserts at once.
     - ``test=reset_single/reset_core_alone``,
       ``test=reset_single/reset_both`` and
       ``test=reset_register/reset_register_sweep``
   * - M1
     - The owner test read the record of an ANSWERED entry. After the
       holder answered and a replay granted the line again, the new owner's
       write-back was dropped against the old record and its data lost.
     - High
     - The owner test reads a victim or holder record only while its entry
       is ALLOCATED or ISSUED. Once the entry is ANSWERED it reads the way.
     - Messages model, and ``test=models/model_stale_record_drop``
   * - M2
     - An evicted holder's write-back after its BIRsp still matched its
       record, parked, and reached memory after the line was granted to
       another requester.
     - High
     - As M1. The way no longer names the former holder, so its write-back
       is dropped.
     - Messages model, and ``test=models/model_stale_record_write``
   * - M3
     - The deadlock of F3, in the messages model.
     - High
     - As F3. The model keeps one of its three slots for write-backs, and
       the RTL keeps 8 of 64.
     - Messages model, and ``test=models/model_serializer_full``
   * - M4
     - The deadlock of F1, in the messages model.
     - High
     - As F1.
     - Messages model, and ``test=models/model_replayed_writeback``
   * - P1
     - B2 and E5 allocated entries for one line at the same edge, and both
       stayed live. A later write-back matched the entry without a record
       and was checked against a way that the recall had cleared.
     - High
     - The E5 decision takes a B2 entry allocated in its cycle as its match
       and as the target of a victim match, and a BI request merges into an
       entry that the E5 register allocates at its B2 edge.
     - Pipeline model, and ``test=models/model_same_edge_allocation``
   * - P2
     - An entry freed at the edge at which a Req entered L1 with it as its
       match. The Req parked on a FREE entry and was never replayed.
     - High
     - At most one entry frees per cycle, and it is not matched by the
       request that enters L1 at that edge, which sees no entry.
     - Pipeline model, and ``test=models/model_free_at_match``
   * - P3
     - An E5 allocation took the free entry that ``e_bireq_ready`` had kept
       for a BI request in B0 to B2, which then found none.
     - Medium
     - E5 takes an entry only when two are free, or one is free and B2 does
       not allocate at that edge. ``e_bireq_ready`` counts the free entries
       without the one that the E5 register takes, and a BI request that
       still finds none waits in B1.
     - Pipeline model, and ``test=models/model_bi_entry_taken``
   * - T1
     - Mutants of write-buffer entries 2 and 3 survive because no input
       fills those entries. A bank admits a lookup only below 4
       reservations, and a lookup holds its reservation from L1 until the E6
       edge or, if it writes, until its write drains. At most two writes are
       therefore ever buffered, and the logic of the last two entries is
       unused.
     - Low
     - The buffer has two entries (Frondelite-SF Specification, section
       15.10), and its bound is proved (section 6).
     - ``make proof`` and ``make proof-fails``, the bound assertion
       ``fsf_bank_assertions`` in ``make assertions``, and
       ``test=structures/buffer_second_entry``

5 Tracker depth of 16 entries
-----------------------------

The tracker depth was changed from 32 to 16 entries after the RTL freeze,
because 16 is the accepted depth whose synthesis comes nearest the planned
size (Frondelite-SF Specification, section 15.1). The change alters no rule,
so its cases were worked through the specification again as listed in the
table below. No new fault was found.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome and coverage
   * - A BIRsp whose BITag index is 16 to 63
     - Out of range and dropped, counted as no match
       (``test=security``)
   * - The tracker filled from the east and by victims at once (DR-11)
     - ``e_bireq_ready`` is withdrawn as the free entries run out, no more
       than 16 BISnps are out, and a Req that finds no free entry parks
       (``test=limits``, over all 16 entries)
   * - Every entry used, parked on and answered
     - ``test=structures/one_park_every_entry`` and the fills of
       ``test=second`` and ``test=rules``, over all 16 entries
   * - The back-invalidate rate and the lane's share of BIRsps and replays
     - 27 million per second at a 600 ns round trip, 3.0% of the lane each
       (specification, sections 15.7 and 15.8)
   * - The host's view of the depth
     - BITag index 0 to 15, ``STATUS[13:8]`` 0 to 16, widths unchanged
       (Frondelite-SF Interface)

6 Write buffer of two entries
-----------------------------

The write buffer of every bank was cut from four entries to two after
release 1.0, because its admission rule never fills more than two (T1). The
change was reviewed by working cases through the requirements, the
specification's pipeline, write buffer, merge and sweep sections, and the
changed RTL and proof. No case broke the bound or the merge. The cases are
listed in the table below with what covers them.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Case
     - Severity
     - Outcome or fix
     - Covered by
   * - W1
     - The derivation of the bound in section 15.10, step by step, with the
       count as the bank's lookups in L1 to E5 plus its buffered writes
     - Low
     - Holds. The step that needs a lookup in L1 to stop the drain rests on
       the sweep being over and ``scan_en`` at 0, which the text now says
       there.
     - ``make proof``, which also proves the count equation and a count of
       at most 4
   * - W2
     - Two writing lookups in L1 in consecutive cycles and a third lookup
       for the bank one cycle after the first write enters the buffer
     - None
     - Both entries are filled, so two is the least depth.
     - ``make proof-fails`` (a one-entry copy fails at step 264)
   * - W3
     - A stream of writing lookups to one bank at the full admission rate
     - Low
     - Runs at two back-to-back lookups in every four cycles, not one every
       two cycles. Section 10 and the Interface, section 5.3, now say so.
     - ``test=review/dr3_one_bank_stream``
   * - W4
     - A stream of lookups to one bank that write nothing
     - Low
     - Runs at four lookups in every six cycles, a contention that the
       documents did not name. Section 10 and the Interface, section 5.3,
       now give it. It predates the change.
     - Not covered by a test of its own
   * - W5
     - A lookup whose newest write to its set is in entry 1 during its L4
       cycle
     - Medium
     - The merge is correct, but no test failed without the merge of entry 1.
     - ``test=structures/buffer_second_entry``, in every bank, which fails
       on a copy whose merge leaves out entry 1
   * - W6
     - Newest write in the last-drained register, or in the E5 register,
       and a drain and a push at one edge with both entries full
     - None
     - Holds. The only drain between a lookup's read and its merge is at
       the edge after the read, which is what the last-drained register
       holds.
     - ``test=structures/buffer_every_bank`` and ``make proof``
   * - W7
     - Reset in mid-stream, the end of the sweep, and lookups of every kind
       (host, replay, BIRsp)
     - Low
     - Holds. Every lookup goes through the bank's room, and the ports open
       only after every bank has swept. That the top keeps the proof's
       rules is checked by an assertion in simulation, not proved.
     - The second ``fsf_bank_assertions`` in ``make assertions`` and
       ``make assertions-fails``
   * - W8
     - Wording of section 8: a reservation per buffer entry, writes made
       after the read, and the E5 merge
     - Low
     - A lookup takes a reservation, not a buffer entry, and must see every
       write not yet in the macro at its read. The text now says so.
     - Text only

7 Speed grade of 1.0 GHz
------------------------

The 1.0 GHz grade shares the RTL and the layout with the 900 MHz grade
(Frondelite-SF Specification, section 16). The findings of its review are
listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - SG-1
     - The grade's design description gave ``core_clk`` 1.111 ns. The bench
       therefore ran at that period and printed 57.61 GB/s against the
       grade's 64.0 GB/s, and the power run's period lay 11% from the
       constraints' 1.000 ns. The shift constraints bounded the
       register-port crossing and the raw resets at 1,111 ps, and the flow
       built with the 900 MHz constraints, so the two grades would have read
       different layouts.
     - High
     - The 1.0 GHz grade has its own design description at 1.000 ns, and
       the bench then prints 64.00 GB/s. The constraints of both grades come
       from one source, with the period and the bounds set by the grade in
       both modes. The flow builds the one layout with the 1.0 GHz
       constraints.
     - The whole sign-off runs of both configurations on the same layout
       (SO9 and SO10), with the bench, power, sdc and goals checks of
       ``frondelite_sf_1ghz``
   * - SG-2
     - The input budget counted the clock insertion twice. The port delays
       are set against the mean clock arrival, so the insertion cancels. A
       budget of 465 ps plus the insertion, about 760 ps, would have passed
       release 1.1's worst path (490 ps) by about 270 ps, while the plan
       itself states a miss of about 25 ps.
     - Medium
     - An input path has 465 ps less setup at the west edge (443 ps after
       the derate) and 575 ps at the east edge (548 ps). Section 15.4 of the
       specification has the 1.0 GHz rows.
     - Run G1, release 1.1's layout timed at 1.0 GHz before any change, with
       its failing ends by class (specification, section 16.4)
   * - SG-3
     - A longer credit loop would cut the rate at both grades and no test
       would fail. The loop is 9 cycles, and 12 credits cover it and 3
       cycles of the receiver. If the returned credits reached a west counter
       through one more register, the loop would be 10 cycles and need 13
       credits, so a receiver built to the interface's 12 would run at 12/13
       of full rate (53.2 GB/s at 900 MHz, under 57.6). The bench returns 16
       credits in the next cycle, so any loop up to about 15 cycles still
       prints full rate, and no run used 12 credits.
     - Medium
     - The credit counters are placed in the west column, and the returned
       credits still enter them in the cycle in which they arrive, so the
       loop stays at 9 cycles. The RTL is unchanged.
     - The credit-rate testbench ``fsf_credit_tb`` at exactly 12 credits
       returned 3 cycles late, at full rate at both grades (an extra bench
       of both sign-off configurations, and ``make credit-rate``), and
       ``make credit-rate-fails``, which sees it fail on a copy whose loop is
       one cycle longer
   * - SG-4
     - SLVT cells were counted at synthesis and on the placed layout, while
       the clock-tree and ECO stages swap threshold voltages later, so a
       final layout over 35% would have passed.
     - Low
     - The share is counted on the final layout in ``make signoff``
       (``make check-slvt``).
     - ``make check-slvt``, and ``make check-slvt-fails``, which sees the
       count fail on a copy of the final layout turned to SLVT
   * - SG-5
     - At 1.000 ns the structures run stopped with "sweep: set-up took too
       long to end the quiet time before the sweep". Its guard bounded three
       register writes after a core reset by 200 ``core_clk`` edges, and
       each ``reg_clk`` access spans more ``core_clk`` edges at 1.000 ns.
     - Medium
     - The guard states the case's premise, that the set-up ends while the
       sweep still holds the ports closed, at any period. Nothing else in
       the file changes.
     - ``test=structures`` passing at both periods (``make bench-900mhz``
       and ``make bench-1ghz``)

8 Spare cells and metal-only changes
------------------------------------

Release 1.3 adds spare cell groups, a metal-programmable revision byte and a
metal-only change stage, with no change of function (Frondelite-SF
Specification, section 17). The findings of its review are listed in the
table below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - MO-1
     - Synthesis would remove the spares and half of the revision ties. A
       spare group in RTL has no loaded output, and its two flip-flops hold
       a constant from reset on, so synthesis drops them. In the revision
       wrapper at 0x01, 8 of the 16 tie cells drive nothing, and the used
       ties' constants fold into the read multiplexer. The change to 0x02
       needs bit 0's tie-low and bit 1's tie-high, which would be gone, so
       it would have to add cells.
     - High
     - The spare groups are layout cells, created after global placement;
       combinational spares, ties and tie nets are dont_touch, and spare
       flip-flops are left free for the tree builder. The revision wrapper
       instantiates its 16 tie cells with keep, and its 8 bit nets reach
       the read multiplexer as signals.
     - ``make check-metal-id`` (16 ties and 8 bit nets into the read
       registers, after synthesis and on the final layout) and
       ``make check-metal-id-fails`` (a netlist with the constants
       propagated); ``make check-spares`` (every group's 13 cells and tie
       net on the final layout); the revision change passing in the ECO's
       runs (``frondelite_sf_metal`` in release 1.3)
   * - MO-2
     - The revision change would be checked in the netlist, not the
       layout. A stage that reconnects bits 0 and 1 in the database but
       leaves their old wires gives a netlist that proves equal to revision
       0x02, while the GDS still joins bit 0 to its tie-high and bit 1 to
       its tie-low, and reads 0x46534601.
     - High
     - The change stage destroys the old wiring of every touched net before
       routing, and the changed copy is signed off by its own configuration
       with sign-off's ``frozen``, ``routing``, ``lvs`` and ``drc``, which
       read the layout and its GDS.
     - The ECO's runs (``frondelite_sf_metal`` in release 1.3), and the
       gate-level read of ``ID`` on the changed and the base netlists
       (``make eco-checks``)
   * - MO-3
     - The checks that must fail could fail for the wrong reason. A wrong
       change met by any non-zero exit passes on a time-out, a refused path
       or an unrelated difference, and a cell moved by one site is caught
       by an instance comparison alone.
     - Medium
     - Each wrong change is a sign-off fault that must turn a named passing
       item into a failing one, where a crash is no catch: one cell moved
       by one site fails ``frozen``, and the changed layout described
       against revision 0x01 fails ``rtl``.
     - Sign-off's ``faults`` check in the ECO's runs
       (``frondelite_sf_metal`` in release 1.3)
   * - MO-4
     - A base-layer XOR of the GDS would see only two layers: the layer map
       holds only the gate layer and V0 below M1, so a swap of a cell for
       its other-threshold twin would pass it.
     - Medium
     - No project comparison of base layers. Sign-off's ``frozen`` item
       ``base_layers`` compares every instance with its master, place and
       orientation, fill included, and ``lvs`` and ``drc`` read the changed
       GDS. A threshold-voltage swap is a change of master.
     - The ECO's runs and their moved-cell fault (``frondelite_sf_metal``
       in release 1.3)
   * - MO-5
     - Spare flip-flops behind a spare clock gate would be one gate delay
       late: a gate balanced as a sink puts its flip-flops about 23 ps after
       the other registers, more than release 1.2's +18.5 ps at 1.0 GHz,
       and a gate whose enable is tied off leaves them without a clock.
     - Low
     - No spare clock gate. The spare flip-flops' clock pins are ordinary
       sinks of the ``core_clk`` tree, balanced with the others.
     - The skew over every sink on the final layout, spare flip-flops
       included (``make check-clock-skew`` and the flow's final report)

9 Uncorrectable-error flag as a metal-only ECO
----------------------------------------------

Release 1.4 adds ``STATUS[2]`` and revision 0x02 as a metal-only change on
release 1.3's base layers (Frondelite-SF Specification, section 18). The
findings of its review are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - ME-1
     - The ECO would change the frozen design in place. Editing
       ``fsf_csr``, the revision wrapper and four locked testbench files in
       the tree, building the base from release 1.3's commit out of the
       repository's history, and signing the changed layout off as
       ``frondelite_sf`` would leave a checkout that cannot build the base.
       The tree's placement, equivalence proof and revision-tie count would
       then run the patched RTL against a flow that places the base, and
       fail on the flag register and ``read_data[0]`` to ``read_data[2]``.
     - High
     - The tree keeps release 1.3's RTL, testbench and scripts, so ``make``
       rebuilds layout S3 from the checkout. The RTL and testbench changes
       are patches in ``eco/`` that ``make`` applies to a copy; the change
       script runs on a copy of S3's database; ``frondelite_sf_eco`` and
       ``frondelite_sf_eco_1ghz`` sign it off with the same locked limits,
       ``[frozen]`` and their own targets. No locked file leaves the lock.
     - ``make signoff`` from a clean checkout (base and ECO at both
       grades), and CI's ``lock``, ``design`` and ``bench`` of the ECO on
       the patched copy
   * - ME-2
     - The spare gates' delay was taken as 30 to 40 ps. The spares are
       ``xp33`` gates and ``INVx1``: at SS, LVT, into a 30 um wire and one
       input (5.8 fF), NAND2xp33 gives 97/64 ps rise/fall, NOR2xp33 92/75,
       AOI22xp33 94/65 and INVx1 64/50, with output slews near 200 ps. Three
       such gates take 195 to 300 ps, and the decoded read of the flag
       needs up to four levels from the address register, whose read path
       has +144.1 ps in ``func`` at 1.0 GHz.
     - High
     - About 25 ps per gate inside a group and 65 to 100 ps for a gate that
       drives 30 um. The flag's gates stand together beside the registers
       that they feed, the one long wire is driven by a ``BUFx4``, and the
       STATUS decode is taken from the base netlist rather than rebuilt.
       The changed copy is timed in the flow before sign-off, and the
       specification's figure is replaced by the one measured on it.
     - The flow's timing of the changed copy (``make eco-timing``), and
       ``slack`` in the ECO's whole runs at both grades
   * - ME-3
     - The flag's tests would have no run to go into. The top bench's list
       of tests is locked and ``design.json`` has the twelve runs that
       sign-off allows, so a new test module or run fails ``design``, and
       tests only in the unit bench never reach sign-off's bench, gate
       simulation or mutants.
     - Medium
     - The testbench patch puts the flag's tests into the tasks of existing
       runs (the register tests that the ``structures`` run calls, and the
       reset runs), and the unit bench's model of ``STATUS`` gains the flag.
     - ``bench`` and ``gatesim`` of the ECO's whole runs, its mutants, and
       ``make eco-unit``
   * - ME-4
     - The 30 um reach fails once a group beside the read multiplexer is
       used. With g07 used, a west-column cell at (40, 120.8) um is 31.25 um
       from the nearest whole groups, and the spare check that ``make
       signoff`` runs would fail on the ECO.
     - Low
     - The 30 um reach is a rule of the base layout. After a change the
       check lists the cells taken, checks the rest of each group, and
       gives the reach over whole groups and the distance to the nearest
       unused cell of each type, without a limit.
     - The spare check on the ECO's layout (``make eco-checks``) and its
       failing case, a taken cell that the change does not list
   * - ME-5
     - The base's hash was not recorded. The records gave only release
       1.2's hash, truncated, and runs SO11 and SO12 record byte equality
       without a hash, so a rebuilt base could not be compared with S3.
     - Low
     - The run record gives the full SHA-256 of S3's final DEF, which
       ``eco/uncorrectable_flag/base.sha256`` holds, and the ECO stage
       compares the rebuilt base with it before the change is applied.
     - The ECO stage's comparison in ``make signoff``

10 Release 2.0: the flag in the RTL and power recovery
------------------------------------------------------

Release 2.0 takes release 1.4's function into the RTL, with the revision
0x10, and then lowers the block's power on new base layers
(Frondelite-SF Specification, section 19). Its plan was reviewed from the
requirements and the plan alone, looking for faults in ordinary operation,
at limits and mode changes, and against the budgets. The findings are
listed in the table below, with the runs of both parts that cover them
(records 20 and 21).

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - PR-1
     - Two of the planned power levers do not exist. The plan took the
       2.4 mW of leakage as the standard cells' and moved LVT cells to RVT,
       and it gated the lane's stages. The macros' Liberty views charge
       1.345 pJ on every clock edge, whatever the chip enable, and leak
       0.13 mW each: 18 x (2 x 1.345 pJ x 0.9 GHz + 0.13 mW) + 23.2 mW =
       69.1 mW, the reported macro figure. 2.3 of the 2.4 mW of leakage is
       the macros', so moving every LVT cell to RVT saves at most 0.05 mW
       and slows each cell by about 25% at SS. The lane's stages are
       already gated and load in every cycle of the workload.
     - Medium
     - No threshold-voltage step. The macros' clocks are gated in the
       cycles in which they are not read or written, and the registers that
       hold their value through the workload (about 5,000 in the banks, the
       register block and the egress) get enable gates. The target becomes
       at least 20% of the block's power and 5% of the standard cells' at
       each grade.
     - ``power`` and ``goals`` in the whole runs SO15 of both grades, with
       the target as goals (55.6 and 61.3 mW, 22.9 and 25.2 mW in the
       standard cells), and the run record's tables by unit, cell class and
       gated group (runs P7, P8, P12 and P13, record 21)
   * - PR-2
     - The power target and its workload are outside the lock. The goals
       stand in the configurations, and sign-off takes the workload from
       the run named workload or from a ``[power]`` table, so a window that
       leaves out the initialization sweep, or a raised bound, would meet
       the target with no change to the design while the lock passes.
     - Medium
     - In part. The workload is release 1.4's (``+test=workload +seed=1``,
       the whole run, no ``[power]`` table), and the whole testbench, the
       workload's test among them, is locked at the end of part 1, before
       any power work. The targets stay goals of the project rather than
       locked limits, because a release's own targets would otherwise bind
       every later release of the block; the configurations' power
       settings and goals are compared with the plan when the release is
       read.
     - ``power`` and ``goals`` in the whole runs SO15 of both grades, whose
       configurations set no ``[power]`` table and whose workload is the
       bench's whole run, and ``lock`` in every sign-off run from the end of
       part 1
   * - PR-3
     - Locking the new testbench ends release 1.4's sign-off. Release
       1.4's commit holds the testbench files that expect ``ID``
       0x46534601 and applies its change as a patch. Once the files of
       release 2.0 (0x46534610) are locked, ``lock`` fails in a checkout
       of release 1.4, all four of its configurations end in SIGNOFF FAIL,
       and a metal-only fix on its base could not be signed off.
     - High
     - The lock of release 1.4 (its testbench files, pending list and both
       limits files) is kept as it stood before this change, and release
       1.4 is signed off again only beside it. ``make gds`` at release
       1.4's commit still rebuilds layout S3 and the changed layout E2.
     - The kept lock; a metal-only job on release 1.4's base would restore
       it first
   * - PR-4
     - Power could be bought with the base's room for metal fixes. A change
       is kept if it saves power without costing a target, and neither the
       slack that spare-gate fixes need nor the clocking of the spare
       flip-flops is a target. The register port's read path, with
       +144.1 ps at 1.0 GHz, could go to RVT until it has none, and release
       1.4's two spare gates on that path took 76 ps. The 114 spare
       flip-flops could be left without a clock for about 0.1 mW, and a
       metal-only change cannot add a balanced clock branch.
     - Medium
     - No threshold-voltage change for power. The spare flip-flops stay
       ungated, balanced sinks of the ``core_clk`` tree, counted in the
       skew over every sink.
     - ``make check-clock-skew`` on layout N3 in run SO15 (22,722 sinks,
       the 114 spare flip-flops and 18 SRAMs among them, 26.6 ps at SS),
       the register port's read path at +152.5 ps at 1.0 GHz (run P12), and
       the metal-only revision change built on N3 with its gate-level read
       of ``ID`` (``make metal`` in run SO15)
   * - PR-5
     - The revision byte's definition contradicts its values. The plan
       defined bits 7:4 as a count of base-layer releases and bits 3:0 as
       metal revisions on that base, but releases 1.0 to 1.3 each had base
       layers of their own and read 0x01, and release 1.4, the first metal
       revision, reads 0x02. A driver that decodes the fields as defined
       reads every release wrongly, and a field added at 0x03 on release
       1.4's base would seem present in 0x10 by numeric order.
     - Low
     - The revision byte is a table of values by release (0x01, 0x02, 0x10,
       then 0x11 on for metal changes of release 2.0's base); its high
       nibble is the RTL generation, and the interface lists the revisions
       that carry each field (Frondelite-SF Interface, section 4.5).
     - The read of ``ID`` in ``test=structures/register_map_words`` on the
       RTL and in sign-off's gate simulation of the netlists, and the gate-level
       read of ``ID`` after the metal-only revision change (``make metal``)

At the head of the tree, release 1.4's ECO is retired, so the runs and
targets that sections 8 and 9 name for it (``make eco-checks``,
``make eco-timing``, ``frondelite_sf_metal``, ``frondelite_sf_eco`` and
``frondelite_sf_eco_1ghz``) belong to release 1.4's commit. From release
2.0, findings MO-1 to MO-3 are covered on the new base by ``make metal``:
the revision change from 0x10 to 0x11 with its checks of every instance,
the revision ties and the gate-level read of ``ID``, each with its failing
case (Frondelite-SF Specification, section 19.3).

11 Repairs of the replay credit rule and the register port's resets
--------------------------------------------------------------------

Three defects of release 2.0's RTL were mended: a replay that never got an
east credit of its class with one credit, or with two or three under a
busy west channel, and two splits of an asynchronously asserted reset in
the register port's handshake (Frondelite-SF Specification, sections 2.2
and 7). The changed rules were reviewed from the requirements, the
documents and the RTL by a reader who had no part in the change, looking
for deadlock, lost or repeated accesses, throughput, latency and timing.
The findings are listed in the table below (record 22).

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - RC-1
     - The specification claimed that no west handshake can take a credit
       before a waiting replay. The ready is loaded from the cycle before,
       so in the cycle in which a replay enters the pick register the
       channel is still open: with 3 Req credits returned 3 cycles late and
       a Req offered in every cycle, a credit returned at edge 2591 went to
       the host at edge 2592 and the replay loaded at 2593. A replay held
       behind the replay head does not close the channel either.
     - Low
     - Section 7 states when west handshakes of the class stop while a
       replay waits, and when its ready is loaded from its other conditions.
     - The four replay cases of the limits run (replays 11 to 17 cycles
       after the BIRsp)
   * - RC-2
     - ``csr_ack`` can be 1 for one cycle after the first ``reg_clk`` edge
       that follows a reset's fall. The ``ack`` flip-flop takes the
       asynchronously asserted reset synchronously, so a fall inside its
       setup window at an edge with ``done`` set leaves the acknowledge up
       for one more cycle. Release 2.0 behaves the same. The outcome table
       of interface section 4.1 still holds, because the arm flag follows
       the acknowledge that the host was shown and the read data were
       taken with it.
     - Low
     - None in the RTL. Gating ``csr_ack`` with the reset would let the
       host and the arm flag see different values at one edge, which is
       the fault that was mended.
     - The unit bench's reset trials (every reset, every phase), which pass
   * - RC-3
     - ``core_side_run`` is one flip-flop that samples the asynchronously
       falling reset and gates the write decode directly. If it resolves
       late from metastability, the configuration registers written by an
       access in that cycle could split. The flip-flop has about 198 ps of
       resolution time at SS, 1.0 GHz, and release 2.0 had the same
       exposure at ``ack_toggle`` and the synchronizer's last stage.
     - Low
     - None. A registered access strobe would add a second stage of
       resolution at the cost of one ``core_clk`` cycle per access and a
       shift of every write against the traffic that the locked testbench
       times, so it is left as a metastability exposure of the same order
       as every control register that samples a synchronized reset.
     - Not covered by a test; zero-delay simulation cannot show it
