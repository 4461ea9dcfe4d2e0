R08: make signoff from a fresh clone
=====================================

The frozen design was signed off by one call of ``make signoff`` in a fresh
clone of commit 90a8b68, with build/ linked to an empty folder and an empty
HOME. The call rebuilt synthesis, every layout stage and the GDS, ran the
whole sign-off, and then the project's own scripts: the four-state reset
check, the scan shift through every chain, the clock-gating report, the SLVT
share and the floorplan check on the routed design. It took 44 min 6 s of
wall time (8 threads for the layout, -j 4 for the sign-off) and ended with
exit status 0.

The layout is the one of R07, rebuilt from the committed files: every
figure of the sign-off equals R07's, and the check ``record`` compared 23
figures with runs/signoff.csv and passed.

Sign-off
--------

::

    PASS  lock         2 of 2 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  rtl          6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  macros       19 of 19 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed
    SIGNOFF PASS appledore_nto: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own scripts
-----------

::

    four-state latency: PASS
    four-state core_reset: PASS
    8915 scan flops, 8915 on chains, 0 on none, 0 on two
    scan shift: PASS
    gated flops 6,647, all flops 8,919, share 74.5%
    clock gating: PASS
    check_vt: PASS, SLVT 1.3 % of 47312 cells, limit 28 %
    core 264.222 x 164.970 um, aspect 1.602, cells 6470 um2, macros 16466 um2, routed utilization 52.6 % (target 53 %)
    floorplan check: pass (0 faults)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst of both modes, SS
     - +100.0 ps
   * - Hold slack, worst of both modes, FF
     - +5.8 ps
   * - Clock skew, port skew
     - 36 ps, 20 ps
   * - IR drop VDD, VSS
     - 2.84% (at the free pool), 2.03%
   * - Core, die
     - 264.222 x 164.970 um, 266.382 x 167.130 um (44,520 um2)
   * - Routed utilization
     - 52.6%
   * - Placed cells, cell area
     - 47,312, 6,248 um2
   * - SLVT share
     - 1.3%
   * - Flops behind a clock gate
     - 6,647 of 8,919 (74.5%)
   * - Coverage, lines and branches
     - 99.6%, 99.2%
   * - Mutants, all and control
     - 29 of 30, 20 of 20
   * - Power at the workload
     - 127.1 mW, of which 120.9 mW is charged to the SRAMs as the
       specification's 5 mW each plus their Liberty power (estimate)

The surviving mutant holds the capsule-to-capsule compare of the queue-pair
pipeline at 1. Two capsules never reach the pipeline in consecutive cycles,
which the bench's own assertion checks in every run of make bench-assertions
(the sign-off bench may not bind into the design), so no test at the ports can
reach it.

Not run in this call: the late change, whose flow had not landed, and the
hand-off views.
