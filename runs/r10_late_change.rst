R10: the late change as an ECO
==============================

The late change refuses a capsule at once when its transfer would overrun
its 128 KB staging slot or its queue pair is disabled. It was laid onto the
frozen routed database of R07 as a patch of logic, placement and routing
(``make eco-signoff``). The frozen sources, scripts and database stayed as
they were. Before the RTL patch existed, the same flow ran end to end on the
layout at the first outline with a stand-in patch.

Finding the changed logic
-------------------------

The flow synthesizes the frozen sources once more, checks that the netlist is
the frozen one byte for byte, and synthesizes the patched copy after the
choices of that run. Synthesis then built 174 of 176 operators as before,
but mapped the gates around them anew, so pairing the two netlists by
structure alone left 21,202 of 35,175 cells unpaired. We tried three ways of
building the changed logic, and the equivalence check rejected the first
two.

.. list-table::
   :header-rows: 1

   * - Changed logic built from
     - New cells
     - Equivalence
   * - every frozen net with an equal value on 6,144 random patterns
     - 501
     - 14 registers differ (``u_admission.credits``,
       ``u_capsule_buf.write_count``, ``u_lid_pool.pool_level`` and others)
   * - frozen nets paired by structure only
     - not kept
     - 13 registers differ
   * - the whole cone of each changed register, back to register outputs,
       ports and macro pins
     - 1,545
     - proved, with 71 registers added by hand from the failing report

Random values miss rare differences such as a counter carry or a priority
chain. Reusing frozen gates was unsafe too, because layout repair had cloned
drivers and rebuilt logic in front of some of the synthesized gates whose
names the layout keeps. The hand-taken list of 71 registers would go stale
with every change of the patch, so the flow now takes the changed registers
from an equivalence run of the frozen netlist against the patched RTL: 400
registers, 356 that it does not prove and 44 that read the new register. The
patch then holds 1,571 new cells, among them the one new register, and 403
reconnected pins, and 1,103 frozen cells are left without loads and removed.

Layout
------

Every frozen instance is locked. The new cells are placed next to their
connections, repaired and routed incrementally, one repair round runs on
extracted wires where slack is negative, and the layout is filled again. The
router started from 1,385 violations and ended with none. The first
electrical check failed on two port buffers (``tp_cap_data[1]``,
``tp_cap_last``), because copied logic read those input ports ahead of their
hold buffers; the script now reads an input past its port and hold buffers.

Of the 1,754 added instances, 96% lie west of x = 100 um, most between
x = 48 and 90 um and y = 79 and 113 um, that is east of the capsule buffer and
the work-request FIFO and beside the free pool. The new register
``u_admission.held_enable`` is a scan flop on the queue-pair hold register's
gated clock, spliced into chain 3 after ``u_admission.held_head[0]``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen (R07)
     - Late change
   * - Instances (without fill)
     - 54,943
     - 55,387
   * - Moved, added, removed, resized
     - 
     - 0, 1,754 (3.19%), 1,310 (2.38%), 0
   * - Standard cells placed
     - 47,312
     - 47,756
   * - SS setup, stage report
     - +104.6 ps
     - +18.4 ps
   * - FF hold, stage report
     - +7.8 ps
     - +7.8 ps
   * - Routed utilization
     - 52.6%
     - 52.7%
   * - SLVT share
     - 1.3%
     - 2.0%

The worst setup path at SS runs from ``u_config.u_registers.lba_shift[2]``
through the new slot compare and the refusal into the free pool's prefetch
register. The outline, all 1,630 pins and the 16 macros are unchanged
(``scripts/compare_frozen.py``), and the views of the ECO layout pass their
checks.

Sign-off
--------

The whole sign-off of the ECO layout (signoff/appledore_nto_eco.toml, 43 min
at -j 4) ends::

    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        8 of 8 items passed
    SIGNOFF PASS appledore_nto_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen (R07)
     - Late change
   * - Setup slack, SS
     - +100.0 ps
     - +47.3 ps
   * - Hold slack, FF
     - +5.8 ps
     - +5.7 ps
   * - IR drop VDD, VSS
     - 2.84%, 2.03%
     - 2.84%, 2.03%
   * - Coverage, lines and branches
     - 99.6%, 99.2%
     - 99.6%, 99.3%
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Capsule and completion interval (``workload``)
     - 4.43, 4.54 cycles
     - 4.48, 4.55 cycles
   * - Read capsule to entry, CQE to work request
     - 5, 6 cycles
     - 5, 6 cycles
   * - Refusal after the capsule's last beat
     - 
     - 3 cycles, as an RDMA READ request
   * - Mixed run, capsules offered every 6 cycles
     - 
     - 500 capsules in 3,000 cycles, 86 refused, 415 CQEs

Sign-off reads 47.3 ps of setup slack where the stage's own extraction read
18.4 ps. This run recorded the late change's figures in runs/signoff.csv.

Checks of the scripts
---------------------

- ``scripts/compare_frozen.py`` passed the frozen DEF against itself and
  failed on a copy with the work-request FIFO shifted by 0.216 um.
- The byte check of the frozen netlist failed on a copy with one
  ``NAND2xp33`` changed to ``NAND2xp5``.
- The changed-register rule failed on a missing report, on a run that
  proved everything equal, on a cut-off report and on a register name that
  the frozen netlist lacks.

Weak points
-----------

- The patch is large for the change: about 1,570 cells where the
  synthesized netlists differ by some 240, because every changed register
  gets its whole cone. No frozen cell moved, since all stay locked, but 2.4%
  of them were removed as dead logic.
- The changed-register list can overstate (the readers of the new register
  are traced by whole buses). Only sign-off's equivalence check shows that it
  was enough.
