Release 1.4: the uncorrectable-error flag as a metal-only ECO, runs E1, E2, V1, B1, C1 and SO13
===============================================================================================


Release 1.4 adds ``STATUS[2]``, a sticky flag for uncorrectable table
errors, and revision 0x02 as the first metal-only change of function on
release 1.3's layout S3 (Frondelite-SF Specification, section 18). Every
cell of the change is a spare cell of S3. The tree keeps release 1.3's RTL,
testbench and layout scripts; the change is a script on a copy of S3's
database, with its RTL and testbench changes as patches in
``eco/uncorrectable_flag``.

Base layout
-----------

``make gds`` on 8 threads from a clean clone of 474ec8d (release 1.3's
last commit) rebuilt S3 in 2 minutes 39 seconds. Its final DEF has the
SHA-256

::

   237263590d4dcb54694db480df53b7081c39aca904d7861b28c9049260852aa5

the same as the final DEF of release 1.3's working build, and
``eco/uncorrectable_flag/base.sha256`` holds it. The ECO stage compares the
rebuilt base with it before the change.

E1 and E2: the change on S3
---------------------------

``make eco-layout`` in the working checkout found the base nets by function
(``scripts/eco_nets.py``: 317 nets evaluated, 6 functions found, among them
the read multiplexer's ``~(access_addr == 4)``, so no spare gate rebuilds
the STATUS decode), ran ``metal/revision_02.tcl`` and
``eco/uncorrectable_flag/change.tcl`` through the change stage, and wrote
the changed layout (E1). The stage took 11 spare cells, rerouted 24 nets in
4 s with 0 router violations, and kept all 704,238 instances with their
masters, places and orientations. E1 took the tie-high cells of g07 and g09
for the constant 1 of the two AOI22 gates. Run V1 below read
``cells_added`` 2 on it, while ``frozen`` found no change of any instance:
the two tie-high cells have no net in S3, and sign-off's netlist
comparison counts a cell without a net in the base as added once it gains
one. In E2 each AOI22 takes one net on both pins of its first pair
(``reset`` in g07, the old next state of ``read_data[2]`` in g09), which
gives the same function without a tie-high cell: 9 spare cells taken, 22
nets rerouted in 4 s, 0 router violations, every instance kept, and a
sign-off run of ``frozen`` and the goals on E2 read 0 cells added,
removed, resized and moved. The ECO configurations hold those four figures
at 0 as goals. A first run SO13, started on E1's commit, was stopped in its
first sign-off run to take E2.

The first version of the change put the AND of the flag with the STATUS
decode in g09, beside the read data register. Its decode input was then
36.8 um from the nearest pin of the decode net, a second long wire beside
the flag's. The decode net's pins stand at x 38 to 59 um, y 104 to 115 um,
beside g07, so the AND moved to g07 (``nor2_1``) and the group's ``BUFx4``
drives its output up to g09: the change has one long new wire (32 um), and
the decode input is 10.3 um from its net.

``make eco-timing`` timed the changed copy E2 at both grades in the flow's
extraction. The least slack through the taken cells and the layout's worst
slack (ps):

.. list-table::
   :header-rows: 1

   * - Grade, mode
     - Setup SS, taken cells
     - Setup SS, layout
     - Hold FF, taken cells
     - Hold FF, layout
   * - 900 MHz, func
     - +281.7
     - +140.7
     - +43.3
     - +8.0
   * - 900 MHz, shift
     - +300.5
     - +299.4
     - +43.3
     - +8.0
   * - 1.0 GHz, func
     - +170.7
     - +29.7
     - +43.3
     - +8.0
   * - 1.0 GHz, shift
     - +189.5
     - +188.4
     - +43.3
     - +8.0

The worst path through the change is the register port's read path into
``read_data[2]``, from ``bit_a[2]`` of ``ERR_INJECT`` through the read
multiplexer; the two gates of g09 add 76 ps to it (47.9 ps in the AOI22,
28.2 ps in the inverter), and it keeps +170.7 ps at 1.0 GHz. On E1, whose
AOI22 had the constant on its second pin, the same gates took 57 ps.

A first version of the timing script read the slack of one path group and
the delays of another, where ``report_checks -through`` printed a path for
each group (the ``BUFx4`` read 43.1 ps for a path whose edge took
49.8 ps); it now reads the worst path of the groups, and the figures above
are from that version. On E2 the spare gates took 15.4 ps (``INVx1``) to
50.0 ps (``BUFx4`` into the 32 um wire) at SS, the flag flip-flop 71.2 ps
from clock to QN.

``make eco-checks`` passed on E2: revision ties read 0x02 on the changed
netlist; the spare check listed the 9 taken cells, found every other cell in place,
and gave 45.8 um as the worst distance to one of the 55 whole groups and 25.4
to 44.6 um to the nearest unused cell of each type; the scan shift passed
through all 8 chains with ``spare_g07_dff_0`` listed as a functional
flip-flop off the chains; and the gate-level read of ``ID`` gave
0x46534602 on the changed netlist and 0x46534601 on S3. The failing cases
failed as they must: a taken cell left out of the list, a function that no
net computes, a period of 700 ps for the taken cells' timing, and the scan
check without the flag flip-flop declared. The views of E1
at 1.0 GHz were written and read back: the models within 0.9 ps of flat
timing at every corner, the hand-off constraints within 0.01 ps.

V1: partial sign-off of the first changed layout
------------------------------------------------

V1 ran ``--only`` every layout, logic and timing check (size, equiv, rtl,
structure, crossings, frozen, placement, macros, grid, routing, antenna,
power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions) of ``frondelite_sf_eco`` and
``frondelite_sf_eco_1ghz`` side by side, 4 threads each, on E1's layout,
before the testbench patch was written. The 1.0 GHz run was killed by the
kernel's out-of-memory handler after 8 minutes, with its main process at
14.8 GB and the machine's 47 GB in use; size, structure, placement,
crossings, grid, equiv, frozen and macros had passed. The 900 MHz run
finished in 57 minutes with all 22 of its run checks passed and antenna
not applicable:

::

   PASS  equiv        6 of 6 items passed
   PASS  frozen       3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PARTIAL frondelite_sf_eco (not signed off): 22 passed

Both proofs matched the RTL's ``uncorrected_seen`` to ``spare_g07_dff_0``
with no setting. ``make signoff`` therefore runs the four sign-off runs one
at a time (``SIGNOFF_JOBS = 1``).

B1: the patched testbench
-------------------------

On the patched copy, at 1.0 GHz: ``--only lock,design,bench`` passed (16 of
16, all twelve runs and the credit bench), coverage 100% of lines (921 of
921) and 99.5% of branches (407 of 409, the counters' saturation), and
mutants 29 of 30 and 20 of 20; the survivor is ``fsf_tracker.v`` line 409,
the one answered in the testbench survivors' list. No mutant was drawn on
the new lines, so seven faulty copies of the patched ``fsf_csr`` (clear
ignored, clear winning over an event, flag cleared by register reset, set
by corrected errors, reset lost, set only from one way, read at the wrong
bit) were run by hand: the unit bench failed on all seven and the top bench
on the six that it was run on. The unpatched bench still passed on the
tree (16 of 16). The unit bench of the register block passed on the
patched RTL (2,117 accesses, 387 reset trials) and on the tree's RTL.

The test of an event in the cycle of a clear lines the two up by trial: two
write-backs of a line with a double error reach E6 at consecutive edges
beside a ``SNAPSHOT`` write of 0x3, and the count read back after the clear
tells where the clear fell (a count of 1 puts the second event in the
clear's cycle, where the flag must stay set). The locked reference model
clears its counters when the write returns, later than the slice, so the
test ends with an idle clear to bring the two back in line.

C1: CI
------

``.ci/run`` with an empty HOME on a clean clone of 23b18ff passed in 18.8
minutes (1,129 s), beside SO13's build and checks. It now also runs the
ECO's ``lock``, ``design`` and ``bench`` at 1.0 GHz on the patched copy and
the unit bench with its failing case.

G1: gate simulation of E2
-------------------------

Before SO13, ``--only gatesim`` of ``frondelite_sf_eco_1ghz`` on E2, with
the patched testbench, passed 24 of 24 items in 12 minutes on 2 threads:
every run on the patched RTL's synthesis and on the changed final netlist,
from three random starts and from all ones.

SO13: whole run of release 1.4 with the record
----------------------------------------------

SO13 was ``make signoff RECORD=1`` on 8 threads from a clean checkout of
the release commit 127861e, started at 00:31. It rebuilt layout S3 from
synthesis (the final DEF with the recorded SHA-256, which the ECO stage
confirmed), passed every project check of the base at both grades with
SO11's figures, built the changed layout E2 (the same DEF as the working
build's E2), passed the ECO's checks, its timing at both grades with the
figures given above, its unit bench and every failing case, and wrote and
read back the views of E2 at both grades. The sign-off runs then went one
at a time:

::

   SIGNOFF PASS frondelite_sf: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record                          (00:57 to 02:00)
   SIGNOFF PASS frondelite_sf_1ghz: 28 passed; not applicable: frozen,
   antenna, rebuilt, levels, faults, record                 (02:00 to 03:20)
   SIGNOFF PASS frondelite_sf_eco: 30 passed; not applicable: antenna,
   rebuilt, levels, record                                  (03:20 to 05:20)
   figures: synth_cells=67161 power_mw=99.585 setup_slack_ns=0.1503
            hold_slack_ns=0.007924 cells_added=0 cells_removed=0
            cells_resized=0 cells_moved=0 nets_rerouted=31

Each run took 63 to 85 minutes, most of it in sign-off's timing audit of
the slow corner, which runs on one thread, and the faults of the ECO
configurations added about an hour, since each rtl fault is followed by a
clean rtl run. With the four runs one at a time, SO13 would have ended near
06:00, too late for the session. So ``frondelite_sf_eco_1ghz`` was started
by hand at 03:31 in SO13's checkout and build, with the command that the
make uses (``signoff run signoff/frondelite_sf_eco_1ghz.toml --record``),
on 4 threads, into ``build/signoff/eco_1ghz_side``, beside the make's
900 MHz run of E2, with its out-of-memory score raised so that the kernel
would stop it before the make's run. The machine peaked at 43.9 GB of its
47 GB. The make was stopped when it reached its own run of
``frondelite_sf_eco_1ghz``, so it printed no summary line. The by-hand run gave SIGNOFF PASS frondelite_sf_eco_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, record (setup +39.3 ps, hold +7.9 ps, 110.3 mW, goals 0 cells added, removed, resized and moved; both faults caught). At 05:30, before it ended, it had passed 29
checks (lock, size, design, structure, placement, equiv, frozen, lvs,
crossings, grid, coverage, electrical, parasitics, slack, corners, bench,
power, macros, rtl, gatesim, ir, routing, exceptions, clocks, constrained,
sdc, drc, mutants and goals), antenna, rebuilt and levels were not
applicable, and its faults were still running: the moved cell had been
caught by ``frozen``, and the rtl fault and the clean runs that follow the
faults had not ended. Its figures were
written to the record when it ended.

Sign-off counts 31 rerouted nets against the 22 that the change stage
destroyed and routed again; the router also moved wires of nets beside
them. ``frozen`` found no change of base layers, pins or outline, and the
goals read 0 cells added, removed, resized and moved.

The faults of ``frondelite_sf_eco`` were caught for the reasons they were
planted for:

::

   moved_cell: FAIL frozen: base_layers: 2 changes:
       u_csr.u_metal_id.g_bit[2].u_tie_low (TIELOx1_ASAP7_75t_R gone from
       40.392 111.78 MY), ... (new at 40.446 111.78 MY)
   described_as_revision_01: FAIL rtl: registers: 3 of 22640 registers'
       next states differ from the RTL: u_csr.read_data[0],
       u_csr.read_data[1], u_csr.read_data[2]
       (1 register of the final netlist has no partner: spare_g07_dff_0)

Before and after
----------------

The main figures of release 1.3 (run SO11, layout S3) and release 1.4 at
900 MHz (run SO13, ``frondelite_sf_eco`` on E2) are listed in the table
below. Slack is in ps. SO13's runs of ``frondelite_sf`` and
``frondelite_sf_1ghz`` on S3 gave SO11's figures again.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.3, 900 MHz (S3)
     - 1.4, 900 MHz (E2)
   * - Setup, func (SS / TT / FF)
     - 150.4 / 277.6 / 339.2
     - 150.3 / 277.6 / 338.7
   * - Setup, shift (SS / TT / FF)
     - 323.2 / 575.5 / 718.8
     - 323.7 / 575.9 / 719.0
   * - Hold, func and shift (SS / TT / FF)
     - 26.5 / 20.2 / 7.9
     - 26.5 / 20.2 / 7.9
   * - core_clk skew in sign-off, port-register skew in sign-off
     - 37.6, 15.5
     - 37.6, 15.6
   * - Clock-pin slew at TT
     - 32.0
     - 32.0
   * - Power at TT, macros (mW)
     - 99.6, 69.1
     - 99.6, 69.1
   * - Static drop, VDD and VSS
     - 1.06%, 1.09%
     - 1.06%, 1.09%
   * - Synthesized cells (the base RTL; the patched RTL)
     - 67,697
     - 67,161
   * - Placed cells, spare cells taken
     - 96,103, 0
     - 96,103, 9
   * - Coverage, mutants
     - 100% / 99.5%, 29 of 30 and 20 of 20
     - 100% / 99.5%, 29 of 30 and 20 of 20
   * - Wire length (um)
     - 901,893
     - 902,004

The change's setup figures move by at most 0.5 ps; its own paths have at
least +281.7 ps at 900 MHz and +170.7 ps at 1.0 GHz in the flow's
extraction. The synthesized count of the patched RTL is lower because the
whole netlist is remapped; it serves the equivalence proof only.

Not run or not finished
-----------------------

* The 1.0 GHz sign-off of E2 ran by hand beside the make's 900 MHz run (above).
* The views-check failing cases run on the views of S3 only; the views of
  E2 are written and read back without them.
* The own clock-skew and port-skew checks run on S3 only. The change
  touches no clock net and no port register, and sign-off's ``clocks``
  check on E2 gave S3's figures.
* The flag flip-flop is on no scan chain, so the scan test does not cover
  the flag's logic.
