R04: router violations at SRAM pins and strap via stacks
========================================================

The first detailed route ended with 698 violations after six rounds, and the
router reported that the count no longer fell. Timing was met (SS setup
+71.9 ps, FF hold +7.9 ps on extracted wires), so the cause was the fixed metal
and not congestion. Global routing had no edge over its real capacity. The
violations sat in two places.

- 550 on M4 at the west edge of the two pool macros (x 63 um), signal wires
  against the macros' supply pins, which start 48 nm inside the pin edge::

    Short  net:_10130_ net:VSS  (62.978, 93.120) - (63.001, 93.144) on Layer M4

  The floorplan had stepped the pool onto the M9 strap grid with its first
  strap 0.35 um inside the pin edge, and that strap's M4 to M9 via stacks left
  the router no way into the pins. The other SRAMs, whose pins are drawn the
  same way, had none.
- 121 on M8 and V8 in the 5.3 um gap between context banks 1 and 2 (x 160 um).
  A VSS strap on M9 straddles the edge of bank 1. The SRAM grid's M8 strap and
  its via array reached out to it, over rail stubs whose own via stacks began
  1.1 um outside the macro.

We moved the pool so that its first strap stands 1.2 um inside the pin edge,
and tried an SRAM grid halo of 0 for the second cause. That cleared the pool but
not the gap, and it brought 350 new violations on the pins of bank 1, so the
halo went back. Cutting the rows back 1.728 um from each macro instead, past the
width of a strap that straddles its edge, removed the rail stubs under such
straps, and the route closed with no violation.

The strap via stacks then had two more faults. Their V6 cuts stood 34 nm apart,
where the deck wants 45, and each rail's stack filled the whole 1.6 um of the
strap on M3 to M7. The stacks now use a cut pitch of 0.114 um on every layer
and at most four cuts across the strap. The edges over the global router's
adjusted capacity fell from 811 to 189, all with free tracks. One pin of a scan
flop beside a stack then kept an end-of-line violation on M2 through every
round::

    Lef58EolKeepOut  net:net11439 inst:u_lsq_sched.room\[116\]$_SDFF_PP0_  on Layer M2

The route stage now moves each cell that a leftover violation names four sites
east and routes the touched nets again, for up to three rounds. One round took
this one to zero in under a second.

.. list-table::
   :header-rows: 1

   * - Run
     - Router violations
     - Edges over adjusted capacity
     - SS setup WNS
     - FF hold WNS
   * - first route
     - 698
     - 1,311
     - +71.9 ps
     - +7.9 ps
   * - pool moved, SRAM grid halo 0
     - 486
     - not read
     - +94.0 ps
     - +7.0 ps
   * - pool moved, rows cut back 1.728 um
     - 0
     - not read
     - +98.5 ps
     - +6.1 ps
   * - new RTL, narrow stacks, one cell moved
     - 0
     - 189
     - +75.0 ps
     - +4.0 ps

Timing here is the router's own extraction with the flow's settings, not the
sign-off figure. The 0.114 um cut pitch on the stacks is checked only by the
sign-off DRC, and the IR drop that the narrower stacks cause only by the
sign-off IR check.
