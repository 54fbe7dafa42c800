Frondelite-SF Interface
=======================

1 Ports
-------

Frondelite-SF has four groups of ports. The west edge faces the link layer
and carries the M2S Req, RwD and BIRsp channels in and the S2M BISnp channel
out. The east edge faces the memory controller front end and carries the
filtered Req and RwD out, BI requests in and BI completions out. The north
edge carries the register port, the clocks, the resets and the scan ports.
Every west and east port is synchronous to ``core_clk``, and every register
port signal to ``reg_clk``.

1.1 Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock, reset and test ports are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Main clock, 900 MHz or 1.0 GHz in ``func`` by speed grade, 100 MHz in ``shift``
   * - ``reg_clk``
     - in
     - 1
     -
     - Register port clock, 125 MHz in ``func`` and asynchronous to
       ``core_clk``, 100 MHz in ``shift``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register port reset, active low
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     -
     - 1 in ``shift``, where it holds the synchronized resets inactive. 0 in
       ``func``.
   * - ``scan_in``
     - in
     - 8
     - chain
     - Scan chain inputs. Chains 0 to 6 are on ``core_clk`` and chain 7 on
       ``reg_clk``. Unused in RTL.
   * - ``scan_out``
     - out
     - 8
     - chain
     - Scan chain outputs, 0 in RTL

1.2 West
~~~~~~~~

The west ports are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``w_req_valid``
     - in
     - 1
     - ``core_clk``
     - M2S Req offered
   * - ``w_req_ready``
     - out
     - 1
     - ``core_clk``
     - M2S Req can be taken
   * - ``w_req_hdr``
     - in
     - 128
     - ``core_clk``
     - M2S Req header (section 3.2)
   * - ``w_rwd_valid``
     - in
     - 1
     - ``core_clk``
     - M2S RwD offered
   * - ``w_rwd_ready``
     - out
     - 1
     - ``core_clk``
     - M2S RwD can be taken
   * - ``w_rwd_hdr``
     - in
     - 128
     - ``core_clk``
     - M2S RwD header (section 3.2)
   * - ``w_rwd_data``
     - in
     - 512
     - ``core_clk``
     - One 64-byte data beat
   * - ``w_birsp_valid``
     - in
     - 1
     - ``core_clk``
     - M2S BIRsp offered
   * - ``w_birsp_ready``
     - out
     - 1
     - ``core_clk``
     - M2S BIRsp can be taken
   * - ``w_birsp_msg``
     - in
     - 64
     - ``core_clk``
     - M2S BIRsp (section 3.3)
   * - ``w_bisnp_valid``
     - out
     - 1
     - ``core_clk``
     - S2M BISnp offered
   * - ``w_bisnp_ready``
     - in
     - 1
     - ``core_clk``
     - S2M BISnp can be taken
   * - ``w_bisnp_hdr``
     - out
     - 128
     - ``core_clk``
     - S2M BISnp header (section 3.4)

1.3 East
~~~~~~~~

The east ports are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``e_req_valid``
     - out
     - 1
     - ``core_clk``
     - Filtered Req, a one-cycle pulse per message
   * - ``e_req_credit``
     - in
     - 1
     - ``core_clk``
     - One Req credit returned in each cycle in which it is 1
   * - ``e_req_hdr``
     - out
     - 128
     - ``core_clk``
     - Req header, as received west
   * - ``e_rwd_valid``
     - out
     - 1
     - ``core_clk``
     - Filtered RwD, a one-cycle pulse per message
   * - ``e_rwd_credit``
     - in
     - 1
     - ``core_clk``
     - One RwD credit returned in each cycle in which it is 1
   * - ``e_rwd_hdr``
     - out
     - 128
     - ``core_clk``
     - RwD header, as received west
   * - ``e_rwd_data``
     - out
     - 512
     - ``core_clk``
     - RwD data beat, as received west
   * - ``e_bireq_valid``
     - in
     - 1
     - ``core_clk``
     - BI request offered
   * - ``e_bireq_ready``
     - out
     - 1
     - ``core_clk``
     - BI request can be taken
   * - ``e_bireq_msg``
     - in
     - 64
     - ``core_clk``
     - BI request (section 3.5)
   * - ``e_bicmp_valid``
     - out
     - 1
     - ``core_clk``
     - BI completion offered
   * - ``e_bicmp_ready``
     - in
     - 1
     - ``core_clk``
     - BI completion can be taken
   * - ``e_bicmp_msg``
     - out
     - 16
     - ``core_clk``
     - BI completion (section 3.6)

1.4 Register port
~~~~~~~~~~~~~~~~~

The register port signals are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``csr_req``
     - in
     - 1
     - ``reg_clk``
     - Access requested
   * - ``csr_we``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``csr_addr``
     - in
     - 8
     - ``reg_clk``
     - Byte address, bits 1:0 ignored
   * - ``csr_wdata``
     - in
     - 32
     - ``reg_clk``
     - Write data
   * - ``csr_ack``
     - out
     - 1
     - ``reg_clk``
     - Access done
   * - ``csr_rdata``
     - out
     - 32
     - ``reg_clk``
     - Read data, valid while ``csr_ack`` is 1

2 Transfers
-----------

2.1 Valid and ready
~~~~~~~~~~~~~~~~~~~

Every west channel, the BI request channel and the completion channel use
valid and ready. A transfer takes place at a rising edge of ``core_clk`` at
which valid and ready are both 1. Once valid is raised, it is held with its
payload unchanged until the transfer. The slice keeps this rule on
``w_bisnp_*`` and ``e_bicmp_*``, and the link layer and the memory side must
keep it on the inputs. A ready can rise and fall in any cycle without a
transfer. The slice's ready outputs never depend on a valid input in the same
cycle. Its ready and valid outputs come from registers, gated by the
synchronized core reset (section 2.4).

2.2 East outputs and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``e_req_valid`` and ``e_rwd_valid`` are one-cycle pulses, with the header
(and data) in the same cycle. The receiver must take every pulse, and the
credits guarantee it room. Pulses can come in consecutive cycles, but at most
one of ``e_req_valid`` and ``e_rwd_valid`` is 1 in any cycle, because the
slice has one lookup lane. Forwarded headers and data are bit-for-bit those
received west.

The receiver returns credits separately for each class, one for each cycle in
which ``e_req_credit`` or ``e_rwd_credit`` is 1. It returns one credit per
buffer entry after reset and one for each message that it takes, once the
entry is free again. The slice's credit counters start at 0 after core reset,
and credits returned at the first four ``core_clk`` edges after
``core_rst_n`` rises can be lost, so the initial credits must be returned
after that, at any time before the ports open. The receiver must never have
more than 255 credits outstanding per class. Full rate needs 12 credits per
class (Frondelite-SF Specification, section 15.9). After a core reset of the
slice, the receiver must return its full count again.

2.3 Ready conditions
~~~~~~~~~~~~~~~~~~~~

The ready outputs are registers, loaded at each edge from the state that the
slice will have after that edge, so a ready that is 1 guarantees room for a
transfer at the next edge. Each ready is 1 only when all of its conditions in
the table below hold, and ``w_req_ready`` and ``w_rwd_ready`` are 1 in every
cycle in which all of theirs hold. A request in flight is a Req or RwD from its west
handshake, or a replay from the edge at which it enters L1, up to the edge
that loads E6, skid registers included, and it counts against the free serializer slots because it may still park.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Output
     - Conditions
   * - ``w_req_ready``
     - Out of reset, sweep over, quiet time over, room in the Req skid
       register, Req credit counter above 0, and free serializer slots
       minus requests in flight at least 10. In the cycle before: no Req
       replay in the pick register whose credit counter did not exceed
       ``w_req_ready``.
   * - ``w_rwd_ready``
     - As ``w_req_ready``, with the RwD skid register, RwD credit counter
       and RwD replays, and free serializer slots minus requests in flight
       at least 2
   * - ``w_birsp_ready``
     - Out of reset, sweep over, room in the BIRsp skid register. BIRsps
       taken in the quiet time are dropped and counted.
   * - ``e_bireq_ready``
     - In the cycle before: out of reset, sweep over, quiet time over, no BI
       request waiting in B1, and free tracker entries (not counting one that
       the E5 register is allocating) more than the BI requests in B0 and B1.
       In the present cycle: the B0 register empty, or B1 empty so that B0
       moves on at the coming edge.

The credit counters include the credits returned and released at the coming
edge (Frondelite-SF Specification, section 9). Two serializer slots are kept
in hand because both channels can hand over a message at the same edge, and
Reqs leave the last 8 slots to write-backs (Frondelite-SF Specification,
section 15.10). Because ``e_bireq_ready`` looks at the tracker one cycle late,
a BI request taken at its last cycle can find no free entry and then waits in
B1 until one is freed.

2.4 Reset at the ports
~~~~~~~~~~~~~~~~~~~~~~

Every ready and valid output of the ``core_clk`` domain is the AND of its
register and the synchronized core reset, which falls as soon as
``core_rst_n`` falls. No transfer is taken at any ``core_clk`` edge while
``core_rst_n`` is 0, and the ready outputs stay 0 after its release until
their conditions above hold. ``w_bisnp_valid``, ``e_bicmp_valid``,
``e_req_valid`` and ``e_rwd_valid`` fall with ``core_rst_n``. A BISnp, a
completion or an east pulse offered when the reset comes is withdrawn
without a transfer and is lost, and no valid output rises in reset.
``e_*_credit`` is ignored in reset. ``reg_rst_n`` alone has no effect on these
ports. The effects of each reset inside the slice, their minimum length and
the times at which the ports open are given in the Frondelite-SF
Specification, sections 2.2, 2.3 and 11.

2.5 Latency
~~~~~~~~~~~

A Req or RwD that is forwarded without contention, taken west at edge n, is
valid east in the cycle after edge n+6 and is taken by the receiver at edge
n+7. Its latency is 7 cycles, for hits and misses alike. What counts as
contention is given in the Frondelite-SF Specification, section 10.

A BI request that opens a new entry, taken east at edge 0, has its BISnp
valid west in the cycle after edge 3. With ``w_bisnp_ready`` at 1 and no
older BISnp waiting, the BISnp is taken at edge 4, within the specification's
bound of 6 cycles. The BI request path takes a request from B0 into B1 only
when B1 is empty, so back-to-back BI requests are taken at edges 0 and 1 and
then one every two cycles. Each of the later ones has its BISnp taken 5 edges
after its handshake.

The BISnp of a victim or holder-recall entry, allocated by a Req taken west at
edge 0, is valid west in the cycle after edge 7 and, with no older BISnp
waiting, taken at edge 8.

3 Message formats
-----------------

3.1 Line address
~~~~~~~~~~~~~~~~

The line address is ``Addr[51:6]``. Its bits are used as listed in the table
below.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Line bits
     - ``Addr`` bits
     - Use
   * - 1:0
     - 7:6
     - Slice, neither stored nor compared
   * - 4:2
     - 10:8
     - Bank
   * - 12:5
     - 18:11
     - Set
   * - 45:13
     - 51:19
     - Tag (33 bits). Tag bit 0 (``Addr[19]``) chooses the victim way.

The tracker compares line bits 45:2 (``Addr[51:8]``).

3.2 M2S Req and RwD header
~~~~~~~~~~~~~~~~~~~~~~~~~~

The Req and RwD headers share the layout in the table below.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 3:0
     - Opcode. For a Req it is carried and not interpreted. For a RwD,
       4'h4 is BIConflict and every other value is a write-back.
   * - 5:4
     - Meta value, the host's state after the request: 2'b00 I, 2'b10 A,
       2'b11 S. The reserved 2'b01 is taken as I.
   * - 51:6
     - ``Addr[51:6]``
   * - 63:52
     - Requester ID
   * - 127:64
     - Carried unchanged

3.3 M2S BIRsp
~~~~~~~~~~~~~

The BIRsp message is laid out as shown in the table below.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 3:0
     - Opcode. 4'h0 is BIRspI, and every other value is malformed.
   * - 15:4
     - BI-ID
   * - 27:16
     - BITag, with the generation in bits 27:22 and the entry index in
       bits 21:16. The 16 tracker entries are indices 0 to 15, and a higher
       index names no entry.
   * - 63:28
     - Ignored

3.4 S2M BISnp header
~~~~~~~~~~~~~~~~~~~~

The BISnp header is laid out as shown in the table below.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 3:0
     - 4'h0 (BISnpInv)
   * - 5:4
     - 2'b00
   * - 7:6
     - ``CTRL`` slice field (``Addr[7:6]``), as it stands when the BISnp is
       loaded into the west output register
   * - 51:8
     - Line bits 45:2 of the entry (``Addr[51:8]``)
   * - 63:52
     - ``BI_ID`` register, as it stands when the BISnp is loaded into the
       west output register
   * - 75:64
     - BITag, with the generation in bits 75:70 and the entry index (0 to
       15) in bits 69:64. Generations are 0 after core reset and advance at
       each allocation of the entry, so the first BISnp of an entry carries 1.
   * - 127:76
     - 0

3.5 BI request
~~~~~~~~~~~~~~

The BI request message is laid out as shown in the table below.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 45:0
     - Line address ``Addr[51:6]``. Bits 1:0 (the slice) are ignored.
   * - 47:46
     - Ignored
   * - 63:48
     - Request tag, 16 bits, not interpreted

3.6 BI completion
~~~~~~~~~~~~~~~~~

The completion message is laid out as shown in the table below.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 15:0
     - Request tag of the completed BI request

4 Register port
---------------

4.1 Handshake
~~~~~~~~~~~~~

An access is a four-phase handshake on ``reg_clk``. The host raises
``csr_req`` with ``csr_we``, ``csr_addr`` and ``csr_wdata`` stable, and holds
them until ``csr_ack`` rises. The slice performs the access in ``core_clk``
and then raises ``csr_ack``. For a read, ``csr_rdata`` is valid while
``csr_ack`` is high, and for a write it has no defined value. The host then
lowers ``csr_req``, and the slice lowers ``csr_ack``. A new access may start
only after ``csr_ack`` has fallen. The access time is not fixed, because the
access crosses between the clocks in both directions.

Either reset clears the handshake at both ends. ``csr_ack`` is 0 from the
first ``reg_clk`` edge after either reset falls, and no access is taken until
both ends of the handshake are out of reset, at most 4 ``reg_clk`` cycles
after the later release. The outcome for a ``csr_req`` that meets a reset is
given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - ``csr_req`` at the reset
     - Outcome
   * - Taken, not yet acknowledged, still high when both ends are out of
       reset
     - Served again, once. A write may then be performed twice.
   * - Taken, not yet acknowledged, lowered during the reset
     - Not served again. A write may or may not have taken effect.
   * - Acknowledged, still high
     - Never taken again. The host must lower ``csr_req`` and raise it again
       to repeat the access.
   * - Raised during the reset
     - Taken once, when both ends are out of reset.

4.2 Register map
~~~~~~~~~~~~~~~~

The registers are listed in the table below. All configuration, counters
and status flags are in ``core_clk`` and are reset by ``core_rst_n`` only.
Other addresses read 0 and ignore writes, and so do unlisted bits. The
layout's revision is the low byte of ``ID``, with one value for each
release (section 4.5). A field marked with revisions is present in exactly
those revisions and reads 0 in the others.

.. list-table::
   :header-rows: 1
   :widths: 9 22 9 13 47

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x465346 and the revision
     - [31:8] product code 0x465346; [7:0] revision, metal-programmable
       (specification, section 17.3). ``ID`` reads 0x46534610 in release
       2.0.
   * - 0x04
     - ``CTRL``
     - RW
     - 0
     - [1:0] slice, sent in every BISnp as ``Addr[7:6]``
   * - 0x08
     - ``BI_ID``
     - RW
     - 0
     - [11:0] BI-ID sent in every BISnp and required in every BIRsp
   * - 0x0C
     - ``QUIET``
     - RW
     - 0x00000800
     - [15:0] quiet time after core reset, in ``core_clk`` cycles. A write
       during the quiet time can shorten or end it, and a write after its
       end does not reopen it.
   * - 0x10
     - ``STATUS``
     - RO
     - 0
     - [0] sweep over, [1] quiet time over, [2] uncorrectable table error
       seen (revisions 0x02, 0x10 and 0x11 on, section 4.3), [13:8]
       tracker entries not FREE,
       0 to 16 (one cycle late), [22:16] serializer slots in use
   * - 0x14
     - ``ERR_INJECT``
     - RW
     - 0
     - [5:0] bit A, [13:8] bit B, [16] arm single, [17] arm double
   * - 0x18
     - ``SNAPSHOT``
     - WO
     -
     - [0] copy every counter to its snapshot, [1] clear the counters. Reads
       0.
   * - 0x20
     - ``DROP_WB_UNOWNED``
     - RO
     - 0
     - [31:0] write-backs dropped because the requester does not own the line
   * - 0x24
     - ``DROP_BIRSP_NOMATCH``
     - RO
     - 0
     - [31:0] BIRsps dropped for an index out of range or an entry not ISSUED
   * - 0x28
     - ``DROP_BIRSP_STALE``
     - RO
     - 0
     - [31:0] BIRsps dropped for a wrong generation
   * - 0x2C
     - ``DROP_BIRSP_BADID``
     - RO
     - 0
     - [31:0] BIRsps dropped for a wrong opcode or BI-ID
   * - 0x30
     - ``DROP_BIRSP_QUIET``
     - RO
     - 0
     - [31:0] BIRsps dropped in the quiet time
   * - 0x34
     - ``ECC_CORRECTED``
     - RO
     - 0
     - [31:0] ways read with a corrected error
   * - 0x38
     - ``ECC_UNCORRECTED``
     - RO
     - 0
     - [31:0] ways read with an uncorrectable error

4.3 Counters
~~~~~~~~~~~~

Each event has a 32-bit counter that saturates at 0xFFFFFFFF, and the
registers at 0x20 to 0x38 read its snapshot. A write of ``SNAPSHOT`` with bit
0 set copies every counter to its snapshot at once. With bit 1 set, the
counters are then cleared, and an event in the cycle of the clear is kept in
the new count. A dropped BIRsp reaches its counter at the edge after the one
at which it left the skid register. A write-back drop and the ECC events of a
lookup reach their counters at the E6 edge. The BIRsp drop counters follow the priority in the
Frondelite-SF Specification, section 5.4, and the ECC counters count each
faulty way once per lookup that reads it (Frondelite-SF Specification,
section 4).

``STATUS[2]`` tells a host that polls for table errors that an
uncorrectable error was seen, without the snapshot write that the counters
need. It is set by every lookup that counts an event in
``ECC_UNCORRECTED``, at the E6 edge at which the counter takes the event,
and an access whose read is taken in ``core_clk`` after that edge reads 1.
It stays set until a write of ``SNAPSHOT`` with bit 1 clears the counters,
and it is cleared at the same edge as the counters. An event in the cycle of
the clear leaves it set, as it is kept in the new count. Core reset clears
it, and a register reset alone does not. Corrected errors and the
initialization sweep never set it. The flag is present in revision 0x02,
as a metal-only change of release 1.3's layout, and in the RTL from release
2.0 on. In revision 0x01, ``STATUS[2]`` reads 0.

4.4 Error injection
~~~~~~~~~~~~~~~~~~~

While arm single is 1, the next table write that enters a bank's write buffer
has bit A of its codeword flipped. While arm double is 1, it has bits A and B
flipped. With both arm bits set the injection is double, and a double
injection with bit B equal to bit A flips nothing. The arm bits clear when the
injection is made, and ``ERR_INJECT`` reads back the bit positions and the arm
bits. A write to ``ERR_INJECT`` replaces an injection that has not been made,
and a write in the cycle of an injection arms the next table write. Bit positions
are those of the macro word (Frondelite-SF Specification, section 4). The
initialization sweep is never injected. A lookup that merges the injected
write from the write buffer, the last-drained register or the E5 register
takes the written content without the flipped bits, so only a read of the
macro sees and counts the error.

4.5 Revision byte
~~~~~~~~~~~~~~~~~

The revision byte of ``ID`` has one value for each release, given in the
table below. Its high nibble is the RTL generation (0 up to release 1.4, 1
from release 2.0), and its low nibble tells apart the releases of one
generation. The values are not ordered by function: a driver must decide
which fields are present from this table, never by comparing revisions.
A metal-only change of release 2.0's base takes the next free value from
0x11 on, and is added to the table with the fields that it brings.

.. list-table::
   :header-rows: 1
   :widths: 12 22 36 30

   * - Revision
     - Release
     - Base layers
     - Fields beyond revision 0x01
   * - 0x01
     - 1.0 to 1.3
     - each release its own
     - none
   * - 0x02
     - 1.4
     - release 1.3's, with a metal-only change
     - ``STATUS[2]``
   * - 0x10
     - 2.0
     - release 2.0's
     - ``STATUS[2]``
   * - 0x11 on
     - metal-only changes of release 2.0
     - release 2.0's
     - ``STATUS[2]``, and those of each change

Release 2.0's clock gating (Frondelite-SF Specification, section 19.5)
changes nothing that is seen at the ports or in the registers: every
latency, handshake, register and reset of this document holds as
written, and ``ID`` reads 0x46534610 as in the first part of the release.

5 Where requests meet
---------------------

This section gives the outcome wherever two requests meet on one address or
one resource, or states that their order is free. The rules named R1 to R7,
W1 to W5, P1, P2, U1 and U2 are the decision rules of the Frondelite-SF
Specification, section 6. In every case, unless a core reset discards it,
each Req taken west is forwarded east once, and each RwD taken west is
either forwarded once or dropped and counted once. A parked message is
forwarded at its replay, with no fixed latency.

5.1 Same line
~~~~~~~~~~~~~

The outcomes for two requests on one line are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Req after Req, same requester, no entry for the line
     - Both are decided in lane order, and the second sees the first's table
       write at any distance. If the first took a way, the second hits it and
       passes (R2), and the way takes the second's meta value.
   * - RwD after Req, same requester, no entry for the line
     - The RwD sees the Req's table write. If the line was left in A for this
       requester, the RwD passes (W5) and the way takes the RwD's meta value.
       If the line was left in S or I, the RwD is dropped (W2).
   * - Req from another requester while the line is held
     - Holder recall (R3). A new entry records the holder's ID and state, the
       way becomes I, a BISnp is sent and the Req parks. After the BIRsp the
       Req replays and misses.
   * - Write-back by the owner, no entry for the line
     - Passes (W5). The way takes the meta value, and meta I frees the way.
   * - Write-back by a requester that does not own the line
     - Dropped and counted in ``DROP_WB_UNOWNED`` (W2), whatever the entry's
       state.
   * - Write-back by the owner while the line's entry is ALLOCATED or ISSUED
     - Passes at once (W3), without waiting for the BIRsp. Ownership is taken
       from the entry's record if it has one, else from the table.
   * - Write-back while the line's entry is ANSWERED
     - Ownership is taken from the table, never from the entry's record. The
       owner's write-back parks on the entry (W4), and any other is dropped
       (W2). A former holder that answered the BISnp no longer owns the line,
       and a requester to which a replay has granted it again does.
   * - Parked write-back at its replay
     - Parks again only on an ANSWERED entry for its line (P1). With an
       ALLOCATED or ISSUED entry, or none, it passes at once and writes
       nothing (P2), even when that entry was allocated after the park.
   * - BIConflict, in any state
     - Passes at once (W1), with no check and no table write. It is never
       parked.
   * - Req for a line with an ALLOCATED, ISSUED or ANSWERED entry
     - Parks on the entry (R1) and replays after the BIRsp, in arrival order.
   * - Request for a line whose entry is replaying
     - Matches the ANSWERED entry and joins the end of its list, behind the
       requests parked before it.
   * - Request for a line whose entry frees at the edge at which the request
       enters L1
     - Sees no entry, and is decided on the table alone.
   * - Write-back in L1 to L4 while a Req in E5 evicts its line
     - The new victim entry becomes the write-back's match (late match). It is
       checked against the victim record and, if it is the owner's, passes
       (W3).

5.2 Same set
~~~~~~~~~~~~

The outcomes for requests on different lines of one set are given in the
table below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Two Reqs that both miss, at any distance
     - The second sees the first's allocation. It takes the other way if that
       is free (R5), or else evicts the victim way (R6, R7), which can be the
       line that the first has just taken.
   * - Miss into a full set
     - Passes at the fixed latency. The victim way, chosen by tag bit 0, takes
       the new line at once. The victim's record moves into a tracker entry
       (R6 or R7) and, with R7, a BISnp is sent for the victim's line.
   * - Req for the victim's line after the eviction
     - Parks on the victim entry (R1) until its BIRsp.
   * - Write-back of the victim's line after the eviction
     - Checked against the victim record. A former holder in state A passes
       while the entry is ALLOCATED or ISSUED (W3) and parks once it is
       ANSWERED (W4). Any other write-back is dropped (W2).
   * - BIRsp for a victim entry
     - Writes nothing (U2), since the way already holds the new line.
   * - A way with an uncorrectable error
     - Reads as I, so a miss can allocate it and overwrite it.

5.3 Same bank
~~~~~~~~~~~~~

The outcomes for lookups that share a bank are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - The bank's reservation count (its lookups in L1 to E5 and its
       buffered writes) is 4
     - No lookup for the bank enters L1 until an entry drains or a
       reservation is released. The waiting message is contended, and the
       lane stays idle meanwhile: a host message of the other channel does
       not overtake it, but an accepted BIRsp for another bank, or a replay
       that becomes ready, takes the lane first. No table write is lost.
   * - Stream of writing lookups to one bank (a 4 KiB stride)
     - Up to four back-to-back lookups, then two back-to-back lookups in
       every four cycles. Every message in it after the fourth is contended.
   * - Stream of lookups to one bank that write nothing
     - Four back-to-back lookups in every six cycles, since each holds its
       reservation from L1 to the E6 edge. Every message in it after the
       fourth is contended.
   * - BIRsp update or replay for a bank without room
     - Enters L1 only once the bank has room. A waiting BIRsp lets the lookup
       candidate take the lane. A waiting replay holds the lane like a host
       message.

5.4 BIRsp
~~~~~~~~~

The outcomes for a BIRsp that meets another message or a replay are given in
the table below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - BIRsp for an ISSUED entry with the right BI-ID and generation
     - Accepted. The entry becomes ANSWERED and its parked requests replay.
       For an entry without a record the BIRsp takes the lane (U1). For a
       victim or holder entry it writes nothing and does not use the lane
       (U2).
   * - Early BIRsp, before the BISnp handshake (right BITag, entry
       ALLOCATED), or in the cycle of that handshake
     - Dropped, ``DROP_BIRSP_NOMATCH``. The entry is unchanged and waits for
       the BIRsp that follows its BISnp.
   * - Duplicate BIRsp, one cycle or more after the first
     - Dropped. While the entry is ANSWERED, FREE or ALLOCATED again it counts
       in ``DROP_BIRSP_NOMATCH``, and once the entry is ISSUED again with a
       new generation in ``DROP_BIRSP_STALE``. No second table write or
       completion is made.
   * - BIRsp for the entry whose requests are replaying
     - A duplicate, dropped as above.
   * - BIRsp for another entry during a replay
     - Accepted. If it needs the lane, it takes it before the next replay,
       which waits a cycle.
   * - BIRsp with a wrong opcode or BI-ID
     - Dropped, ``DROP_BIRSP_BADID``.
   * - BIRsp in the quiet time
     - Taken and dropped, ``DROP_BIRSP_QUIET``, whatever its content.
   * - BIRsp and host message in the same cycle
     - An accepted BIRsp that needs the lane takes it, and the host message
       is contended. A dropped BIRsp or one for a victim or holder entry
       does not delay the host message.

5.5 BI request
~~~~~~~~~~~~~~

The outcome of a BI request at B2 depends on the non-superseded entry for its
line, as given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Entry for the line
     - Outcome
   * - None (FREE or superseded only)
     - A new entry is allocated and its BISnp is sent. The completion leaves
       after the BIRsp, once the entry's parked requests have passed E5.
   * - ALLOCATED or ISSUED, without a BI request (victim or holder entry)
     - Merged. The tag is stored, no BISnp is sent, and the completion leaves
       when the entry is freed.
   * - Victim or holder entry allocated from the E5 register at the same
       edge
     - Merged into that entry, as above. No second BISnp is sent.
   * - ALLOCATED or ISSUED, with a BI request
     - Waits in B1, with ``e_bireq_ready`` at 0, until the entry is ANSWERED,
       and opens a new entry at the next edge.
   * - ANSWERED (a BIRsp accepted, replays pending or under way)
     - Opens a new entry, and the answered entry is superseded. Its parked
       requests still replay in arrival order. Each Req parks again at the
       end of the new entry's list, behind the requests that parked on the
       new entry directly. Each write-back passes while the new entry is
       ALLOCATED or ISSUED (P2), and parks at the end of its list once it is
       ANSWERED (P1). The old entry's completion leaves when its list is
       empty.

A BI request whose B2 cycle is also the cycle in which a BIRsp for the line's
entry is accepted sees the entry as ISSUED, and is merged or waits as above.
One that reaches B2 later sees it ANSWERED. Two BI requests for one line in
consecutive cycles therefore give one BISnp each, the second after the first
entry is ANSWERED. A BI request for a line that the table does not hold still
sends a BISnp. Completions leave in the order in which their entries are
freed (Frondelite-SF Specification, section 5.2).

5.6 Victims
~~~~~~~~~~~

The outcome of a victim choice at E5 depends on the non-superseded entry for
the victim's line, as given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Entry for the victim's line
     - Outcome
   * - None
     - A new entry takes the victim record and sends a BISnp (R7). With no
       entry for E5 (section 5.7), the Req parks on the wait list and
       nothing is written.
   * - ALLOCATED or ISSUED, or allocated at B2 in the decision cycle
     - The victim record moves into that entry, with no new entry and no
       BISnp (R6). Its BIRsp then writes nothing (U2).
   * - ANSWERED
     - A new entry takes the victim record and sends a BISnp (R7), and the
       answered entry is superseded. A BIRsp update of the answered entry
       still in the lane finds the line gone and writes nothing.

5.7 Full resources
~~~~~~~~~~~~~~~~~~

The outcomes when a resource is full are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Resource
     - Outcome
   * - Tracker, from the BI request side
     - ``e_bireq_ready`` falls one cycle after the free entries are no more
       than the BI requests in B0 and B1 (section 2.3). A BI request that
       finds no free entry waits in B1.
   * - Tracker, at a miss into a full set or a holder recall
     - E5 chooses in the decision cycle, among the entries FREE in that
       cycle other than one that the E5 register is allocating. It takes the
       highest when two are free, or when one is free and B2 does not
       allocate at the edge that ends that cycle. The entry is allocated at
       the next edge, and B2 does not take it in between. Otherwise the Req
       parks on the wait list
       and nothing is written. The wait list replays one request at a time,
       in order, while an entry is free. Its order against newer requests
       for the same line is free.
   * - Tracker, B2 and E5 at the same edge
     - B2 takes the lowest free entry and E5 the highest, which the BITag
       index shows. The E5 entry's BISnp leaves first.
   * - Serializer (replay buffer)
     - ``w_req_ready`` is 0 while fewer than 10 slots would be free beyond
       the requests in flight, and ``w_rwd_ready`` while fewer than 2 would
       be (section 2.3), so Reqs are held back first and the last 8 slots
       are left to write-backs. BIRsps and BI requests go on.
   * - East credits of one class
     - The west ready of that class is 0 while its counter is 0, and replays
       of that class wait for a credit. The other class goes on.
   * - Completion queue (``e_bicmp_ready`` held at 0)
     - The queue holds 32 completions. Beyond that, entries with a BI request
       stay ANSWERED after their replays, requests for their lines keep
       parking on them (R1), and once the tracker is full ``e_bireq_ready``
       falls. No completion is lost.
   * - BISnp channel (``w_bisnp_ready`` held at 0)
     - Entries stay ALLOCATED and their BISnps wait in allocation order.
       BIRsps for them are dropped as early.

5.8 Simultaneous arrivals
~~~~~~~~~~~~~~~~~~~~~~~~~

The outcomes for requests that arrive in the same cycle are given in the
table below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Req and RwD in the same cycle
     - Both can be taken at the same edge, into their own skid registers.
       They enter L1 in consecutive cycles, so one of them has a latency of 8
       cycles. The channel that was not granted last goes first (the RwD
       after core reset), and the two alternate while both wait. The turn
       changes only on a grant.
   * - Accepted BIRsp, replay and host message waiting together
     - An accepted BIRsp that needs the lane enters L1 first if its bank has
       room, then the replay, then the host message.
   * - BI request and host messages
     - The BI request path does not use the lookup lane and is independent
       of it.
