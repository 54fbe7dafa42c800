Repairs of three RTL defects of release 2.0: layout N4, runs B3, G2, TC2, C6, C7 and SO16
=========================================================================================

Three defects of release 2.0's RTL were mended in one change, and the block
was laid out once more from the mended RTL (layout N4) and signed off at
both grades (run SO16). Nothing else of the function changed, and release
2.1's area recovery stays deferred. The mended rules are those of the
Frondelite-SF Specification, sections 2.2, 2.3 and 7, and of the
Frondelite-SF Interface, section 2.3.

Two locked cases of the testbench expect the replay credit rule of release
2.0, which is one of the defects, so SO16 ends in SIGNOFF OPEN at both
grades and N4 is not signed off. Release 2.0 (layout N3, run SO15) remains
the signed-off block.

The defects
-----------

A parked request could wait for ever for an east credit. A replay loaded
only while its class's credit counter exceeded that channel's present west
ready, and nothing lowered the ready for it. With one credit of a class the
counter never exceeded a ready of 1, so after the host's last message the
replay, its tracker entry and the BI completion stayed where they were. With
two or three credits a host that offered a message in every cycle took each
returned credit first. The four new cases of the limits run show it on
release 2.0's RTL:

::

   ERROR: edge 5622: replay_req_one_credit, replay: message 474 not forwarded within 200 cycles
   ERROR: edge 7387: replay_rwd_one_credit, write-back replay: message 491 not forwarded within 200 cycles
   ERROR: edge 9153: replay_req_starved_2_credits: replay not forwarded within 200 cycles of the BIRsp, 44 host Reqs taken
   ERROR: edge 10520: replay_req_starved_3_credits: replay not forwarded within 200 cycles of the BIRsp, 66 host Reqs taken

The fix lets the serializer tell the ingress which class the pick register
holds. While a picked replay fails its credit test, the ready of its class
is loaded 0, so the west channel stops one cycle after the replay starts to
wait. On the mended RTL the
replays leave 11 to 17 cycles after the BIRsp in all four cases.

The register port's handshake had two reset races. ``request_armed``, which
has no reset, was re-armed by a term of the same asynchronously asserted
reset that cleared ``busy``, so a split of the two at one ``reg_clk`` edge
left both at 0, and a taken request held high was never acknowledged. At
the ``core_clk`` end, ``u_request_sync.stage2`` and ``ack_toggle`` cleared
from the synchronized reset directly, so a split made ``access`` 1 for one
cycle and the last register write was performed again under ``reg_rst_n``
alone. The register block's unit bench now holds one flip-flop of each pair
over the first edge after the fall, and on release 2.0's RTL its seven new
cases fail:

::

   ERROR 149903482: core reset cut a taken read of ID: no acknowledge within 16 reg_clk cycles after the reset
   ERROR 151087482: register reset with ack_toggle late, after a clear and 10 events: DROP_WB_UNOWNED reads 0, expected 10
   ERROR 151472322: register reset with ack_toggle late re-armed a made injection: inj_single 1, inj_double 0, expected 0 and 0

``request_armed`` now falls once ``csr_ack`` has been shown to a request
that is still high and rises while ``csr_req`` is low, so it reads neither
the reset nor ``busy``. The ``core_clk`` end takes its reset through one
register, ``core_side_run``, which clears the synchronizer and
``ack_toggle`` at the same edge and closes the access decode while it is 0.
All seven cases pass on the mended RTL, on 20 seeds and with resets of
64 ns and 100 ns as well.

B3 and G2: the locked cases that expect the old rule
----------------------------------------------------

``signoff run --only lock,design,bench`` on the mended RTL (B3) passed 14 of
the 16 items of the bench. Case ``f2_superseded_replay_order`` of the
locked review run holds Req replays on one east Req credit with the host
quiet and fails when they leave, and cases ``model_stale_record_drop``,
``model_replayed_writeback`` and ``rule_replayed_writeback_passes`` of the
locked models run expect a replay to wait on one credit so that a later
request parks behind it:

::

   fail run/test=review,seed=1: BENCH FAIL, after: ERROR: edge 9949: f2 round 0 (replays while the new entry is ISSUED), first entry answered, replays held: east order Q1@9916 Q2@9925 Q3@9934, expected none
   fail run/test=models,seed=9: BENCH FAIL, after: ERROR: edge 806: stale record drop, write-back of A behind B's Req: message 5 forwarded at edge 783 but must not be

Both runs pass on the mended ``fsf_csr`` with release 2.0's credit logic, so
the credit rule alone moves them. Their expectation is the defect itself,
and no rule that gives a waiting replay its credit in bounded time can keep
it, so the cases stay as they are and ``tb/pending`` lists them. Sign-off
measures coverage and mutants only when every run passes, so both are
listed too and have no figure on the mended RTL. ``--only gatesim`` (G2)
failed the same two runs on the synthesized and final netlists from every
start, and passed the other 20 items.

The project's own checks that bind assertions into these runs (the clock
gates' bound checks and the write buffer's and tracker's assertions)
required BENCH PASS. They now pass a run whose failing cases are exactly the
listed misses, with every case run, the closing count equal to their errors,
no gate or bound assertion fired and, inside a listed case, only the
bench's own check lines (``scripts/check_bench_misses.py``). All 179 gate
checks are met over the five runs. ``make bench-misses-fails`` shows the
check failing on the review run's log with its miss unlisted, and on a copy
with a gate assertion inside the listed case.

A review of the changed rules, by a reader who had no part in the change,
found three low faults (RC-1 to RC-3 in the design review). The first, a
claim of section 7 that one west handshake could still break, was fixed in
the text; the other two are left with their reasons.

N4: layout of the mended RTL
----------------------------

``make gds`` on 8 threads built N4 with release 2.0's flow and settings.
Synthesis gave 65,627 cells and 18 macros (6.6% SLVT), against 65,961 for
release 2.0. The flow's own timing is given in the table below, beside N3.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Flow figure at 1.0 GHz
     - N3
     - N4
   * - Setup at SS, final extraction
     - +29.3 ps
     - +38.7 ps
   * - Hold at FF, final extraction
     - +10.9 ps
     - +11.4 ps
   * - Global route overflow
     - 13 edges
     - 15 edges
   * - Router violations
     - 0
     - 0
   * - Design area
     - 28,561 um2
     - 28,450 um2

``make timing-classes`` on N4 (TC2) puts the west ports worst at +37.5 ps
at 1.0 GHz in the flow's extraction, then the egress credits at +38.7 ps
and the serializer at +46.9 ps; the integration notes give every class.
The new path from the pick register to the ready registers crosses the
die from the serializer to the ingress. On N4 at SS and 1.000 ns,
``pick_slot`` to ``w_req_ready`` has +169.4 ps and ``pick_valid`` to
``w_req_ready`` +250.6 ps, so it is not near the worst path.

SO16: whole runs at both grades
-------------------------------

``make signoff RECORD=1`` ran on 8 threads from a clean clone of commit
26f5f59, one sign-off run at a time, and rebuilt N4 byte for byte (final
DEF SHA-256 2a797221b81d38edd4374c722d1f7e4bf2088aafb5073cc36e615550e32d2540).
Both configurations ended in SIGNOFF OPEN with 24 checks passed each. The
open checks are those of ``tb/pending``:

::

   SIGNOFF OPEN frondelite_sf (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN frondelite_sf_1ghz (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures are given in the table below, beside those of N3 in SO15.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - N3, 900 MHz
     - N3, 1.0 GHz
     - N4, 900 MHz
     - N4, 1.0 GHz
   * - Setup, ``func``, SS
     - +137.9 ps
     - +26.9 ps
     - +160.0 ps
     - +49.0 ps
   * - Setup, ``shift``, SS
     - +263.5 ps
     - +152.5 ps
     - +325.7 ps
     - +214.7 ps
   * - Hold, FF
     - +8.5 ps
     - +8.5 ps
     - +11.0 ps
     - +11.0 ps
   * - Clock skew in sign-off
     - 22.9 ps
     - 22.9 ps
     - 26.3 ps
     - 26.3 ps
   * - Port-register skew in sign-off
     - 10.0 ps
     - 10.0 ps
     - 14.4 ps
     - 14.4 ps
   * - Static drop, ``VDD`` / ``VSS``
     - 1.05 / 1.01%
     - 1.15 / 1.11%
     - 0.93 / 0.99%
     - 1.02 / 1.08%
   * - Power, block
     - 55.60 mW
     - 61.32 mW
     - 55.72 mW
     - 61.44 mW
   * - Power, standard cells
     - 22.93 mW
     - 25.21 mW
     - 23.04 mW
     - 25.34 mW
   * - Power at idle (own run)
     - 31.60 mW
     - 34.97 mW
     - 31.70 mW
     - 35.07 mW
   * - Routed signal wire
     - 884,759 um
     - 884,759 um
     - 877,957 um
     - 877,957 um
   * - Synthesized cells
     - 65,961
     - 65,961
     - 65,627
     - 65,627

The worst setup path at SS in ``func`` is now ``w_rwd_valid`` to
``u_ingress.w_req_ready`` at both grades, the west handshake's credit and
slot reservation into the ready registers, where N3's was the RwD data into
the skid head. The ready's new term is not on it. The power goals of the
configurations are met (``goals`` passed). The power rose by 0.12 mW
(0.2%), which was not broken down by unit. The project's own checks
passed at both grades (port-register skew 24.7 ps at SS and 23.9 ps at FF,
skew over 22,723 sinks 27.9 ps at SS, scan shift of 8 chains, four-state
runs on the RTL and the final netlist, views and their read-back, SLVT
4.9% of 93,010 cells, 57 whole spare groups with the worst cell 27.0 um
away, and ``make metal`` with 707,702 instances kept), but for one:
``make spare-table`` failed, because the integration notes still held the
group table of N3. The table was pasted from N4 with ``make
spare-table-update`` afterwards, and ``make spare-table`` then passed on the
same DEF. ``make signoff`` took 1 hour 49 minutes.

C6 and C7: CI
-------------

``.ci/run`` with an empty HOME passed on a clean clone of commit 3dbba41,
which holds every change to the RTL, the tests and the checks, in 11.7
minutes on 8 threads (C6), and on a clean clone of bcdc9f2, which adds the
documents and this record, in 12.0 minutes (C7). The sign-off runs inside
it end in SIGNOFF PARTIAL with bench, coverage and mutants open on
``tb/pending``.

What was not done
-----------------

The revision byte of ``ID`` still reads 0x10. The locked testbench reads
0x46534610, and the change adds no field, so no new revision value was
taken; a driver cannot tell N4's silicon from N3's by ``ID``.

Coverage and mutants were not measured on the mended RTL, because sign-off
runs neither while a run fails. The new lines of the ingress, the
serializer and ``fsf_csr`` therefore have no mutant drawn against them.

The metastability of ``core_side_run`` (RC-3) is not modelled by any test.
The unit bench's race cases hold a flip-flop for exactly one edge with the
reset 20 ps before it, in zero-delay simulation.
