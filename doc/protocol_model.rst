..
   ----------------------------------------------------------------------------
   protocol_model.rst : protocol and pipeline model checks
   ----------------------------------------------------------------------------

===================================
Frondelite-SF Protocol Model Checks
===================================

1. Models
=========

Two Murphi models check the back-invalidate protocol and the lookup lane of
one Frondelite-SF slice before the tracker, bank and serializer RTL is trusted.
Both are checked exhaustively with Rumur at a size where requests collide.
Each model holds the decision rules of the slice as they stand, and a few
constants switch on the rule changes proposed in section 5, so that a run
either checks the rules as decided or the rules as proposed.

``protocol/messages.m`` models messages. The host has two requesters, each
of which asks for a line in state A, may store to it, writes it back (meta I)
or answers a BISnp. The host answers a BISnp only when no requester holds the
line and every write-back and BIConflict of the line has its completion, which
is the host of case C1. A requester with a Req outstanding
when the BISnp arrives sends a BIConflict and waits for its BIConflictAck.
One requester may send a single rogue write-back for a line that the filter
does not give it. The slice decides each message in one step, with the
ownership table, the tracker, the per-entry lists and the wait list. The
memory side issues BI requests, takes every forwarded message at once and
replies to the host. Messages of different requesters and lines overtake one
another freely on the link, while the replies to one requester keep their
order.

``protocol/pipeline.m`` models cycles. One rule is one ``core_clk`` edge,
with at most one new input (a Req, a write-back, a BIConflict, a BIRsp or a BI
request) and the value of ``w_bisnp_ready``. It holds the skid registers, the
L1 arbitration (BIRsp, then replay, then Req and RwD in turn), the registers L1
to E5 of one bank, the two way macros of one set with their read at the L2
edge, the 4-entry write buffer with reservation at L1, release at E5, entry at
E6 and drain in cycles without a read, the last-drained register, the L4 and
E5 merges, the tracker with generations, supersession and late match, the
BISnp output register in allocation order, the B0 to B2 path, the replay head
register and the serializer lists. A sequential copy of the table takes every
decision's write at its E5 edge and is the reference that each lookup must
see.

2. Size
=======

The size of each model is set by constants at the top of its file. The values
used for every run are given in the following table.

============================  ==================  ==================
Item                          messages.m          pipeline.m
============================  ==================  ==================
Requesters                    2                   2
Lines                         2                   3
Sets and ways                 1 set, 1 way        1 set, 2 ways
Tracker entries               2                   2 (generation 2 bits)
Serializer slots              2                   2
Write buffer                  not modelled        4 entries
Host messages per run         3 Reqs              3 (2 for progress)
BI requests per run           2                   1
Rogue or bogus messages       1 write-back        1 BIRsp
Data versions                 0 to 2              not modelled
============================  ==================  ==================

The messages model uses one way so that two lines collide on a victim, and two
requesters collide on a holder recall. The pipeline model uses three tags in
one set of two ways, so a third line misses a full set, and the victim way is
bit 0 of the tag as in the slice.

3. Properties
=============

Every property is an invariant or assertion, except the two liveness
properties, which require that from every reachable state a state with no work
left can be reached. The properties are listed in the following table.

======================================================  ===========  ===========================
Property                                                Model        Covers
======================================================  ===========  ===========================
A write-back passes only from the owner (rogue)         messages     ownership
An owner write-back is never dropped                    messages     ownership, data
No two requesters hold a line in A                      messages     ownership
A requester in A is in the table or in a live record    messages     ownership
Data forwarded for a Req is the newest version          messages     data, order
Memory never takes an older write-back after a newer    messages     data, order
Memory holds the newest version unless a write-back     messages     data
or a dirty copy is still on its way
Replies and acks are expected by the requester          messages     protocol
A BIRsp arrives only for an issued entry                messages     protocol
Every message and back-invalidate completes             messages     deadlock (C1)
Each lookup sees the sequential table at E5             pipeline     DR-2, DR-3
macro, buffer and E5 write equal the sequential table   pipeline     DR-3
No write buffer overflow, no write without reservation  pipeline     DR-3
The carried match equals the tracker's match at E5      pipeline     C2
A replay never parks on its own entry                   pipeline     DR-1
No park on a free entry                                 pipeline     DR-1
A full-set miss parks only when no entry is left        pipeline     DR-4, C4
A BIRsp is accepted only after its BISnp and once       pipeline     DR-5
An honest BIRsp is never dropped                        pipeline     DR-5
At most one live, non-superseded entry per line         pipeline     C2, C4
A BI request at B2 always finds an entry                pipeline     DR-11
Every entry frees and the lane empties                  pipeline     DR-1
======================================================  ===========  ===========================

The lane has no stall after L1, so a message that passes at E5 is valid east
five edges after L1 by construction. The latency check for misses into full
sets (DR-4) is therefore the decision check in the table above.

4. Runs
=======

``protocol/run.sh`` builds both models with Rumur 2025.02.02, compiles the
verifiers with ``cc -O2 -mcx16 -pthread`` on 4 threads and gives each run 300
seconds. It installs Rumur with apt-get when run as root and it is missing. It
fails when a model reports an error, does not finish or cannot be built.
``protocol/run.sh`` checks the rules as decided, and ``protocol/run.sh
proposed`` checks them with the changes of section 5. The pipeline model is run
twice: once for the safety properties with three host messages, and once with
two for the progress property, because Rumur's liveness proof grows much
faster than its search. Generated C, binaries and logs go to
``build/protocol/``. The results of both commands are given in the following
table.

=====================  ===================  ============  ============  =======  =========================================
Command                Check                States        Rules fired   Time     Result
=====================  ===================  ============  ============  =======  =========================================
run.sh                 messages             567,123       2,399,280     5 s      write-back from a non-owner passed
run.sh                 pipeline             84,873        146,937       0 s      one live entry per line
run.sh                 pipeline_progress    98,060        207,520       0 s      match differs from the tracker
run.sh proposed        messages             1,266,233     5,911,838     66 s     no error
run.sh proposed        pipeline             15,470,412    47,129,210    188 s    no error
run.sh proposed        pipeline_progress    1,105,090     3,024,842     87 s     no error
=====================  ===================  ============  ============  =======  =========================================

The rules as decided give a different first error from run to run, because
several threads search at once. The findings were separated by runs that switch on one proposed change at a time,
with the same Rumur and compiler options. Those runs are given in the
following table.

============  ==============================================  ============  =======  ===================================
Model         Constants changed                               States        Time     Result
============  ==============================================  ============  =======  ===================================
messages      ROGUE_BUDGET 0                                  282,382       2 s      owner write-back dropped (M1)
messages      none                                            566,572       5 s      write-back from a non-owner (M2)
messages      RECORD_WHILE_PENDING                            1,400,464     69 s     liveness violated (M3)
messages      RECORD_WHILE_PENDING, REQ_SLOT_RESERVE 1        1,266,233     64 s     no error
messages      as above, SLOT_COUNT 3                          1,407,791     71 s     liveness violated (M4)
messages      all three, SLOT_COUNT 3                         1,402,019     68 s     no error
pipeline      SAME_EDGE_ORDER, no progress check              72,582        1 s      match differs from the tracker (P2)
pipeline      SAME_EDGE_ORDER, FREE_SEES_L1_MATCH             4,930,676     64 s     BI request finds no free entry (P3)
============  ==============================================  ============  =======  ===================================

5. Findings
===========

The models found seven counterexamples in the decision rules. Each is written
as a directed test case in ``tests/cases/`` and keeps its name there. The
rules as decided fail every check, which is a listed miss until the rules are
changed. The proposed changes below remove all seven at the sizes of section 2.

5.1 Record read on an answered entry (M1, M2)
---------------------------------------------

The owner test of a write-back reads the record of its match whenever the
entry has one, also after the entry was answered. Once an entry is answered,
its replays can grant the line again, so the record no longer names the owner
(M1, ``model_stale_record_drop``). Requester B is recalled for requester A,
answers, and asks for the line again. A's Req replays and passes, A writes
back while B's Req still waits on the answered entry for a credit, and the
write-back is dropped because the record names B. A's data is lost. In M2
(``model_stale_record_write``) the evicted requester writes back after it
answered. The record still names it, so the write-back is parked, replays
without a check and reaches memory after the line was granted to the other
requester.

Proposed rule (``RECORD_WHILE_PENDING``): the owner test reads the record of
the match only while the entry is allocated or issued. For an answered entry
it reads the way, as it does for an entry without a record.

5.2 Serializer full closes the RwD channel (M3)
-----------------------------------------------

West ``ready`` for Req and RwD is withdrawn while free serializer slots are no
more than the requests in flight. Parked Reqs can fill the serializer while
their entry waits for a BIRsp, and the host then cannot send the BIConflict or
the write-back it needs before it answers (``model_serializer_full``). The slice
and the host wait for each other for good. With 64 slots this needs a host
with many Reqs outstanding to lines under back-invalidate, or misses parked on
the wait list while the tracker is full of victim entries.

Proposed rule (``REQ_SLOT_RESERVE``): ``w_req_ready`` is withdrawn while free
slots are no more than the requests in W0 to E5 plus a reserve, and
``w_rwd_ready`` keeps the present rule. An RwD parks only on an answered
entry, which replays without the host, so the RwD channel always reopens. The
model proves this with a reserve of one slot. A larger reserve keeps
write-backs at full rate while Reqs fill the serializer, which the model does
not check.

5.3 Replayed write-back parks on a newer entry (M4)
---------------------------------------------------

A write-back of the owner that meets an answered entry parks on it, and at
replay parks again on any match without a check. When a newer entry for the
line was allocated meanwhile (a BI request after the answer, a holder recall or
a victim), the replayed write-back parks on that entry, whose BISnp the host
does not answer until the write-back completes (``model_replayed_writeback``).
This is the deadlock of case C1, reached through a replay. It needs a third
serializer slot in the model, and at 64 slots it needs only Req credits held
back for a while.

Proposed rule (``RWD_REPLAY_PASSES``): a replayed write-back parks only on an
answered match. With an allocated or issued match, or none, it passes at once
and writes nothing, as a fresh owner write-back does.

5.4 Two allocations for one line at one edge (P1)
-------------------------------------------------

B2 and E5 can allocate an entry for the same line at the same edge, from a BI
request and from a holder recall or a victim of that line. Neither sees the
other, so both entries stay live and not superseded, although the match
assumes at most one (``model_same_edge_allocation``). A later write-back can
match the entry without a record and be checked against a way that the
recall has cleared.

Proposed rule (``SAME_EDGE_ORDER``): the B2 allocation is ordered first. The
E5 decision takes the entry that B2 allocates in the same cycle as the match of
its own line and as the target of a victim match. Both come from registers
(the B1 line and the free entry chosen for it) and need one 44-bit compare
beside the decision.

5.5 Entry frees at the edge a request matches it (P2)
-----------------------------------------------------

An entry frees when it is answered, its list is empty and no request in L1 to
E5 has matched it. The request being matched in the arbitration cycle is not
yet in L1, so an entry answered at edge n+1 frees at edge n+2 while a Req that
arrived one cycle after the BIRsp loads L1 with that entry as its match
(``model_free_at_match``). The Req then parks on a free entry and is never
replayed. This is the failing case of DR-1 (Design Review), one cycle later
than the case given there.

Proposed rule (``FREE_SEES_L1_MATCH``): an entry does not free at an edge where
the request entering L1 matches it.

5.6 E5 takes the entry kept for a BI request (P3)
-------------------------------------------------

``e_bireq_ready`` keeps a free entry for each BI request in B0 to B2, but an
E5 allocation (holder recall or victim) may take that entry at the handshake
edge or one edge later, and B2 then has none (``model_bi_entry_taken``).

Proposed rule (``E5_LEAVES_BI_ENTRIES``): ``e_bireq_ready`` is withdrawn while
free entries are no more than the BI requests in B0 to B2 plus one, and an E5
allocation takes an entry only while free entries exceed the BI requests in B0
and B1 that have none yet. Otherwise the request parks on the wait list.

6. Modelling decisions
======================

The rules leave some points open, and the models take the following readings.

* The host of case C1 answers a BISnp only after its write-backs of the line
  have completed, so a write-back never trails its own BIRsp. A host that
  sends the BIRsp first can lose data, because the BIRsp wins the L1
  arbitration, and is outside both models.
* The messages model decides a message in one step and frees an answered
  entry with an empty list in the same step, because the slice frees it a few
  cycles after its last replay and any host round trip is far longer. Replays
  may wait any time, which stands for held east credits.
* The memory side takes every forwarded message at the moment it leaves east,
  so east order is decision order. A BIConflictAck never overtakes the data of
  an earlier Req of the same requester.
* In the pipeline model, tracker state changes, allocations, supersession,
  frees and list appends all take effect at the edge and are computed from the
  state before it. Superseding compares only with entries live before the
  edge, so two allocations of one edge do not supersede each other.
* A list head leaves its list when it enters L1, so the replay head register
  keeps its entry from freeing. A new head is read only when the register is
  empty and E5 holds no park, so one list replays at most every second cycle.
* An accepted BIRsp needs room in the bank, like any lookup, and carries its
  line and record flag down the lane. A dropped BIRsp takes the L1 cycle and
  enters nothing.
* The stale BIRsp of the model carries the generation before the current one.
  Generations wrap after 64 allocations in the slice and after 4 in the model.

7. Omissions
============

The models leave out the following, which the testbench must cover.

* ECC, error injection and the counters, the CSR port, resets, the init sweep
  and the quiet time (C5, C6, DR-7).
* East credits and the completion FIFO. Replays never wait for a credit in
  the pipeline model, and a completion is taken at once.
* Several banks and sets in the pipeline model. Writes of another set are
  never merged, which the merge's set compare decides, and a bank stream runs
  one lookup in two cycles whatever the set.
* Host state S, Reqs with meta I and read-only traffic in the messages model,
  and the meta values S and reserved in the pipeline model.
* The data beat, headers and BI-ID. Tags, requester IDs and line addresses are
  small integers.
* Larger tracker and serializer sizes. The faults above need only the sizes of
  section 2, and the proposed rules were proved only at those sizes.
