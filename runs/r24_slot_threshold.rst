The slot-threshold testbench: runs T1 and C9
============================================

A one-line fault in ``fsf_ingress.v``, line 356, passed every CI test at
commit 6a0793f: ``pushes == 2'd1`` replaced by ``pushes == 2'd0`` in
``req_headroom_ok``. The first branch already takes ``pushes == 0``, so the
changed branch is never chosen, and a Req handed over alone falls to the
last branch, which needs 12 free slots minus requests in flight before the
edge. With 11 before the edge and 10 after it, ``w_req_ready`` is then 0 for
one cycle although each of its conditions holds (Frondelite-SF Interface,
section 2.3). The port reopens at the next edge with nothing handed over, so
a host that keeps offering loses one cycle and no message.

Why the tests passed
--------------------

The locked case ``test=models/rule_request_headroom_edge`` hands over a Req
and an RwD at one edge with 51, 52 and 53 Reqs parked, and a Req alone only
with 54 parked, where 9 are left and the RTL and the fault both close the
port. ``model_serializer_full`` offers 64 Reqs and accepts any count from 48
to 56 parked, so a lost cycle before the 55th Req does not change its
count.

The test
--------

``tb/fsf_threshold_tb.sv`` is a standalone testbench, as the credit-rate
bench is, since the locked testbench takes no new run. After reset it gives
16 credits per class, lets an owner take one line, and sends a BI request
for a second line whose BISnp it leaves unanswered. Reqs park on that line,
so each holds one slot, while the lane is idle, no replay is picked and the
credits stay above 0. It then checks ``w_req_ready`` in the cycle after each
of these edges against the slots left after the edge:

* a Req alone with 52, 53 and 54 parked (11, 10 and 9 left), and nothing
  handed over with 52, 54 and 55 parked (12, 10 and 9 left);
* after the answer, with a second line, a Req and an RwD at one edge with
  51, 52 and 53 parked (11, 10 and 9 left), and nothing with 51 and 54.

With 9 left, one more Req must wait and an owner's write-back must still
pass. Each answer must bring its completion and send every parked Req east
in order and unchanged; write-backs that do not park must take 7 cycles.

Run T1 (``make slot-threshold slot-threshold-fails``, working tree of
commit e03c653, simulator at 4 threads) passed at 1.111 and 1.000 ns, with
111 Reqs and 4 RwDs taken west and the same east at each period. The copy
with the fault failed with one error:

::

   ERROR: edge 2193: Req alone: a Req alone with 53 parked: w_req_ready 0 after the edge, with 10 slots left, expected 1

The same bench was also run by hand, outside any target, on seven other
copies of ``fsf_ingress.v``: each of the thresholds 10, 11 and 12 of
``req_headroom_ok`` moved by one up and down, and the first branch's
``pushes == 2'd0`` replaced by ``pushes == 2'd1``. Each copy failed at the
threshold that it moved.

Run C9
------

``.ci/run`` with an empty HOME on a clean clone of commit e03c653 passed in
683 s (11.4 minutes) on 8 threads. Its sign-off items at 1.0 GHz were lock,
design, bench (16 of 16), coverage (100% of lines, 99.5% of branches) and
mutants, all PASS; ``make slot-threshold`` and ``make slot-threshold-fails``
ran in it. The layout and its sign-off (run SO17) are unchanged, since no
RTL or flow file changed; ``make signoff`` now also runs the new bench and
its failing copy, which SO17 did not.
