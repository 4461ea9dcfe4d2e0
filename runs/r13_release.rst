R13: release 1.1, make signoff of both designs from a fresh clone
==================================================================

Commit 50998ea was cloned into a fresh folder, build/ was linked to an empty
folder, HOME was empty, and ``make signoff`` was called once. It rebuilt the
frozen design from synthesis to GDS, ran its whole sign-off and the project's
own scripts, then built the late change on that layout (patched sources,
synthesis, the patch search, the equivalence check of the patched netlist,
ECO layout, GDS, comparison), ran its whole sign-off and the same scripts,
drew doc/late_change.png and built the hand-off views of the late change's
layout. It took 110 min 40 s of wall time and ended with exit status 0.

The frozen layout equals that of R07 and R11. The late change's edits and its
final DEF equal those of R12 byte for byte. Both designs' sign-off figures
equal the recorded ones, which the check ``record`` compared (23 figures for
the frozen design and 30 for the late change).

Verdicts
--------

::

    SIGNOFF PASS appledore_nto: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS appledore_nto_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``lock`` check compared the clone's limits with the locked copy beside
its folder and passed. In a checkout that stands alone the check has nothing to compare and
is not applicable, and the same run ends with 28 and 29 passed.

Frozen design
-------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed
    PASS  crossings    8 of 8 items passed
    PASS  placement    4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  macros       19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  gatesim      24 of 24 items passed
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

Late change
-----------

The patch search and its equivalence check::

    gates of the changed netlist with no frozen net proved equal   2834
    frozen gates with no net of the changed netlist proved equal   2127
    new cells          144
    changed pins       359
    accepted edits     16
    reconnected pins   34
    removed cells      85
    Verdict: EQUIVALENT (exit 0)

::

    PASS  lock         1 of 1 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       4 of 4 items passed
    PASS  crossings    8 of 8 items passed
    PASS  lvs          7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          6 of 6 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  bench        16 of 16 items passed
    PASS  macros       19 of 19 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       30 of 30 items passed

The comparison with the frozen layout is in runs/r13_compare.txt: outline,
1,630 pins and 16 macros unchanged, 0 of 54,943 frozen instances moved, none
resized, 164 added and 85 removed.

Own scripts on the late change's layout::

    8916 scan flops, 8916 on chains, 0 on none, 0 on two
    scan shift: PASS
    gated flops 6,648, all flops 8,920, share 74.5%
    clock gating: PASS
    check_vt: PASS, SLVT 1.3 % of 47391 cells, limit 28 %
    core 264.222 x 164.970 um, aspect 1.602, cells 6476 um2, macros 16466 um2, routed utilization 52.6 % (target 53 %)
    floorplan check: pass (0 faults)

    late_change_image: wrote doc/late_change.png, 164 cells added, 85 cells removed

Hand-off views
--------------

Built into build/eco/views from the late change's layout, each checked
against it::

    lef: 1628 signal pins, size 266.382 x 167.13 um, 0 faults
    pins: 1628 pins, 0 faults
    spef: ok
    sdc: 6728 pins sampled, 6220 timed, 0 differ
    sdc: 6710 pins sampled, 6198 timed, 0 differ
    liberty: 32 arcs, 0 beyond 3.0 ps
    liberty: 32 arcs, 0 beyond 3.0 ps
    liberty: 32 arcs, 0 beyond 3.0 ps

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen design
     - Late change
   * - Setup slack, SS
     - +100.0 ps
     - +62.2 ps
   * - Hold slack, FF
     - +5.8 ps
     - +5.8 ps
   * - Clock skew, port skew
     - 36 ps, 20 ps
     - 36 ps, 20 ps
   * - IR drop VDD, VSS
     - 2.84%, 2.03%
     - 2.84%, 2.03%
   * - Power at the workload
     - 127.1 mW
     - 125.4 mW
   * - Placed cells, routed utilization
     - 47,312, 52.6%
     - 47,391, 52.6%
   * - SLVT share
     - 1.3%
     - 1.3%
   * - Coverage, lines and branches
     - 99.6%, 99.2%
     - 99.6%, 99.3%
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The late change of release 1.1 against that of release 1.0:

.. list-table::
   :header-rows: 1

   * - Late change
     - 1.0 (R11)
     - 1.1 (R13)
   * - Instances added, removed, moved, resized
     - 1,754, 1,310, 0, 0
     - 164, 85, 0, 0
   * - Logic difference
     - some 240 cells, planned from the synthesized netlists (R10)
     - 2,834 gates of the patched netlist and 2,127 frozen gates without a
       proved partner (R12), 144 cells copied
   * - Setup slack, SS
     - +47.3 ps
     - +62.2 ps
   * - Hold slack, FF
     - +5.7 ps
     - +5.8 ps
   * - Routed utilization
     - 52.7%
     - 52.6%
   * - SLVT share
     - 2.0%
     - 1.3%
   * - Power at the workload
     - 125.4 mW
     - 125.4 mW
   * - IR drop VDD, VSS
     - 2.84%, 2.03%
     - 2.84%, 2.03%

Not run in this call: make ci (run separately on the same commit from a fresh
clone, 8 min 0 s, exit 0) and make model.
