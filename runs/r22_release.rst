R22: release 1.4, make signoff of all four levels from a fresh clone
===================================================================

Commit 8569da2 was cloned into a fresh folder, build/ was linked to an empty
folder, HOME was empty, and ``make signoff`` was called once. It built the
frozen design to GDS and the late change's layout on it while it built the
900 MHz grade to GDS. Then it ran the frozen design's sign-off and own
scripts followed by the grade's, and beside them the late change's sign-off,
own scripts and picture while it built revision B on the late change's layout
(synthesis, netlist patch and its proof, layout, GDS, comparison), and then
revision B's four-state check, early run on the patched netlist, sign-off, own
scripts, picture and the hand-off views of its layout with their comparison
with the late change's. Last it drew the grade's picture and built its views
with their checks against its own and the delivered layout. Each sign-off run
had 4 cores, and at most two ran at a time. It took 152 min 59 s and ended with
exit status 0. The pictures that it drew equal the committed ones, so the clone stayed clean.

The first release run, on commit 6937bce, ran four branches side by side
with up to three sign-off runs at a time. Each sign-off run holds about 12 GB,
and with the frozen design's and the grade's running, the machine killed the
late change's (``Out of memory: Killed process ... python3 ... anon-rss:12247304kB``).
That run was stopped 46 minutes in, and commit 8569da2 changed only the order
of the branches.

Verdicts
--------

::

    SIGNOFF PASS appledore_nto: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS appledore_nto_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS appledore_nto_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS appledore_nto_900: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``lock`` check compared the clone's limits with the locked copy beside its
folder and passed at each level. The ``record`` check compared each level's
figures with runs/signoff.csv and passed: the frozen design's, the late
change's and the grade's equal R20's, and revision B's equal R21's. The four
final DEFs equal R21's builds byte for byte, and those of the frozen design,
the late change and the grade equal R20's.

Own scripts
-----------

Every own script passed on every level::

    frozen      four-state latency and core_reset: PASS; 8915 scan flops, scan shift: PASS;
                gated 6,647 of 8,919 (74.5%); SLVT 1.3 % of 47312 cells; floorplan check: pass
    late change 8916 scan flops, scan shift: PASS; gated 6,648 of 8,920 (74.5%);
                SLVT 1.3 % of 47391 cells; floorplan check: pass; 164 cells added, 85 removed
    revision B  four-state latency and core_reset: PASS (1.25 ns); early run on the patched
                netlist: 4 passed; 9241 scan flops, scan shift: PASS; gated 6,971 of 9,245
                (75.4%); SLVT 1.7 % of 49717 cells; floorplan check: pass; 3146 cells added,
                820 removed
    grade       four-state latency and core_reset: PASS (1.111 ns); 9241 scan flops, scan
                shift: PASS; gated 6,971 of 9,245 (75.4%); SLVT 3.2 % of 51464 cells;
                floorplan check: pass

Views of the delivered layout (revision B's), each checked against it, and
its abstract and pin table against the late change's::

    lef: 1628 signal pins, size 266.382 x 167.13 um, 0 faults
    pins: 1628 pins, 0 faults
    spef: ok
    sdc: 6728 pins sampled, 6220 timed, 0 differ
    sdc: 6717 pins sampled, 6205 timed, 0 differ
    liberty: 32 arcs, 0 beyond 3.0 ps (SS, TT, FF)
    lef: 1628 signal pins, size 266.382 x 167.13 um, 0 faults   (against the late change)
    pins: 1628 pins, 0 faults                                   (against the late change)

The grade's views passed the same checks against its own layout, and its
abstract (M9 straps) and pin table against the delivered layout, 0 faults
each. This is the first whole ``make signoff`` with the slot comparison of
commit f785e5a, and it ended with exit status 0.
