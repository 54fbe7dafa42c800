Sign-off of layout N4 with the reworked locked replay cases: runs B4, B5, GA2, M6, SO17 and C8
==============================================================================================

Layout N4 ended in SIGNOFF OPEN at both grades in run SO16 (record 22),
because four cases of the locked testbench expected the replay credit rule
of release 2.0. The lock now holds reworked versions of the review, models
and rules runs, whose replay cases hold their replays by having the east
receiver hold back returned credits, which the mended rule allows. With
them every run passes, the pending rows and the listed-miss tolerance of
the project's checks are gone, and one ``make signoff RECORD=1`` from a
clean checkout (SO17) signed N4 off at both grades. The RTL and the flow
did not change, so N4 was rebuilt, not laid out again.

What changed
------------

The three files were copied from the lock (``signoff lock``: 0 of 25 locked
files missing or changed, 0 pending rows off the locked list). The rows of
``tb/pending`` for bench, gate simulation, coverage and mutants were
removed, and with them the file. The bound assertions (``make
assertions``) and the clock gates' bound checks (``make gate-assertions``)
again need BENCH PASS and a log without error lines in every run, as in
release 2.0. ``BENCH_MISSES_review``, ``BENCH_MISSES_models``, the log
reader of the listed misses and ``make bench-misses-fails`` were removed.

The reworked cases are the tests that fail before the mend. ``signoff run
--only lock,design,bench`` at 1.0 GHz with commit a42f9bf's testbench and
release 2.0's RTL (B5) failed the review, limits and models runs, in the
four reworked cases and the four replay cases of the limits run, and
passed the other 13 items:

::

   CASE f2_superseded_replay_order FAIL (27 errors)
   CASE model_stale_record_drop FAIL (10 errors)
   CASE model_replayed_writeback FAIL (11 errors)
   CASE rule_replayed_writeback_passes FAIL (10 errors)
   fail run/test=models,seed=9: BENCH FAIL, after: ERROR: edge 800: stale record drop, replay of A: message 2 not forwarded within 60 cycles

On that RTL the replay of A never loads on the last Req credit, so the
cases stop there.

B4, GA2 and M6: the bench, the bound checks, coverage and mutants
-----------------------------------------------------------------

On the working tree of commit a42f9bf, ``make bench`` (B4, both periods)
passed all 16 items of each grade, and ``make assertions gate-assertions``
(GA2) passed the three assertion runs and the five gate runs with BENCH
PASS:

::

   gate-assertions: 179 checks, 0 never met

``make function GRADE=1ghz`` (M6, ``signoff run --only
lock,design,bench,coverage,mutants``) passed on 4 threads in 6.8 minutes:

::

   PASS  coverage     3 of 3 items passed, 376 s
   PASS  mutants      2 of 2 items passed, 407 s
           note: survivor 5 (all): rtl/fsf_clock_gate.v:12: g_bank[0].u_bank.g_entry[0].u_entry_gate.scan_en stuck at 0 at pin SE of g_bank[6].u_bank.u_l2_gate.u_icg
           note: survivor 19 (all): rtl/fsf_tracker.v:409: g_bank[0].u_bank.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_tracker.inc_birsp_badid
           note: survivor 94 (control): rtl/fsf_csr.v:372: '!core_reset_n || clear_counters' stuck at 0 in '!core_reset_n || clear_counters || (|increment)', in the logic of u_csr.g_counter[2].u_count_gate.enable

Coverage is 100% of lines and 99.5% of branches, and 28 of 30 and 19 of 20
mutants were caught, as on release 2.0's RTL. The survivors are S9, S4 and
S10 of the survivors' list, which were answered for release 2.0 (the scan
shift's closed-gate copy, the tracker's bound assertion and the counter
gate's bound check). No mutant of the draw is on a line that the mending
added; mutant all 13 is in the reset branch of ``u_csr.u_request_sync``,
whose reset now comes from ``core_side_run``, and is caught by the
structures run.

SO17: whole runs at both grades
-------------------------------

``make signoff RECORD=1`` ran on 8 threads from a clean clone of commit
a42f9bf, one sign-off run at a time. It rebuilt N4 byte for byte (final DEF
SHA-256 2a797221b81d38edd4374c722d1f7e4bf2088aafb5073cc36e615550e32d2540,
that of SO16), and both configurations passed:

::

   SIGNOFF PASS frondelite_sf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS frondelite_sf_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure of the layout equals SO16's, and ``runs/signoff.csv`` was
written again with the same content. The checks that SO16 left open are
given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Check
     - SO16
     - SO17, 900 MHz and 1.0 GHz
   * - Bench
     - open, 14 of 16 runs pass
     - pass, 16 of 16
   * - Gate simulation
     - open, review and models fail on both netlists
     - pass, 24 of 24 (12 runs on each netlist, from 4 starts each)
   * - Coverage
     - not measured
     - 100% lines, 99.5% branches
   * - Mutants
     - not measured
     - 28 of 30 (at least 85%), 19 of 20 (at least 70%)

The other figures are those of record 22 (setup +160.0 and +49.0 ps in
``func`` at SS, hold +11.0 ps at FF, clock skew 26.3 ps, port-register skew
14.4 ps, drop 0.93 / 0.99% and 1.02 / 1.08%, 55.72 and 61.44 mW with the
goals met, 65,627 synthesized cells). The project's own checks all passed
in the same invocation, the spare group table of the integration notes
included, with the figures of SO16: port-register skew 24.7 ps at SS and
23.9 ps at FF, skew over 22,723 sinks 27.9 ps at SS and 22.7 ps at FF, 8
chains shifted without a miss, four-state runs on the RTL and the final
netlist, views read back within their tolerances, SLVT 4.9% of 93,010
cells, 57 whole spare groups with the worst cell 27.0 um away, ``make
metal`` with 707,702 instances kept, and idle power 31.70 and 35.07 mW.
``make signoff`` took 1 hour 59 minutes.

C8: CI
------

``.ci/run`` with an empty HOME passed on a clean clone of commit 926082d,
which adds the documents and this record, in 15.2 minutes on 8 threads.
Its sign-off runs end in SIGNOFF PARTIAL, because ``--only`` leaves the
layout's checks out, and its 1.0 GHz run measured coverage and mutants
with the rest (bench 16 of 16, coverage 3 of 3, mutants 2 of 2). It took
3 minutes longer than C7, which drew no mutant.

What was not done
-----------------

The revision byte of ``ID`` still reads 0x10, as record 22 gives.

RC-2 and RC-3 of the design review stand with their reasons, and the
metastability of ``core_side_run`` is not modelled by any test.
