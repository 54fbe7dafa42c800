Release 2.0, part 1: the flag in the RTL, layouts N0 and N1, runs P4 to P6, B2, C3 and SO14
============================================================================================

Part 1 of release 2.0 takes release 1.4's uncorrectable-error flag into the
RTL as the register ``u_csr.uncorrected_seen`` and sets the revision byte to
0x10 (Frondelite-SF Specification, section 19). Nothing is done for power
yet. The layout is built anew from the new RTL with the flow of release 1.3,
to show what the change costs. Its whole runs (SO14) pass every check of
the design at both grades, and fail only the comparison with release 1.4's
record, so it is not signed off.

N0 and N1: layouts of the new RTL
---------------------------------

``make gds`` on 8 threads built layout N0 from synthesis in about four
minutes. Synthesis gave 66,687 cells and 18 macros (5.3% SLVT), against
67,697 for release 1.3's RTL; the whole netlist is mapped again, so the
difference is not the flag's alone. The flag is one ``DFFHQNx1`` in the
synthesized netlist, swapped to ``SDFHx1`` and stitched into chain 0 like
every other flip-flop.

N0 closed at 1.0 GHz in the flow's extraction (setup +18.0 ps at SS, hold
+7.8 ps at FF, 0 router violations), but every one of its 114 spare
flip-flops was ``SDFHx1_ASAP7_75t_R`` instead of the LVT master of the
spare groups, and the spare check failed on all 57 groups:

::

   spares: group 00: wrong masters ['dff_0', 'dff_1']

The placement log shows the cause. On this netlist the first pass of the
placement repair sized every cell together and swapped 8,470 of them to
another threshold voltage, the free spare flip-flops among them; on S3 the
same pass was taken back and sized nothing. The spare flip-flops had been
held only from the clock tree on, since a dont_touch sink stops the tree
builder. They are now also held through the placement repair and let go
again before the tree (commit 3fcdbe1). N1 is the layout with that fix: all
114 spare flip-flops are LVT, the spare check passes with every standard
cell within 27.0 um of a whole group, and the same pass swapped 8,363 cells.

P4 and P5: timing and electrical checks of N1
---------------------------------------------

``signoff run --only slack,electrical`` ran on N1 at both grades, each into
its own folder (P4 at 900 MHz into ``build/signoff/p4_900mhz``, P5 at
1.0 GHz into ``build/signoff/p5_1ghz``), on 8 threads, one after the other.
Both passed, with 42 of 42 slack items and every slew, capacitance and port
buffer item:

::

   P5  PASS  slack   42 of 42 items passed, 721 s
       figures: period_ns=1 setup_slack_ns=0.02591 hold_slack_ns=0.011772
   P4  PASS  slack   42 of 42 items passed, 657 s
       figures: period_ns=1.111 setup_slack_ns=0.13691 hold_slack_ns=0.011772

The worst slacks of N1 and of release 1.4's base layout S3 (run SO13,
whole runs ``frondelite_sf`` and ``frondelite_sf_1ghz``) are listed in the
table below, in ps.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Check
     - S3, 900 MHz
     - N1, 900 MHz (P4)
     - S3, 1.0 GHz
     - N1, 1.0 GHz (P5)
   * - Setup, ``func``, SS
     - +150.4
     - +136.9
     - +39.4
     - +25.9
   * - Setup, ``shift``, SS
     - +323.2
     - +400.2
     - +212.2
     - +289.2
   * - Hold, ``func`` and ``shift``, FF
     - +7.9
     - +11.8
     - +7.9
     - +11.8
   * - Setup, ``func``, TT
     - +277.6
     - +254.2
     - +166.6
     - +143.2

The worst setup path in ``func`` is the same class on both layouts, a west
RwD data input into the RwD skid's head register (``w_rwd_data[326]`` to
``head_data[454]`` on N1, ``w_rwd_data[295]`` to ``head_data[423]`` on S3).
Its 13.5 ps loss comes from placement, not from the flag, which lies on no
path of that class: layouts of one RTL have varied by about 35 ps by
placement alone (Frondelite-SF Specification, section 17), and the flow's
own figure fell from +29.7 to +19.8 ps at SS. The worst ``shift`` path
moved from ``access_addr[4]`` into ``read_data[9]`` on S3 to
``access_addr[4]`` into ``bit_a[3]`` on N1, 77 ps better. The worst hold
path is a scan path in bank 5 (``l4_ecc_double[1]`` to ``l3_set[0]``).

The flag's own paths on N1 are listed in the table below, as the worst
slack of each end that the flag drives or is driven by, in ps. Its next
state is worst from the core reset synchronizer, its read passes through
``read_data[2]``, whose worst path comes from the address register, and it
drives the scan input of ``u_checker.l2_hdr[91]``.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Path
     - Setup, SS, 900 MHz
     - Setup, SS, 1.0 GHz
     - Hold, FF
     - Hold, SS
   * - Into ``uncorrected_seen`` (D)
     - +546.5
     - +435.5
     - +59.7
     - +137.6
   * - Into ``read_data[2]`` (D), every start
     - +452.4
     - +341.4
     - +40.0
     - +93.0
   * - ``uncorrected_seen`` to the next scan input
     - +873.3
     - +762.3
     - +23.0
     - +72.7

Hold does not depend on the period. The setup figures are those of
``func``; in ``shift`` the paths into the flag have more than 9 ns.

B2: the testbench of part 1
---------------------------

Five files of the testbench changed (commit bd45771): the register, reset
and second-look tests, the register block's unit bench and the reference
model. The model now rebuilds the register port's handshake from the
port's pins, applies a counter copy or clear at the slice's own edge,
predicts ``STATUS`` whole at the edge at which the slice reads it, and
refuses to predict a read taken while traffic is in flight. The test of a
clear moves two write-backs of a line with a double error around a real
clear until each of three cases has occurred (both events before the
clear, the first in its cycle, the second in its cycle), and ends on the
third, with a real event in the clear's cycle.

``signoff run --only lock,design,bench`` passed at both grades (B2, into
``build/tbh/bench_900`` and ``build/tbh/bench_1ghz``), with 16 of 16 items
and every run ending in BENCH PASS; the twelve runs took 3.7 s at 900 MHz
and 3.9 s at 1.0 GHz. ``--only lock,coverage,mutants`` at 1.0 GHz passed:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  coverage     3 of 3 items passed, 303 s
           note: lines: 100.0% ... branches: 99.5%
   PASS  mutants      2 of 2 items passed, 608 s
           note: survivor 19 (all): rtl/fsf_tracker.v:409: g_bank[0].u_bank.rst_n
           stuck at 1 in 'if (!rst_n) begin', in the logic of u_tracker.inc_birsp_badid

The two branches not reached are the counters' saturation, as before, and
the survivor is the one that the testbench survivors' list answers with a
bound assertion. No mutant was drawn on the flag's lines, so eight faulty
copies of ``fsf_csr`` were run through all twelve runs at both periods and
through the unit bench, and each was caught by the top-level bench, as
listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Faulty copy
     - Caught by
     - First message (1.0 GHz)
   * - Flag ignores the clear
     - ``structures``
     - STATUS reads 00000007, model 00000003, after a clear
   * - Flag loses its core reset
     - ``structures``, ``reset_single``, ``reset_register``
     - STATUS reads 00000004, model 00000000, in the first access after
       a core reset
   * - Flag cleared by register reset too
     - ``reset_single``, ``reset_register``
     - STATUS reads 00000003, model 00000007, after a register reset
   * - Corrected errors set the flag
     - ``structures``
     - STATUS reads 00000007, model 00000003, after a corrected error
   * - Clear wins over an event in its cycle
     - ``structures``
     - STATUS reads 00000003, model 00000007, event in the clear's cycle
   * - Clear acts one edge late
     - ``structures``
     - the same
   * - Flag set only by way 0
     - ``structures``
     - STATUS reads 00000003, model 00000007, after a miss on two faulty
       ways
   * - Flag read at ``STATUS[3]``
     - ``structures``, ``reset_single``, ``reset_register``
     - STATUS reads 0000000b, model 00000007, with the slice idle

The copy whose flag is set only by way 0 passed every run of release 1.4's
tests, which had no two-way case at the top level; the two-way miss was
added for it. ``make unit`` passes and ``make unit-fails`` catches the copy
whose flag ignores the clear. Seeds 11 to 40 of the register, reset and
second-look runs also passed at both periods (420 runs).

Weaknesses of the tests: the first access after a register reset alone in
mid-traffic checks ``STATUS[2]`` against the test's own expectation, not
the whole word against the model, since the tracker and slot fields move
with the traffic (the whole word is compared once the traffic has ended).
The model's clear edge rests on its rebuilt handshake, and a request that
lands exactly on a ``core_clk`` edge is not counted as a lined-up trial.
The unit bench reads the flag register inside its ``fsf_csr`` directly.
Gate simulation of the new testbench was not run in part 1.

Project checks of N1
--------------------

The checks of the project that read the layout were run on N1: the spare
groups (57 whole, worst 27.0 um), the revision ties (0x10 after synthesis
and on the final netlist, and 0x11 on the metal-only change), the scan
shift through every chain with the flag's place reported
(``u_csr.uncorrected_seen`` is cell 2,873 of 3,224 on chain 0), the SLVT
share (4.0% of 94,595 cells), the floorplan check, the equivalence proof
of the placed netlist against the RTL (EQUIVALENT), and ``signoff run
--early`` at both grades (SIGNOFF PARTIAL, 5 passed each). ``make metal``
passed: the revision change from 0x10 to 0x11 rerouted 2 nets with 0 router
violations and every one of 705,346 instances kept, ID read 0x46534611 at
gate level on the changed netlist and 0x46534610 on N1, and each failing
case failed for its reason:

::

   metal: 1 instances changed, first u_csr.u_metal_id.g_bit\[2\].u_tie_high:
       TIEHIx1_ASAP7_75t_R {38340 115560} R0 PLACED -> ... MY PLACED
   metal: the reroute left 4 router violations
   metal-id: FAIL revision 0x11, expected 0x10
   four-state: ID read as 0x46534610, expected 0x46534611

P6: sign-off's proofs on N1
----------------------------

``signoff run --only equiv,rtl`` at 1.0 GHz (P6, into
``build/signoff/p6_1ghz``) passed both: ``equiv`` 6 of 6 items and ``rtl``
7 of 7, with the note that release 1.4's runs gave as well, that 114 of
70,606 compare points (the banks' write-buffer codes and parity, as
before) rest on 20,000 random cycles and not on a proof. The four-state
simulation of N1's final netlist passed at both periods, with ``STATUS``
reading 0x00000003 and ``ID`` 0x46534610 after reset.

C3: CI
------

``.ci/run`` with an empty HOME on a clean clone of bd45771 passed in 18.2
minutes (1,090 s) on 8 threads, beside P6 on 4. It runs the register
block's unit bench and its failing copy in place of release 1.4's ECO
steps, and its scan shift reports the flag's place:

::

   scan-shift: register u_csr.uncorrected_seen is cell 2873 of 3224 from scan_in on chain 0
   scan-shift: PASS 8 chains, 6517 cycles, seed 1
   FIGURE credit_write_gbps 57.61        (1.111 ns)
   FIGURE credit_write_gbps 64.00        (1.000 ns)

C4 repeated it on a clean clone of 569187f, which adds the pending rows of
SO14, and passed in 18.2 minutes (1,091 s); the commits after it change
only the README and the run records.

SO14: whole runs of N1
----------------------

SO14 was ``make signoff`` on 8 threads from a clean checkout of fce13a3,
without ``RECORD``, in 2 hours 16 minutes. It rebuilt N1 from synthesis
(the same final DEF, byte for byte), passed every project check of the
layout at both grades with every failing case caught (the metal-only
change, the unit bench, the scan shift with the flag's place, the spare
groups and their table, the revision ties, the skew checks, the views and
their read-back among them), and then ran the two whole sign-off runs one
at a time:

::

   SIGNOFF FAIL frondelite_sf (not signed off): 28 passed; failed: record;
   not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL frondelite_sf_1ghz (not signed off): 28 passed; failed: record;
   not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  record       19 of 20 items passed
           fail wire_length_um: 8.7558e+05, recorded as 9.0189e+05 (within 1.8e+04)

Every check of the design passed at both grades; ``record`` compares the
figures with ``runs/signoff.csv``, which holds release 1.4's, and N1's
wire is 2.9% shorter than S3's. The other 19 figures lie within their
bands. The record is not renewed in part 1, since it is the released
block's and part 2 lays the block out again, so the item stands in
``signoff/pending`` for both grades with its figure.

The figures of N1 against those of release 1.4 (run SO13, S3 at
900 MHz, E2's power at 1.0 GHz) are listed in the table below. Power is at
TT on the workload, and rests on the SRAMs' typical views, so it is an
estimate, as is the drop that follows from it.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - S3, 900 MHz
     - N1, 900 MHz
     - 1.0 GHz, release 1.4
     - N1, 1.0 GHz
   * - Setup slack (ps)
     - +150.4
     - +136.9
     - +39.4
     - +25.9
   * - Hold slack (ps)
     - +7.9
     - +11.8
     - +7.9
     - +11.8
   * - Power (mW)
     - 99.6
     - 99.8
     - 110.3
     - 110.6
   * - Of it in the macros (mW)
     - 69.1
     - 69.1
     - 76.7
     - 76.7
   * - Static drop on ``VDD`` (%)
     - 1.06
     - 1.19
     - 1.18
     - 1.32
   * - Clock skew in sign-off (ps)
     - 37.6
     - 32.8
     - 37.6
     - 32.8
   * - Wire length (um)
     - 901,890
     - 875,580
     - 901,890
     - 875,580

The standard cells draw 30.7 mW at 900 MHz on N1 (clock tree 7.2,
registers 16.6, other logic 7.0), against 30.5 mW on release 1.4, and
33.9 mW at 1.0 GHz. The flag adds one register and a few gates; the
difference is within what a new placement moves.

Not run
-------

The record of ``runs/signoff.csv`` was not renewed, as said above. The
whole runs of SO14 ran from one ``make signoff`` without ``RECORD``; no
release run was made, and part 1 is not released. Power at idle, which
part 2 measures, was not measured here.
