Runs
====

One row for each run that decided something. Setup and hold are the worst
slack at SS and FF. Before the clock tree they are on placement estimates with
ideal clocks; from R05 on they are sign-off's, on extracted wires. Overflow is
the count of global-route edges over their adjusted capacity (all had free
tracks). DRC counts the router's markers, and from R05 on the deck's markers
beyond a stock block's. Area is the standard-cell area with taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area
   * - R01, NUM_LSQ 32
     - placement
     - +88.6 ps
     - 0
     - not repaired
     - not routed
     - not routed
     - not read
   * - R01, NUM_LSQ 64
     - placement
     - +83.2 ps
     - 0
     - -10.1 ps
     - not routed
     - not routed
     - 4,898 um2
   * - R01, NUM_LSQ 128
     - placement
     - +55.0 ps
     - 0
     - not repaired
     - not routed
     - not routed
     - not read
   * - R02, first placement of the full RTL at 128
     - placement
     - -96.1 ps
     - -338.7 ps
     - -9.0 ps
     - not routed
     - not routed
     - 6,195 um2
   * - R02, register block fixed
     - placement
     - +55.6 ps
     - 0
     - -10.5 ps
     - not routed
     - not routed
     - 6,192 um2
   * - R03, SRAM clocks on the register tree
     - repair after the tree
     - +57 ps
     - 0
     - -39.9 ps before repair
     - not routed
     - not routed
     - not read
   * - R04, first detailed route
     - detailed route
     - +71.9 ps
     - 0
     - +7.9 ps
     - 1,311
     - 698
     - not read
   * - R04, rows cut back, narrow stacks
     - detailed route
     - +98.5 ps
     - 0
     - +6.1 ps
     - 189
     - 0
     - not read
   * - R05, first whole sign-off
     - GDS, sign-off
     - +81.8 ps
     - 0
     - +3.5 ps
     - 189
     - 97 (2 rules)
     - not read
   * - R05, second whole sign-off
     - GDS, sign-off
     - +120.6 ps
     - 0
     - +5.1 ps
     - 189
     - 0
     - 6,388 um2
   * - R06, M9 straps 0.96 um every 4 um
     - GDS, sign-off, SIGNOFF PASS
     - +113.4 ps
     - 0
     - +3.4 ps
     - about 2,600
     - 0
     - 6,429 um2
   * - R07, outline from the routed area
     - GDS, sign-off, SIGNOFF PASS
     - +100.0 ps
     - 0
     - +5.8 ps
     - 123
     - 0
     - 6,248 um2
   * - R08, make signoff from a fresh clone
     - GDS, sign-off, own scripts, SIGNOFF PASS
     - +100.0 ps
     - 0
     - +5.8 ps
     - 123
     - 0
     - 6,248 um2
   * - R10, late change on the R07 layout
     - ECO, GDS, sign-off, SIGNOFF PASS
     - +47.3 ps
     - 0
     - +5.7 ps
     - incremental
     - 0
     - 6,290 um2
   * - R11, release 1.0, make signoff of both designs from a fresh clone
     - both GDS, both sign-off runs, own scripts, views, SIGNOFF PASS twice
     - +100.0 ps, +47.3 ps
     - 0
     - +5.8 ps, +5.7 ps
     - 123, incremental
     - 0
     - 6,248 um2, 6,290 um2
   * - R12, late change patched at its logic difference, on the R07 layout
     - ECO, GDS, sign-off with record (GDS checks in a second call)
     - +62.2 ps
     - 0
     - +5.8 ps
     - incremental
     - 0
     - 6,254 um2
   * - R13, release 1.1, make signoff of both designs from a fresh clone
     - both GDS, both sign-off runs, own scripts, views, SIGNOFF PASS twice
     - +100.0 ps, +62.2 ps
     - 0
     - +5.8 ps, +5.8 ps
     - 123, incremental
     - 0
     - 6,248 um2, 6,254 um2
   * - R14 A1, 900 MHz grade with the 800 MHz grid
     - GDS, sign-off
     - +22.6 ps
     - 0
     - +6.0 ps
     - 127
     - 0
     - 6,431 um2
   * - R14 A2, grade with 8-column stacks at the pool macros
     - GDS, sign-off; DRC and the drop judged
     - +40.9 ps
     - 0
     - +9.3 ps
     - 148
     - 12 (M7.W.2)
     - 6,419 um2
   * - R14 A3, grade with 6-column stacks at the pool macros
     - GDS, sign-off; drop 3.10% on VDD
     - +53.3 ps
     - 0
     - +6.4 ps
     - 120
     - 0
     - 6,408 um2
   * - R15, the grade (A1's grid) signed off with record
     - GDS, sign-off, SIGNOFF OPEN
     - +22.6 ps
     - 0
     - +6.0 ps
     - 127
     - 0
     - 6,431 um2
   * - R16, release 1.2, make signoff of all three designs from a fresh clone
     - three GDS, three sign-off runs, own scripts, views; SIGNOFF PASS twice, SIGNOFF OPEN for the grade
     - +100.0 ps, +62.2 ps, +22.6 ps
     - 0
     - +5.8 ps, +5.8 ps, +6.0 ps
     - 123, incremental, 127
     - 0
     - 6,248 um2, 6,254 um2, 6,431 um2
   * - R17, the grade's two bench misses measured, delivered RTL against revision B
     - simulation, plain and coverage builds, 1.25 to 1.0 ns
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not read
   * - R18 C1, revision B with release 1.2's grid
     - final stage; drop 2.997% VDD in sign-off's ir check
     - +51.9 ps (flow)
     - 0
     - +6.8 ps (flow)
     - 134
     - 0
     - not read
   * - R18 C2, the even pool macro one strap spacing west
     - final stage; drop 2.38% VDD, 2.61% VSS
     - +40.8 ps (flow)
     - 0
     - +4.8 ps (flow)
     - 166
     - 0
     - not read
   * - R18 C3, no M8 straps over the pool macros
     - final stage; drop 1.39% VDD, 1.23% VSS
     - +36.0 ps (flow)
     - 0
     - +7.7 ps (flow)
     - 200
     - 0
     - not read
   * - R19, the grade on revision B signed off (first run: all but the RTL check; second: recorded figures)
     - GDS, sign-off; SIGNOFF FAIL on the RTL check, then PARTIAL with figures recorded
     - +35.4 ps
     - 0
     - +10.0 ps
     - 106
     - 0
     - 6,656 um2
   * - R20, release 1.3, make signoff of all three designs from a fresh clone
     - three GDS, three sign-off runs, own scripts, views; SIGNOFF PASS three times; stopped at the grade's slot comparison
     - +100.0 ps, +62.2 ps, +35.4 ps
     - 0
     - +5.8 ps, +5.8 ps, +10.0 ps
     - 123, incremental, 106
     - 0
     - 6,248 um2, 6,254 um2, 6,656 um2
   * - R21 attempt 2, revision B's patch on the late change's layout, the tree builder under the new gate
     - layout step; stopped at its own timing
     - -22.0 ps (scan enable)
     - -22.0 ps
     - -12.2 ps
     - incremental
     - 0
     - not read
   * - R21 attempt 6, own tree, scan runs with their own enable buffers
     - layout step; sign-off groups failed electrical and clocks
     - +46.5 ps (attempt 8)
     - 0
     - +6.4 ps (layout step)
     - incremental
     - 0
     - not read
   * - R21, revision B on the delivered layout signed off with record
     - GDS, sign-off; SIGNOFF PASS, figures recorded
     - +42.5 ps
     - 0
     - +8.3 ps
     - incremental
     - 0
     - 6,535 um2
   * - R22, release 1.4, make signoff of all four levels from a fresh clone
     - four GDS, four sign-off runs, own scripts, views; SIGNOFF PASS four times; exit status 0
     - +100.0 ps, +62.2 ps, +42.5 ps, +35.4 ps
     - 0
     - +5.8 ps, +5.8 ps, +8.3 ps, +10.0 ps
     - 123, incremental, incremental, 106
     - 0
     - 6,248 um2, 6,254 um2, 6,535 um2, 6,656 um2
   * - R23 attempt 3, the free pool's grid on revision B's layout, the router mending wires in place
     - grid change; M1 and V1 changed on 6 nets
     - not timed
     - not timed
     - not timed
     - none
     - 0
     - 6,535 um2
   * - R23 attempt 5, other nets held
     - grid change; sign-off frozen failed on M1 and V1 (9 nets)
     - not timed
     - not timed
     - not timed
     - none
     - 0
     - 6,535 um2
   * - R23, the free pool's grid on the delivered layout signed off with record
     - GDS, sign-off; SIGNOFF PASS, figures recorded
     - +44.2 ps
     - 0
     - +8.3 ps
     - none
     - 0
     - 6,535 um2
   * - R24, release 1.5, make signoff of all five levels from a fresh clone
     - GDS, sign-off of all five levels; SIGNOFF PASS at each, exit status 0, 228 min 24 s
     - +44.2 ps (delivered)
     - 0
     - +8.3 ps (delivered)
     - none
     - 0
     - 6,535 um2 (delivered)
   * - R25, revision B's reset outputs and generation, the ring reset bound, the drop at SS
     - GDS, sign-off of all five levels with record; SIGNOFF PASS for the grid change and the grade, OPEN (ir:drop/VDD at SS) for the other three
     - +42.8 ps (delivered)
     - 0
     - +8.3 ps (delivered)
     - none
     - 0
     - 6,535 um2 (delivered)
   * - R26, release 1.6, make signoff of all five levels from a fresh clone
     - GDS, sign-off of all five levels; PASS for the grid change and the grade, OPEN (ir:drop/VDD at SS) for the other three, exit status 0, 121 min 50 s
     - +42.8 ps (delivered)
     - 0
     - +8.3 ps (delivered)
     - none
     - 0
     - 6,535 um2 (delivered)

The last release row (R26) is the release that the README reports, with its
figures from R25, whose layouts it rebuilt byte for byte; both have five
levels: the frozen design, the late change, revision B, the grid change on
revision B's layout, which is the delivered one, and the 900 MHz grade. R25's figures are in
runs/signoff.csv. The grade's setup slack is at 1.111 ns, all others at
1.25 ns.
