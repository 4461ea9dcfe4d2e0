R25: revision B's reset outputs and generation, the ring reset bound, and the drop at SS
=====================================================================================

Revision B kept its handshake outputs at their old values until the next clock
edge after a reset pin fell, and set the generation to 0 whenever the core saw
the ring reset, so completions from before a reset of both domains could be
taken as current. The register crossing also relied on a path order that no
constraint checked, and the locked limits now judge the static drop at SS,
0.63 V, instead of sign-off's default typical corner. This run mends both
faults in revision B's patches, adds the bound, signs off all five levels again
under the new limits, and rebuilds the delivered layout (revision B on the late
change's layout, with the grid change on it) and the 900 MHz grade.

Every level was built and signed off in one build folder on this machine, by
the make targets that ``make signoff`` calls, with ``SIGNOFF_FLAGS=--record``
so that each run wrote its figures to runs/signoff.csv. The machine had been
replaced, so every level was built from an empty folder. The sign-offs of the
frozen design and the late change ran with the constraints, limits and
configurations of commit 4f6fe1d, the grade's with revision B's sources of
commit 52e7268, and revision B's and the grid change's on commit 3caf409. The
commits between them and the release commit change documents, records, the
hand-off SDC and the netlist patch script, whose late-change edits came out
the same byte for byte.

Faults and mends
----------------

- Reset outputs. ``tp_cap_ready``, ``tp_wr_valid``, ``tp_wc_ready``,
  ``nq_sqe_valid``, ``nq_cqe_ready``, ``nq_prp_req_ready``,
  ``nq_prp_rsp_valid`` and ``ring_out_valid`` came from flops with a
  synchronous reset. Each is now ANDed at the top with its domain's reset
  synchronizer output, which the pin sets without a clock edge.
- Generation. ``nto_reset_ctrl`` cleared the generation while ``core_rst`` and
  ``ring_rst_synced`` were both high. It now only advances, in the first cycle
  of every core reset, and has no reset.
- Ring reset bound. constraints/reset_order.sdc bounds the path from
  ``u_reset.u_reset_sync_ring.u_stage2`` into the core clock's registers at one
  core period. The timer does not time through the flop's set pin: a path from
  ``ring_rst_n`` ends at the set pins as a recovery check. The race starts at
  the synchronizer's output, since the ring side clears its toggle only once
  that output has reached it, so the bound is on the path from the flop's
  clock pin, whose clock-to-output arc drives the same net.

Tests
-----

Four sub-tests in revision B's bench patch, run with the bench as it now
stands, in Verilator from the project's root (``scripts/run_bench.sh -s
zeros``):

.. list-table::
   :header-rows: 1

   * - Sub-test (run)
     - Revision B before the mend
     - After the mend
   * - ``revb_reset_gates`` (core_reset): 10 core resets a quarter period after
       an edge in mixed traffic, outputs sampled between the pin and the next
       edge
     - fails in 10 of 10: ``round 0: rst_n low since 0.94 ns before the next
       clk edge, outputs right after the pin: cap_ready 1 wc_ready 1
       cqe_ready 1 prp_req_ready 0 wr_valid 1 sqe_valid 1 prp_rsp_valid 1``
     - passes; an output was high just before the pin in 10 of 10
   * - ``revb_ring_gates`` (ring_reset): 8 ring resets while frames pass
     - fails in 8 of 8: ``ring_out_valid 1 right after the pin and 1 just
       before the edge``
     - passes, with a word passing just before the pin in 8 of 8
   * - ``revb_joint_reset`` (core_reset): 40 held completions returned after
       both pins low for four ring cycles
     - fails: ``GENERATION reads 0 after a reset of both domains, 0 before``,
       ``STALE_DROPS`` 0 (40 expected), ``POOL_LEVEL`` 1044, 31 work requests
       for commands from before the reset
     - passes: generation 1 to 2, 40 dropped, ``POOL_LEVEL`` 1024, no work
       request
   * - ``revb_reset_after_ring`` (core_reset): ``rst_n`` 1.4 ring cycles after
       ``ring_rst_n`` rises
     - fails as the joint reset (generation 0 before and after, 31 work
       requests)
     - passes: generation 1 to 2, 40 dropped
   * - power-up check in every run: outputs before the first edge with both
       pins low
     - fails from the all-ones and random starts (all eight high); passes
       from zeros
     - passes from all three starts

The bench now reads ``GENERATION`` after power-up and expects one more at every
core reset. Four-state runs give the generation a start value from the run's
seed through ``tb/nto_power_on.sv``, which only the simulator's list binds; both
four-state runs (latency, core_reset) pass with it, and failed without it
(``no ring response to write of 010``). All 12 runs pass from zeros, all ones
and a random start on the mended RTL; on the old RTL 9 of 12 fail with the new
bench, first on the reset outputs, then on the generation. The model's tests
(49) pass with the model's new rule.

Netlist patch
-------------

The first patch search on the mended sources ended without an error, but the
proof before layout failed::

    Found difference for PO: nq_prp_rsp_valid (index 0)
    Verdict: NOT-EQUIVALENT (exit 1)

The patched netlist left all eight gated ports as they were. The search had
found each port buffer's input changed, but an edit is kept only if it reaches
an open pin, and a pin's reach followed the buffer to the port, which has no
cell. The buffer's input now counts as a sink of its own, and the search stops
when a changed pin stays unmended. With the old reach the same inputs stop it
with::

    eco_patch: 8 changed pins are not mended: output1194.A, output1227.A, output1228.A, output1229.A, output1480.A, output531.A, output532.A, output738.A

With the fix the patch adds 1,659 cells (325 flops) and removes 812, and is
proved equivalent before layout. The late change's patch, searched again with
the fixed script, gives the same edits byte for byte and is proved again. The
layout adds 3,122 instances and removes 812 (goals 4,977 and 812), with no
late-change instance moved or resized.

Verdicts
--------

::

    SIGNOFF OPEN appledore_nto (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN appledore_nto_eco (not signed off): 28 passed; open: ir; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN appledore_nto_revb (not signed off): 28 passed; open: ir; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS appledore_nto_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS appledore_nto_grid: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` is not applicable in a run that writes the record. The open item at
the first three levels is the one row each of signoff/pending::

    fail drop/VDD: 3.5019 % (at most 3), 22.1 mV at u_lid_pool.u_ram_even.u_macro (70.58, 149.376)

Drop at SS
----------

.. list-table::
   :header-rows: 1

   * - Level
     - VDD
     - VSS
   * - Frozen design
     - 3.50% (22.1 mV), even pool macro
     - 2.51% (15.8 mV), odd pool macro
   * - Late change
     - 3.50% (22.1 mV), even pool macro
     - 2.51% (15.8 mV), odd pool macro
   * - Revision B
     - 3.50% (22.1 mV), even pool macro
     - 2.51% (15.8 mV), odd pool macro
   * - Grid change (delivered)
     - 1.67% (10.5 mV), even pool macro
     - 1.46% (9.2 mV), work-request FIFO's macro
   * - 900 MHz grade
     - 1.71% (10.8 mV), even pool macro
     - 1.52% (9.6 mV), work-request FIFO's macro

The same layouts judged at TT dropped 2.84% and 2.03% (frozen grid) and 1.33%
and 1.18% (grid change) in R24. At SS the frozen grid is over 3% on VDD; the
grid change and the grade meet 3% and the grid level's own 2.0% goal.

Ring reset bound
----------------

Slack of the path from ``u_reset.u_reset_sync_ring.u_stage2`` to
``u_reset.u_sync_ring_reset.stage1`` against the new bound, from each
sign-off's timer:

.. list-table::
   :header-rows: 1

   * - Level
     - Bound
     - Slack at SS
     - Slack at FF
   * - Frozen design
     - 1,250 ps
     - +1,036.7 ps
     - +1,154.0 ps
   * - Late change
     - 1,250 ps
     - +1,036.2 ps
     - +1,153.8 ps
   * - Revision B, grid change
     - 1,250 ps
     - +967.5 ps
     - +1,121.0 ps
   * - 900 MHz grade
     - 1,111 ps
     - +753.2 ps
     - +945.8 ps

The grade's path at SS, from the layout and sign-off's extraction::

    Startpoint: u_reset.u_reset_sync_ring.u_stage2 (rising edge-triggered flip-flop clocked by ring_clk)
    Endpoint: u_reset.u_sync_ring_reset.stage1$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
       0.00    0.00 ^ u_reset.u_reset_sync_ring.u_stage2/CLK (DFFASRHQNx1_ASAP7_75t_R)
     125.76  125.76 v u_reset.u_reset_sync_ring.u_stage2/QN (DFFASRHQNx1_ASAP7_75t_R)
      54.64  180.40 ^ _38965_/Y (INVxp67_ASAP7_75t_R)
      64.17  244.57 v rebuffer10433/Y (INVx1_ASAP7_75t_R)
      67.88  312.45 ^ rebuffer1767/Y (INVx2_ASAP7_75t_R)
       0.59  313.04 ^ u_reset.u_sync_ring_reset.stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    1111.00 1111.00   max_delay
     -44.77 1066.23   library setup time
             753.19   slack (MET)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen
     - Late change
     - Revision B
     - Grid change
     - Grade
   * - Setup at SS
     - +100.0 ps
     - +62.2 ps
     - +42.5 ps
     - +42.8 ps
     - +48.5 ps
   * - Hold at FF
     - +5.8 ps
     - +5.8 ps
     - +8.3 ps
     - +8.3 ps
     - +9.2 ps
   * - Clock skew, port skew
     - 36, 20 ps
     - 36, 20 ps
     - 77, 54 ps
     - 77, 54 ps
     - 33, 16 ps
   * - Power at the workload, SS
     - 126.0 mW
     - 124.6 mW
     - 124.8 mW
     - 124.8 mW
     - 130.7 mW
   * - Capsules, completions in 2,400 cycles
     - 542, 529
     - 536, 528
     - 588, 586
     - 588, 586
     - 623, 625

Revision B's port skew rose from 48 to 54 ps (limit 62.5 ps), because the
reset synchronizer flops now lie on port paths too. Its bench counts changed
with the bench itself: the mixed traffic draws from a changed random stream.
The grid change on the new revision B layout met 192 signal nets, pinned 4 and
left out 9 stacks, and routed 184 nets again (186 with the supplies, goal at
most 198); R23's figures on release 1.5's revision B were 196, 21, 31 and 169.

Own scripts
-----------

On each level's final layout: scan shift PASS (revision B and the grid change:
9,241 flops, chains 797 to 992, ring 149; the grade: 826 to 827, ring 149),
clock gating PASS (75.4% for revision B, the grid change and the grade),
check_vt PASS (SLVT 1.7% of 49,701 cells; the grade 1.9% of 51,626), floorplan
check pass (0 faults), four-state PASS at 1.25 ns (revision B) and 1.111 ns
(the grade).

Views
-----

``make views`` and ``make grade-views`` passed: every view checked against its
layout, the delivered abstract and pin table against revision B's layout with
the pool's grid area, and the grade's against the delivered layout on M8 and
M9. ``make views-models`` exits 1: the delivered timing models have the same
1,628 pins and 3,016 arcs as revision B's, but 20 table entries at SS differ by
more than 3 ps (largest 20.9 ps, ``ring_clk`` to ``ring_out_data[27]``), 13 at
TT (9.2 ps) and 8 at FF (6.6 ps). The target stopped at the first corner that
failed, so TT and FF were compared by the same script by hand, and the
target now compares every corner before it fails. No
``ring_out_data`` net is among the nets routed again; the cause was not traced.

CI
--

``.ci/run`` passed from a fresh clone with an empty HOME on commit 3a2c9fd in
685 s, and on the release's commit 48b97ae in 595 s, partly beside the
release run R26.

Afterwards, and not done
------------------------

- The release run from a fresh clone (R26, runs/r26_release.rst) rebuilt
  every level's final DEF equal to this run's and passed the record check at
  every level.
- The performance statement's bound of 24 cycles on each capsule's and CQE's
  wait is not measured by any bench run.
