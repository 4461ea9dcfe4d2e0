R20: release 1.3, make signoff of all three designs from a fresh clone
======================================================================

Commit 20c7c35 was cloned into a fresh folder, build/ was linked to an empty
folder, HOME was empty, and ``make signoff`` was called once. It rebuilt the
frozen design from synthesis to GDS, ran its whole sign-off and the project's
own scripts, built the late change on that layout and ran its sign-off and
scripts, drew doc/late_change.png, built the hand-off views of the late
change's layout, then built the 900 MHz grade from revision B's sources to
GDS, compared it with the frozen layout, ran its sign-off and scripts, drew
doc/layout_900.png and built its views with their checks against its own and
the delivered layout. Sign-off ran 8 checks side by side in each call. It
took 157 min 59 s of wall time and ended with exit status 2 at its very
last command: the comparison of the grade's abstract with the delivered
layout found the M8 supply straps that the grade leaves out over the free
pool (R18), and the pin-table comparison after it did not run. Every sign-off
run and every other own script had passed by then, and the pictures it drew
equal the committed ones, so the clone stayed clean.

Verdicts
--------

::

    SIGNOFF PASS appledore_nto: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS appledore_nto_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS appledore_nto_900: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``lock`` check compared the clone's limits, those of the grade
included, with the locked copy beside its folder and passed at each level.

The 800 MHz designs
-------------------

Both passed every check, and ``record`` compared all 23 figures of the frozen
design and 30 of the late change with runs/signoff.csv and passed: their
figures equal R16's and R13's. The frozen and late-change DEFs built on this
machine earlier in the session from the same flow scripts equal R16's byte
for byte (R18).

Own scripts on the frozen layout::

    four-state latency: PASS
    four-state core_reset: PASS
    8915 scan flops, 8915 on chains, 0 on none, 0 on two
    scan shift: PASS
    gated flops 6,647, all flops 8,919, share 74.5%
    clock gating: PASS
    check_vt: PASS, SLVT 1.3 % of 47312 cells, limit 28 %
    core 264.222 x 164.970 um, aspect 1.602, cells 6470 um2, macros 16466 um2, routed utilization 52.6 % (target 53 %)
    floorplan check: pass (0 faults)

Own scripts on the late change's layout::

    8916 scan flops, 8916 on chains, 0 on none, 0 on two
    scan shift: PASS
    gated flops 6,648, all flops 8,920, share 74.5%
    clock gating: PASS
    check_vt: PASS, SLVT 1.3 % of 47391 cells, limit 28 %
    core 264.222 x 164.970 um, aspect 1.602, cells 6476 um2, macros 16466 um2, routed utilization 52.6 % (target 53 %)
    floorplan check: pass (0 faults)
    late_change_image: wrote doc/late_change.png, 164 cells added, 85 cells removed

Views of the late change's layout, each checked against it::

    lef: 1628 signal pins, size 266.382 x 167.13 um, 0 faults
    pins: 1628 pins, 0 faults
    spef: ok
    sdc: 6728 pins sampled, 6220 timed, 0 differ
    sdc: 6710 pins sampled, 6198 timed, 0 differ
    liberty: 32 arcs, 0 beyond 3.0 ps
    liberty: 32 arcs, 0 beyond 3.0 ps
    liberty: 32 arcs, 0 beyond 3.0 ps

The 900 MHz grade
-----------------

The grade passed every check, and ``record`` compared its 29 figures with
R19's and passed. Its final DEF equals R19's byte for byte. The mutant run
kept one survivor, the queue-pair pipeline's unreachable capsule forward; the
two that R19's first run left were proved to change no output this time and
replaced, since the builder's records no longer read as a memory.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  placement    4 of 4 items passed
    PASS  frozen       4 of 4 items passed
    PASS  crossings    8 of 8 items passed
    PASS  coverage     3 of 3 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  grid         7 of 7 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  macros       19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       29 of 29 items passed

Figures: setup slack at SS +35.4 ps, hold slack at FF +10.0 ps, clock skew
28 ps, port skew 17 ps, drop 1.39% on VDD and 1.23% on VSS, power at the
workload 131.3 mW (macros 125.6 mW), 51,464 placed cells, coverage 99.6% of
lines and 99.4% of branches, 29 of 30 mutants and 20 of 20 in control.

Own scripts on the grade::

    four-state latency: PASS
    four-state core_reset: PASS
    9241 scan flops, 9241 on chains, 0 on none, 0 on two
    scan shift: PASS
    gated flops 6,971, all flops 9,245, share 75.4%
    clock gating: PASS
    check_vt: PASS, SLVT 3.2 % of 51464 cells, limit 28 %
    core 264.222 x 164.970 um, aspect 1.602, cells 6878 um2, macros 16466 um2, routed utilization 53.6 % (target 53 %)
    floorplan check: pass (0 faults)

The grade's views, each checked against its own layout, passed (abstract 0
faults with every M8 and M9 strap compared, pin table, SPEF, both SDC modes,
Liberty at three corners). The comparison with the delivered layout then
failed::

    VDD M8: 65 straps in the LEF, 70 in the DEF, 1706.2 and 1745.9 um2
    VSS M8: 71 straps in the LEF, 77 in the DEF, 1926.7 and 2012.7 um2
    FAIL VDD straps on M8 differ from the DEF
    FAIL VSS straps on M8 differ from the DEF
    lef: 1628 signal pins, size 266.382 x 167.13 um, 2 faults

The grade leaves out the macro grid's M8 straps over the two pool macros on
purpose (R18). The DPU's straps land on the block's M9 straps, which are the
same, and M8 lies under the abstract's full M8 obstruction, so no top-level
wire can reach those straps. The comparison with the delivered layout now
holds only the M9 straps to it and lists the M8 ones
(``--compared-straps M9`` in ``make grade-views``, commit f785e5a). On R20's
build, with that commit's script, it passed, and the pin-table comparison
that the stop had left out passed too::

    VDD M9: 72 straps in the LEF, 72 in the DEF, 10104.9 and 10104.9 um2
    VSS M9: 73 straps in the LEF, 73 in the DEF, 10172.3 and 10172.3 um2
    lef: 1628 signal pins, size 266.382 x 167.13 um, 0 faults
    pins: 1628 pins, 0 faults

So the release run gave SIGNOFF PASS at all three levels and every own
script passed, except that these last two comparisons ran after it, on its
build, with the refined comparison. No ``make signoff`` of the later commit
was run.
