R16: release 1.2, make signoff of all three designs from a fresh clone
======================================================================

Commit 1de7ae7 was cloned into a fresh folder, build/ was linked to an empty
folder, HOME was empty, and ``make signoff`` was called once. It rebuilt the
frozen design from synthesis to GDS, ran its whole sign-off and the project's
own scripts, built the late change on that layout (patched sources,
synthesis, the patch search, the equivalence check of the patched netlist,
ECO layout, GDS, comparison) and ran its sign-off and scripts, drew
doc/late_change.png, built the hand-off views of the late change's layout,
then built the 900 MHz grade from its own synthesis to GDS, compared it with
the frozen layout, ran its sign-off and scripts, drew doc/layout_900.png and
built its views with their checks against its own and the delivered layout.
Sign-off ran 8 checks side by side in each call. It took 147 min 54 s of
wall time and ended with exit status 0. The two pictures it drew equal
the committed ones, so the clone stayed clean.

Verdicts
--------

::

    SIGNOFF PASS appledore_nto: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS appledore_nto_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN appledore_nto_900 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults

The ``lock`` check compared the clone's limits, those of the grade
included, with the locked copy beside its folder and passed.

The 800 MHz designs
-------------------

Every recorded figure of both designs equals R13's: the ``record`` check
compared them, and all 21 figures of the frozen design and 28 of the late
change agree with runs/signoff.csv to its digits. The frozen final DEF equals
byte for byte the one built on this machine earlier in the session from
commit b1b8813, before the grade's grid settings changed. R13's own DEF files
stayed on the machine that ran R13, which has since been replaced, so this
run could not compare its DEFs with them byte for byte. In the session
before, on that machine, the frozen and late-change DEFs rebuilt from the
sources of commit b1b8813 were compared with R13's and were equal; that
comparison left no file in the project.

Frozen design::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed
    PASS  crossings    8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  placement    4 of 4 items passed
    PASS  coverage     3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  macros       19 of 19 items passed
    PASS  rtl          6 of 6 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed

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

Late change::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  placement    4 of 4 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    8 of 8 items passed
    PASS  frozen       4 of 4 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  rtl          6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  macros       19 of 19 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       30 of 30 items passed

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

The grade's final DEF equals R15's byte for byte, and ``record`` compared
its 27 figures with R15's and passed. The open groups are its pending items
(signoff/pending; R14, "The bench at 1.111 ns").

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    OPEN  coverage     1 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  design       14 of 14 items passed
    OPEN  bench        15 of 16 items passed
    PASS  grid         7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  frozen       4 of 4 items passed
    PASS  crossings    8 of 8 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    OPEN  mutants      0 of 1 items passed
    PASS  power        4 of 4 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  routing      6 of 6 items passed
    PASS  macros       19 of 19 items passed
    PASS  rtl          6 of 6 items passed
    OPEN  gatesim      22 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       29 of 29 items passed

Against the frozen layout (``scripts/compare_frozen.py``)::

    die      (0.000, 0.000, 266.382, 167.130) -> (0.000, 0.000, 266.382, 167.130)  same
    core     (1.080, 1.080, 265.302, 166.050) -> (1.080, 1.080, 265.302, 166.050)  same
    pins     1630 frozen, 0 differ, 0 new
    macros   16

Own scripts on the grade::

    four-state latency: PASS
    four-state core_reset: PASS
    8916 scan flops, 8916 on chains, 0 on none, 0 on two
    scan shift: PASS
    gated flops 6,648, all flops 8,920, share 74.5%
    clock gating: PASS
    check_vt: PASS, SLVT 2.9 % of 49691 cells, limit 28 %
    core 264.222 x 164.970 um, aspect 1.602, cells 6653 um2, macros 16466 um2, routed utilization 53.0 % (target 53 %)
    floorplan check: pass (0 faults)

The grade's views, each checked against its layout, then the abstract and
the pin table against the delivered 800 MHz layout::

    lef: 1628 signal pins, size 266.382 x 167.13 um, 0 faults
    pins: 1628 pins, 0 faults
    spef: ok
    sdc: 6728 pins sampled, 6220 timed, 0 differ
    sdc: 6714 pins sampled, 6202 timed, 0 differ
    liberty: 32 arcs, 0 beyond 3.0 ps
    liberty: 32 arcs, 0 beyond 3.0 ps
    liberty: 32 arcs, 0 beyond 3.0 ps
    lef: 1628 signal pins, size 266.382 x 167.13 um, 0 faults
    pins: 1628 pins, 0 faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen design
     - Late change
     - 900 MHz grade
   * - Core period
     - 1.25 ns
     - 1.25 ns
     - 1.111 ns
   * - Setup slack, SS
     - +100.0 ps
     - +62.2 ps
     - +22.6 ps
   * - Hold slack, FF
     - +5.8 ps
     - +5.8 ps
     - +6.0 ps
   * - Clock skew, port skew
     - 36 ps, 20 ps
     - 36 ps, 20 ps
     - 40 ps, 26 ps
   * - IR drop VDD, VSS
     - 2.84%, 2.03%
     - 2.84%, 2.03%
     - 2.997%, 2.15%
   * - Power at the workload
     - 127.1 mW
     - 125.4 mW
     - 130.9 mW
   * - Placed cells, routed utilization
     - 47,312, 52.6%
     - 47,391, 52.6%
     - 49,691, 53.0%
   * - SLVT share
     - 1.3%
     - 1.3%
     - 2.9%
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF OPEN

Not run in this call: make ci (run separately on the same commit from a
fresh clone with an empty HOME, 12 min 4 s, exit 0) and make model.
