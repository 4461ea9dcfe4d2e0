R24: release 1.5, make signoff of all five levels from a fresh clone
===================================================================

Commit fa13dbf was cloned into a fresh folder beside the locked copy of the
limits, build/ was linked to an empty folder, HOME was empty, and
``make signoff`` was called once. It built the frozen design to GDS and the
late change's layout on it while it built the 900 MHz grade to GDS. Then it
ran the frozen design's sign-off and own scripts followed by the grade's, and
beside them the late change's sign-off, own scripts and picture while it built
revision B on the late change's layout and the grid change on revision B's
(layout, GDS, comparison). Then revision B's and the grid change's four-state
checks, early runs, sign-offs, own scripts and pictures ran side by side, each
sign-off on 4 cores. Last it built the hand-off views of the delivered layout
(the grid change's) with their checks and the comparison with revision B's
layout, drew the grade's picture and built the grade's views with their checks
against its own and the delivered layout. It took 228 min 24 s (13,704 s) and
ended with exit status 0. The pictures that it drew, doc/pool_grid.png among
them, equal the committed ones, so the clone stayed clean (``git status``
empty after the run).

Verdicts
--------

::

    SIGNOFF PASS appledore_nto: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS appledore_nto_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS appledore_nto_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS appledore_nto_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS appledore_nto_grid: 30 passed; not applicable: antenna, rebuilt, levels, faults

The early runs before the revision B and grid sign-offs end as PARTIAL, as an
early run does (4 and 5 groups passed, the rest not run). The ``lock`` check
compared the clone's limits with the locked copy beside its folder and passed
at each level. The ``record`` check compared each level's figures with
runs/signoff.csv and passed at all five; for the grid change it is the first
run with ``record`` judged (R23 recorded its figures).

Group lines of ``appledore_nto_grid``, in the order that they ended::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 92 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 126 s
    PASS  design       14 of 14 items passed, 244 s
    PASS  frozen       10 of 10 items passed, 386 s
    PASS  lvs          7 of 7 items passed, 573 s
    PASS  grid         7 of 7 items passed, 616 s
    PASS  placement    4 of 4 items passed, 705 s
    PASS  crossings    8 of 8 items passed, 732 s
    PASS  parasitics   3 of 3 items passed, 991 s
    PASS  electrical   13 of 13 items passed, 991 s
    PASS  slack        42 of 42 items passed, 994 s
    PASS  corners      11 of 11 items passed, 994 s
    PASS  coverage     3 of 3 items passed, 1107 s
    PASS  power        4 of 4 items passed, 1603 s
    PASS  bench        16 of 16 items passed, 1753 s
    PASS  exceptions   3 of 3 items passed, 1808 s
    PASS  constrained  19 of 19 items passed, 1809 s
    PASS  clocks       16 of 16 items passed, 1809 s
    PASS  sdc          21 of 21 items passed, 1812 s
    PASS  rtl          6 of 6 items passed, 1892 s
    PASS  macros       19 of 19 items passed, 1903 s
    PASS  routing      6 of 6 items passed, 2073 s
    PASS  ir           2 of 2 items passed, 2213 s
    PASS  gatesim      24 of 24 items passed, 2471 s
    PASS  equiv        6 of 6 items passed, 2502 s
    PASS  drc          3 of 3 items passed, 3305 s
    PASS  mutants      2 of 2 items passed, 3370 s
    N/A   levels       no macro is a hardened block with a gds a
    PASS  goals        12 of 12 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       29 of 29 items passed, 0 s

Its figures, from the run's report::

    frozen   ports, netlist, placement, base_layers, pins, pin_order, outline,
             layer/V0, layer/M1, layer/V1: 0 changes each
    goals    cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0,
             nets_rerouted 171 (at most 198), ir_drop_pct 1.3279 (at most 2.0)
    ir       drop/VDD 1.3279 %, 9.29 mV at u_lid_pool.u_ram_even.u_macro (70.58, 149.376)
             drop/VSS 1.185 %, 8.29 mV at u_wr_fifo.u_ram.g_64x256.u_macro (31.705, 24.192)
    slack    setup func SS +44.2 ps, hold func FF +8.3 ps (SS +28.7 ps, TT +20.4 ps)
    clocks   clock skew 71.0 ps, port skew 47.4 ps (clk, func, SS)

The grid change's figures equal R23's, since its DEF is built by the same
stage from the same revision B layout.

Rebuilt levels against release 1.4
----------------------------------

The machine that ran R22 was replaced, and with it R22's build folder. Commit
8569da2, release 1.4's, was cloned again and its four layouts were rebuilt
beside this run at 8 threads (``make gds eco-layout``, ``make revb-flow
REVB_GOAL=eco-layout``, ``make grade-flow GRADE_GOAL=gds``; 71 min 49 s,
exit status 0). ``cmp`` found the final DEFs of this run equal to that
rebuild's byte for byte::

    same flow/final     (frozen design)
    same eco/layout     (late change)
    same revb/layout    (revision B)
    same g900/final     (900 MHz grade)

So the frozen design, the late change, revision B and the grade rebuild at
release 1.5 as at release 1.4's commit on this machine. That R22's own files
were the same rests on the ``record`` checks of both runs, which compare
figures, not bytes.

Own scripts
-----------

On the grid change's final layout (the others as in R22)::

    9241 scan flops, 9241 on chains; chains 797/797/797/959/915/827/797/812/797/797/797, ring_clk 149
    scan shift: PASS
    gated flops 6,971, all flops 9,245, share 75.4%; clock gating: PASS
    check_vt: PASS, SLVT 1.7 % of 49717 cells, limit 28 %
    core 264.222 x 164.970 um, aspect 1.602, routed utilization 53.3 % (target 53 %)
    floorplan check: pass (0 faults)

The four-state check of revision B's RTL, which the grid change keeps, passed
at 1.25 ns (latency and core_reset).

Hand-off views
--------------

The views of the delivered layout, build/grid/views, against that layout::

    lef: 1628 signal pins, size 266.382 x 167.13 um, 0 faults
    pins: 1628 pins, 0 faults
    spef: ok
    sdc: 6728 pins sampled, 6220 timed, 0 differ      (func)
    sdc: 6717 pins sampled, 6205 timed, 0 differ      (shift)
    liberty: 32 arcs, 0 beyond 3.0 ps                 (SS, TT, FF)

The abstract and the pin table against revision B's layout, the supply straps
allowed to differ only inside the pool's grid area (64.672, 95.136) to
(76.488, 167.76)::

    lef: 1628 signal pins, size 266.382 x 167.13 um, 0 faults
    pins: 1628 pins, 0 faults

The grade's abstract and pin table against the delivered layout, with M8 and
M9 compared and no area allowed::

    lef: 1628 signal pins, size 266.382 x 167.13 um, 0 faults
    pins: 1628 pins, 0 faults

Timing models against revision B's
----------------------------------

After the run, ``make views-models`` in the release clone wrote revision B's
views into build/revb/views, where each passed its own checks against
revision B's layout. The model comparison of commit 7cf4da4 (``check_views.py
models``, the one that the target calls) then compared revision B's timing
models with the delivered layout's at each corner. The pins and arcs are the
same (1,628 pins, 3,016 arcs); the values are not. The largest differences,
and the count beyond the 3 ps that the views' own check allows between a model
and the block::

    SS
    tp_wr_data[77]           rising_edge from clk cell_rise (ps)                     8.060
    ring_in_data[29]         setup_rising from ring_clk rise_constraint (ps)         7.000
    ring_in_data[29]         setup_rising from ring_clk fall_constraint (ps)         6.340
    models: 1628 pins, 3016 arcs, same pins and arcs; largest difference 8.060, 15 beyond 3.0 (ps or fF)
    TT
    tp_wr_data[65]           rising_edge from clk cell_rise (ps)                    14.450
    tp_wr_data[75]           rising_edge from clk cell_rise (ps)                    13.090
    ring_in_data[29]         setup_rising from ring_clk rise_constraint (ps)         5.110
    models: 1628 pins, 3016 arcs, same pins and arcs; largest difference 14.450, 14 beyond 3.0 (ps or fF)
    FF
    ring_in_data[8]          setup_rising from ring_clk rise_constraint (ps)         3.820
    ring_in_data[29]         setup_rising from ring_clk rise_constraint (ps)         3.760
    ring_in_data[8]          setup_rising from ring_clk fall_constraint (ps)         3.480
    models: 1628 pins, 3016 arcs, same pins and arcs; largest difference 3.820, 5 beyond 3.0 (ps or fF)

The target ends with exit status 1, a listed miss: the delivered layout's
timing models are not revision B's within 3 ps. The differing arcs are the
clock-to-output of a few transport write-data and ring output bits and the
setup of two ring input bits. None of their port nets is among the rerouted
nets; the one rerouted clock leaf net and rerouted nets inside those paths are
the likely cause, which was not traced. Where the writer chose other index
points (at TT and FF), the new table is read at the old table's points, so
points beyond its last index are extrapolated, which may inflate TT's 14.5 ps.
The comparison was seen to fail on a model of another corner and on a copy
with one table entry moved by 5 ps, and to pass on a model against itself.

Not done in this run
--------------------

- CI was not part of this run. ``.ci/run`` on commit 537ac52 passed from a
  fresh clone with an empty HOME in 20 min 25 s (1,225 s), partly beside the
  build of revision B's views.
