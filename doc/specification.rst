Frondelite-SF Specification
===========================

1 Design
--------

Frondelite-SF is one slice of the CXL.mem back-invalidate security filter of
the memory expander. The expander has four slices, interleaved by line
address behind two x16 links. Each slice sits between the link layer on its
west edge and the memory controller front end on its east edge.

Host requests (M2S Req and M2S RwD) are looked up in an ownership table,
checked, and forwarded east after a fixed latency of 7 cycles. Back-invalidate
requests from the memory side are sent to the host as S2M BISnp, tracked until
the host answers with M2S BIRsp, and then completed east. A BIRsp that does
not answer a pending BISnp is dropped and counted, and so is a host write-back
to a line that the host does not own. Host requests that meet a line with a
back-invalidate in flight are parked and replayed in order.

The slice is implemented flat on ASAP7 and is released in two speed grades,
900 MHz and 1.0 GHz, from one RTL and one layout (section 16). The top module
and the sign-off level are both ``frondelite_sf``, with one parameter,
``TRACKER_DEPTH`` (16, range 16 to 40). There is no hardened partition,
because the tightest cycles (the tracker match and the bank read) run from
registers into macros and back, and a partition boundary would cut exactly
those paths.

1.1 Units
~~~~~~~~~

The units are listed in the table below. Every module name carries the prefix
``fsf_``.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Unit
     - Function
     - Main storage
   * - ``fsf_ingress``
     - West skid registers for Req, RwD and BIRsp, and arbitration into the
       lookup lane
     - 2 entries per channel
   * - ``fsf_tracker``
     - Pending back-invalidate entries, address match of every lookup in one
       cycle, BISnp output, victim and holder records
     - ``TRACKER_DEPTH`` entries
   * - ``fsf_bank`` (8)
     - One ownership-table bank with its two way macros, tag compare, SEC-DED
       correction, write buffer, merge and initialization sweep
     - 2 x ``fsf_sram_256x64``, 2-entry write buffer
   * - ``fsf_checker``
     - Pass, drop or park decision, next table content, drop counters
     -
   * - ``fsf_serializer``
     - Parked request headers, replay lists, wait list, replay buffer
     - 64 headers in flip-flops, 2 x ``fsf_sram_64x256``
   * - ``fsf_egress``
     - East output registers, credit counters, completion queue, BI request
       input register
     - 32 completions
   * - ``fsf_csr``
     - Register port, configuration, counters and their snapshots
     -
   * - Wrappers
     - ``fsf_sram_256x64``, ``fsf_sram_64x256``, ``fsf_clock_gate``,
       ``fsf_sync``, ``fsf_reset_sync``
     -

The line address is ``Addr[51:6]`` (46 bits). Line bits 1:0 select the slice
and are neither stored nor compared. Bits 4:2 select the bank, bits 12:5 the
set, and bits 45:13 form the 33-bit tag. The tracker compares bits 45:2 (44
bits). The bit positions in each message are given in the Frondelite-SF
Interface, section 3.

2 Clocks, resets and modes
--------------------------

2.1 Clocks and modes
~~~~~~~~~~~~~~~~~~~~

The clocks are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Clock
     - Frequency
     - Use
   * - ``core_clk``
     - 900 MHz (1.111 ns) or 1.0 GHz (1.000 ns), by speed grade
     - Datapath, tables, tracker, serializer, configuration and counters
   * - ``reg_clk``
     - 125 MHz (8.0 ns)
     - Register port only. Asynchronous to ``core_clk``.

The slice has two modes. In ``func`` both clocks run at the frequencies above,
and ``scan_en`` and ``test_mode`` are 0. In ``shift`` both ``scan_en`` and
``test_mode`` are 1 and both clocks run at 100 MHz (10.0 ns).

The only crossing between the clocks is the register port. A register access
is carried into ``core_clk`` by a request toggle through a two-stage
synchronizer, and its end is carried back by an acknowledge toggle through
another. Address, write data and read data are held stable while the toggles
travel, so these paths are bounded to one ``core_clk`` period of the speed
grade (1.111 ns or 1.000 ns) in both modes and have no hold check. The
asynchronous reset inputs carry the same bound.

2.2 Resets
~~~~~~~~~~

Each clock has its own active-low reset, ``core_rst_n`` and ``reg_rst_n``.
Each is asserted asynchronously and released through an ``fsf_reset_sync``
(two flip-flops with asynchronous clear) in the clock that it resets. Control
registers (valid bits, pointers, counters, state machines and configuration)
have a synchronous reset from the synchronized reset, because ASAP7 has no
scan flip-flop with an asynchronous reset. Data registers have no reset. In
``shift``, ``test_mode`` holds every synchronized reset inactive.

The register port's handshake has flip-flops in both clocks, so each raw reset
is also synchronized into the other clock, and the handshake flip-flops at
both ends are reset by either reset. ``fsf_csr`` holds these synchronizers
itself (``reg_rst_n`` into both clocks and ``core_rst_n`` into ``reg_clk``),
and its ``core_clk`` end uses the top's synchronized core reset. The effect
of each reset is given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - All ``core_clk`` logic is reset. Messages in flight, tracker entries,
       parked requests and queued completions are discarded, credit counters
       return to 0, configuration returns to its reset values and the
       counters and snapshots to 0. The ownership table is swept and a quiet
       time follows (section 11). The register port's handshake is reset at
       both ends.
   * - ``reg_rst_n`` alone
     - Only the register port's handshake is reset, at both ends.
       Configuration, counters and traffic are not affected.
   * - Both
     - As ``core_rst_n`` alone. The register port accepts an access once both
       resets are released.

An asynchronously asserted reset can reach two flip-flops on either side of
the same clock edge, so the handshake never relies on two of them taking it
at one edge. The ``reg_clk`` arm flag, which has no reset, is cleared when
``csr_ack`` has been 1 for a request that is still high and set while
``csr_req`` is 0, and it reads neither the reset nor ``busy``. The
``core_clk`` end takes its reset through one register (``core_side_run``),
from which the request synchronizer and the acknowledge toggle clear at the
same edge, and no access is decoded while that register is 0. A
``request_toggle`` cleared by the same reset passes the two synchronizer
stages, so it reaches the decode only after that register has fallen.

Every ready and valid output of the ``core_clk`` domain is gated by the
synchronized core reset, whose assertion is asynchronous, so no port takes a
transfer while the logic behind it is in reset. What the host sees of an
access that a reset cuts is given in the Frondelite-SF Interface, section
4.1, and the other port-level rules in its section 2.4.

2.3 Minimum reset length
~~~~~~~~~~~~~~~~~~~~~~~~

Each reset, alone or with the other, must be held low for at least 4
``reg_clk`` cycles (32 ns) with both clocks running.

The length is set by the register port's handshake, which must be cleared in
``reg_clk`` as well as in ``core_clk``. Every synchronized reset asserts as
soon as its raw reset falls and stays low until the second edge of its clock
after the release. The ``reg_clk`` handshake flip-flops clear synchronously
at an edge while the synchronized reset is low, and the ``core_clk`` ones at
the edge after ``core_side_run`` takes it, so a reset of one ``reg_clk``
cycle (8 ns) clears the handshake at both ends. The other 3 cycles are margin.
Every ``core_clk`` pipeline stage and control register is cleared the same
way, at a ``core_clk`` edge.

3 Pipeline
----------

3.1 Request lane
~~~~~~~~~~~~~~~~

The lookup lane takes one message per cycle: a host Req, a host RwD, an
accepted BIRsp or a replay. Stage n is the register loaded at the n-th
``core_clk`` edge after the west handshake (edge 0). The stages are listed in
the table below.

.. list-table::
   :header-rows: 1
   :widths: 8 72 20

   * - Stage
     - Work in the cycle before the edge
     - Where
   * - W0
     - West handshake into the channel's 2-entry skid register
     - West column
   * - L1
     - Arbitration, tracker match against all entries, bank and set decode,
       reservation taken in the target bank
     - West column
   * - L2
     - The bank's two way macros capture the set address (read)
     - Bank tile
   * - L3
     - Both ways read, syndromes and raw data registered
     - Bank tile
   * - L4
     - SEC-DED correction, hit per way, merge of the writes made after this
       lookup's read (section 8)
     - Bank tile
   * - E5
     - Decision (pass, drop or park), next table content, victim choice,
       choice of a tracker entry, merge of the lookup one stage ahead
     - Central band
   * - E6
     - Everything that the E5 register decided: east output register
       (``e_req_*`` or ``e_rwd_*`` valid for one cycle), table write into the
       bank's write buffer, park into the serializer, tracker allocation,
       record move and supersede, BISnp queued, credit released, ECC
       events counted
     - East column, bank tile and west column

A forwarded message taken west at edge n is valid east from edge n+6 and is
taken by the receiver at edge n+7, so the west-to-east latency is 7 cycles
for hits and misses alike, misses into full sets included, when it meets no
contention (section 10). The 512-bit data rides beside the header in the
registers from W0 to E6.

In every cycle the arbiter first takes an accepted BIRsp that needs the lane
(section 5.4) if its bank has room. Otherwise it takes the lookup candidate,
which is the replay head if it is ready, or else the host channel whose turn
it is (Frondelite-SF Interface, section 5.8). The candidate is chosen without
looking at bank room, so that the 44-bit tracker compare starts from
registers. If the candidate's bank has no room, the lane stays idle in that
cycle, and the other host channel does not overtake it.

The bank keeps a latency of three cycles from L1 to L4 although its read now
comes from two macros. The syndromes, error positions and raw data are
registered in L3, so that L4 does only the correction, the hit and the merge,
and the decision has the whole of E5.

3.2 Back-invalidate path
~~~~~~~~~~~~~~~~~~~~~~~~

A BI request from the memory side passes the stages listed in the table below,
counted from its east handshake (edge 0).

.. list-table::
   :header-rows: 1
   :widths: 8 72 20

   * - Stage
     - Work in the cycle before the edge
     - Where
   * - B0
     - East handshake into the BI request register
     - East column
   * - B1
     - Crossing of the die. B1 takes the request from B0 only when B1 is
       empty.
     - Central band
   * - B2
     - Match of the B1 register against all entries, then merge or
       allocation. A request that can do neither stays in B1.
     - West column
   * - B3
     - BISnp in the west output register (``w_bisnp_valid`` is 1)
     - West column

The BISnps of B2 and E5 allocations pass through one queue of entry indices
into the west output register, in allocation order. The timing and order
seen at the ports are given in the Frondelite-SF Interface, sections 2.5 and
5.7.

4 Ownership table
-----------------

The table has 8 banks of 256 sets, and each set has two ways. Each way of a
bank is one ``fsf_sram_256x64`` macro, addressed by the set. A way holds one
64-bit SEC-DED codeword (extended Hamming) with 57 data bits, laid out as
shown in the table below.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Data bits
     - Field
   * - 32:0
     - Tag (line bits 45:13)
   * - 34:33
     - Host-held state: 2'b00 I, 2'b10 A, 2'b11 S. The value 2'b01 is never
       written.
   * - 46:35
     - Requester ID
   * - 56:47
     - Reserved, written as 0

The codeword places these bits in the macro word as shown in the table below.
Macro word bit i is code position i.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Macro word bits
     - Content
   * - 0
     - Overall parity, over bits 1 to 63
   * - 1, 2, 4, 8, 16, 32
     - Hamming check bits. Check bit 2^k covers every position whose index
       has bit k set.
   * - 3, 5 to 7, 9 to 15, 17 to 31, 33 to 63
     - Data bits 0 to 56, in increasing order (data bit 0 at position 3, data
       bit 56 at position 63)

The all-I codeword is the encoding of 57 zero bits, which is 64'b0. A read
gives a 6-bit syndrome s and the overall parity p. With p = 1 there is a
single error at position s (the parity bit itself when s = 0), which is
corrected. With p = 0 and s not 0 there is a double error, which cannot be
corrected.

A way is valid when its corrected state is not I, and a lookup hits a way that
is valid and whose tag equals the request's tag. Both ways of a set never hold
the same valid tag. A way with a corrected error is used corrected. A way with
an uncorrectable error is treated as I by that lookup. There is no scrubbing
write. Every lookup that reads a bank counts each faulty way that it reads
once, in ``ECC_CORRECTED`` or ``ECC_UNCORRECTED``, even when a newer write to
that way is merged over the read. Host Reqs and RwDs (BIConflicts included),
replays and BIRsp updates read their bank, whether or not the result is used.
A BIRsp that does not take the lane (section 5.4) reads nothing. A table write
is made only when a way's content changes, and a way that becomes I is
written as the all-I codeword. Errors can be injected into the next table
write through the ``ERR_INJECT`` register.

5 Tracker
---------

5.1 Entries
~~~~~~~~~~~

The tracker holds ``TRACKER_DEPTH`` entries. Each entry holds the fields
listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Field
     - Bits
     - Meaning
   * - State
     - 2
     - FREE, ALLOCATED, ISSUED or ANSWERED
   * - Line
     - 44
     - Line bits 45:2
   * - Generation
     - 6
     - 0 after core reset, incremented at every allocation of the entry,
       wrapping
   * - Superseded
     - 1
     - A newer entry exists for the same line
   * - Record valid, state, ID
     - 1, 2, 12
     - The former holder of the line (victim and holder entries)
   * - Has BI request, tag
     - 1, 16
     - A memory-side request waits for this entry, with its tag

An entry is allocated at B2 for a BI request, or at E5 for a victim (a miss in
a full set, rule R7) or for a holder recall (a hit on a line held by another
requester, rule R3). Which free entry each takes, and when E5 finds none, is
given in the Frondelite-SF Interface, section 5.7. A request that finds no
entry at E5 parks on the wait list (section 7).

Every change that a decision makes in the tracker (allocation, record move,
supersede and the BISnp queued) is made from the E5 register at the edge
that loads E6. A request that decides in the cycle of that edge sees the new
entry directly (section 5.3).

5.2 States and transitions
~~~~~~~~~~~~~~~~~~~~~~~~~~

The transitions of an entry are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 14 56 14 16

   * - From
     - Event
     - To
     - Where
   * - FREE
     - Allocation for a BI request (has BI request set, no record)
     - ALLOCATED
     - B2
   * - FREE
     - Allocation for a victim or a holder recall (record set, no BI request)
     - ALLOCATED
     - E6 edge
   * - ALLOCATED
     - BISnp handshake
     - ISSUED
     - West port
   * - ISSUED
     - BIRsp accepted (section 5.4)
     - ANSWERED
     - West column
   * - ANSWERED
     - Its list of parked requests is empty, no lookup whose match it is
       after any late match (its own BIRsp update included), and none that
       was replayed from it, is in L1 to E5 or in the replay pick and head
       registers, and, if it has a BI request, the completion queue has room
       (section 9).
       The completion tag is then queued.
     - FREE
     - West column
   * - ALLOCATED, ISSUED
     - BI request for its line while it has no BI request, which is merged
       (has BI request set, tag stored, no new BISnp)
     - Unchanged
     - B2
   * - ALLOCATED, ISSUED
     - Victim choice of its line, whose record moves into the entry
     - Unchanged
     - E6 edge

At every allocation the generation of the new entry is incremented, its
superseded flag is cleared, and every other entry that is not FREE and holds
the same line is marked superseded. At most one entry per line is not
superseded.

At most one entry is freed per cycle, the lowest eligible index first. An
entry with a BI request stays ANSWERED while the completion queue is full.

The B2 outcomes (merge, wait in B1 or a new entry) are given in the
Frondelite-SF Interface, section 5.5.

5.3 Matching
~~~~~~~~~~~~

In L1, every lookup is compared with all entries in one cycle. A lookup
matches the non-superseded entry that is ALLOCATED, ISSUED or ANSWERED and
holds the lookup's line (44 bits). A replay never matches the entry that it
was replayed from. At most one entry matches.

When an entry is allocated for a line, at B2 or at the E6 edge from the E5
register, every lookup for that line in L1 to L4, and the one being matched in
that cycle, takes the new entry as its match (late match). The lookup in L4,
which decides in that cycle, sees the new entry directly as an ALLOCATED
match, with the record of an E5 allocation. A lookup therefore never reaches
E5 without the entry that was allocated for its line while it was in flight.
The decision also takes a B2 entry allocated in its own cycle as the target
of a victim match (rule R6).

An entry that frees at an edge is not matched by the request that enters L1
at that edge, which sees no entry for its line. A replay from the wait list
has no entry of its own and may match any entry.

5.4 BIRsp acceptance
~~~~~~~~~~~~~~~~~~~~

A BIRsp is checked at the head of its skid register, against the entry named
by the index in its BITag. It is accepted only if the quiet time is over
(section 11), its opcode is BIRspI, its BI-ID equals the ``BI_ID`` register,
the index is below ``TRACKER_DEPTH``, the entry is ISSUED, and the generation
equals the entry's.

An accepted BIRsp for an entry without a record needs the lane for its table
update (rule U1). It waits at the skid head until the arbiter takes it, and
the entry becomes ANSWERED at that L1 edge. Every other BIRsp, dropped or
accepted for an entry with a record (rule U2), leaves the skid head at the
next edge without using the lane, and an accepted one makes its entry
ANSWERED at that edge. A copy of the same BIRsp one cycle later is therefore
already dropped. Every dropped BIRsp is counted once, in the first counter of
the table below whose condition holds.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Counter
     - Condition
   * - ``DROP_BIRSP_QUIET``
     - The quiet time is not over
   * - ``DROP_BIRSP_BADID``
     - The opcode is not BIRspI, or the BI-ID differs from ``BI_ID``
   * - ``DROP_BIRSP_NOMATCH``
     - The index is not below ``TRACKER_DEPTH``, or the entry is not ISSUED
   * - ``DROP_BIRSP_STALE``
     - The generation differs

Because the generation has 6 bits, a stale BIRsp can be accepted only if its
entry has been allocated again a multiple of 64 times since its BISnp and is
ISSUED once more.

6 Decisions at E5
-----------------

The decision is made at E5 from the lookup's match M (for a replay, not its
own entry), the corrected and merged ways, and the message. The rules of each
table are taken in order and the first that applies decides. "Pass" forwards
the message east unchanged at E6. "Drop" discards it and counts it. "Park"
holds the message in the serializer on the list of an entry, or on the wait
list, for a later replay (section 7). The meta value is the host's state after
the request (header bits 5:4), and the reserved value 2'b01 is taken as I.

6.1 Host Req and Req replays
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rules for a Req, host or replayed, are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 16 44

   * - Rule
     - Condition
     - Outcome
     - Table and tracker
   * - R1
     - M exists
     - Park on M
     - Nothing written
   * - R2
     - Hit, stored requester ID equals the request's
     - Pass
     - The way takes the meta value as its state (I frees the way)
   * - R3
     - Hit, another requester holds the line (holder recall)
     - Park on the new entry
     - A new entry is allocated with the record (stored ID, stored state),
       the way becomes I, and the entry's BISnp is queued. With no entry
       for E5, the Req parks on the wait list and nothing is written.
   * - R4
     - Miss, meta value I
     - Pass
     - Nothing written
   * - R5
     - Miss, a way is free
     - Pass
     - The lowest free way takes (tag, meta value, ID)
   * - R6
     - Miss, full set, the victim's line has a non-superseded ALLOCATED or
       ISSUED entry
     - Pass
     - The victim's record moves into that entry, with no new entry and no
       BISnp. The victim way takes (tag, meta value, ID).
   * - R7
     - Miss, full set, no such entry
     - Pass
     - A new entry is allocated with the victim's record and its BISnp is
       queued. The victim way takes (tag, meta value, ID). With no entry for
       E5, the Req parks on the wait list and nothing is written.

The victim way is bit 0 of the request's tag (line bit 13).

6.2 Host RwD
~~~~~~~~~~~~

A host RwD is a write-back unless its opcode is BIConflict. While M is
ALLOCATED or ISSUED and has a record, the requester owns the line when the
record's state is A and its ID equals the request's. In every other case (no
M, M without a record, or M ANSWERED) the requester owns the line when the
request hits a way in state A whose stored ID equals the request's. Once its
BIRsp is in, an entry's replays may grant the line again, so its record no
longer names the owner. The rules are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 24 36

   * - Rule
     - Condition
     - Outcome
     - Table
   * - W1
     - Opcode BIConflict
     - Pass, never checked and never parked
     - Nothing written
   * - W2
     - Not the owner
     - Drop, counted in ``DROP_WB_UNOWNED``
     - Nothing written
   * - W3
     - Owner, M is ALLOCATED or ISSUED
     - Pass
     - Nothing written
   * - W4
     - Owner, M is ANSWERED
     - Park on M (checked now, not at replay)
     - Nothing written
   * - W5
     - Owner, no M
     - Pass
     - The way takes the meta value as its state (I frees the way)

W1 and W3 let the write-backs and conflicts on which the host's BIRsp depends
leave without waiting for that BIRsp.

6.3 RwD replays
~~~~~~~~~~~~~~~

A replayed RwD was checked when it was parked, and it is never checked again.
The rules are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 24 36

   * - Rule
     - Condition
     - Outcome
     - Table
   * - P1
     - M is ANSWERED
     - Park on M
     - Nothing written
   * - P2
     - M is ALLOCATED or ISSUED, or no M
     - Pass
     - Nothing written

P2 passes a replayed write-back while a newer entry for its line waits for a
BIRsp, because the host may send that BIRsp only after the write-back has
completed.

6.4 BIRsp updates
~~~~~~~~~~~~~~~~~

An accepted BIRsp is never forwarded. Its table write is given in the table
below, and it is the only table write made for the entry.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Rule
     - Condition
     - Table
   * - U1
     - The entry has no record (BI request entry)
     - The way that holds the line, if any, becomes I
   * - U2
     - The entry has a record (victim or holder entry)
     - Nothing written, and the BIRsp does not use the lane

7 Replay and ordering
---------------------

The serializer has 64 slots. A parked request keeps its header and class in
flip-flops and the data of an RwD in the replay buffer, at the address of its
slot, and enters the serializer at the E6 edge. Each tracker entry has a list
of parked requests, in arrival order, and the wait list holds the requests
that found no free tracker entry. A slot is freed when its replay enters L1.

A replay passes two registers before L1. The pick register takes the front
request of one list, chosen round robin, starting after the list chosen last,
among the ANSWERED entries with parked requests and the wait list. The lists
are taken in order of entry index, with the wait list after the highest entry,
and after core reset entry 0's list counts as the one chosen last. At a later
edge the request loads the replay head register beside L1 and takes its east
credit. A replay loads only while its class's credit counter exceeds that
channel's present west ready (0 or 1), so that a west handshake at the same
edge still has its credit. In a cycle in which the pick register holds a
replay that fails this test, the west ready of its class is loaded 0 at the
edge. West handshakes of that class therefore stop one cycle after the
replay starts to wait. A cycle in which the replay passes the test but does
not load, because the head is not free or an RwD park write has the replay
buffer, lets the ready be loaded from its other conditions at that edge.
The head can enter L1 from the next cycle on.

The data of an RwD replay is read from the replay buffer at the edge at which
its head loads, and goes from the macros straight into the L1 data register.
The replay buffer macros are single-port, so a park write has priority and an
RwD head does not load in a cycle with a park write. An RwD head that is not
taken is read again in every cycle without a park write, because the read
data is used only in the cycle after the read.

A request that matches an ANSWERED entry during its replay joins the end of
that entry's list. The order of replays from a superseded entry is given in
the Frondelite-SF Interface, section 5.5.

The wait list is picked at an edge only when a tracker entry other than one
that the E5 register is allocating was FREE in the cycle that ended at the
previous edge, and no earlier wait-list request is between the pick and the E6 edge, so
it replays one request at a time. A wait-list request that finds no entry
again goes back to the front of the wait list, so the wait list keeps its
order. The order between a request on the wait list and a newer request for
the same line is free.

Outside these lists, every message is decided in lane order, and forwarded
messages leave east in the order in which they passed E5. The completion of a
BI request is queued when its entry is freed, that is after every request
parked on the entry has passed E5, and completions leave east in that order.

8 Write buffer and merges
-------------------------

Each bank has a 2-entry write buffer (section 15.10) and a last-drained
register. A table write enters the buffer at E6. In a cycle in which the bank
is not read (no lookup for it in L1), the oldest entry is written into its way
macro at the next edge and copied into the last-drained register.

A lookup takes a reservation in its bank when it loads L1, so that its write,
if it makes one, finds a free buffer entry when it arrives (section 15.10). The bank's count is raised by one when a lookup for the
bank loads L1, lowered by one at the E6 edge when that lookup writes
nothing, and lowered by one when an entry drains. A write entering the buffer does not
change it. The arbiter sends a lookup to a bank only while the bank's count is
below 4.

A lookup must see every write to its set that is not yet in the macro at its
own read. Where the write of an older lookup is when the younger lookup looks for
it is given in the table below, with the stage that merges it.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Older lookup's write
     - Where it is during the younger's L4 cycle
     - Merged at
   * - Drained to the macro before the younger's read edge
     - In the macro
     - Read (L2)
   * - Drained at or after the younger's read edge
     - Last-drained register
     - L4
   * - Not yet drained
     - Write buffer
     - L4
   * - Two stages ahead
     - E5 register, entering the buffer at the next edge
     - L4
   * - One stage ahead
     - Being decided in E5
     - E5

At L4 the bank applies, in age order over the corrected ways, the last-drained
entry (if it drained at or after this lookup's read edge), each buffer entry
for the set, and the write held in the E5 register, so that the newest write
wins. At E5 the checker in the central band applies the write that the
lookup one stage ahead made, if it is for the same bank and set. Macro chip enables are 0
while ``scan_en`` is 1.

9 Credits and completions
-------------------------

The east Req and RwD channels use credits, so that the lane never stalls
between L1 and E6. Each class has an 8-bit counter that starts at 0 after core
reset and saturates at 255. The counter is changed at each edge as listed in
the table below.

.. list-table::
   :header-rows: 1
   :widths: 60 10

   * - Event at the edge
     - Change
   * - ``e_req_credit`` or ``e_rwd_credit`` is 1 (ignored in reset)
     - +1
   * - West handshake of that class
     - -1
   * - Replay of that class loaded into the replay head
     - -1
   * - Host message or replay of that class, dropped or parked at E5, leaves
       the E5 register (the E6 edge)
     - +1

The ready conditions that follow from the counters are given in the
Frondelite-SF Interface, section 2.3, and the number of credits needed for
full rate is derived in section 15.9.

Completions wait in a 32-entry queue, whose first entry is the
``e_bicmp_*`` output register, in the order in which their entries were
freed. An entry with a BI request is freed only while fewer than 32
completions are queued in that cycle; a completion taken at the same edge
does not make room.

10 Contention
-------------

A message meets contention when it is not chosen for L1 in the cycle after its
west handshake. This happens when one of the following holds in that cycle:

* an accepted BIRsp that needs the lane (rule U1) takes it,
* a replay takes the lane, or the replay head waits for a bank without room,
* a message of the other host channel takes the lane, or is the candidate
  and waits for a bank without room (a Req and a RwD taken in the same cycle
  enter L1 in consecutive cycles),
* an older message waits in the same skid register,
* the message's own bank count is 4 (section 8).

Every cycle of waiting adds one cycle to the message's west-to-east latency.
A dropped BIRsp, or one accepted for an entry with a record, does not use the
lane and is no contention. A stream of lookups that all write the table,
directed at one bank, is contention. After up to four back-to-back
lookups it settles at two back-to-back lookups in every four cycles, one every
two cycles on average, because every write needs a cycle in which the bank is
not read. A stream of lookups to one bank that write nothing is contention
too. Each holds its reservation for five cycles, so such a stream runs four
back-to-back lookups in every six cycles. The latency of a replayed message is not
fixed.

11 Operation after core reset
-----------------------------

After ``core_rst_n`` is released, every way of every bank is written with the
all-I codeword, all banks in parallel, in 256 cycles. ``STATUS`` bit 0 shows
the end of this sweep.

A quiet time of ``QUIET`` cycles (2,048 at reset) is counted from the release,
at the same time as the sweep. The counter is compared with the live register
value, so a write to ``QUIET`` can shorten or end it. Once over, the quiet
time stays over until the next core reset, and a later write does not reopen
it. ``STATUS`` bit 1 shows its end. During the quiet time every BIRsp is taken and dropped, counted in
``DROP_BIRSP_QUIET``, because any BIRsp arriving then answers a BISnp sent
before the reset, whose generation may repeat. The Req, RwD and BI request
ports stay closed until both the sweep and the quiet time are over, so no new
BISnp can be sent and no valid BIRsp can arrive in the quiet time. The BIRsp
port opens when the sweep is over.

The ready outputs are registered, and the core reset is released through two
synchronizer stages. Counted from the first ``core_clk`` edge at which
``core_rst_n`` is sampled high (edge 1), the sweep writes its last set at edge 258,
``w_birsp_ready`` can rise after edge 260, and with ``QUIET`` of 256 or more
the Req, RwD and BI request ports can open after edge ``QUIET`` + 4, so that
their first transfer is at edge ``QUIET`` + 5.

Configuration returns to its reset values, so ``CTRL`` and ``BI_ID`` must be
written again before the ports open wherever the expander uses values other
than 0.

12 Memories
-----------

The macros are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 22 20 16 8 34

   * - Wrapper
     - Kit macro
     - Size (um)
     - Count
     - Use
   * - ``fsf_sram_256x64``
     - ``fakeram_256x64``
     - 16.72 x 42.00
     - 16
     - One way of one bank
   * - ``fsf_sram_64x256``
     - ``fakeram7_64x256``
     - 33.25 x 46.80
     - 2
     - Replay buffer, 256 data bits each

The new SRAM release withdrew the 256x128 macro that first held both ways of a
bank. Each bank now uses two 256x64 macros, one per way, read in the same
cycle, and keeps its latency of three cycles from L1 to L4. The technology
set-up removes the withdrawn macro from the run-time copy of the platform, and
the build fails if an instance of it reaches a netlist or a layout.

Both macros are single-port, with all pins on M4 along one vertical edge and
obstructions on M1 to M4. Each is instantiated once in its wrapper, as
``u_macro``. Their Liberty views are typical only, so they carry a 10% derate,
and figures that rest on them are estimates. Both are simulated with the
project's own models, in which a write replaces the word, because the kit
model of ``fakeram_256x64`` ORs each write into the stored word and
``fakeram7_64x256`` has none. In these models a read at an edge with the chip
enable at 1 updates the read data, which holds otherwise. The design uses the
read data only in the cycle after the read.

13 Floorplan
------------

The core is a rectangle twice as wide, west to east, as it is tall,
314.28 x 157.14 um (section 15.2). It has three horizontal bands between a
west and an east column, as listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Region
     - Size (um)
     - Contents
   * - West column
     - 41.3 wide
     - Ingress skid registers, lane arbitration, tracker, BISnp output
       register, Req and RwD credit counters (section 15.9)
   * - North band
     - 233.0 x 46.8
     - Four bank tiles and one replay macro
   * - Central band
     - 233.0 x 63.5
     - 640-bit request and data path, decision logic
   * - South band
     - 233.0 x 46.8
     - Four bank tiles and one replay macro
   * - East column
     - 40.0 wide
     - Serializer header store, egress registers, completion queue, BI
       request input (together with the east end of the central band)
   * - North-west corner
     -
     - Register port logic and its synchronizers, near their pins

A bank tile holds the two way macros of one bank, mirrored so that their pin
edges face a vertical channel of 12 um between them. The channel holds the
bank's registers, tag compare, ECC and write buffer. Banks 0 to 3 stand in the
north band and banks 4 to 7 in the south band, west to east, 4 um apart. The
replay macros stand at the east end of the two macro bands, 6 um east of the
last tile, with their pins facing east toward the serializer. Placing the tracker in the west column lets the
one-cycle tracker match run from W0 without crossing the die.

The west and east signal pins are on M4 and M6. The north pins (register
port, clocks, resets and scan) are on M5 and M7, with ``core_clk`` at the
middle of the north edge. Signals are routed on M1 to M7, and M8 and M9 carry
only the supply mesh. The 512-bit bus runs horizontally in the central band on
M2, M4 and M6 and is kept off the macro bands. The bank address and data
routes leave the tile channels vertically on M3, M5 and M7, so the two sets of
routes cross on different layers. Over the macros only M5 to M7 are free.
Every region is planned at no more than the starting utilization, buffers
and clock cells included.

14 Clocking, power and scan
---------------------------

14.1 Clock tree and gating
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``core_clk`` tree is rooted in the middle of the central band, below the
clock pin, and balanced across the die, because the west and east port
registers are nearly the core's width apart and their skew must stay within
80 ps.
Each SRAM is clocked behind its own clock gate (section 19.5), and the tree
takes the gate as one of its nodes, with no separate macro tree, so that the
paths into and out of the macros see the same tree as their registers.
``reg_clk`` has a small tree in the north-west corner.

Clock gates (``ICGx1`` and larger, behind ``fsf_clock_gate``) enable the data
stages, tracker entries, serializer entries, the SRAMs and the holding
registers of the banks and the register block. Each gate is placed at the
centre of the clock pins that it drives. Their test enable is ``scan_en``,
except in the register block, which has no scan enable and uses
``test_mode``; both are 1 through scan shift, so every gate passes the
clock there.

14.2 Power grid
~~~~~~~~~~~~~~~

The supplies are ``VDD`` and ``VSS``. The grid's layers are listed in the
table below, and its sizes are derived in section 15.6. No signal is routed
above M7.

.. list-table::
   :header-rows: 1
   :widths: 14 22 20 44

   * - Layer
     - Width (um)
     - Pitch of each net (um)
     - Role
   * - M1, M2
     - 0.018
     - 0.54 (rows)
     - Cell rails
   * - M5
     - 0.12
     - 5.4
     - Carries the rails up, crosses the macros' M4 supply pins
   * - M8
     - 1.6
     - 10.8
     - Horizontal mesh, out to the die edge
   * - M9
     - 1.6
     - 10.8
     - Vertical mesh and the block's supply pins, out to the north and
       south edges

M5 joins M8 through via stacks of at most four rows of cuts, so that their
M6 and M7 pads stay within the 640 nm maximum width of those layers. The
cuts of V6 stand 78 nm apart and those of V8 114 nm, within the spacing
rules.

14.3 Scan
~~~~~~~~~

Scan flip-flops (``SDFH``) replace the plain flip-flops after the floorplan
and are stitched by location after global placement into 8 chains. Chains 0
to 6 hold ``core_clk`` registers and chain 7 holds ``reg_clk`` registers. The
reset synchronizer flip-flops keep their asynchronous clear and stay off the
chains, and no chain ends on a synchronizer's first stage. In RTL,
``scan_out`` is 0 and ``scan_in`` is unused. Macro chip enables are forced to
0 while ``scan_en`` is 1, so a shift never writes the tables or the replay
buffer.

14.4 Threshold voltages
~~~~~~~~~~~~~~~~~~~~~~~

Cells are mapped to RVT and LVT freely, and to SLVT only where timing needs
it. SLVT cells must be at most 35% of the cell count. They are 4.0% of the
synthesized cells (S16B) and 5.3% of the placed cells of layout F6. The share
is counted on the final layout, because the clock-tree and ECO stages swap
threshold voltages after placement.

15 Sizes and margins
--------------------

The sizes below are derived from the synthesis at 16 tracker entries with
the two-entry write buffer (S16B), from the macro views and from the
specification's limits.

15.1 Cell count
~~~~~~~~~~~~~~~

The tracker depth is set to the accepted value whose trial synthesis comes
nearest the planned 50,000 cells. With ``TRACKER_DEPTH`` at 32 the first
synthesis (R1) gave 85,675 logic cells, and the trial T16, with 16 entries,
gave 75,398. An entry therefore costs about 640 cells, and the accepted
depths of 16 to 40 span about 75,400 to 90,800 cells. The nearest is 16, and
the tracker holds 16 entries. Synthesis of the design at 16 entries (run S16)
gave 75,422 logic cells, 24,576 of them registers, and 25,339.3 um2 with the
macros. With the write buffer of every bank cut from four entries to the two
that can be filled (section 15.10), the synthesis S16B gives 66,610 logic
cells, 22,640 of them registers, and 24,234.7 um2 with the macros.

No depth in the accepted range reaches 50,000 cells. The specification's
``cells`` limit bounds the synthesized cells at 1.5 times its setting of
100,000, which the design meets. It does not bound the routed instances,
which also count taps, fill, the clock tree and the repair buffers.

The difference from the plan is in the registers. Their main groups, counted
from the RTL widths, are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Group
     - Registers
     - Count
   * - Serializer header store
     - 64 slots of 129 bits, with links and list pointers
     - about 9,000
   * - Data stages
     - RwD skid 2 x 640, Req skid 2 x 128, L1 to E5 5 x 640, east output
       768
     - 5,504
   * - Banks
     - 8 x (write buffer 2 x 120, last-drained entry, L2 to L4 registers)
     - about 4,800
   * - Tracker
     - 16 entries of 85 bits, BISnp queue and output register
     - about 1,600
   * - Completion queue
     - 32 x 16
     - 512
   * - Counters and snapshots
     - 7 x 2 x 32
     - 448

15.2 Outline
~~~~~~~~~~~~

The outline is computed from the synthesized netlist, with every flip-flop
counted at the size of the scan cell that replaces it after the floorplan. In
S16B the standard cells come to 11,842.2 um2 on that count and the macros to
14,348.0 um2 (16 x 16.72 x 42.00 um plus 2 x 33.25 x 46.80 um). At the
starting utilization of 53% the core area is (11,842.2 + 14,348.0) / 0.53 =
49,415 um2. With the width twice the height, the height is the square root of
49,415 / 2, or 157.19 um, which rounds to 582 rows of 0.27 um, or 157.14 um.
The width is 314.28 um, and the utilization 53.03%. With a margin of 2.16 um
on each side the die is 318.60 x 161.46 um, or 51,441 um2, within the
specification's goal of 55,000 um2. The four-entry buffer of S16 needed a die
of 326.16 x 165.24 um (53,895 um2).

Since release 1.3 the outline is fixed at that core and die, and the flow
no longer sizes it from the netlist; the utilization that each netlist
gives in it is reported (section 17.5).

The bands follow from the macros. The replay macro, 46.80 um tall, sets the
height of each macro band, so the central band is 157.14 - 2 x 46.80 =
63.54 um tall. A bank tile is 2 x 16.72 + 12 = 45.44 um wide. From the east
edge, the east column (40.0 um), the replay macro (33.25 um), a 6 um gap, four
tiles and three 4 um gaps take 273.0 um, which leaves a west column of
41.28 um. The floorplan stops if the west column falls under its minimum of
40 um.

15.3 Pins
~~~~~~~~~

The west edge has 968 signal pins and the east edge 856, counted from the
port list in the Frondelite-SF Interface, section 1. A 157.14 um edge offers
3,273 tracks on M4 (48 nm pitch) and 2,455 on M6 (64 nm pitch), so the west
pins use about one track in six of the two layers. The north edge has 97 pins
on 314.28 um of M5 and M7.

15.4 Port budgets
~~~~~~~~~~~~~~~~~

Port delays are counted from the mean clock arrival at the port registers.
What is left inside the slice for the path between the pin and its first or
last register is derived in the table below for each speed grade, with the
setup uncertainty and a 5% late derate taken off.

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 12 10 18 18

   * - Grade
     - Ports
     - Period (ps)
     - Outside (ps)
     - Left (ps)
     - Less 35 ps uncertainty
     - Less 5% derate
   * - 900 MHz
     - West (``w_*``)
     - 1,111
     - 500
     - 611
     - 576
     - 549
   * - 900 MHz
     - East (``e_*``)
     - 1,111
     - 390
     - 721
     - 686
     - 653
   * - 900 MHz
     - Register (``csr_*``)
     - 8,000
     - 4,000
     - 4,000
     - 3,965
     - 3,776
   * - 1.0 GHz
     - West (``w_*``)
     - 1,000
     - 500
     - 500
     - 465
     - 443
   * - 1.0 GHz
     - East (``e_*``)
     - 1,000
     - 390
     - 610
     - 575
     - 548
   * - 1.0 GHz
     - Register (``csr_*``)
     - 8,000
     - 4,000
     - 4,000
     - 3,965
     - 3,776

At 1.0 GHz an input path therefore has 465 ps less setup at the west edge
(443 ps after the derate) and 575 ps at the east edge (548 ps). Because the
port delays are counted from the mean clock arrival at the port registers,
the clock insertion cancels and is never added to these budgets.

The west budget pays for the input buffering, the wire and the setup of the
W0 register, or the clock-to-output and wire of an output register. It is the
reason that W0, the BISnp register and the west ready logic sit in the west
column, and the east registers in the east column. Every ready and valid
output comes from a register with no more than a small gate after it.

15.5 Clock budget
~~~~~~~~~~~~~~~~~

The clock margins are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Item
     - Value
     - Reason
   * - Setup uncertainty
     - 35 ps
     - Jitter and tree variation, from the specification's limits
   * - Hold uncertainty
     - 8 ps
     - From the specification's limits
   * - Skew between west and east port registers
     - 80 ps (7.2% of the period at 900 MHz, 8.0% at 1.0 GHz)
     - The port registers are nearly the core's width apart, and each port
       budget is counted from the mean arrival
   * - On-chip variation
     - 5%, early and late
     - On cells and nets
   * - Macro derate
     - 10%
     - The macros have typical views only

With the setup uncertainty and the late derate, a ``core_clk`` stage has
(1,111 - 35) / 1.05 = 1,025 ps of path delay at 900 MHz and
(1,000 - 35) / 1.05 = 919 ps at 1.0 GHz. Because every port register is
within 80 ps of every other, none is more than 80 ps from the mean arrival,
and a balanced tree keeps each within about 40 ps of it. That offset comes out
of the port budgets in section 15.4. The tree is rooted at the middle so that
the west and east branches are equally long, about 165 um each.

15.6 IR drop
~~~~~~~~~~~~

The static drop is held to 3% of the supply on each rail, 21 mV on ``VDD``
and 21 mV on ``VSS`` at the typical 0.70 V. The slice is one level, so the
budget is not divided inside it. The block is fed over its M9 pins, which are
the whole M9 straps.

The currents come from the sustained workload on the final netlist at the
typical corner. In the sign-off run SO3 of the depth-16 layout the block drew
102.5 mW, 146 mA at 0.70 V. The macros take 69.1 mW of it, 3.8 mW each on
average: about 2.55 mW by their Liberty views and the 1.2 or 2.0 mW that the
specification's limits add to each. A way macro therefore draws about 5.5 mA over 16.72 x 42 um,
or 7.8 uA/um2, in the two macro bands. The standard cells draw 33.3 mW over
the rest of the core, about 1.3 uA/um2. The macro bands therefore set the
grid.

The first grid had M5 straps every 10.8 um and M8 and M9 straps every
21.6 um. Its drop reached 26.3 mV (3.76%) at a bank tile's channel on the
south edge, where the rows were fed by one M5 strap 13.5 um below the
nearest M8 strap. An M5 strap of 0.12 um has 3.9 ohm/um, so the drop there
grows with the square of the distance between M8 straps. The grid therefore
halves both pitches. No point is then more than 5.4 um of M5 from an M8
strap of its net, and no rail more than 2.7 um from an M5 strap. A way macro
is crossed by three M5 straps of each net and four M8 straps, so its current
reaches the mesh over about twelve via stacks of 7 ohm each (four cuts on
each of V5, V6 and V7), about 0.5 mA and 3.2 mV a stack. M8 and M9 cost no
signal tracks, and the M5 straps take 4.4% of M5's tracks. The drop of this
grid in SO3 was 8.6 mV (1.23%) on ``VDD`` and 5.6 mV (0.80%) on
``VSS``, with the macros' power taken from their typical views, so the
figures are estimates. With the two-entry write buffer (layout F6, run SO6)
the block draws 99.2 mW, 69.1 mW of it in the macros, and the same grid
drops 8.6 mV (1.23%) on ``VDD`` and 6.2 mV (0.88%) on ``VSS``. The layout
F13 of release 1.2 (run SO9) draws 99.6 mW at 900 MHz and 110.3 mW at
1.0 GHz, 69.1 and 76.7 mW of it in the macros, and drops 1.25% on ``VDD``
and 0.89% on ``VSS`` at 900 MHz, 1.39% and 0.98% at 1.0 GHz.

15.7 Throughput
~~~~~~~~~~~~~~~

The slice takes one request and one 64-byte write beat per cycle, so its
sustained write rate is 64 bytes per cycle, 57.6 GB/s at 900 MHz and
64.0 GB/s at 1.0 GHz. One lane is enough because the slice's share of two x16
links carries fewer than 900 million M2S messages per second. The figures
that follow are those of the 900 MHz grade. BIRsp updates and replays take
lane cycles. At 27 million back-invalidates per second (section 15.8), one
BIRsp cycle each takes at most 3.0% of the lane (BIRsps of victim and holder
entries take none) and one replayed write-back each another 3.0%, so a
write-back stream then runs at 54.1 to 55.9 GB/s, which is contention.

15.8 Tracker depth
~~~~~~~~~~~~~~~~~~

An entry is held for about one host round trip, from its BISnp to its BIRsp.
At a round trip of 600 ns, 16 entries sustain 16 / 600 ns, about 27 million
back-invalidates per second. The accepted range of 16 to 40 entries gives
about 27 to 67 million per second. The depth is 16, the accepted depth
whose synthesis comes nearest the planned size (section 15.1). The entry
index has 6 bits, which allows at most 64 entries. A BIRsp whose index is 16
or more is out of range and is dropped (section 5.4).

15.9 East credits
~~~~~~~~~~~~~~~~~

A credit is taken at the west handshake (edge 0), and the message is taken
east at edge 7. A receiver that returns the credit in the cycle after it takes
the message raises the counter at edge 8, and the credit can be taken again at
the handshake of edge 9. The shortest credit loop is therefore 9 cycles, and
N credits give at most N / 9 of the full rate (two credits would give
12.8 GB/s at 900 MHz and 14.2 GB/s at 1.0 GHz). Full rate needs 12 credits
per class, which covers the 9-cycle loop and allows the receiver 3 further
cycles between taking a message and returning its credit. The loop and the
12 credits are the same at both speed grades, because the grades share the
RTL.

The Req and RwD credit counters are placed in the west column beside the
ingress. The credit taken at the west handshake arrives late, behind the
500 ps input delay, and in release 1.1, whose counters stood in the east
column, that path missed the 1.000 ns cycle (section 16.4). The returned
credits still enter the counters in the cycle in which they arrive from the
east pins, so the loop stays at 9 cycles. One more register in that return
path would make a 10-cycle loop, which needs 13 credits for full rate and so
a revision of the interface.

15.10 Write buffer and serializer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In a one-bank stream of writing lookups, a reservation lives 6 cycles, from
the L1 edge to the drain of its write, so at one lookup every two cycles three
are outstanding when the arbiter decides on the next. Four reservations are
therefore the least that sustain that rate.

The buffer holds fewer writes than that, because a reservation also covers
the lookup's five cycles in L1 to E5. A third write could enter the buffer
only at the E6 edge of a cycle in which two writes are held after the shift
and nothing drains, which, with the sweep over and ``scan_en`` at 0, means
that a lookup for the bank is in L1. That lookup was
admitted in the cycle before, when the writing lookup was in L4 and the two
held writes were already counted, one of them possibly still in E5. In that
cycle either an entry drained, and was still counted, or the bank was read by
another lookup in L1, since an empty buffer cannot hold two writes one edge
later. Either way the count was 4, and the lookup could not have been
admitted. At most two writes are therefore ever buffered, and the
buffer has two entries. Both are filled when two writing lookups enter L1 in
consecutive cycles and a third lookup for the bank is in L1 in the cycle
after the first write enters the buffer.

The bound rests on two rules of the slice. A bank is sent a lookup only
while its count is below 4, and only after its sweep is over (section 11),
because no entry drains while the bank sweeps. Nothing drains while
``scan_en`` is 1 either, so the bound holds in the functional mode only.
``make proof`` proves it on one bank whose inputs are free apart from these
rules, ``scan_en`` at 0, a reset in the first cycle and the lookup stages,
which reach L1 one edge and E5 five edges after the lookup is sent. The same
proof shows that the count always equals the bank's lookups in L1 to E5 plus
its buffered writes, and never exceeds 4.

The serializer's 64 slots are the 64 rows of the replay buffer (two macros of
256 bits each, 512 bits per row).

Every Req and RwD from its west handshake, and every replay from its L1
edge, to the E6 edge may still park, so
the west ready rules keep a free slot for each of them (Frondelite-SF
Interface, section 2.3). The ready outputs are registered and both channels
can hand over a message at the same edge, so two slots are kept in hand. A
host RwD parks only on an ANSWERED entry, whose list replays without any host
action, while parked Reqs can wait for a BIRsp that the host sends only after
its write-backs have completed. Reqs therefore leave the last 8 slots to
write-backs. A write-back counts against the free slots for 6 edges, from
its handshake to the E6 edge, so a stream of one per cycle holds 6 of them,
and with the two in hand it needs 8. Write-backs thus keep their full rate
while parked Reqs fill the rest of the serializer.

15.11 Estimates
~~~~~~~~~~~~~~~

The bank read stage (L2 to L3), the replay buffer read and the paths into the
macros rest on typical-only macro views, derated by 10%. Their timing, the
macro power in section 15.6 and the IR drop that follows from it are
therefore estimates.

16 Speed grades
---------------

The block is released in two speed grades, 900 MHz and 1.0 GHz, both at SS,
0.63 V and 100 C. The grades share the RTL, the outline and the routed
layout. That one layout is closed against the 1.0 GHz constraints, so the
900 MHz grade is met with the margin of its 111 ps longer period. Each grade
has its own sign-off configuration and limits, and both configurations read
the same layout. The constraints of both grades are written once for each
mode, and the ``core_clk`` period is taken from the grade's ``CORE_PERIOD``
(1111 or 1000 ps).

16.1 Items set by the period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The items that follow from the ``core_clk`` period are listed in the table
below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - 900 MHz
     - 1.0 GHz
   * - ``core_clk`` period
     - 1.111 ns
     - 1.000 ns
   * - Maximum delay of the register-port crossing and of the raw resets,
       in ``func`` and ``shift``
     - 1.111 ns
     - 1.000 ns
   * - Sustained write throughput, one 64-byte RwD beat per cycle
     - 57.6 GB/s
     - 64.0 GB/s
   * - West-to-east latency of 7 cycles
     - 7.78 ns
     - 7.00 ns
   * - BI request to BISnp, at most 6 cycles
     - 6.67 ns
     - 6.00 ns
   * - Macro power added for the static drop, ``fakeram_256x64`` and
       ``fakeram7_64x256``
     - 1.2 and 2.0 mW
     - 1.34 and 2.23 mW
   * - Period of the testbench and of the power run
     - 1.111 ns
     - 1.000 ns

The macro power of the 1.0 GHz grade is the 900 MHz figure scaled with the
clock and rounded up. The testbench and the power run take their period from
the design description of their grade.

16.2 Items common to both grades
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The items that do not depend on the period are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Value at both grades
   * - Port delays
     - West 500 ps, east 390 ps, register port 4 ns of ``reg_clk``
   * - Setup and hold uncertainty
     - 35 ps and 8 ps
   * - Clock skew over every sink
     - At most 80 ps
   * - Clock-pin slew
     - At most 60 ps
   * - SLVT share
     - At most 35% of the cells, counted on the final layout
   * - Static IR drop
     - At most 3% on each rail
   * - Outline
     - Core 314.28 x 157.14 um, die 318.60 x 161.46 um (section 15.2)
   * - Layers
     - M1 to M7 for signals, M8 and M9 for the supply mesh
   * - ``reg_clk``
     - 125 MHz
   * - Scan shift
     - 100 MHz
   * - East credits for full rate
     - 12 per class, for a 9-cycle loop (section 15.9)

The port delays belong to the link layer's channel and to the neighbouring
blocks, which do not speed up, so at 1.0 GHz the whole 111 ps comes out of
the budgets inside the slice (section 15.4).

16.3 Path classes
~~~~~~~~~~~~~~~~~

Timing at 1.0 GHz is judged by path class. The classes are listed in the
table below.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Class
     - Paths
   * - West ports
     - ``w_*`` inputs to the skid and ready registers, and the west outputs
   * - East ports
     - ``e_*`` inputs and outputs
   * - Egress credits
     - West handshake to the Req and RwD credit counters
   * - Bank read
     - Way macro read into the tag compare and the L3 registers
   * - Write-buffer merge
     - L3 to L4 in the bank tile, through the set compare, the hit and the
       merge
   * - Tracker match
     - L1 match against every entry, and the allocation for a BI request
   * - Lane arbitration
     - Ingress skid registers to L1
   * - Serializer
     - List heads and replay order, from the tracker state and the last-list
       register
   * - Checker
     - L4 to E5, the decision and the record
   * - Register-port crossing
     - ``reg_clk`` to ``core_clk`` and back, bounded by the period

16.4 Release 1.1 at 1.0 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Layout F6 of release 1.1 was timed by sign-off with the 1.0 GHz constraints
before any change (run G1). It missed by 25.1 ps at SS in the functional
mode, from ``w_rwd_valid`` to ``u_egress.rwd_credit_count[2]``, with 46 of
47,106 endpoints failing and a total negative slack of -366.8 ps. Its slack
in each mode and corner is given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Check
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - Setup, ``func``
     - -25.1
     - +112.3
     - +183.6
   * - Setup, ``shift``
     - +119.7
     - +428.0
     - +602.2
   * - Hold, ``func``
     - +21.9
     - +15.8
     - +9.5

The failing ends at SS fall into the classes listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 54

   * - Class
     - Ends
     - Worst (ps)
     - Paths
   * - Serializer
     - 20
     - -14.4
     - ``last_list`` to ``list_head`` (13), tracker state to ``list_head``
       (7)
   * - Egress credits
     - 14
     - -25.1
     - ``w_rwd_valid`` to the RwD credit count (8), ``w_req_valid`` to the
       Req credit count (6)
   * - West ports
     - 11
     - -18.0
     - ``w_rwd_data`` to the RwD skid register (8), ``w_birsp_msg`` to the
       BIRsp skid register (1), ``w_req_valid`` to ``w_req_ready`` and to
       the headroom register (2)
   * - Write-buffer merge
     - 1
     - -13.1
     - ``l3_set`` to ``l4_hit`` in bank 6

The flow's own extraction of the same layout read -39.8 ps at SS, with 143
failing ends, so the flow started its closure from about -40 ps and not from
-25 ps.

16.5 Release 1.2 at both grades
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release 1.2 layout F13 closes each class at its cause without an RTL
change. The credit counters are fenced beside the Req and RwD valid pins
in the west column, every input has its port buffer at its pin, and the
clock tree is built to a 25 ps skew bound. Its sign-off figures (run SO9)
are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 900 MHz
     - 1.0 GHz
   * - Setup, ``func`` (SS / TT / FF)
     - +129.5 / +262.3 / +337.8 ps
     - +18.5 / +151.3 / +226.8 ps
   * - Hold, ``func`` and ``shift`` (SS / TT / FF)
     - +32.5 / +17.7 / +6.0 ps
     - +32.5 / +17.7 / +6.0 ps
   * - Power on the workload at TT
     - 99.6 mW
     - 110.3 mW
   * - Static drop, ``VDD`` / ``VSS``
     - 1.25% / 0.89%
     - 1.39% / 0.98%

At 1.0 GHz the worst class is the west ports, from ``w_rwd_data`` to the
RwD skid register, and every other class keeps more than 40 ps at SS.

17 Spare cells and metal-only changes
-------------------------------------

A block in a chip takes a late fix as a metal-only change: every base layer
stays as it is, and only the interconnect changes. Release 1.3 builds the
base layers for that, with no change of function: spare cell groups, a
revision byte in ``ID`` that a metal change can set, and a scripted
metal-only change stage that sign-off's ``frozen`` check judges. In
release 1.3 ``ID`` still read 0x46534601, and the locked testbench passed
as it stood. The groups, the revision ties and the change stage stay in
release 2.0 (section 19).

17.1 What a metal-only change may do
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change keeps every instance, with its master, position and
orientation, fill and taps included. It may change wires and vias on M1 to
M7, reconnect pins of existing instances, and route again. It adds,
removes, moves, sizes and swaps no cell, so a late fix uses only cells that
are already in the layout. A change of threshold voltage is a change of
master (the LVT and SLVT twins of a cell share its footprint but not its
implant layers), so it is not metal-only either. The pins and the outline
stay as they are. Sign-off's ``frozen`` item ``base_layers`` compares every
instance of the changed layout with the base layout; no project comparison
of base layers is written, since the layout's GDS layer map holds only the
gate layer and V0 below M1 and would not see a threshold-voltage swap.

17.2 Spare groups
~~~~~~~~~~~~~~~~~

A spare group holds the 13 cells listed in the table below, all in LVT like
the logic around them.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Cells
     - Count
     - Use
   * - ``NAND2xp33``, ``NOR2xp33``
     - 2 each
     - Gates of a fix
   * - ``INVx1``
     - 2
     - Inversion, or a delay of one gate
   * - ``AOI22xp33``
     - 1
     - A two-way selection
   * - ``XOR2xp5``
     - 1
     - A compare or a parity
   * - ``BUFx4``
     - 1
     - A repeater for a long new wire
   * - ``SDFHx1``
     - 2
     - A register (its only output is QN)
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - Constants for the fix; the tie-low drives the group's inputs

Every spare input is tied by the group's net ``spare_gNN_tie_net`` to its
tie-low cell, so a change disconnects a pin from that net and connects it
to logic; the outputs have no load. The combinational spares, the two ties
and the tie net are dont_touch, so no repair or tie-fanout step touches
them. The spare flip-flops are left free, because a dont_touch flip-flop
stops the tree builder: their clock pins are ordinary sinks of the
``core_clk`` tree, balanced with the others and counted in the skew over
every sink, and their data, scan-enable and scan inputs are tied low. There
is no spare clock gate, since a gate balanced as a sink would clock its
flip-flops one gate delay late (design review, MO-5). The spare flip-flops
are on no scan chain; the scan check lists them by name.

The groups are layout cells, not RTL, since synthesis would remove cells
with no loaded output (design review, MO-1). A flow stage creates them after
global placement and before legalization. It finds the standard-cell
regions from the core, the macros and their halos: the west and east
columns, the central band between the macro bands, and each channel between
two macros of a band (the tile channels and the gaps beside the replay
macros). Each region gets a regular grid with the fewest points that leave
no point of the region more than 26 um (Manhattan) from a grid point, and a
group stands at each point, moved to the nearest place clear of the credit
counters' fence and of the rows of the west and east port registers. The
4 um left for the group's own extent and for legalization keeps every
standard cell within 30 um (Manhattan) of a whole group, which a project
check measures on the final layout: the distance to a group is that to the
farthest of its 13 cells.

A spare gate's wires to the logic that it joins are therefore at most about
30 um long. The spares are the kit's smallest gates, so a spare gate that
drives such a wire itself takes 65 to 100 ps at SS, with an output slew
near 200 ps, and one that drives a neighbour in its group takes 15 to 50
ps. On the layout of release 1.4 (run E2, section 18.3) the eight spare gates
of the change took 15 to 50 ps each at SS, the ``BUFx4`` that drives the
change's one long wire (32 um) included. A fix on a path with less setup
slack than its gates take needs a stage of its own (a resynthesis and a new
layout), not a metal-only change. The integration notes give the worst
setup slack of each path class at 1.0 GHz, so that a fix knows where a
spare gate fits.

The outline stays as in release 1.2. The counts, area and utilization of
the release 1.3 layout are given in section 17.5.

17.3 Revision byte
~~~~~~~~~~~~~~~~~~

The low byte of ``ID`` is the revision. It is driven by eight
metal-programmable bits in one RTL wrapper, ``fsf_metal_id``, inside
``fsf_csr``, so that the register port unit keeps its ports. Each bit has a
tie-high and a tie-low cell side by side, and the bit's net is connected to
one of them. Synthesis keeps all 16 tie cells, the unloaded ones included,
and the 8 bit nets as signals into the read multiplexer: a constant
propagated into the multiplexer would leave nothing for a metal change to
reconnect. The layout flow holds the ties and their nets dont_touch and
puts each bit's two ties side by side after global placement; the wrapper
stands beside the register port's read multiplexer in the north-west
corner. A project check counts the 16 cells and the 8 nets reaching the
read registers after synthesis and on the final layout.

The wrapper's parameter ``REVISION`` gives the connection of each bit. Its
default, the revision of the release, may be set by the macro
``FSF_METAL_REVISION``. The revision stayed 0x01 in release 1.3, since the
function was unchanged, and the metal-only change of release 1.4 advanced
it to 0x02 (section 18). Release 2.0 sets 0x10 in the RTL (section 19).
The value of each release is given in the Frondelite-SF Interface,
section 4.5.

17.4 Change stage and its sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A change is a readable Tcl script that names the instances and pins that
it reconnects, found by query. The change stage runs one or more of them,
in order, on a copy of the final database: incremental global routing, the
reconnections, the old wiring of every touched net destroyed (design
review, MO-2), global and detailed routing of those nets, and the variant's
database, DEF, netlist, SPEF and GDS in a build folder of its own. The
stage stops before writing where any instance changed its master, place or
orientation, or where the router left a violation.

In release 1.3 the first change, a revision change from 0x01 to 0x02,
moved the loads of bit 0 to its tie-low cell and those of bit 1 to its
tie-high cell, and the configuration ``frondelite_sf_metal``
signed off that change alone, at the 1.0 GHz grade and without the bench,
gate simulation, coverage, mutants, power and drop, since the locked
testbench reads revision 0x01 (run M1, SIGNOFF PARTIAL by design). Release
1.4 folds it into the change of section 18, which runs the revision change
first and is signed off whole at both grades by its own configurations;
``frondelite_sf_metal`` is withdrawn. The two faults that showed it catching
wrong changes (design review, MO-3) move to those configurations: one cell
moved by one site must fail ``frozen``, and the changed layout described
against the RTL of revision 0x01 must fail ``rtl``. In release 2.0 the
stage's change is the revision change from 0x10 to 0x11, checked by the
project's own checks (section 19.3).

17.5 Figures of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release 1.3 layout holds 57 groups: 10 in each of the west and east
columns (2 by 5), 27 in the central band (9 by 3), one in each of the eight
tile channels and one in each of the two gaps beside the replay macros. They
are 741 cells of 83.1 um2, 1.1% of the 67,697 synthesized cells, and 114 of
the 22,705 ``core_clk`` sinks are spare flip-flops. Every standard cell
stands within 27.1 um of a whole group. The outline stays at a core of
314.28 x 157.14 um and a die of 318.60 x 161.46 um: the synthesized cells
and macros fill 53.15% of the core at the floorplan (53.08% in release
1.2), and 53.32% with the groups.

18 Uncorrectable-error flag (release 1.4)
-----------------------------------------

This section is the record of release 1.4, which stays at its own commit
(127861e). From release 2.0 the flag is part of the RTL (section 19), and
the ECO's patches, change script and configurations described here are no
longer in the tree. Release 1.4 is the first change of function made on
release 1.3's base layers alone. ``STATUS[2]`` becomes a sticky flag for uncorrectable table
errors and the revision becomes 0x02, so that ``ID`` reads 0x46534602, and
every cell of the change is a spare cell of layout S3. The change is an ECO
on the frozen design. The repository keeps release 1.3's RTL, testbench and
layout scripts, so ``make`` rebuilds S3 from the checkout, byte for byte.
The ECO is a change script on a copy of S3's final database, its RTL and
testbench changes are patches in ``eco/uncorrectable_flag`` that ``make``
applies to a copy of the sources in ``build/eco/src``, and it has sign-off
configurations of its own (design review, ME-1).

18.1 Function
~~~~~~~~~~~~~

The flag is one register in ``fsf_csr``, ``uncorrected_seen``, beside the
event counters, whose event and clear inputs it shares, so ``fsf_csr`` keeps
its ports. Its next state is ``|inc_ecc_uncorrected | (flag & ~clear)``,
where ``clear`` is the counter clear register that a ``SNAPSHOT`` write with
bit 1 sets. Like the counters and every ``core_clk`` control register, it is
reset synchronously by the synchronized core reset, so a register reset
alone leaves it as it is. ``STATUS[2]`` reads it. The interface gives the
edges (Frondelite-SF Interface, section 4.3). The event path has room at
1.0 GHz (section 18.3), so the flag is set at the E6 edge at which the
``ECC_UNCORRECTED`` counter takes the event, with no register stage.

18.2 Cells and connections
~~~~~~~~~~~~~~~~~~~~~~~~~~

The change runs in the change stage of section 17.4, after
``metal/revision_02.tcl``. It takes the cells listed in the table below
from groups g07, at (31.6, 112.0) um beside the counters and the counter
clear register, and g09, at (31.6, 143.6) um beside the read data register.
The spare flip-flop has no reset pin and only a QN output, so the reset is
folded into the next-state gate. Each AOI22 takes one net on both pins of
its first pair, so the change needs no tie-high cell: the groups' tie-high
cells have no net in S3, and sign-off's netlist comparison counts a cell
without a net in the base as added once it gains one (run V1 read
``cells_added`` 2 for a first version that used two of them, while
``frozen`` found no change of any instance).

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Spare cell
     - Cell
     - Function
   * - ``spare_g07_dff_0``
     - ``SDFHx1``
     - The flag register; QN is ``~flag``
   * - ``spare_g07_nor2_0``
     - ``NOR2xp33``
     - ``~event`` from the two increments of the counter
   * - ``spare_g07_inv_0``
     - ``INVx1``
     - ``flag`` from QN
   * - ``spare_g07_nand2_0``
     - ``NAND2xp33``
     - ``~(flag & ~clear)``, with ``~clear`` from the clear register's QN
   * - ``spare_g07_aoi22_0``
     - ``AOI22xp33``
     - Next state, ``~(reset | (~event & ~(flag & ~clear)))``, with the
       reset on both pins of its first pair
   * - ``spare_g07_nor2_1``
     - ``NOR2xp33``
     - ``flag & sel``, with ``~sel`` the STATUS decode of the base netlist
   * - ``spare_g07_buf4_0``
     - ``BUFx4``
     - Drives ``flag & sel`` over the one long new wire, 32 um to g09
   * - ``spare_g09_aoi22_0``
     - ``AOI22xp33``
     - ``~(read[2] | (flag & sel & access))``, with ``read[2]`` on both pins
       of its first pair
   * - ``spare_g09_inv_0``
     - ``INVx1``
     - The new next state of ``read_data[2]``

The read data register keeps its enable as the base netlist builds it: its
old next state, ``access ? read_value[2] : read_data[2]``, becomes the
AOI22's first term, so the flag reaches ``read_data[2]`` only in an access
to ``STATUS``, where ``read_value[2]`` is 0. A flat netlist keeps only the
registers' names, so the base nets that the gates read are found by their
logic function. ``scripts/eco_nets.py`` propagates truth tables from the
registers named below through the cells' Liberty functions and lists each
net that computes a wanted function; of each list, the change takes the net
with a pin nearest to the spare cell. The STATUS decode is such a net of the
base netlist (the read multiplexer's ``~(access_addr == 4)``), so no spare
gate rebuilds it from the address register's bits.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Function
     - From the registers
     - Net taken (layout S3)
   * - ``inc[0]``, ``inc[1]``
     - ``e5_valid & e5_double[0]``, ``e5_valid & e5_double[1]``
     - ``net11926``, ``_038245_``
   * - ``~clear``
     - QN of ``clear_counters``
     - ``_022329_``
   * - Core reset, asserted high
     - ``~(stage2 | test_mode)`` of the core reset synchronizer
     - ``net12398``
   * - ``access``
     - ``request_toggle_sync ^ ack_toggle``
     - ``net4881``
   * - ``~sel``
     - ``~(access_addr == 4)``
     - ``net5537``

The flag flip-flop's scan-enable and scan inputs stay on g07's tie net, so
it is on no scan chain. Stitching it in would lengthen one chain and change
the shift order that the base layout's chains are tested with, and no
metal-only change can rebalance them. The scan check lists it by name as a
functional flip-flop off the chains, beside the 113 spare flip-flops that
stay unused.

18.3 Timing
~~~~~~~~~~~

The changed copy is timed in the flow's own extraction before sign-off, at
both grades, for setup at SS and hold at FF in ``func`` and ``shift``, with
the worst path through every cell that the change took (``make
eco-timing``). The figures of the layout of run E2 are given in the table
below, as the least slack of the paths through the taken cells and the worst
slack of the whole layout.

.. list-table::
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - Grade
     - Mode
     - Setup, taken cells (ps)
     - Setup, layout (ps)
     - Hold, taken cells (ps)
     - Hold, layout (ps)
   * - 900 MHz
     - ``func``
     - +281.7
     - +140.7
     - +43.3
     - +8.0
   * - 900 MHz
     - ``shift``
     - +300.5
     - +299.4
     - +43.3
     - +8.0
   * - 1.0 GHz
     - ``func``
     - +170.7
     - +29.7
     - +43.3
     - +8.0
   * - 1.0 GHz
     - ``shift``
     - +189.5
     - +188.4
     - +43.3
     - +8.0

The least setup slack is that of the register port's read path into
``read_data[2]``, from ``bit_a[2]`` of ``ERR_INJECT`` through the read
multiplexer and the two gates of g09, which add 76 ps to it. At SS the
gates took 15 ps (``INVx1`` driving within its group) to 50 ps (``BUFx4``
driving the 32 um wire), ``NAND2xp33`` 31 ps, ``NOR2xp33`` 35 and 49 ps,
``AOI22xp33`` 44 and 48 ps, and the flag flip-flop 71 ps from clock to QN
(design review, ME-2). At 1.0 GHz in ``func`` the layout's worst slacks
equal those of S3 in the flow's final report (+29.7 ps setup at SS, +8.0 ps
hold at FF), since no path that limits S3 passes through the change.

18.4 Spares after the change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 30 um reach of section 17.2 is a rule of the base layout, which the
spare check holds on S3. On a changed layout the check lists the cells taken
by the change, which must equal the change's own list, requires every other
cell of each group in place with its inputs on the tie net, and gives the
reach over the groups that stay whole and, for each cell type, the distance
to the nearest unused cell of that type, without a limit (design review,
ME-4). On the layout of run E2, 55 groups stay whole and the worst distance
from a standard cell to one of them is 45.8 um, in the north-west corner
beside g07 and g09. The nearest unused cell of each type is at most
44.6 um away (``AOI22xp33``), 31.1 um (``BUFx4`` and ``NOR2xp33``), and
25.4 to 26.8 um for the other types.

18.5 Sign-off
~~~~~~~~~~~~~

``frondelite_sf_eco`` and ``frondelite_sf_eco_1ghz`` sign off the changed
layout at the two grades. Each includes its grade's locked limits and the
common settings, describes the patched RTL and testbench in the copy
(``design_eco.json``, ``design_eco_1ghz.json``), names the change stage's
DEF and GDS and the patched RTL's synthesis, and has ``[frozen]`` with
``start`` at the rebuilt S3's final DEF and ``keep`` holding
``base_layers``, ``pins`` and ``outline``. Their own target is a metal-only
change: no cell added, removed, resized or moved, which goals hold on
sign-off's figures ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved``. Whole runs take every
check, the patched testbench on the changed netlist included, so the spare
cells' logic is simulated at gate level. The equivalence and RTL proofs
match the RTL's ``uncorrected_seen`` to ``spare_g07_dff_0``. Both
configurations carry the moved-cell fault and the fault of the changed
layout described against the RTL of revision 0x01.

The testbench patch changes the four files that read ``ID`` or ``STATUS``
as a whole and nothing else, and puts the flag's tests into the existing
runs' tasks, since the top bench's list of twelve runs is locked (design
review, ME-3). The unit bench of the register port runs on the patched
``fsf_csr`` with the flag in its model of ``STATUS``.

Before the change, the stage compares the rebuilt base's final DEF with
the SHA-256 of layout S3, 237263590d4dcb54694db480df53b7081c39aca904d7861b28c9049260852aa5,
which ``eco/uncorrectable_flag/base.sha256`` holds, and stops on a
difference (design review, ME-5). ``make signoff`` signs off the base layout
S3 as ``frondelite_sf`` and ``frondelite_sf_1ghz`` and the changed layout as
``frondelite_sf_eco`` and ``frondelite_sf_eco_1ghz``, one run at a time.

19 Release 2.0
--------------

Release 2.0 is the next base-layer release of the slice. It takes the
function of release 1.4 into the RTL and then lowers the block's power, with
every target of both grades held. The work comes in two parts. Part 1
changes the function only (the flag register, the revision and the
testbench files that read ``ID`` or ``STATUS`` or model the counters), and
the whole testbench is locked again when it lands, before any power work,
so that power is gained from the design and never from the tests. Part 2
recovers power, lays the block out anew (layout N3) and releases it.
Release 1.4 stays at its own commit, 127861e, where ``make gds`` rebuilds
layout S3 and its change E2.

19.1 Function and revision
~~~~~~~~~~~~~~~~~~~~~~~~~~

``uncorrected_seen`` is a register of ``fsf_csr`` beside the event
counters, with the edges that the interface gives for release 1.4
(Frondelite-SF Interface, section 4.3). Its next state is
``|inc_ecc_uncorrected | (uncorrected_seen & ~clear_counters)``, and like
every ``core_clk`` control register it is reset synchronously by the
synchronized core reset, so a register reset alone keeps it. It is an
ordinary flip-flop of the netlist, swapped to a scan flip-flop and stitched
into a chain like the others. The scan shift test names its chain and
place.

The revision ties read 0x10, so ``ID`` reads 0x46534610. The revision byte
has one value for each release, given in the interface with the fields
that each value carries (design review, PR-5). Its high nibble is the RTL
generation.

19.2 Testbench
~~~~~~~~~~~~~~

Five files of the testbench change in part 1: the register tests, the
reset tests, the second-look tests, the register port's unit bench and the
reference model. The flag's tests of release 1.4 move into the tree with
every case: set by a double error and not by a single one, held over
snapshots without a clear, cleared by a clear, kept by an event in the
cycle of the clear, cleared by core reset alone in mid-traffic, kept by
register reset alone, and read in the first access after each reset. A
miss that reads two faulty ways of one set is added, since a flag set from
one way alone passed every other test. The reference model predicts
``STATUS[2]`` from its own ``ECC_UNCORRECTED`` events. It follows the
register port's handshake from the port's pins and copies or clears its
counters at the slice's edge, so the top-level test of a clear ends with a
real event in the cycle of the clear. Where the bench compares a read with
the model, ``STATUS`` is compared whole; the model predicts it only with
the slice settled, so the tests read ``STATUS`` between bursts of traffic.
The other files of the testbench are unchanged, and the whole testbench is
locked again as it stands at the end of part 1.

19.3 Metal-only changes on the new base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4's ECO is retired at the head of the tree: its patches, change
script, design descriptions and sign-off configurations stay at release
1.4's commit. The spare groups stay as in release 1.3 (57 groups, every
standard cell within 30 um of a whole group), and the spare flip-flops stay
ungated, balanced sinks of the ``core_clk`` tree (design review, PR-4).

The change stage of section 17.4 stays as the base's tool for the next
metal-only change. Its change on the new base is the revision change from
0x10 to 0x11, ``metal/revision_11.tcl``, which moves the loads of bit 0 from
its tie-low cell to its tie-high cell. ``make metal`` runs it on a copy of
the final database and checks the result: the stage itself stops where an
instance is added, removed, resized, moved or turned, or where the router
leaves a violation; the revision ties of the changed netlist read 0x11; and
a gate-level read of ``ID`` through the register port gives 0x46534611 on
the changed netlist and 0x46534610 on the base. Each check has a failing
case, run by ``make metal`` beside it. The stage must stop on a change
script that also turns one revision tie in place, and on one that lays a
fixed M2 shape across the rails of a row. The changed netlist checked
against revision 0x10 must fail, and so must a read of the base netlist
that expects 0x46534611. The turned tie stands for any instance change: a
cell moved by one site overlaps its neighbour in this dense corner, so the
router's check would stop the stage first and the instance comparison
would not be seen failing. No sign-off configuration is kept for the
stage, and ``make signoff`` runs these checks among the project's own.

19.4 Where the power is
~~~~~~~~~~~~~~~~~~~~~~~

On release 1.4's layout at TT, on the sign-off workload
(``+test=workload +seed=1``, the whole run), the block draws 99.6 mW at
900 MHz and 110.3 mW at 1.0 GHz. The macros take 69.1 and 76.7 mW of it.
Their Liberty views charge 1.345 pJ on every edge of the macro's clock,
whatever its chip enable, and 0.13 mW of leakage, and the limits add 1.2 mW
for each ``fakeram_256x64`` and 2.0 mW for each ``fakeram7_64x256``. About
44 mW at 900 MHz is therefore clock energy of macros, most of it in cycles
in which the macro is not accessed. The standard cells draw 30.5 mW (clock
tree 7.0, registers 16.5, other logic 6.9) and leak almost nothing, since
2.3 of the 2.4 mW of leakage is the macros'. Threshold voltages are
therefore not changed for power (design review, PR-1 and PR-4).

On the workload, which begins with reset and the initialization sweep,
each way pair is read or written in 17.2% of the cycles after reset (7.2
points of them the sweep), the replay macros in none, each bank's lookup
stages load in 9.7% of the cycles, its write buffer and drained copy in
less than 0.5%, and the register block's counters and snapshots in less
than 0.1%. The lane's stages are already gated and load in every cycle of
the workload.

A clock gate pays for itself when it keeps enough clock edges from its
flip-flops. At TT a closed ``ICGx1`` costs about 1.4 fJ per cycle (0.36 fJ
of internal energy on its clock pin and 2.19 fF of pin capacitance at
0.7 V), about the same as the clock pin of one ``SDFHx1`` (about 1.0 to
1.25 fJ internal and 0.48 fF). A gate that drives N flip-flops, open in a
share a of the cycles, saves roughly N(1 - a) flip-flop clock pins and
costs about one, so it pays from two or three flip-flops at the shares
above, before the leaf buffers of the gated branch, which stop as well.

19.5 Power design
~~~~~~~~~~~~~~~~~

The gates of release 2.0 are listed in the table below. Every gate is an
instance of ``fsf_clock_gate``. Each enable comes from registers through a
few gates of logic, never from a lookup result of the same cycle, because a
gate sits ahead of its sinks in the tree and its enable must be ready
earlier than theirs.

.. list-table::
   :header-rows: 1
   :widths: 22 10 30 38

   * - Gate
     - Count
     - Enable
     - Clocks
   * - ``u_pair_gate`` in each bank
     - 8
     - ``way0_ce | way1_ce``: a read, a sweep write or a drain of the
       oldest write-buffer entry
     - both way SRAMs of the bank
   * - ``u_l2_gate``, ``u_l3_gate``, ``u_l4_gate`` in each bank
     - 24
     - the bank's ``l1_valid``, and its copies one and two cycles later
       (``l2_valid``, ``l3_valid``)
     - the L2 address and tag (41 flip-flops), the L3 address, tag,
       syndromes, parities and raw data of both ways (149), the L4 outputs
       (102)
   * - ``u_drained_gate`` in each bank
     - 8
     - ``drain``
     - the drained copy (56)
   * - ``g_entry[s].u_entry_gate`` in each bank
     - 16
     - a push into slot s or a drain
     - the slot's set, way, data and codeword (120 each)
   * - ``u_replay_low_gate``, ``u_replay_high_gate``
     - 2
     - a park written or a slot in use (``slots_used != 0``)
     - one replay SRAM each
   * - ``g_counter[i].u_count_gate``
     - 7
     - the counter's event, a clear or core reset
     - the counter (32)
   * - ``u_snapshot_gate``
     - 1
     - a copy command or core reset
     - the seven snapshots (224)

The pair gate's enable is the OR of the two chip enables, which come from
the bank's registered ``l1_valid``, the sweep and the write buffer, so the
SRAMs see exactly the edges of the cycles in which they are read or
written. The replay gates open on a superset of the replay SRAMs' accesses:
a read needs a parked slot, and the superset comes from registers ahead of
the arbiter's grant. The write buffer's hold multiplexers go, since a slot's
clock now comes only with a push or a drain. The counters and snapshots are
reset synchronously, so reset opens their gates, and the register block has
no scan enable, so ``test_mode`` holds its gates open in scan shift. The
spare flip-flops stay ungated, balanced sinks of the ``core_clk`` tree
(design review, PR-4).

The egress request header and completion queue are not gated. ``fsf_egress``
has no scan enable, and a new port would be left unconnected in the locked
unit bench of the egress, so its registers keep their hold multiplexers
(about 0.9 mW at 900 MHz).

Each gate's enable is checked by bound assertions outside the locked
testbench, in both directions: the gate is open in every cycle that
accesses or loads what it drives, and closed in every other cycle outside
scan shift and reset. Each direction has a failing copy of the RTL that
the check catches (``make gate-assertions gate-assertions-fails``), since a
gate stuck open is invisible to a functional test.

After global placement every clock gate is moved so that its output sits at
the centre of the clock pins that it drives, and legalization finds it a
site; the placed and final layouts list each gate's distance to the centre
of its registers and SRAMs (``3_place_gates.txt``, ``6_final_gates.txt``).
The tree takes the gates as nodes, and an SRAM behind its gate stays on the
gated net.

19.6 Results
~~~~~~~~~~~~

Layout N3 of the gated RTL keeps release 1.3's outline, floorplan, macro
and pin placement and grid. Its power at TT on the sign-off workload, from
sign-off's power check (runs P12 and P13), is listed in the table below
beside release 1.4's.

=====================  =================  =================
Power at TT (mW)       900 MHz            1.0 GHz
=====================  =================  =================
Release 1.4, block     99.6               110.3
Release 1.4, cells     30.5               33.6
Release 2.0, block     55.6 (-44.2%)      61.3 (-44.4%)
Release 2.0, cells     22.9 (-24.9%)      25.2 (-25.0%)
Target, block          at most 79.7       at most 88.2
Target, cells          at most 29.0       at most 31.9
=====================  =================  =================

The macros' clock energy falls from 43.6 to 7.1 mW at 900 MHz, and the
standard cells save 5.5 mW in registers and 2.3 mW in the clock tree,
whose gated branches stop with their gates. Setup at SS in ``func`` is
+137.9 ps at 900 MHz and +26.9 ps at 1.0 GHz, and hold at FF +8.5 ps,
against +136.9, +25.9 and +11.8 ps on layout N1. The macro model charges
the clock whatever the chip enable, so a real macro whose idle clock costs
less would save less from its gate.

