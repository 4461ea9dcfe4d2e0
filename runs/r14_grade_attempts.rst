R14: layout attempts of the 900 MHz grade
=========================================

The grade is the delivered function (the frozen RTL with the late change's
patch, NUM_LSQ 128, the patched bench) synthesized afresh with the core clock
at 1.111 ns and laid out in the 800 MHz slot: the same die, core, rows, pins,
pin order, keep-out and macro places as the frozen layout, whose settings the
grade's flow reads unchanged. Only the functional constraints' core period
(constraints/func_900.sdc) and the grade's own grid setting (flow/grade_900.tcl)
differ. Every stage ran at 8 threads. This record keeps each attempt that
decided something; the sign-off of the chosen one is R15.

Synthesis at 1.111 ns
---------------------

Synthesis with the grade's period gave 35,879 cells (8,920 registers), where
the frozen design's synthesis at 1.25 ns gave 35,146. Its own estimate of the
layout missed the clock by 31 ps. That estimate counts the port budgets, which
are fixed in ns and so take all of the 139 ps from every port path; placement
and repair at the grade's period then met it with room, so the synthesis
settings were kept.

Attempt A1: the 800 MHz settings
--------------------------------

The frozen flow's settings, floorplan and grid, with the grade's
constraints.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS
     - Hold WNS, FF
     - Notes
   * - repair after placement
     - +35.8 ps
     - +10.0 ps
     -
   * - global route
     - +25.4 ps
     - +10.5 ps
     - overflow 129 tracks on 127 edges, no edge short of tracks
   * - final (routed, extracted)
     - +16.9 ps
     - +6.2 ps
     -
   * - sign-off
     - +22.6 ps
     - +6.0 ps
     - drop 2.997% VDD, 2.15% VSS; power 130.9 mW, 125.6 mW of it in the
       macros; 49,691 placed cells; routed utilization 53.04%; SLVT 2.9%,
       LVT 8.5%; 4,041 hold buffers

R15 rebuilt A1 from the committed files and repeated every figure above.
Timing was met with room at every stage, so the VT plan needed no change
(below). The limit was the grid: the free pool's even macro dropped 21.0 mV
on VDD, 2.997% against 3%, a pass by 0.003 points. A1 also failed the bench
items of R15 (the same RTL and bench), which no layout changes. A2 and A3
tried to strengthen the grid at the pool macros.

The drop before routing
-----------------------

To judge a grid change before routing, ``make ir-estimate`` runs the router's
static analysis on a placed or routed database with the timer's power at TT
and default activity, each SRAM at its Liberty power plus the specification's
5 mW, and the DPU's landing points as sources. Its figures are higher than
sign-off's, whose activity comes from the workload run, so it was calibrated
on two routed layouts:

.. list-table::
   :header-rows: 1

   * - Layout
     - Estimate VDD, VSS
     - Sign-off VDD, VSS
     - Ratio
   * - 800 MHz frozen final (R13)
     - 5.20%, 4.09%
     - 2.84%, 2.03%
     - 0.546, 0.496
   * - A1 final
     - 5.50%, 4.32%
     - 3.00%, 2.15%
     - predicted from the R13 ratio 3.00%, 2.14%

Sign-off put A1's worst node on the free pool's even macro. Each pool macro is
8.4 um wide and takes its current through via stacks of four cut columns from
its M4 supply pins to the M9 straps that cross it. Three grid changes were
estimated on A1's placed database, at the pool macro's worst node:

.. list-table::
   :header-rows: 1

   * - Grid change
     - Pool macro, VDD and VSS
     - Outcome
   * - none (A1)
     - 38.5 mV, 30.2 mV
     - the reference
   * - M8 straps over the macros at 6 um pitch
     - estimate about 294%
     - rejected: the grid builder left 11,499 via stacks unbuilt (7,755 in
       A1), and rails lost their path to M9
   * - via stacks of 8 cut columns at both pool macros
     - 34.5 mV, 27.7 mV
     - predicted about 2.70% VDD at sign-off; tried as A2
   * - via stacks of 8 cut columns at every SRAM
     - the same at the pool macros
     - no gain where the drop limits; not taken

A2 doubled the cut columns of the stacks over the two pool macros
(``wide_stack_macros`` in flow/grade_900.tcl). No macro moved, since the
estimate put the gain in the stacks; A2's sign-off showed otherwise.

Attempt A2: 8 cut columns at the pool macros
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS
     - Hold WNS, FF
     - Notes
   * - repair after placement
     - +35.8 ps
     - +10.0 ps
     - setup as in A1
   * - global route
     - +27.6 ps
     - +10.5 ps
     - overflow 151 tracks on 148 edges, no edge short of tracks
   * - final (routed, extracted)
     - +33.2 ps
     - +9.3 ps
     - 49,717 cells, utilization 53.0%; LVT 4,445 (8.9%), SLVT 1,788 (3.6%);
       4,029 hold buffers
   * - sign-off, run with the record option
     - +40.9 ps
     - +9.3 ps
     - drop 2.96% VDD (20.7 mV), 1.70% VSS (11.9 mV), both at the even pool
       macro; power 130.9 mW; DRC failed

Two findings decided against A2.

- The deck failed M7.W.2 (maximum width of M7, 0.64 um) 12 times at the odd
  pool macro, in the 92 of the die's 459 windows that the run drew. An
  8-column stack puts an M7 pad of 0.82 um under the M9 strap; with 6 columns
  the pad is 0.60 um.
- The drop on VDD fell by only 0.04 points (2.997% to 2.96%), where the
  estimate had predicted 0.3, while VSS fell from 2.15% to 1.70%. Sign-off
  charges each macro's whole current into one node at the centre of its
  supply pins, (70.58, 149.38) on the even pool macro, and the grid builder
  left 58 VDD and 81 VSS stacks over that macro unbuilt (the power stage's
  failed via report), where a stack would meet an M8 strap of the other
  supply. A3's report lists the same places. The estimate therefore cannot
  be scaled by its R13 ratio for a change at the stacks, and the figure that
  decides is sign-off's.

The worst path of A2's sign-off ran from the port ``nq_cqe_data`` into the
CQE FIFO's SRAM write data, through its hold buffers at the SRAM's pins.

Attempt A3: 6 cut columns at the pool macros
--------------------------------------------

The widest stack whose M7 pad stays within the deck's 0.64 um: 6 columns
(``stack_columns`` in flow/settings.tcl, used only where
``wide_stack_macros`` names a macro, so the 800 MHz layouts are unchanged).
The estimate at placement put the even pool macro's node at 36.0 mV on VDD
(38.5 in A1, 34.5 in A2).

The grid is the only input that changed from A2, and the placement came
out differently: repair after placement ended at +6.0 ps where A1 and A2
ended at +35.8 ps, and routing recovered it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS
     - Hold WNS, FF
     - Notes
   * - repair after placement
     - +6.0 ps
     - +10.0 ps
     -
   * - global route
     - +36.9 ps
     - +10.4 ps
     - overflow 121 tracks on 120 edges, no edge short of tracks
   * - final (routed, extracted)
     - +43.6 ps
     - +5.8 ps
     - 49,491 cells, utilization 53.0%; LVT 3,811 (7.7%), SLVT 1,132 (2.3%);
       3,972 hold buffers
   * - sign-off, run with the record option
     - +53.3 ps
     - +6.4 ps
     - drop 3.10% VDD (21.7 mV), 1.85% VSS (12.9 mV), both at the even pool
       macro; power 130.9 mW; DRC passed in the windows drawn

A3 passed DRC but failed the drop on VDD, 0.1 points above A1 with narrower
stacks than A2. The macros' power was the same in all three sign-off runs
(125.6 mW for the 16 macros), so the grid and the cells around the pool
decided. Sign-off's current report of A3 shows where the current runs near
the even pool macro:

- Sign-off charges each supply pin of the macro at the pin's centre,
  x = 70.58 um. Each VDD pin is 0.096 um wide on M4 and takes its current
  from the stacks under the M9 VDD straps at x = 68.1 and 72.1 um, 2.4 and
  1.2 um away: up to 0.84 mA flows through 1.2 um of such a pin, some 5 mV
  at sign-off's 0.487 ohm a square.
- The M9 VDD straps over the macro carry up to 4.5 mA from the landing row
  at y = 150 um along 0.96 um of width, and the cells under the same straps
  share them, so a different placement moves the drop by 0.1 points.
- The stacks themselves carry 0.4 mA or less each. Wider stacks lowered VSS
  (2.15% to 1.70% and 1.85%) but not VDD, whose pins lie farther from their
  straps.

The levers that remain are outside the grid builder's settings: a pool
macro moved so that a VDD strap crosses its pins' centre (the pin access
rule in the floorplan keeps a strap 1.2 um inside the pin edge, so a move
must keep that too), or landing rows closer than 24 um, which the DPU's
grid sets. Neither was tried in this release.

The grade therefore keeps A1's grid, the 800 MHz one unchanged
(flow/grade_900.tcl lists no macro for wide stacks). Its layout is A1's,
rebuilt from the committed files and signed off in R15.

VT plan and hold cost
---------------------

Synthesis chooses each cell's flavour from the RVT, LVT and SLVT libraries
by its path's slack at the grade's period, and timing repair after placement,
the tree and global route swaps a cell to a faster flavour only on a path
that misses its target. SLVT therefore lands only on paths that need it.
Synthesis at 1.111 ns used 1,321 SLVT and 5,576 LVT cells of 35,879, where
the frozen synthesis at 1.25 ns used 276 and 4,792 of 35,162.

.. list-table::
   :header-rows: 1

   * - Layout (final stage)
     - Cells
     - LVT
     - SLVT
     - Hold buffers
   * - 800 MHz frozen (R13)
     - 47,312
     - 1,856
     - 605 (1.3%)
     - 4,100
   * - grade A1, delivered (R15)
     - 49,691
     - 4,212 (8.5%)
     - 1,451 (2.9%)
     - 4,041
   * - grade A2
     - 49,717
     - 4,445 (8.9%)
     - 1,788 (3.6%)
     - 4,029
   * - grade A3
     - 49,491
     - 3,811 (7.7%)
     - 1,132 (2.3%)
     - 3,972

The faster cells cost no hold repair: the delivered grade needed 59 hold
buffers fewer than the frozen design. Its hold slack at FF after routing is
+6.2 ps in the flow and +6.0 ps in sign-off, against +7.8 ps and +5.8 ps for
the frozen layout.

The bench at 1.111 ns
---------------------

The grade's bench items fail for reasons that no layout changes. The plain
bench, run in the simulator over the patched sources at several periods:

- ``qp_state,late_disable`` passes at 1.14 ns and above and fails at 1.12 ns
  and below, with "access to queue pair 62 answered only after its
  back-to-back burst ended". A probe bound to the queue-pair state for this
  record (not kept in the project) showed why. The check wants a queue-pair
  write answered within the 96-capsule burst that began six capsules before
  it. The write is three register writes over the 100 MHz ring, each answered
  before the next, so it takes a time fixed in ns while the burst's time
  shrinks with the period. At 1.111 ns its command reached the queue-pair
  word some 67 capsules into the burst (58 at 1.25 ns) and waited 2 cycles
  there, within the interface's three ("Where requests meet" in the
  interface document); every one of the run's 541 accesses waited at most 2
  cycles. The ring response then came after the burst's last capsule. No
  layout change closes this. The time lies in three register writes over
  the ring at 100 MHz; an RTL change could shorten only the ring node's and
  the crossing's own cycles within it, and the release allows none.
- ``latency,late_mixed`` takes 499 capsules in its 3,000-cycle window in the
  plain build, where the check allows 499 or more, and 498 in the coverage
  build. The count moves between 496 and 500 with the period and the build,
  because the random mix follows the ring's timing. A probe showed capsule
  intake held for 9 cycles (57,079 to 57,087) while admission waited for a
  builder record and resumed writes held the builder. The RTL does not
  depend on the period, so the same stimulus would stall it the same way at
  1.25 ns (reasoned, not simulated): a property of the delivered design at
  the edge of the run's bar, listed as a weakness.

Both stay as pending items of the grade (signoff/pending), and the gate-level
runs and the mutant run, which repeat the first, with them.
