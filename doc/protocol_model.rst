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
one Frondelite-SF slice. Both are checked exhaustively with Rumur at a size
where requests collide. Both hold the decision rules as the RTL builds them
(``fsf_ingress``, ``fsf_tracker``, ``fsf_checker`` and ``fsf_serializer``).

``protocol/messages.m`` models messages. The host has two requesters, each
of which asks for a line in state A, may store to it, writes it back (meta I)
or answers a BISnp. The host answers a BISnp only when no requester holds the
line and every write-back and BIConflict of the line has its completion, which
is the host of case C1. A requester with a Req outstanding when the BISnp
arrives sends a BIConflict and waits for its BIConflictAck. One requester may
send a single rogue write-back for a line that the filter does not give it.
The slice decides each message in one step, with the ownership table, the
tracker, the per-entry lists and the wait list. The memory side issues BI
requests, takes every forwarded message at once and replies to the host.
Messages of different requesters and lines overtake one another freely on the
link, while the replies to one requester keep their order. Three constants
hold the rules that this model decides on, and the values of the first rules
are named beside them.

``protocol/pipeline.m`` models cycles. One rule is one ``core_clk`` edge,
with at most one new input (a Req, a write-back, a BIConflict, a BIRsp or a BI
request) and the value of ``w_bisnp_ready``. It holds the following parts of
the RTL:

* the skid registers and the L1 arbitration, in which a BIRsp that is dropped
  or answers an entry with a record is consumed at the skid head, and the
  lookup candidate (replay head, then Req and RwD in turn) is chosen without
  the bank room,
* the L1 match, which sees a B2 allocation of the same line at that edge
  first, then the E5 register's allocation, then the live entries except the
  one that frees at that edge,
* the registers L1 to L4 and E5 of one bank, the two way macros of one set
  with their read at the L2 edge, the 2-entry write buffer with reservation at
  L1 (4 reservations), release and entry at E6 and drain in cycles without a read, the
  last-drained register, and the L4 and E5 merges,
* the decision in the cycle before the E5 edge, with the late match of a B2
  allocation at that edge and of the E5 register's allocation, and a record
  that the E5 register moves at that edge,
* the E5 register, which allocates, moves a record, supersedes, parks and
  pushes a BISnp at the edge that loads E6,
* the tracker with generations, supersession, late match in L1 to L3, one
  free per cycle (lowest index first) and the spare rule of E5 (two free
  entries, or one while B2 does not allocate),
* the BISnp FIFO (the E5 entry before the B2 entry of the same edge) and
  output register, the B0 to B2 path with B1 taking B0 only when empty, a BI
  request waiting at B1, and ``bireq_open`` registered one cycle late,
* the serializer lists and the wait list (a wait-list request that parks again
  goes to the front), the round-robin pick register, the replay head register
  and the one-cycle replay buffer read of a write-back.

A sequential copy of the table takes every decision's write when it is made
and is the reference that each lookup must see.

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
Serializer slots              3, 1 kept for RwD   2
Write buffer                  not modelled        2 entries, 4 reservations
Host messages per run         3 Reqs              3 (2 for progress)
BI requests per run           2                   1
Rogue or bogus messages       1 write-back        1 BIRsp
Data versions                 0 to 2              not modelled
============================  ==================  ==================

The messages model uses one way so that two lines collide on a victim, and two
requesters collide on a holder recall. Its serializer keeps one of three slots
for write-backs, which stands for the 8 of 64 slots that Reqs leave free in
the slice. Three slots are needed for the case of section 5.3. The pipeline
model uses three tags in one set of two ways, so a third line misses a full
set, and the victim way is bit 0 of the tag as in the slice.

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
Macro, buffer and E5 write equal the sequential table   pipeline     DR-3
No write buffer overflow, no write without reservation  pipeline     DR-3
The match at the decision equals the tracker's          pipeline     C2, DR-1
A replay never parks on its own entry                   pipeline     DR-1
No park on a free entry                                 pipeline     DR-1
E5 and B2 allocate only free entries                    pipeline     DR-11
A BIRsp is accepted only after its BISnp and once       pipeline     DR-5
An honest BIRsp is never dropped                        pipeline     DR-5
At most one live, non-superseded entry per line         pipeline     C2, C4
No serializer slot overflow                             pipeline     DR-1
Every entry frees and the lane empties                  pipeline     DR-1, DR-11
======================================================  ===========  ===========================

The tracker's match at the decision is the entry that B2 allocates for the
line at that edge, else the E5 register's entry for the line, else the live
entry of the line in the tracker. The lane has no stall after L1, so a message
that passes at E5 is valid east five edges after L1 by construction. The
latency check for misses into full sets (DR-4) is therefore the decision
check in the table above.

4. Runs
=======

``protocol/run.sh`` (``make model``) builds both models with Rumur
2025.02.02, compiles the verifiers with ``cc -O2 -mcx16 -pthread`` on 4
threads and gives each run 300 seconds. It installs Rumur with apt-get when
run as root and it is missing. It fails when a model reports an error, does
not finish or cannot be built. The pipeline model is run twice: once for the
safety properties with three host messages, and once with two for the
progress property, because Rumur's liveness proof grows much faster than its
search. Generated C, binaries and logs go to ``build/protocol/``, or to the
folder in ``PROTOCOL_BUILD``. The run of the rules as built is given in the
following table.

=====================  ===================  ============  ============  =======  ========
Command                Check                States        Rules fired   Time     Result
=====================  ===================  ============  ============  =======  ========
run.sh                 messages             1,402,019     6,523,025     65 s     no error
run.sh                 pipeline             16,823,068    50,652,162    209 s    no error
run.sh                 pipeline_progress    1,292,552     3,426,924     114 s    no error
=====================  ===================  ============  ============  =======  ========

The pipeline safety run is the longest. It took 230 s in a first run of the
same file on the same machine, which leaves less than a quarter of the limit
in hand. A larger pipeline model needs a longer limit.

With the write buffer reduced to two entries, all three runs gave the same
state and rule counts, the pipeline safety run in 222 s. Within its budget
of three host messages the model never fills more than two entries, and a
copy that admits a fifth reservation did not overflow the buffer either, so
the buffer's bound rests on the proof of the Frondelite-SF Specification,
section 15.10, and not on this model.

The pipeline model was seen to fail when one rule of the RTL was taken out.
Each run below changes one rule in a copy of the model and checks the safety
properties with the same Rumur and compiler options.

==============================================  ============  =======  ======================================
Rule taken out                                  States        Time     Result
==============================================  ============  =======  ======================================
L1 match skips the entry that frees             601,974       5 s      match differs from the tracker
E5 spare needs two free entries or B2 idle      2,888,852     34 s     E5 allocates an entry that is not free
B2 merges into the E5 register's entry          290,758       3 s      one live entry per line
Victim record moves into the B2 entry           6,616,049     77 s     one live entry per line
==============================================  ============  =======  ======================================

5. Findings
===========

The first decision rules failed every check. The models found seven
counterexamples in them, which are kept as directed test cases in
``tests/cases/`` under the names below. Each case now gives the outcome of the
rules as built and records the first outcome. The runs that found them are
given in the following table. They were made with the first rules and the
earlier form of the pipeline model, which acted on the tracker at the decision
edge.

============  ==============================================  ============  =======  ===================================
Model         Run                                             States        Time     Result
============  ==============================================  ============  =======  ===================================
messages      first rules, no rogue write-back                282,382       2 s      owner write-back dropped (M1)
messages      first rules                                     566,572       5 s      write-back from a non-owner (M2)
messages      record rule changed                             1,400,464     69 s     liveness violated (M3)
messages      as above, 3 slots, 1 kept for RwD               1,407,791     71 s     liveness violated (M4)
pipeline      first rules                                     84,873        0 s      one live entry per line (P1)
pipeline      same-edge rule changed, no progress check       72,582        1 s      match differs from the tracker (P2)
pipeline      same-edge and free rules changed                4,930,676     64 s     BI request finds no free entry (P3)
============  ==============================================  ============  =======  ===================================

The first rules of the messages model are reached by setting
``RECORD_WHILE_PENDING`` and ``RWD_REPLAY_PASSES`` to false and
``REQ_SLOT_RESERVE`` to 0. The pipeline model holds only the rules as built.

5.1 Record read on an answered entry (M1, M2)
---------------------------------------------

The first owner test of a write-back read the record of its match whenever
the entry had one, also after the entry was answered. Once an entry is
answered, its replays can grant the line again, so the record no longer names
the owner (M1, ``model_stale_record_drop``). Requester B is recalled for
requester A, answers, and asks for the line again. A's Req replays and passes,
A writes back while B's Req still waits on the answered entry, and the
write-back was dropped because the record named B. In M2
(``model_stale_record_write``) the evicted requester writes back after it
answered, and the write-back was parked on its record and replayed into
memory after the line was granted to the other requester.

The slice reads the record of the match only while the entry is allocated or
issued. For an answered entry it reads the way, as for an entry without a
record.

5.2 Serializer full closes the RwD channel (M3)
-----------------------------------------------

West ``ready`` for Req and RwD was withdrawn at the same serializer level.
Parked Reqs can fill the serializer while their entry waits for a BIRsp, and
the host then cannot send the BIConflict or the write-back it needs before it
answers (``model_serializer_full``). With 64 slots this needs a host with many
Reqs outstanding to lines under back-invalidate, or misses parked on the wait
list while the tracker is full of victim entries.

In the slice, ``w_req_ready`` requires free slots minus requests in flight of
at least 10 and ``w_rwd_ready`` of at least 2. Two slots are kept because both
channels may hand over a message at one edge, so Reqs leave the last 8 slots
to write-backs. An RwD parks only on an answered entry, which replays without
the host, so the RwD channel always reopens. The messages model keeps one of
three slots.

5.3 Replayed write-back parks on a newer entry (M4)
---------------------------------------------------

A write-back of the owner that meets an answered entry parks on it. At replay
it parked again on any match. When a newer entry for the line was allocated
meanwhile, the replayed write-back parked on that entry, whose BISnp the host
does not answer until the write-back completes (``model_replayed_writeback``).
This is the deadlock of case C1, reached through a replay.

A replayed write-back parks only on an answered match. With an allocated or
issued match, or none, it passes at once and writes nothing, as a fresh owner
write-back does.

5.4 Two allocations for one line at one edge (P1)
-------------------------------------------------

B2 and E5 could allocate an entry for the same line at the same edge, from a
BI request and from a holder recall or a victim of that line, and both
entries stayed live (``model_same_edge_allocation``). A later write-back could
match the entry without a record and be checked against a way that the
recall had cleared.

In the slice the E5 register acts on the tracker one edge after the
decision, and the three cases are ordered as follows.

* A B2 request for the line that the E5 register is allocating merges into
  that entry, with no second BISnp.
* A victim whose line B2 allocates in the decision cycle moves its record
  into the B2 entry.
* A request deciding in the cycle in which B2 allocates its line takes the B2
  entry as its match, so a Req parks on it.

The pipeline model checks all three and finds no fault.

5.5 Entry frees at the edge a new request matches it (P2)
---------------------------------------------------------

An entry freed when it was answered, its list was empty and no request in L1
to E5 had matched it. The request being matched in the arbitration cycle was
not yet in L1, so it could load L1 with an entry that freed at that edge
(``model_free_at_match``). The Req then parked on a free entry and was never
replayed.

The slice frees at most one entry per cycle, and the request entering L1 in
that cycle does not match the entry that frees. It sees no match and is
decided on the table alone. An accepted BIRsp that takes the lane keeps its
entry from freeing until it leaves E5. The pipeline model finds no fault in
this rule.

5.6 E5 takes the entry kept for a BI request (P3)
-------------------------------------------------

``e_bireq_ready`` kept a free entry for each BI request in B0 to B2, but an
E5 allocation could take that entry, and B2 then had none
(``model_bi_entry_taken``).

In the slice an E5 allocation takes an entry only while two are free, or one
is free and B2 does not allocate in that cycle. Otherwise the Req parks on
the wait list. ``bireq_open`` counts the free entries not held by the E5
register against the BI requests in B0 and B1, one cycle late, and a BI
request that still finds no free entry waits at B1 until one frees. The
pipeline model finds that B2 and E5 never take the same entry and that a
waiting BI request always gets through.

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
  may wait any time, which stands for held east credits. The timing of P1 to
  P3 is therefore left to the pipeline model.
* The memory side takes every forwarded message at the moment it leaves east,
  so east order is decision order. A BIConflictAck never overtakes the data of
  an earlier Req of the same requester.
* In the pipeline model, every tracker and list change of one edge is computed
  from the state before it. A supersede from the E5 register does not touch
  an entry that B2 allocates at that edge, as a fresh allocation wins in the
  RTL.
* The pipeline model admits one west handshake per edge, so its serializer
  rule keeps one slot in hand instead of two, and it leaves out the 8 slots
  that Reqs leave to write-backs. Both only withhold Req handshakes, so every
  run of the slice is also a run of the model for the safety properties.
* East credits are unlimited in the pipeline model, so a replay head loads
  whenever the pick register holds a request and the head is free or leaves,
  and a write-back head waits only for the replay buffer port.
* The stale BIRsp of the model carries the generation before the current one.
  Generations wrap after 64 allocations in the slice and after 4 in the model.

7. Omissions
============

The models leave out the following, which the testbench must cover.

* ECC, error injection and the counters, the CSR port, resets, the init sweep
  and the quiet time (C5, C6, DR-7).
* East credits, the credit gate of a replay and the completion FIFO. An entry
  with a BI request never waits for room in the FIFO.
* Several banks and sets in the pipeline model. Writes of another set are
  never merged, which the merge's set compare decides, and the lane never
  idles on another bank's room.
* A Req and an RwD handed over at the same edge, and a second BI request in
  the pipeline model, so two BI requests in B0 and B1 are never checked
  against one free entry.
* Host state S, Reqs with meta I and read-only traffic in the messages model,
  and the meta values S and reserved in the pipeline model.
* The data beat, headers and BI-ID. Tags, requester IDs and line addresses are
  small integers.
* Larger tracker and serializer sizes. The rules were proved only at the sizes
  of section 2.
