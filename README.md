# Appledore-NTO

Appledore-NTO is the NVMe-over-RDMA target offload engine of a 400 Gb/s storage
DPU, one instance per 200 Gb/s port. It takes command capsules from the RDMA
transport, gives each command a local identifier and a 128 KB staging slot,
submits a rewritten NVMe entry to the NVMe queue engine, and answers the host
with an RDMA WRITE and a response SEND when the entry completes. It is one flat
ASAP7 block at 800 MHz with 16 SRAM macros and 128 local submission queues. The
delivered layout carries three changes made as ECOs on the signed-off layout.
The late change refuses at once a capsule whose transfer would overrun its
slot, or whose queue pair is disabled. Revision B, laid onto the late change's
layout in release 1.4, shortens each register access over the ring by two ring
cycles, refuses a register write that a short core reset overtook, and gives
the builder a third record, so that a run of returning RDMA READs no longer
holds capsule intake. Release 1.5 changes, in metal only, the supply grid over
the free pool's two macros on revision B's layout, which lowers the block's
static drop from 2.84% to 1.33% of the supply. A 900 MHz grade of revision B
fits the same slot: the same outline, pins and pin order, with the core clock
at 1.111 ns.

![Floorplan: macros by unit, the monitor keep-out and the placed cells](doc/floorplan.png)

The floorplan picture and the routed picture (doc/layout.png, M6 and M7) are
drawn from the frozen layout of run R07 (commit 5273c2c). The late change adds
its cells east of the capsule buffer and beside the free pool
(doc/late_change.png, drawn from the layout of run R13). Revision B's cells on
the late change's layout are in doc/revision_b.png, drawn in the same way from
the layout of run R22. doc/pool_grid.png shows the grid over the free pool's
two macros before and after release 1.5's change (M8, M9 and the via stacks,
each macro named), drawn from revision B's layout of run R22 and the grid
change's of run R23. The 900 MHz grade's picture (doc/layout_900.png) is drawn
as the floorplan, with each macro named, from its routed layout of run R19.

## Release 1.5

Release 1.5 makes the grid change on revision B's routed layout the delivered
800 MHz layout. Revision B dropped 2.84% on VDD against the specification's 3%,
at the free pool's macros, which left the DPU's own grid 0.16 points. The
900 MHz grade had fixed the same spot in R18 with via stacks at every supply
pin and no M8 straps over the two pool macros. Release 1.5 builds that grid on
the delivered layout as a metal-only ECO (doc/plan.rst, "The free pool's grid
on the delivered layout"; runs/r23_pool_grid.rst) and signs it off at 800 MHz
against the same locked limits as a fifth level, `appledore_nto_grid`. The
frozen design, the late change, revision B and the grade keep their sources and
rebuild unchanged.

- The change removes 1,471 supply shapes over the two pool macros (their 11 M8
  strap pieces, the M8 to M9 vias and the stacks under the straps) and builds
  the grade's grid there with the same procedure, found by pattern: a stack
  of V4 to V8 from each M4 supply pin to every M9 strap of its net. Over the
  two macros the grid went from 68 VDD and 111 VSS stacks to 162 and 196.
- No cell is added, removed, moved or resized; fill, the netlist, the outline,
  the pins and their order stay, and V0, M1 and V1 are unchanged. Of the 196
  signal nets that the new shapes meet, 169 were routed again, in place and on
  M2 to M7 only; the other nets were held as they were. Where the router would
  have moved a pin via, the net kept its wire and 31 stacks were left out.
- The level's own goals, beside the locked limits: 0 cells added, removed,
  moved and resized, at most 198 nets with changed wiring (the 196 and the two
  supplies), and at most 2.0% drop on each rail, so that a third of the
  specification's 3% stays with the DPU's grid.

| `appledore_nto_grid` against revision B | Revision B (R22) | Grid change (R23, again in R24) |
|---|---|---|
| Drop VDD | 2.84%, at the even pool macro | 1.33% (9.3 mV), at the even pool macro |
| Drop VSS | 2.03%, at the odd pool macro | 1.18% (8.3 mV), at the work-request FIFO's macro |
| Setup at SS, hold at FF | +42.5 ps, +8.3 ps | +44.2 ps, +8.3 ps |
| Nets rerouted (sign-off's count) |  | 171: 169 signal nets and the two supplies (goal at most 198) |
| Cells added, removed, moved, resized |  | 0, 0, 0, 0; all 609,044 instances with fill unchanged |
| Sign-off `frozen` |  | ports, netlist, placement, base layers, pins, pin order, outline, V0, M1, V1: 0 changes |
| Power at the workload | 125.7 mW | 125.7 mW |

The abstract of the delivered layout, compared with revision B's layout, has
the same size, signal pins and pin order; its supply shapes differ only in the
M8 straps over the pool (5 of VDD and 6 of VSS), inside the pool's grid area
(64.672, 95.136) to (76.488, 167.76) um, which the comparison allows (R24); R22's
abstract against this layout failed without that area (R23). The grade's abstract now agrees with the delivered
layout on M8 as well as M9, so that comparison covers M8 again.

Release 1.5 is commit `fa13dbf`. One `make signoff` in a fresh clone of it,
with an empty build folder and an empty HOME, rebuilt all five levels from the
committed files to GDS, signed off each, ran every script of the project on
each, drew the pictures and built the hand-off views of the delivered layout
and of the grade in 228 min 24 s, and ended with exit status 0 (run R24,
runs/r24_release.rst):

    SIGNOFF PASS appledore_nto: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS appledore_nto_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS appledore_nto_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS appledore_nto_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS appledore_nto_grid: 30 passed; not applicable: antenna, rebuilt, levels, faults

The `lock` check compared the clone's limits with the locked copy beside its
folder; in a checkout that stands alone it has nothing to compare. The
`record` check passed at all five levels. The final DEFs of the frozen design,
the late change, revision B and the grade equal, byte for byte, those of a
rebuild of release 1.4's commit on the same machine (R24); R22's own build
folder was lost with its machine. Later commits add `make views-models` (a
comparison of two timing models), change a Makefile comment, and otherwise
change only documents and run records.

CI (`make ci`, .ci/run) covers the levels as follows. For the frozen design:
the model's tests, the four-state reset check, the unit benches, the bench with
assertions inside the design, and the flow through global placement with its
checks, equivalence and the early sign-off run. For the late change: nothing
of its own; its bench runs in its sign-off. For revision B at 800 MHz: the
bench with both bench patches under sign-off, with coverage and mutants, and
the early sign-off run on revision B's synthesized netlist. For the grid
change: the early sign-off run of `appledore_nto_grid`, with its own goals and
keep list, on the same synthesized netlist. Revision B's patched netlist needs
the late change's routed layout, and the grid change needs revision B's, which
CI does not build, so the early runs on them, the grid stage and its
comparison are part of `make signoff`. For the 900 MHz grade: the flow through
global placement with its checks, equivalence with revision B's sources and
the early sign-off run; its bench at 1.111 ns runs in its sign-off and in
`make grade-bench`. The frozen design's bench runs in its sign-off and in
`make bench`. `.ci/run` on commit `537ac52`, whose code differs from the release's only in `make views-models`, a Makefile comment and the model comparison, none of which CI runs, passed from a fresh clone with an empty HOME in 20 min 25 s (the grid level's early run ended PARTIAL with 4 groups passed, as an early run does), while revision B's views were built beside it for part of the time.

## Earlier releases

Release 1.4 is commit `8569da2` (run R22, runs/r22_release.rst). It made
revision B the delivered layout, laid onto the late change's routed layout as
a functional ECO (doc/plan.rst, "Revision B on the delivered layout";
runs/r21_revision_b_eco.rst), after run R17 had found two faults in the late
change's layout: under the bench patch's run `revb_builder` it took 245 of 300
capsules offered at one every 6 cycles, and a short core reset while a
register write was on the ring could be answered `ERROR` although the write
was performed (review row B1). The netlist patch, searched at the logic
difference against the late change's routed netlist, adds 1,693 cells (325
flops and one clock gate) and removes 820; rules let 682 of revision B's
renamed registers take over the late change's. With its clock tree, scan
enable buffers and repair the layout adds 3,146 instances and removes 820,
against goals of 5,079 and 820. The bench run `revb_rate_edge` found that the
rate condition of review row B5 is not held at its edge, and the interface now
states w x (T + 24) at most 336 (review row B8). One `make signoff` in a fresh
clone rebuilt the four levels of that release and signed off each in 152 min
59 s, with exit status 0:

    SIGNOFF PASS appledore_nto: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS appledore_nto_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS appledore_nto_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS appledore_nto_900: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.3 is commit `20c7c35` (run R20, runs/r20_release.rst). It signed off
the 900 MHz grade on revision B beside the 800 MHz frozen design and its late
change, with SIGNOFF PASS at all three levels, but its release run ended with
exit status 2 at its last command, the comparison of the grade's abstract with
the delivered layout, which found the M8 straps that the grade leaves out over
the free pool. Commit `f785e5a` holds only the M9 straps, where the DPU lands,
to the delivered layout; release 1.4's run is the first whole `make signoff`
with it. Release 1.2 is commit `1de7ae7` (run R16), release 1.1 commit
`50998ea` (run R13), and release 1.0 commit `2b2723c` (run R11). Release 1.1
changed only the late change's netlist patch against 1.0: 164 instances added
and 85 removed, where 1.0 added 1,754 and removed 1,310
(runs/r12_late_change_patch.rst).

## Targets and results

The frozen design's, the late change's and the grade's figures come from run
R20 on commit `20c7c35`, release 1.3's run; the frozen, late-change and grade
layouts rebuilt for releases 1.4 and 1.5 equal R20's byte for byte (R21, R24). Revision B's
figures come from its sign-off in run R21 on the layout that release 1.4's
commit builds, and its rows for `revb_builder`, `revb_ring_time` and
`revb_rate_edge` from the sign-off bench on revision B's sources at 1.25 ns
(`make revb-ci`, R21). The grid change's figures come from its sign-off in run
R23 on the layout that release 1.5's commit builds; its bench rows are those of
revision B's sources, which it keeps. The release run R24 checked every
recorded figure again.

| Target | Specification | Frozen design | Late change (ECO) | Revision B | Grid change (delivered) | 900 MHz grade | Source |
|---|---|---|---|---|---|---|---|
| Core clock, setup | 1.25 ns at SS (grade: 1.111 ns), 37 ps uncertainty, 5% derates | +100.0 ps | +62.2 ps | +42.5 ps | +44.2 ps | +35.4 ps | sign-off |
| Hold | at SS and FF, 8 ps uncertainty | +5.8 ps (FF) | +5.8 ps (FF) | +8.3 ps (FF) | +8.3 ps (FF) | +10.0 ps (FF) | sign-off |
| Clock skew, port skew | sign-off's bars | 36 ps, 20 ps | 36 ps, 20 ps | 71 ps, 48 ps | 71 ps, 47 ps | 28 ps, 17 ps | sign-off |
| Capsule interval | at most 6 cycles | 4.43 (542 capsules in 2,400 cycles) | 4.48 (536 in 2,400) | 3.80 (631 in 2,400) | 3.80 (631 in 2,400) | 4.14 (580 in 2,400) | bench `workload` |
| Completion interval | at most 6 cycles | 4.54 (529 in 2,400) | 4.55 (528 in 2,400) | 3.82 (628 in 2,400) | 3.82 (628 in 2,400) | 4.17 (576 in 2,400) | bench `workload` |
| Read capsule to entry | at most 7 cycles | 5 | 5 | 5 | 5 | 5 | bench `latency` |
| Completion to first work request | at most 7 cycles | 6 | 6 | 6 | 6 | 6 | bench `latency` |
| Immediate refusal | a response instead of a submission |  | 3 cycles after the last beat, 86 of 500 capsules refused in the mixed run | 3 cycles, 98 of 500 refused | 3 cycles, 98 of 500 refused | 3 cycles, 97 of 500 refused | bench `late_*` |
| Bench runs | all pass | all | all | all, with both bench patches | all, with both bench patches | all, with revision B's four tests | sign-off bench, coverage |
| Standard cells | about 48,000 | 47,312 placed, NUM_LSQ = 128 | 47,391 placed | 49,717 placed | 49,717 placed, unchanged | 51,464 placed | sign-off |
| SLVT share | at most 28% of cells | 1.3% | 1.3% | 1.7% | 1.7% | 3.2% | `scripts/check_vt.py` |
| Utilization | 53% in a 1.6:1 rectangle | 52.6% routed, core 264.222 x 164.970 um (1.60), die 44,520 um2 | 52.6% routed, same outline | 53.3% routed, same outline | 53.3% routed, same outline | 53.6% routed, same outline | `scripts/check_floorplan.py` |
| Outline, pins, macros | unchanged by the ECO and in the grade |  | unchanged | unchanged against the late change | unchanged against revision B, and V0, M1 and V1 as well | unchanged, 1,630 pins in the same order, 16 macros in place | `scripts/compare_frozen.py`, sign-off frozen |
| Moved instances | at most 3% (ECO) |  | 0 of 54,943 (164 added, 85 removed, none resized) | 0 of 55,022 (3,146 added, 820 removed, none resized) | 0 of 609,044 instances with fill (none added, removed or resized; metal only) | not judged: every cell is new | `scripts/compare_frozen.py`, sign-off goals |
| Layers | signals M1 to M7, power M8 and M9 | held | held | held | held | held | sign-off routing, floorplan check |
| Keep-out | 20 x 35 um at 40% and 55%, 3 um halo, no M1 to M4 | held | held | held | held | held | floorplan check |
| Static IR drop | 3% per rail, 5 mW per macro (grid change's own goal 2.0%) | 2.84% VDD, 2.03% VSS | 2.84% VDD, 2.03% VSS | 2.84% VDD, 2.03% VSS | 1.33% VDD, 1.18% VSS | 1.39% VDD, 1.23% VSS | sign-off |
| Power at the workload |  | 127.1 mW | 125.4 mW | 125.7 mW | 125.7 mW | 131.3 mW | sign-off |
| DRC, LVS, router | no error | 0 deck markers beyond a stock block's, LVS clean, 0 router markers | the same | the same | the same | the same | sign-off |
| Equivalence | the netlist proved against its RTL | proved | proved against the patched RTL, before layout and at sign-off | proved against revision B's RTL, before layout (with revision B's register names) and at sign-off | revision B's netlist, proved against its RTL at sign-off | proved against revision B's RTL | sign-off equiv |
| Scan | 12 chains | 8,915 flops, each chain shifted in its own clock's turn | 8,916 flops | 9,241 flops, chains of 797 to 959 | 9,241 flops, chains of 797 to 959 | 9,241 flops | `scripts/scan_shift.py` |
| Clock gating | throughout | 6,647 of 8,919 flops (74.5%) gated, every other register with its reason | 6,648 of 8,920 (74.5%) | 6,971 of 9,245 (75.4%) | 6,971 of 9,245 (75.4%) | 6,971 of 9,245 (75.4%) | `scripts/clock_gating.py` |
| Four-state reset check | latency and core reset from unknown state | pass | not run at 1.25 ns; its sources pass at 1.111 ns (grade) | pass at 1.25 ns, revision B | pass at 1.25 ns, revision B | pass at 1.111 ns, revision B | `scripts/four_state_check.sh` |
| Bench coverage | 90% of lines and branches | 99.6%, 99.2% | 99.6%, 99.3% | 99.6%, 99.4% | 99.6%, 99.4% | 99.6%, 99.4% | sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | sign-off |
| Register access over the ring |  | not run; the same ring node as the late change | header to last response word: 8 ring cycles (9 for `QP_COMMAND`) | 6 (7) | 6 (7), revision B's RTL | 6 (7) | bench `revb_ring_time` (R17) |
| Capsule rate with READ completions returning together | one capsule every 6 cycles | not run; the same builder as the late change | 245 of 300 taken (missed) | 300 of 300 | 300 of 300, revision B's RTL | 300 of 300 | bench `revb_builder` (R17) |
| Capsule rate at the slot limit, CQEs returning | one capsule every 6 cycles while w x (T + 16 + d) is at most 336 | not run | 168 of 168 at T = 316; capsules wait at write shares of 3/5 to 4/5 well inside the edge (R21) | 168 of 168 at T = 316, where w x (T + 20) = 336; fails at T = 317 | revision B's RTL and bench, as for revision B | not run; the same RTL as revision B | bench `revb_rate_edge` |

The grade's port budgets are the 800 MHz ones in ns (transport 0.5 ns, queue
engine 0.625 ns, ring 5 ns), now 45% and 56% of its period.

The late change of 1.1 against that of 1.0 (runs R11 and R13):

| Late change | 1.0 | 1.1 |
|---|---|---|
| Instances added, removed, moved, resized | 1,754, 1,310, 0, 0 | 164, 85, 0, 0 |
| Logic difference | some 240 cells, planned from the synthesized netlists | 2,834 gates of the patched netlist and 2,127 frozen gates without a proved partner; 144 cells copied |
| Setup slack, SS | +47.3 ps | +62.2 ps |
| Hold slack, FF | +5.7 ps | +5.8 ps |
| Routed utilization | 52.7% | 52.6% |
| SLVT share | 2.0% | 1.3% |
| Power at the workload | 125.4 mW | 125.4 mW |
| IR drop VDD, VSS | 2.84%, 2.03% | 2.84%, 2.03% |

The logic difference counts every gate behind the new refusal and the free
pool's new pop strobe, whose function changes although its structure does
not. The patch moves the inputs of frozen gates to the new strobes instead,
at 16 edits, so it copies only 144 cells. Its goals stay at the plan's 720
added and 240 removed cells.

The SRAM timing and power rest on the kit's typical views of the fake SRAMs and
the specification's 5 mW per macro, so they are estimates, and so is every
figure of the hand-off views on a path through an SRAM. The DRC deck ran on
the windows that the sign-off command chose, not on the whole die.

The surviving mutant of the frozen design holds the queue-pair pipeline's
capsule-to-capsule compare at 1. That forward is unreachable, because two
capsules never reach the pipeline in consecutive cycles. A bench assertion
checks that premise in every run of `make bench-assertions`, which CI runs;
the sign-off bench may not bind into the design, so the assertion is not part
of the sign-off run.

## Hand-off

`make views` builds, from the delivered layout (the grid change on revision
B's layout), the GDS, an abstract LEF, a Liberty timing model at SS, TT and FF
(each in a session with one corner), the Verilog netlist, SPEF at each corner,
a standalone SDC for each mode and the pin order, checks each view against the
layout, and compares the abstract and the pin table with revision B's layout,
whose slot it takes, letting the supply straps differ only over the free pool
(doc/integration.rst). `make signoff` builds them into build/grid/views, and
the 900 MHz grade's into build/g900/views, whose abstract and pin table are
also checked against the delivered layout, on M8 and M9. `make views-models`
writes revision B's timing models as well and compares them with the
delivered ones at each corner. doc/integration.rst says what the DPU sees
change from release 1.4's block, which views differ between the grades, and
what the DPU changes to take the faster one.

## Status

Closed:

- The specification (doc/interface.rst), the plan with its floorplan and
  clocking (doc/plan.rst), the integration notes and the review table, the
  Murphi models and the Python reference model.
- The frozen RTL with all 16 macros, the self-checking testbench with twelve
  runs, the unit benches, the constraints for both modes.
- The flow from synthesis through scan, clock trees, repair, routing, fill and
  GDS, at the outline derived from the routed area (runs/r07_outline.rst).
- The late change: its specification and review (L1 to L10), its RTL, bench and
  model patches in eco/, and the ECO flow on the frozen routed database, with
  the patch built at the logic difference and proved before layout (R12).
- The 900 MHz grade on revision B: the measurements of its two misses (R17),
  the revision's specification, plan, review (B1 to B8), RTL patch and bench
  patch, the grid change at the free pool (R18).
- Revision B on the delivered layout (release 1.4): its plan, the ECO on the
  late change's routed layout (R21), its sign-off as `appledore_nto_revb`, and
  the views of the delivered layout from it. `revb_builder` takes 300 of 300
  capsules and `revb_ring_time`, `revb_ring_reset` and `revb_core_reset`
  pass on the delivered design's sources.
- The bench run at the edge of the rate condition (`revb_rate_edge`, review
  rows B5 and B8), seen to fail one cycle beyond the edge.
- Sign-off of release 1.4's four levels by one `make signoff` from a fresh
  clone (R22), the plan's slack-by-class table recomputed from the grade's
  sign-off on revision B (R20), and the unused wide-stack grid setting
  removed with the layouts unchanged.
- The free pool's grid on the delivered layout (release 1.5): its plan, the
  metal-only ECO as a scripted stage on revision B's routed database (R23),
  its sign-off as `appledore_nto_grid` with the `frozen` group judging the
  metal-only keep list, the views of the delivered layout from it, the
  grade's abstract compared with it on M8 and M9 again, and sign-off of all
  five levels by one `make signoff` from a fresh clone (R24).

Open, and weak points:

- The rate condition, w x (T + 24) at most 336, rests on measured waits of up
  to 8 cycles beyond T + 16 at write shares from 1/4 to 9/10 and 4 with every
  capsule a write (R21). Only the waits of the take and of the READ request
  follow from the RTL; the resumption's are measured, and bursty mixes were
  not tried. The bench run checks the edge for all writes only, where the
  default stimulus holds a write at most 1 cycle beyond T + 16, so a
  regression of up to 3 cycles there would still pass; one cycle beyond the
  edge fails.
- The grid change left out 31 of its new stacks, where the router would
  have moved a pin via of a net that they meet. They were chosen by the
  router's pass order, not by their share of the current, and two VSS stacks
  among them sit on the even pool macro's middle row. The VDD drop is still
  worst at the even pool macro (9.3 mV, 1.33%), 0.67 points inside the 2.0%
  goal. The frozen design's and the late change's layouts, which are no
  longer delivered, keep 2.84% on VDD.
- The delivered block's clock skew rose from 36 to 71 ps and its port skew
  from 20 to 48 ps (47 ps after the grid change, limit 62.5 ps), from the
  third record's own clock tree in revision B's ECO, and its longest scan
  chain from 797 to 959 flops, so the shift takes 20% longer. Neither can
  change in a metal-only change; doc/plan.rst ("The next base") says how a
  next base would balance both.
- CI runs the grid level's early sign-off run on revision B's synthesized
  netlist only; the change itself needs revision B's routed layout, so the
  stage, its comparison and its sign-off run only in `make signoff`.
- The grid change's timing models are not revision B's within 3 ps: `make
  views-models` (R24, after the release run) finds the same pins and arcs,
  but 15 table entries at SS beyond 3 ps (largest 8.1 ps, clock to
  `tp_wr_data[77]`), 14 at TT (14.5 ps, read at the old table's index
  points) and 5 at FF (3.8 ps), so the target exits 1. No port net was
  rerouted; the cause inside those paths was not traced.
- The patch search is a heuristic whose every edit is proved. Nothing shows
  that revision B's 1,693 cells or the late change's 144 are the least patch.
  Revision B's patch keeps 682 registers under their late-change names, so the
  layout's netlist names them as the late change did (`u_builder.head` holds
  record 0); the proof before layout gives them revision B's names, and
  sign-off's equivalence check proves the layout's netlist as it is.
- Several registers with an enable stay on a free clock, the largest group being
  the 1,408 occupancy flops of the local queues (scripts/clock_gating.py lists
  each with its reason).
- The hand-off views were checked against their own layout, not read into a
  top-level design.

## Building

The project needs the installed `signoff` command (the sign-off), the tools
named in tools/README.rst, OpenROAD and KLayout for pictures and the GDS,
Verilator, Python 3 with the packages in requirements.txt (pytest, and
python-sat for the netlist patch search of the late change and of revision B), and rumur for `make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command, as described under Release 1.5: the model's tests, the four-state reset check, the unit benches, the bench's own assertions and the frozen flow through global placement with its checks, equivalence and early sign-off run; revision B's bench, coverage and mutants at 1.25 ns and its early run on its synthesized netlist; the grid level's early run on that netlist; the grade's flow through placement, equivalence and early run |
| `make signoff` | all five levels from a clean checkout to GDS, their sign-off runs, the project's own checks on each, the pictures, and the hand-off views of the delivered layout and of the 900 MHz grade |
| `make grid-flow` | revision B's layout and the grid change on it into build/grid/layout (`make grid-layout` the change alone, on revision B's layout as built) |
| `make grid-gds`, `make grid-compare` | the grid change's GDS, and its comparison with revision B's layout: every cell with fill, the pins, the untouched layers and the nets routed again |
| `make grid-signoff` | the grid change to GDS, its early run on revision B's routed DEF, its comparison, its sign-off and the project's own checks, with the four-state check of revision B's RTL |
| `make grid-picture` | doc/pool_grid.png from revision B's and the grid change's final DEF |
| `make grid-ci` | the grid level's early run on revision B's synthesized netlist, as CI runs it |
| `make revb-flow` | any step of revision B on the late change's layout (`REVB_GOAL=`: eco-src, eco-synth, eco-patch, eco-layout, eco-gds, eco-compare) into build/revb |
| `make revb-signoff` | revision B to GDS, its early run on the patched netlist, its comparison with the late change's layout, its sign-off and the project's own checks |
| `make revb-ci` | revision B's bench, coverage and mutants and its early run, as CI runs them |
| `make revb-picture` | doc/revision_b.png from the late change's and revision B's final DEF |
| `make bench` | the frozen design's bench, coverage and mutants under sign-off |
| `make grade-bench` | the grade's bench, coverage and mutants under sign-off at 1.111 ns |
| `make grade-flow` | any stage of the 900 MHz grade (`GRADE_GOAL=`, default gds) into build/g900, from revision B's sources in build/g900/src |
| `make grade-signoff` | the grade to GDS, its comparison with the frozen layout, its sign-off and the project's own checks |
| `make grade-views` | the grade's hand-off views and their checks, also against the delivered layout |
| `make grade-ci` | the grade's placed checks, equivalence and early sign-off run, as CI runs them |
| `make ir-estimate` | the static drop estimated on a placed or routed database (`IR_STAGE=`, or `IR_DB=` without its extension) before sign-off |
| `make gds` | every stage of the frozen design to the routed, filled GDS |
| `make eco-signoff` | the late change on the frozen layout, its sign-off and own checks |
| `make late-change-picture` | doc/late_change.png from the frozen and the late change's final DEF |
| `make views` | the hand-off views of the delivered layout, their checks, and the comparison of its abstract and pin table with revision B's |
| `make views-models` | revision B's views, and its timing models compared with the delivered layout's at each corner |
| `make layout-views` | the hand-off views of any routed layout (`VIEWS_FROM=`, `VIEWS_GDS=`, `VIEWS_OUT=`) and their checks |
| `make report` | synthesis, floorplan, power grid, scan swap, placement and the placed timing report |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make scan-sim` | a shift through all 12 scan chains of the placed netlist (`SCAN_NETLIST=` names another) |
| `make clock-gating` | the share of flops behind a clock gate in the final netlist |
| `make check-vt` | the SLVT share of the placed cells against the specification's 28% |
| `make floorplan-picture` | doc/floorplan.png from the final DEF |
| `make unit` | the unit benches |
| `make model` | the Murphi models (outside CI) |
| `scripts/run_bench.sh` | the testbench in Verilator |
| `scripts/run_probe.sh` | the capsule intake and register access probes on two source trees, with their readers (R17) |

Build products go to build/, which may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the frozen RTL, one module per file, listed in rtl/files.f |
| eco/ | the late change as patches to the frozen sources, bench and model, revision B as two patches on top, and the rules by which revision B's registers take over the late change's |
| tb/ | the testbench, the unit benches, the macro models and two cell models for simulation |
| model/ | the Python reference model and the Murphi models |
| constraints/ | the constraints by mode, and the grade's functional period |
| flow/ | one layout script per stage, the layout of a change on a routed database, the grid change on a routed database, the settings, the pin order and the view scripts |
| tools/ | the tools' make include, the synthesis script, hooks and the tool notes |
| signoff/ | the sign-off configurations of the five levels, the locked limits and the pending list |
| doc/ | the plan, the interface, the integration notes and the review |
| runs/ | the run records |
| scripts/ | the project's own checks |
| tests/ | the model's tests, the scan shift bench and the two probes of run R17 |
