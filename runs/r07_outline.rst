R07: the outline from the routed area
=====================================

The first sign-off layout (R06, commit 04fa06a) passed every check of the
sign-off command, but its routed utilization was 55.5% against the
specification's 53%, because the outline had been sized from the synthesized
cells and the clock trees, placement buffers and hold repair added 2.5
points. We sized the core again from that layout's routed area (6,634 um2 of
cells with taps, trees and repair, and 16,466 um2 of macros) at 53% and 1.6:1:
264.222 x 164.970 um, die 266.382 x 167.130 um (44,520 um2). The derivation is
in the plan.

Floorplan at the new size
-------------------------

The first attempt stopped in the power grid stage::

    [WARNING PDN-0178] Remaining channel (163.9440, 1.3410) - (167.6700, 85.0590) on M2 for nets: VDD
    [WARNING PDN-0178] Remaining channel (212.5980, 121.7610) - (216.3240, 166.0590) on M2 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.

The floorplan script had spread the 6 um of extra width over the gap between
the two context column pairs and the gap before the entry FIFO. Each became a
rowed channel 3.7 um wide, and the grid builder could not join its M2 rails
to VDD. We now let the two column pairs touch with a 2 um gap, narrower than
their two row halos, so that no rows are cut there, and put all of the spare
width (17 um) between the last context column and the entry FIFO, where the
512-bit entry path runs. The free pool's step onto the M9 strap grid is
computed from the core origin and needed no change.

Layout
------

We read the stage reports before routing. Global routing had 123 tracks of
overflow on 123 edges with no edge short of tracks, and the placed cells in
the floorplan picture leave the west edge between the capsule buffer and the
work-request FIFO sparse, which is where the late change will place its
cells. Synthesis to GDS took 4 min 10 s at 8 threads (synthesis reused).

.. list-table::
   :header-rows: 1

   * - Stage
     - R06 setup SS
     - R06 hold FF
     - R07 setup SS
     - R07 hold FF
   * - clock tree, before repair
     - -95.9 ps
     - -50.0 ps
     - -18.2 ps
     - -42.8 ps
   * - repair
     - +44.2 ps
     - +10.0 ps
     - +83.8 ps
     - +10.0 ps
   * - detailed route
     - +123.6 ps
     - +3.4 ps
     - +104.6 ps
     - +7.8 ps

The router left no violation and no antenna fault.

Sign-off
--------

The whole sign-off run on this layout (build/signoff-pd5, 39 min at -j 4)
ends::

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS appledore_nto: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R06
     - R07
   * - Routed utilization (floorplan check)
     - 55.5%
     - 52.6%
   * - Placed cells
     - 48,255
     - 47,312
   * - Cell area
     - 6,429 um2
     - 6,248 um2
   * - Setup slack, SS
     - +113.4 ps
     - +100.0 ps
   * - Hold slack, FF
     - +3.4 ps
     - +5.8 ps
   * - Clock skew, port skew
     - 33 ps, 17 ps
     - 36 ps, 20 ps
   * - IR drop VDD, VSS
     - 2.18%, 2.52%
     - 2.84%, 2.03%
   * - Wire length
     - 547 mm
     - 525 mm
   * - Power
     - 127.8 mW
     - 127.1 mW

The VDD drop rose to 2.84%, again at the free pool's even macro, whose
supply comes down through the via stacks under the M9 straps that cross its
8.4 um width. It is within the 3% limit with 0.16 points to spare. We did not
widen the pool's stacks, because the margin is met and every change of the
grid costs another full layout and sign-off.
