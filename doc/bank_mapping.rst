Frondelite-SF Bank Mapping
==========================

1 Design
--------

Each of the 8 ownership-table banks holds 256 sets of two ways. The withdrawn
``fakeram_256x128`` macro held a whole set in one 128-bit word. Each bank now
uses two ``fakeram_256x64`` macros, one for each way, behind the wrappers
``u_way0`` and ``u_way1`` of ``fsf_bank``. Both macros of a bank take the
same set address and the same write data, and each has its own chip enable
and write enable. The two replay buffer macros (``fakeram7_64x256``) are not
part of a bank and are listed with their placement in section 4.

2 Word layout
-------------

This mapping takes the old 128-bit word as way 0 in bits 63:0 and way 1 in
bits 127:64, in the order of the way index, and splits it between the two
way macros as given in the table below. Each half is one 64-bit SEC-DED codeword, in which macro word
bit i is code position i (Frondelite-SF Specification, section 4).

.. list-table::
   :header-rows: 1
   :widths: 18 10 26 16 30

   * - Old word bits
     - Way
     - Macro
     - Macro bits
     - Content
   * - 63:0
     - 0
     - ``g_bank[n].u_bank.u_way0.u_macro``
     - 63:0
     - Way 0 codeword, old bit i at macro bit i
   * - 127:64
     - 1
     - ``g_bank[n].u_bank.u_way1.u_macro``
     - 63:0
     - Way 1 codeword, old bit i at macro bit i - 64

Within each codeword, bit 0 is the overall parity, bits 1, 2, 4, 8, 16 and
32 are the Hamming check bits, and the other 57 positions hold data bits 0
to 56 in increasing order: the tag in data bits 32:0, the host-held state in
34:33, the requester ID in 46:35 and the reserved bits in 56:47.

A lookup reads both macros of its bank, and the initialization sweep writes
the all-I codeword into both at once. A drained write enables only the macro
of its own way, so a write to one way never rewrites the other. Macro chip
enables are 0 while ``scan_en`` is 1.

3 Latency
---------

Each bank keeps its frozen latency of three cycles from L1 to L4, so the
west-to-east latency stays at 7 cycles. Both macros of the bank are read in
the same cycle, so the pair takes the place of one macro read in the
pipeline, as listed below:

* At the L2 edge both macros capture the set address, with both chip
  enables at 1.
* In the L3 cycle both 64-bit words come out together. Each goes through its
  own syndrome logic, and the syndromes, parities and raw data of both ways
  are registered at the L3 edge.
* In the L4 cycle each way is corrected, merged with the writes not yet in
  the macro at the read, and compared with the one tag of the lookup. The hit, state,
  requester ID and error flags of both ways are registered at the L4 edge.

No stage waits for one way before the other, and the ECC work follows the
read in the next two stages.

4 Placement
-----------

Banks 0 to 3 stand in the north band and banks 4 to 7 in the south band,
counted in tiles from the west. In each tile way 0 is mirrored and way 1 is
not, so the pin edges of both face the 12 um channel between them, which
holds the bank's registers, tag compare, ECC and write buffer. The replay
macros stand at the east end of the two bands with their pins facing east
toward the serializer. ``u_replay_low`` holds bits 255:0 of each 512-bit
replay row and ``u_replay_high`` bits 511:256.

The placement of every macro in the final layout N4 (run SO17) is given in
the table below, with x and y at the lower-left corner of the macro in um.
The macros stand where they stood in layouts S3 and N1, and each way pair is
now clocked behind its own clock gate, placed between the pair's two clock
pins (Frondelite-SF Specification, section 19.5). The table is written by
``scripts/bank_mapping.py`` from the final DEF, and ``make bank-mapping``
writes it again and fails where it differs from this page.

.. placement table begin

======  =============  ===  ======================================  =======  =======  ======  =====  ========  =========
Bank    Old word bits  Way  Instance                                x (um)   y (um)   Orient  Band   Tile      Pins face
======  =============  ===  ======================================  =======  =======  ======  =====  ========  =========
0       63:0           0    ``g_bank[0].u_bank.u_way0.u_macro``     43.430   117.072  FN      north  0         east
0       127:64         1    ``g_bank[0].u_bank.u_way1.u_macro``     72.150   117.072  N       north  0         west
1       63:0           0    ``g_bank[1].u_bank.u_way0.u_macro``     92.870   117.072  FN      north  1         east
1       127:64         1    ``g_bank[1].u_bank.u_way1.u_macro``     121.590  117.072  N       north  1         west
2       63:0           0    ``g_bank[2].u_bank.u_way0.u_macro``     142.310  117.072  FN      north  2         east
2       127:64         1    ``g_bank[2].u_bank.u_way1.u_macro``     171.030  117.072  N       north  2         west
3       63:0           0    ``g_bank[3].u_bank.u_way0.u_macro``     191.750  117.072  FN      north  3         east
3       127:64         1    ``g_bank[3].u_bank.u_way1.u_macro``     220.470  117.072  N       north  3         west
4       63:0           0    ``g_bank[4].u_bank.u_way0.u_macro``     43.430   2.160    FN      south  0         east
4       127:64         1    ``g_bank[4].u_bank.u_way1.u_macro``     72.150   2.160    N       south  0         west
5       63:0           0    ``g_bank[5].u_bank.u_way0.u_macro``     92.870   2.160    FN      south  1         east
5       127:64         1    ``g_bank[5].u_bank.u_way1.u_macro``     121.590  2.160    N       south  1         west
6       63:0           0    ``g_bank[6].u_bank.u_way0.u_macro``     142.310  2.160    FN      south  2         east
6       127:64         1    ``g_bank[6].u_bank.u_way1.u_macro``     171.030  2.160    N       south  2         west
7       63:0           0    ``g_bank[7].u_bank.u_way0.u_macro``     191.750  2.160    FN      south  3         east
7       127:64         1    ``g_bank[7].u_bank.u_way1.u_macro``     220.470  2.160    N       south  3         west
Replay                      ``u_serializer.u_replay_high.u_macro``  243.190  112.272  FN      north  east end  east
Replay                      ``u_serializer.u_replay_low.u_macro``   243.190  2.160    FN      south  east end  east
======  =============  ===  ======================================  =======  =======  ======  =====  ========  =========

.. placement table end
