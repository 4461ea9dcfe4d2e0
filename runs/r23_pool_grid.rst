R23: the free pool's grid on the delivered layout
=================================================

Release 1.5 changes the grid over the free pool's two macros on revision B's
routed layout, in metal only (doc/plan.rst, "The free pool's grid on the
delivered layout"). Every attempt started from revision B's final database as
R22 builds it, ran at 8 threads, and was judged by the router's markers, by the
nets whose wiring changed against revision B's DEF and, where it got that far,
by sign-off. The last attempt is the stage that ``make grid-layout`` runs, and
``make`` rebuilt it into a fresh folder with a DEF equal to the signed-off one
byte for byte.

Drop before the change
----------------------

Revision B (R22) drops at the pool macros, where sign-off charges each macro's
current::

    VDD  Worstcase IR drop: 1.99e-02 V   Percentage drop  : 2.84 %   u_lid_pool.u_ram_even.u_macro (70.58, 149.376)
    VSS  Worstcase IR drop: 1.42e-02 V   Percentage drop  : 2.03 %   u_lid_pool.u_ram_odd.u_macro (70.58, 113.424)

The next worst points in the same map are 9.1 mV on VDD at the queue-pair
state's macro and 8.3 mV on VSS at the work-request FIFO's macro. The estimate
before sign-off (``make ir-estimate``) read 36.4 mV and 28.6 mV at the pool on
revision B, and 13.5 mV and 6.6 mV on a database with the whole of C3's grid
over the pool and no signal wire moved.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
     - Cause, and what the next attempt changed
   * - 1. C3's grid; the 246 nets that the new shapes meet lose their wires
       and are routed again through an incremental global route
     - The router's first pass left 13,482 markers, the fourth 44,489, most
       of them between nets that had not been touched, around the pool and
       east of it. Stopped
     - The router routed whole nets again among dense routing and moved its
       neighbours to make room. The next attempts keep every wire and let
       the router mend them where they lie
   * - 2. As 1, with every other net held as special wiring
     - 3,729 markers left after the router gave up, 1,108 of them shorts on
       M2 at the pins of the rerouted nets. Stopped
     - Whole nets routed again cannot reach their pins among held wires
   * - 3. C3's grid; the router mends the wires in place; stacks that still
       meet a marker after a round are left out
     - First round 77 markers over the odd pool macro and at its west edge
       ("more nets than tracks"); 30 stacks left out; second round clean.
       349 nets changed, 6 of them with a pin via (VIA12) moved, which
       changes M1 and V1
     - Most markers lay at the VSS strap that crosses the macros' west edge
       by 0.16 um, where the new sliver stacks sit among the wires into the
       macro's signal pins. That strap now keeps only the stacks that it had
   * - 4. As 3, the edge strap keeping its stacks
     - Clean in one round, no stack left out. 325 nets changed, 5 of them with
       a pin via moved, none of which the stacks meet
     - The router moves neighbours to make way. Every net that the new shapes
       do not meet is now held as special wiring, a copy of its own shapes,
       while its wire is set aside and put back after routing
   * - 5. As 4, other nets held
     - Clean in one round. Exactly the 196 nets that the new shapes meet
       changed, but 9 of them had a pin via moved. Sign-off's ``frozen``
       (``--only frozen``, 305 s): ``layer/M1: 9 changes: _00860_ (VIA12 new
       at 63.153 117.261) ...`` and the same on V1
     - The router reaches into pins when it mends a wire near them. The stage
       now routes in passes: a net whose pin vias moved is pinned for the
       next pass, which keeps its wire and leaves out the stacks that it meets
   * - 6. As 5, in passes
     - Pin vias moved in passes 1 to 4 on 9, 4, 2 and 6 nets, none in pass 5.
       21 nets pinned, 31 stacks left out, 169 signal nets changed. Sign-off
       passed, with the figures recorded
     - Taken

Each pass takes about 30 s, the five with extraction 2 min 30 s. The stage is
repeatable at 8 threads: a second build gave the same passes and the same
DEF.

The change
----------

From the stage's log and ``scripts/compare_frozen.py --metal-only``
(``make grid-compare``)::

    pool grid: 1471 supply shapes removed over u_lid_pool.u_ram_even.u_macro, u_lid_pool.u_ram_odd.u_macro
    pool grid: 1 edge straps, 408 new shapes on them dropped
    pool grid: 6300 new supply shapes
    pool grid: 196 signal nets meet the new shapes
    pool grid: 21 pinned nets leave out 248 shapes of 31 stacks
    pool grid: 0 nets moved their pin vias

    cells    609044 frozen with fill, 0 differ
    rerouted nets 169
    supply VDD V4 +94 -0
    supply VDD M8 +282 -15
    supply VSS V4 +85 -0
    supply VSS M8 +255 -24
    PASS outline, pins, macros and cells unchanged, rerouted nets 169

Over the two macros the grid went from 68 VDD and 111 VSS stacks and 11 M8
straps to 162 VDD and 196 VSS stacks and none (doc/pool_grid.png). Of the 169
rerouted nets, every one changed on M6, 151 on M7, 131 on M5, 15 on M4, 9 on
M3 and 5 on M2; one is a clock leaf net. No net changed on M1 or V1.

Sign-off
--------

The whole sign-off of ``appledore_nto_grid`` on that layout, with
``--record``::

    SIGNOFF PASS appledore_nto_grid: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    frozen   ports, netlist, placement, base_layers, pins, pin_order, outline: 0 changes
             layer/V0, layer/M1, layer/V1: 0 changes
    goals    cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0 each)
             nets_rerouted 171 (at most 198), ir_drop_pct 1.3279 (at most 2)
    ir       drop/VDD 1.3279 % (at most 3), 9.29 mV at u_lid_pool.u_ram_even.u_macro (70.58, 149.376)
             drop/VSS 1.185 % (at most 3), 8.29 mV at u_wr_fifo.u_ram.g_64x256.u_macro (31.705, 24.192)
    slack    setup/func/SS 0.044219 ns, scan_en to u_qp_state.u_gate_cfg.u_icg/SE
    clocks   port_skew/func/SS/clk 0.047428 ns (at most 0.0625)

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision B (R22)
     - Grid change (R23)
   * - Drop VDD, VSS
     - 2.84%, 2.03%
     - 1.33%, 1.18%
   * - Worst point VDD, VSS
     - even pool macro, odd pool macro
     - even pool macro, work-request FIFO's macro
   * - Setup at SS, hold at FF
     - +42.5 ps, +8.3 ps
     - +44.2 ps, +8.3 ps
   * - Port skew, core clock
     - 47.5 ps
     - 47.4 ps
   * - Power at the workload
     - 125.7 mW
     - 125.7 mW
   * - Placed cells, routed utilization
     - 49,717, 53.3%
     - 49,717, 53.3%

Sign-off counts 171 rerouted nets, the 169 signal nets and the two supplies.
The VDD drop is still worst at the even pool macro, 9.3 mV, about what the
queue-pair state's macro drops. The 31 stacks left out lie on the odd macro's
middle and north half, on the even macro's north end, and two VSS stacks on
the even macro's middle row (y = 148.608 um). Against the 2.0% goal the block
keeps 0.67 points on VDD.

Own scripts on the final layout, and the four-state check of revision B's
RTL, which the change keeps::

    9241 scan flops, 9241 on chains; chains 797/797/797/959/915/827/797/812/797/797/797, ring 149
    scan shift: PASS
    gated flops 6,971, all flops 9,245, share 75.4%; clock gating: PASS
    check_vt: PASS, SLVT 1.7 % of 49717 cells, limit 28 %
    floorplan check: pass (0 faults)
    four-state latency: PASS
    four-state core_reset: PASS

``check_views.py lef`` with revision B's abstract (R22) against this layout's
DEF fails on the M8 straps of both supplies without ``--changed-within``, and
passes with the pool's grid area, (64.672, 95.136) to (76.488, 167.76). The
grade's abstract from R22 against this layout's DEF passes on M8 and M9
without an area. The views of this layout and their comparisons are built in
the release run.

Not done
--------

- The stacks left out are chosen by the router's pass order, not by their
  share of the current. Two of them sit on the even macro's middle row, next
  to where sign-off charges the macro's current.
- The first two attempts were stopped, not run to their end.
