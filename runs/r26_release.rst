R26: release 1.6, make signoff of all five levels from a fresh clone
====================================================================

Commit 48b97ae was cloned into a fresh folder beside the locked copy of the
limits, build/ was linked to an empty folder, HOME was empty, and
``make signoff`` was called once. It built every level from the committed files
to GDS, signed off each without renewing the record, ran the project's own
scripts on each, drew the pictures and built the hand-off views of the
delivered layout and of the grade with their checks. It took 121 min 50 s
(7,310 s) and ended with exit status 0, partly beside ``.ci/run`` on the same
commit. The pictures that it drew equal the committed ones, so the clone
stayed clean (``git status`` empty after the run).

Verdicts
--------

::

    SIGNOFF OPEN appledore_nto (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN appledore_nto_eco (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS appledore_nto_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN appledore_nto_revb (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS appledore_nto_grid: 30 passed; not applicable: antenna, rebuilt, levels, faults

The open item at the first three levels is ``ir:drop/VDD`` (3.50% at SS),
listed in signoff/pending. An OPEN verdict exits 0, so ``make signoff`` went on.
The ``record`` check compared each level's figures with runs/signoff.csv, which
R25 wrote, and passed at all five (23, 30, 29, 30 and 29 items). The ``lock``
check compared the clone's limits with the locked copy beside its folder.

Rebuilt layouts
---------------

``cmp`` found the final DEFs of this run equal to R25's byte for byte::

    same flow/final     (frozen design)
    same eco/layout     (late change)
    same revb/layout    (revision B)
    same grid/layout    (grid change, delivered)
    same g900/final     (900 MHz grade)

So every figure of R25 holds for the release's commit as built from a clean
checkout.

Own scripts and views
---------------------

At every level: scan shift PASS, clock gating PASS, check_vt PASS, floorplan
check pass, and the four-state check PASS for the frozen design, revision B
(twice, before its sign-off and the grid change's) and the grade. The views of
the delivered layout and of the grade passed their checks, and their slot
checks passed (1,628 pins, 0 faults). ``make views-models`` is not part of
``make signoff`` and was not run here (R25 lists its miss).
