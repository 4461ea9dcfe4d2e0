R17: where the grade's two bench misses come from, and revision B
==================================================================

The 900 MHz grade of release 1.2 failed two runs of the locked bench at
1.111 ns: ``qp_state,late_disable`` and, in the coverage build,
``latency,late_mixed`` (R14, R15). We measured both before changing
anything, with two probes bound into the design (tests/probe) and the
locked bench unchanged. ``scripts/run_probe.sh`` builds the bench in the
simulator of sign-off twice, as sign-off does (plain and with coverage),
and runs both tests at 1.25, 1.111 and 1.0 ns. ``scripts/intake_backlog.py``
and ``scripts/access_split.py`` read the probe lines. The delivered design is
the late change's sources (build/eco/src), revision B the grade's sources
(build/g900/src). The figures below come from::

    scripts/run_probe.sh build/eco/src build/g900/src build/probe/delivered
    scripts/run_probe.sh build/g900/src build/g900/src build/probe/revision_b

on the sources of commit 253e147. Both give their RTL the grade's bench with
both bench patches. The late-change
bench alone gave the same figures for the two locked runs, since the bench
patches add tests and change none.

Capsule intake in late_mixed
----------------------------

The run offers one capsule every 6 cycles in a 3,000-cycle window and wants
at least 499 taken. The backlog is the capsules offered at one every 6 cycles
from the window's start less those taken, so it is 1 while a capsule is on its
way. A cycle in which ``tp_cap_valid`` is high and ``tp_cap_ready`` low is
lost for good, because the bench offers the next capsule a fixed gap after
the last one.

.. list-table::
   :header-rows: 1

   * - Design, build, period
     - Taken
     - Largest backlog
     - Backlog at end
     - Port held
     - Admission waited for a builder record
   * - delivered, plain, 1.25 ns
     - 500
     - 1
     - 0
     - 0 cycles
     - 4 cycles
   * - delivered, plain, 1.111 ns
     - 499
     - 2
     - 1
     - 7 cycles
     - 31 cycles
   * - delivered, coverage, 1.25 ns
     - 500
     - 1
     - 0
     - 0 cycles
     - 3 cycles
   * - delivered, coverage, 1.111 ns
     - 498 (fails)
     - 3
     - 2
     - 9 cycles (57,079 to 57,087)
     - 17 cycles
   * - delivered, plain, 1.0 ns
     - 499
     - 2
     - 1
     - 7 cycles
     - 29 cycles
   * - delivered, coverage, 1.0 ns
     - 499
     - 2
     - 1
     - 3 cycles
     - 20 cycles
   * - revision B, each build at 1.25, 1.111 and 1.0 ns
     - 500
     - 1
     - 0
     - 0 cycles
     - 0 cycles

In the nine cycles that failed the coverage build, admission held a read
capsule because no builder credit was free. The builder held a run of
resumed writes. Admission sent one every four cycles (slot search, slot
read, lane), and each read its context only at the builder's head: one
cycle to issue the read, two for the response and one to leave, so each kept
the head for four cycles. Both credits were in use by resumed writes on the
lane or in the builder, and a credit came back only two cycles after its
record left. Admission also gave a resumed write the lane ahead of a waiting
capsule. The other waits in the table (lane held by a resumed write for one
or two cycles) cost no port cycle.

The mix of the run is random and is drawn while the ring is used, so the
same RTL stalls at one period and not at another. The RTL does not depend on
the period.

The same cause without the ring
-------------------------------

The bench patch's run ``revb_builder`` (joined to ``stalls``) repeats the
cause with no ring access and a fixed order. It offers one capsule every 6
cycles, writes and reads alternating, holds the READ completions of the
writes and releases them 4, 8, 12 and 16 at a time, so that they reach the
block in consecutive cycles. The longest READ latency is 215 cycles and
w x T is 107, within the Performance section's 336. Over a window of 1,799
cycles:

.. list-table::
   :header-rows: 1

   * - Design
     - 1.25 ns
     - 1.111 ns
     - 1.0 ns
   * - delivered
     - 245 of 300 taken, 330 cycles held, longest wait 51 cycles
     - the same
     - the same
   * - revision B
     - 300 of 300, none held
     - 300 of 300, none held
     - 300 of 300, none held

So the delivered design takes fewer capsules than the specification's rate
allows when the READ completions of a run of writes come back together: 245
where 300 were offered at 1.25 ns, one every 7.3 cycles. The run is
deterministic and the RTL does not depend on the period, so the 800 MHz
layouts have this miss. The locked bench does not offer completions this
way, so their sign-off did not see it.

The queue-pair write
--------------------

A queue-pair write is three register writes over the ring (``QP_DATA_LO``,
``QP_DATA_HI``, ``QP_COMMAND``), each answered before the next starts. The
time runs from the first request word on ``ring_in`` to the last response
word on ``ring_out`` plus the cycle in which the fabric takes it, for the
write of the first burst round of ``qp_state`` (plain build).

.. list-table::
   :header-rows: 1

   * - Part, summed over the three accesses
     - 1.25 ns, delivered
     - 1.111 ns, delivered
     - 1.25 ns, revision B
     - 1.111 ns, revision B
   * - Ring passage to the hand-off
     - 9 ring (72 clk)
     - 9 ring (81 clk)
     - 6 ring (48 clk)
     - 6 ring (54 clk)
   * - Crossing into ``clk``
     - 8.4 clk
     - 7.9 clk
     - 8.4 clk
     - 7.9 clk
   * - Register access
     - 11 clk
     - 11 clk
     - 11 clk
     - 11 clk
   * - Wait at the queue-pair word
     - 2 clk
     - 0 clk
     - 1 clk
     - 1 clk
   * - Acknowledge
     - 3 clk
     - 3 clk
     - 3 clk
     - 3 clk
   * - Crossing into ``ring_clk``
     - 3.9 ring
     - 3.6 ring
     - 4.1 ring
     - 4.5 ring
   * - Response, to the fabric's sample
     - 12 ring
     - 12 ring
     - 9 ring
     - 9 ring
   * - Fabric between accesses
     - 2 ring
     - 2 ring
     - 2 ring
     - 2 ring
   * - Total
     - 300 ns (30 ring)
     - 290 ns (29 ring)
     - 240 ns (24 ring)
     - 240 ns (24 ring)
   * - The 96-capsule burst
     - 357.5 ns
     - 318.0 ns
     - 357.5 ns
     - 318.0 ns
   * - Capsules of the burst taken by the last response word
     - 87
     - 94 (96 in round 3, which fails)
     - 70
     - 79

The check wants the answer before the burst's last capsule. The write takes
a time fixed in ns, and the burst a time fixed in cycles, so the write's
share of the burst grows as the period shrinks: 84% at 1.25 ns, 91 to 94% at
1.111 ns. Two ring cycles of each access were the node's own. It offered the
access a cycle after the data word, and started the response a cycle after
the acknowledge had come through. The crossings, the register access and the
wait at the queue-pair word take less than one ring cycle per access
together, and the fabric's gap is the bench's.

The bench patch's run ``revb_ring_time`` (joined to ``ring``) times single
accesses on an idle core. The delivered design gives the last response word
in ring cycle 8 after the header (9 for ``QP_COMMAND`` at 1.25 ns), revision B
in cycle 6 (7).

Revision B
----------

Revision B (doc/plan.rst, "Revision B") removes the node's two cycles and
gives the builder three records, context reads at every waiting record and a
credit kept for capsule intake. With it both runs pass in both builds at
1.25, 1.111 and 1.0 ns (tables above), and every run of the locked bench
passes at those periods in the plain build. The write now takes 24 ring
cycles, 75% of the burst at 1.111 ns and 80% at 1.0 ns.

The released revision B
-----------------------

Revision B changed after these figures: its review added the request's
epoch and took the third record's read logic out (review rows B1 and B6),
and the records became separate registers (R19). On the sources of the
release commit 20c7c35, which later commits leave as they are, we ran both probes again with
``scripts/run_probe.sh build/g900/src build/g900/src build/probe/revision_b``,
and the grade's whole bench in the plain build with
``scripts/run_bench.sh -r build/g900/rtl.f -b build/g900/tb.f -d build/g900/design.json -p P``.
These are simulations, not layouts or sign-off runs.

.. list-table::
   :header-rows: 1

   * - Run
     - 1.25 ns
     - 1.111 ns
     - 1.0 ns
   * - all twelve runs of the grade's bench, plain build
     - pass (35.7 s)
     - pass (33.8 s)
     - pass (35.5 s)
   * - ``late_mixed``, plain and coverage builds
     - 500 and 500, no port cycle held
     - 500 and 500, none held
     - 500 and 500, none held
   * - ``revb_builder``, both builds
     - 300 of 300
     - 300 of 300
     - 300 of 300
   * - queue-pair write (plain build)
     - 24 ring cycles, 70 of 96 capsules
     - 24 ring cycles, 79 of 96
     - 23 to 24 ring cycles, 82 to 87 of 96

The three bench calls ran side by side with the release run R20 on the same
machine, so their times are long; sign-off's own bench check times the runs
alone.
