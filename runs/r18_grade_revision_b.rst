R18: the grade on revision B, and the drop at the free pool
===========================================================

Revision B was synthesized afresh at 1.111 ns and laid out in the slot with
release 1.2's settings (attempt C1), then with two changes at the free pool's
macros, where the drop limits (C2 and C3). Each attempt ran the flow to the
final stage at 8 threads, the drop estimate on its placed database
(``make ir-estimate``) and sign-off's ``ir`` check alone on its routed
layout.

Synthesis
---------

The attempts ran on revision B as first written (commit db3a11a), which
synthesized to 37,304 cells (21,074 um2) where the delivered RTL gave 35,879
(20,882 um2) at the same period (R14). Of the 1,425 cells added, 326 are
flops that keep the builder's name, most of them the third record, and the
rest are the record queue's selection and the read routing, which synthesis
does not name. The review then removed the read logic of the third record
and added the request's epoch (review rows B1 and B6). That revision
synthesized to 36,739 cells (21,038 um2), 860 more than the delivered RTL,
and was laid out with C3's grid in R19.

The attempts
------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Estimate VDD, VSS
     - Sign-off VDD, VSS
     - Setup SS, hold FF (flow, final)
     - Outcome
   * - C1
     - release 1.2's grid (A1 of R14)
     - 5.50%, 4.32%
     - 2.997%, 2.15%
     - +51.9 ps, +6.8 ps
     - the drop on VDD at the even pool macro, 0.003 points from the limit
   * - C2
     - the even pool macro one strap spacing (2 um) west
     - 5.08%, 5.09%
     - 2.38%, 2.61%
     - +40.8 ps, +4.8 ps
     - passes, but moves the problem to VSS; not taken
   * - C3
     - no M8 straps over the two pool macros, a stack at every supply pin
     - 2.63%, 2.12%
     - 1.39%, 1.23%
     - +36.0 ps, +7.7 ps
     - taken

C1 repeated R15's drop to the digit, because the macros' currents and the
grid near them did not change: 20.98 mV on VDD at the even pool macro, against
15.49 mV at the odd one.

C2 is the lever that R14 left untried, a pool macro moved so that a VDD strap
serves its pins where sign-off charges the macro's current, at the middle of
the pin. The pin-access rule keeps the first strap 1.2 um inside the pin's
west end, so the macro can move only in steps of one strap spacing, 2 um.
Each step swaps which supply has its strap 0.5 um from the middle and which
has two at 1.5 and 2.5 um. The even macro's VDD drop fell from 20.98 to
16.67 mV, and its VSS drop rose to 18.27 mV (2.61%), above the odd macro's.
The move trades one rail for the other.

C3 came from the grid builder's failed-via report of C1. Of the even macro's
44 VDD pins, 29 had no via stack at either M9 strap, and 27 of its VSS pins
none at the strap that crosses it; the odd macro lost 25 and 24. Each M8
strap of the macro grid (12 um pitch, one VDD and one VSS) blocks the stacks
of the pins within about 2 um of it, because the stack's M8 pad would meet
the strap. The macro's current then runs along the 0.096 um M4 pins to the
few pins with stacks. Over the 8.36 um pool macros the M8 straps join only
two M9 straps of each supply, which meet the DPU's landing rows anyway, so
C3 leaves them out there and builds a stack at every pin. The report then
listed no failed via at either pool macro, and the drop fell to 9.70 mV on
VDD (the even pool macro, still the worst) and 8.60 mV on VSS (the
work-request FIFO's macro). The routed layout had no router markers, and
global routing left 200 tracks of overflow on 194 edges, against 134 in C1.

A denser M8 grid over the pool column, the other lever named, would block
more of these stacks: R14 tried M8 straps at 6 um over the macros and the
estimate rose to about 294%. The M9 grid cannot be denser over the pool
without narrower straps than the other supply's, since its straps of 0.96 um
already alternate every 2 um.

The grade keeps C3 (flow/grade_900.tcl). The 800 MHz designs keep their
grid; the setting is empty there and their layouts are unchanged. R19 is
the grade's whole sign-off with it.
