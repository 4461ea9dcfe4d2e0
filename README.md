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
the free pool's two macros on revision B's layout, which brings the block's
static drop at SS within the specification's 3%. In release 1.6 revision B
holds every handshake output low from the moment its reset pin falls, and
advances the reset generation at every core reset, so that completions from
before a reset of both domains are dropped. A 900 MHz grade of revision B fits
the same slot: the same outline, pins and pin order, with the core clock at
1.111 ns.

![Floorplan: macros by unit, the monitor keep-out and the placed cells](doc/floorplan.png)

The floorplan picture and the routed picture (doc/layout.png, M6 and M7) are
drawn from the frozen layout of run R07 (commit 5273c2c). The late change adds
its cells east of the capsule buffer and beside the free pool
(doc/late_change.png, drawn from the layout of run R13). Revision B's cells on
the late change's layout are in doc/revision_b.png, drawn in the same way from
the layout of run R25. doc/pool_grid.png shows the grid over the free pool's
two macros before and after the grid change (M8, M9 and the via stacks, each
macro named), drawn from revision B's and the grid change's layouts of run
R25. The 900 MHz grade's picture (doc/layout_900.png) is drawn as the
floorplan, with each macro named, from its routed layout of run R25.

## Release 1.6

Release 1.6 mends two faults of revision B, which the 900 MHz grade shares,
bounds a path that the register crossing relies on, and judges the static drop
at SS, 0.63 V, as the specification states. The RTL and bench changes are
revision B's patches (eco/revision_b.patch, eco/revision_b_bench.patch), so the
delivered layout and the grade carry them; the frozen design and the late
change keep their sources and rebuild unchanged.

- Reset outputs. Every `tp_` and `nq_` ready and valid output and
  `ring_out_valid` came from a flop with a synchronous reset, so after a reset
  pin fell it kept its value until the next clock edge, where a neighbour saw a
  transfer with a block in reset, and at power-up it held its power-on value
  until the first edge. Each is now gated at the top with its domain's reset
  synchronizer output, which asserts as soon as the pin falls.
- Generation. The generation became 0 whenever the core saw the ring reset, so
  after a reset of both domains at generation 0, or `rst_n` falling just after
  a ring reset, completions from before the reset were taken as current: LIDs
  went into the pool twice and work requests went out for commands that no
  longer existed. The generation now advances at every core reset and has no
  reset, so its power-up value is arbitrary and software reads it from
  `GENERATION` (doc/interface.rst, Identifiers and generation).
- Ring reset bound. constraints/reset_order.sdc holds the path from the ring
  reset synchronizer's output into the core clock's registers to one core
  period, so that the core sees a ring reset before the request toggle that the
  ring side clears (doc/plan.rst, Clocking and resets). Every level's sign-off
  reads it, the grade's layout too, and the delivered layout's hand-off SDC
  carries it.
- Drop at SS. The locked limits of both grades now judge the static drop at
  SS. The frozen grid drops 3.50% on VDD there, at the even free-pool macro, so
  the frozen design, the late change and revision B on the late change's
  layout are OPEN with that one item listed in signoff/pending. The delivered
  layout (the grid change) and the grade meet 3% on both rails.

Tests for the two faults are sub-tests of revision B's bench runs
`core_reset` and `ring_reset` (`revb_reset_gates`, `revb_ring_gates`,
`revb_joint_reset`, `revb_reset_after_ring`) and a power-up check in every run.
Each fails on revision B as it was and passes on the mended RTL
(runs/r25_reset_generation.rst). The bench learns the generation after
power-up, and four-state runs give it a start value through a file that only
the simulator's list binds, as silicon powers up at some value.

The mended revision B is laid onto the late change's layout by the same ECO
rules as before: the patch at the logic difference adds 1,659 cells and
removes 812, is proved equal to the sources before layout, and the layout adds
3,122 instances and removes 812 with no late-change instance moved or resized.
The patch search first left the eight gated ports unmended without an error,
which the proof before layout caught; the search now reaches a port buffer's
input and stops on any pin that it leaves unmended. The grid change is then
built on the new revision B layout, and the grade is laid out afresh.

Every level was built in one build folder on this machine and signed off by
the make targets that `make signoff` calls, with the record renewed (run R25):

    SIGNOFF OPEN appledore_nto (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN appledore_nto_eco (not signed off): 28 passed; open: ir; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN appledore_nto_revb (not signed off): 28 passed; open: ir; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS appledore_nto_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS appledore_nto_grid: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The delivered layout (`appledore_nto_grid`) and the grade are signed off. The
frozen design, the late change and revision B on the late change's layout are
not: each has the one open item `ir:drop/VDD`, listed in signoff/pending.

| Level | Drop VDD at SS | Drop VSS at SS | Ring reset path (bound) | Setup SS, hold FF |
|---|---|---|---|---|
| Frozen design | 3.50% (22.1 mV), open | 2.51% (15.8 mV) | +1,036.7 ps (1,250 ps) | +100.0, +5.8 ps |
| Late change | 3.50% (22.1 mV), open | 2.51% (15.8 mV) | +1,036.2 ps (1,250 ps) | +62.2, +5.8 ps |
| Revision B | 3.50% (22.1 mV), open | 2.51% (15.8 mV) | +967.5 ps (1,250 ps) | +42.5, +8.3 ps |
| Grid change (delivered) | 1.67% (10.5 mV) | 1.46% (9.2 mV) | +967.5 ps (1,250 ps) | +42.8, +8.3 ps |
| 900 MHz grade | 1.71% (10.8 mV) | 1.52% (9.6 mV) | +753.2 ps (1,111 ps) | +48.5, +9.2 ps |

The ring reset path runs from `u_reset.u_reset_sync_ring.u_stage2` to the core
synchronizer's first flop, and its slack is sign-off's at SS. The delivered
layout keeps the grid level's own 2.0% goal on both rails.

Release 1.6 is commit `48b97ae`. One `make signoff` in a fresh clone of it,
with an empty build folder and an empty HOME, rebuilt all five levels from the
committed files to GDS, signed off each, ran every script of the project on
each, drew the pictures and built the hand-off views of the delivered layout
and of the grade in 121 min 50 s, and ended with exit status 0 (run R26,
runs/r26_release.rst):

    SIGNOFF OPEN appledore_nto (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN appledore_nto_eco (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS appledore_nto_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN appledore_nto_revb (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS appledore_nto_grid: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its `record` check passed at all five levels against R25's figures, and its
five final DEFs equal R25's byte for byte. Later commits change a Makefile loop
of `make views-models`, documents and run records. `.ci/run` on the release's
commit passed from a fresh clone with an empty HOME in 595 s (R25).

## Earlier releases

Release 1.5 is commit `fa13dbf` (run R24, runs/r24_release.rst). It made the
grid change on revision B's routed layout the delivered layout: over the free
pool's two macros the M8 straps went and a via stack was built at every supply
pin, in metal only (doc/plan.rst, "The free pool's grid on the delivered
layout"; runs/r23_pool_grid.rst). Sign-off then judged the drop at its default
corner, TT, where the grid change lowered it from 2.84% to 1.33% on VDD. One
`make signoff` in a fresh clone rebuilt and signed off all five levels in 228
min 24 s, with exit status 0 and SIGNOFF PASS at each.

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

Every figure below comes from run R25 (runs/r25_reset_generation.rst), which
signed off all five levels with the build inputs of release 1.6's commit,
except the rows for `revb_builder`, `revb_ring_time` and `revb_rate_edge`,
which come from the sign-off bench on revision B's sources at 1.25 ns
(`make revb-ci`, R17 and R21). The grid change's bench rows are those of
revision B's sources, which it keeps. Power and the static drop are judged at
SS.

| Target | Specification | Frozen design | Late change (ECO) | Revision B | Grid change (delivered) | 900 MHz grade | Source |
|---|---|---|---|---|---|---|---|
| Core clock, setup | 1.25 ns at SS (grade: 1.111 ns), 37 ps uncertainty, 5% derates | +100.0 ps | +62.2 ps | +42.5 ps | +42.8 ps | +48.5 ps | sign-off |
| Hold | at SS and FF, 8 ps uncertainty | +5.8 ps (FF) | +5.8 ps (FF) | +8.3 ps (FF) | +8.3 ps (FF) | +9.2 ps (FF) | sign-off |
| Clock skew, port skew | sign-off's bars (port skew at most 62.5 ps) | 36 ps, 20 ps | 36 ps, 20 ps | 77 ps, 54 ps | 77 ps, 54 ps | 33 ps, 16 ps | sign-off |
| Capsule interval | at most 6 cycles | 4.43 (542 capsules in 2,400 cycles) | 4.48 (536 in 2,400) | 4.08 (588 in 2,400) | 4.08 (588 in 2,400) | 3.85 (623 in 2,400) | bench `workload` |
| Completion interval | at most 6 cycles | 4.54 (529 in 2,400) | 4.55 (528 in 2,400) | 4.10 (586 in 2,400) | 4.10 (586 in 2,400) | 3.84 (625 in 2,400) | bench `workload` |
| Read capsule to entry | at most 7 cycles | 5 | 5 | 5 | 5 | 5 | bench `latency` |
| Completion to first work request | at most 7 cycles | 6 | 6 | 6 | 6 | 6 | bench `latency` |
| Immediate refusal | a response instead of a submission |  | 3 cycles after the last beat, 86 of 500 capsules refused in the mixed run | 3 cycles, 89 of 500 refused | 3 cycles, 89 of 500 refused | 3 cycles, 87 of 500 refused | bench `late_*` |
| Handshake outputs after a reset pin falls | low while the domain is in reset | low from the next clock edge | low from the next clock edge | low at once, also at power-up | low at once, also at power-up | low at once, also at power-up | bench `revb_reset_gates`, `revb_ring_gates` |
| Completions from before a reset of both domains | dropped as stale | taken as current at generation 0 | taken as current at generation 0 | 40 of 40 dropped | 40 of 40 dropped | 40 of 40 dropped | bench `revb_joint_reset`, `revb_reset_after_ring` |
| Bench runs | all pass | all | all | all, with both bench patches | all, with both bench patches | all, with revision B's tests | sign-off bench, coverage |
| Standard cells | about 48,000 | 47,312 placed, NUM_LSQ = 128 | 47,391 placed | 49,701 placed | 49,701 placed, unchanged | 51,626 placed | sign-off |
| SLVT share | at most 28% of cells | 1.3% | 1.3% | 1.7% | 1.7% | 1.9% | `scripts/check_vt.py` |
| Utilization | 53% in a 1.6:1 rectangle | 52.6% routed, core 264.222 x 164.970 um (1.60), die 44,520 um2 | 52.6% routed, same outline | 53.3% routed, same outline | 53.3% routed, same outline | 53.8% routed, same outline | `scripts/check_floorplan.py` |
| Outline, pins, macros | unchanged by the ECO and in the grade |  | unchanged | unchanged against the late change | unchanged against revision B, and V0, M1 and V1 as well | unchanged, 1,630 pins in the same order, 16 macros in place | `scripts/compare_frozen.py`, sign-off frozen |
| Moved instances | at most 3% (ECO) |  | 0 of 54,943 (164 added, 85 removed, none resized) | 0 of 55,022 (3,122 added, 812 removed, none resized) | 0 of 609,022 instances with fill (none added, removed or resized; metal only) | not judged: every cell is new | `scripts/compare_frozen.py`, sign-off goals |
| Layers | signals M1 to M7, power M8 and M9 | held | held | held | held | held | sign-off routing, floorplan check |
| Keep-out | 20 x 35 um at 40% and 55%, 3 um halo, no M1 to M4 | held | held | held | held | held | floorplan check |
| Static IR drop | 3% per rail at SS, 0.63 V, 5 mW per macro (grid change's own goal 2.0%) | 3.50% VDD (open), 2.51% VSS | 3.50% VDD (open), 2.51% VSS | 3.50% VDD (open), 2.51% VSS | 1.67% VDD, 1.46% VSS | 1.71% VDD, 1.52% VSS | sign-off |
| Ring reset into the core | at most one core period from its synchronizer | +1,036.7 ps of 1,250 | +1,036.2 ps of 1,250 | +967.5 ps of 1,250 | +967.5 ps of 1,250 | +753.2 ps of 1,111 | sign-off slack |
| Power at the workload, SS |  | 126.0 mW | 124.6 mW | 124.8 mW | 124.8 mW | 130.7 mW | sign-off |
| DRC, LVS, router | no error | 0 deck markers beyond a stock block's, LVS clean, 0 router markers | the same | the same | the same | the same | sign-off |
| Equivalence | the netlist proved against its RTL | proved | proved against the patched RTL, before layout and at sign-off | proved against revision B's RTL, before layout (with revision B's register names) and at sign-off | revision B's netlist, proved against its RTL at sign-off | proved against revision B's RTL | sign-off equiv |
| Scan | 12 chains | 8,915 flops, each chain shifted in its own clock's turn | 8,916 flops | 9,241 flops, chains of 797 to 992 | 9,241 flops, chains of 797 to 992 | 9,241 flops, chains of 826 to 827 | `scripts/scan_shift.py` |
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
| IR drop VDD, VSS, at TT | 2.84%, 2.03% | 2.84%, 2.03% |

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
a standalone SDC for each mode (the functional one with the ring reset's
bound) and the pin order, checks each view against the layout, and compares the abstract and the pin table with revision B's layout,
whose slot it takes, letting the supply straps differ only over the free pool
(doc/integration.rst). `make signoff` builds them into build/grid/views, and
the 900 MHz grade's into build/g900/views, whose abstract and pin table are
also checked against the delivered layout, on M8 and M9. `make views-models`
writes revision B's timing models as well and compares them with the
delivered ones at each corner. doc/integration.rst says what the DPU sees
change from release to release, which views differ between the grades, and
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
- Release 1.6: revision B's handshake outputs drop with their reset pins and
  its generation advances at every core reset, with four bench sub-tests and
  a power-up check that fail on the previous revision B and pass now; the
  ring reset's bound into the core, met at every level; the drop judged at SS
  at every level; the delivered layout and the grade rebuilt and signed off
  (R25), and again by one `make signoff` from a fresh clone (R26); the
  interface's and integration notes' fourteen corrections.

Open, and weak points:

- The frozen design, the late change and revision B on the late change's
  layout drop 3.50% (22.1 mV) on VDD at SS, at the even free-pool macro, over
  the specification's 3%, so each ends SIGNOFF OPEN with that item in
  signoff/pending. Their layouts keep the frozen grid, which reaches the pool
  macros' supply pins through few stacks; the delivered layout is the grid
  change, which drops 1.67%. The frozen design and the late change stay as
  they are, so that make rebuilds their databases.
- The delivered block's port skew is 54 ps against 62.5 ps: the reset
  synchronizer flops are now port registers too, beside revision B's third
  record with its own clock tree (clock skew 77 ps). Its longest scan chain
  has 992 flops against 797 in the frozen design. doc/plan.rst ("The next
  base") says how a next base would balance both.
- The generation has no reset, so `GENERATION` reads an arbitrary value after
  power-up, and four-state runs need the bench-side start value; a four-state
  run of the design alone keeps the tags unknown.
- The grid change left out 9 of its new stacks, on 4 nets whose pin vias the
  router would have moved. The VDD drop is still worst at the even pool macro
  (10.5 mV, 1.67% at SS), inside the 2.0% goal.
- The grid change's timing models are not revision B's within 3 ps: `make
  views-models` finds the same pins and arcs, but 20 table entries at SS
  beyond 3 ps (largest 20.9 ps, `ring_clk` to `ring_out_data[27]`), 13 at TT
  (9.2 ps) and 8 at FF (6.6 ps), so the target exits 1. No `ring_out_data`
  net is among those routed again; the cause was not traced.
- The rate condition, w x (T + 24) at most 336, rests on measured waits of up
  to 8 cycles beyond T + 16 at write shares from 1/4 to 9/10 and 4 with every
  capsule a write (R21). Only the waits of the take and of the READ request
  follow from the RTL; the resumption's are measured, and bursty mixes were
  not tried. The bench run checks the edge for all writes only, so a
  regression of up to 3 cycles there would still pass. The interface's bound
  of 24 cycles on each capsule's and CQE's wait is not measured by any run.
- CI runs the grid level's early sign-off run on revision B's synthesized
  netlist only; the change itself needs revision B's routed layout, so the
  stage, its comparison and its sign-off run only in `make signoff`.
- The patch search is a heuristic whose every edit is proved. Nothing shows
  that revision B's 1,659 cells or the late change's 144 are the least patch.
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
`make bench`.

| Command | What it does |
|---|---|
| `make ci` | the test command: the model's tests, the four-state reset check, the unit benches, the bench's own assertions and the frozen flow through global placement with its checks, equivalence and early sign-off run; revision B's bench, coverage and mutants at 1.25 ns and its early run on its synthesized netlist; the grid level's early run on that netlist; the grade's flow through placement, equivalence and early run |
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
| constraints/ | the constraints by mode, the grade's functional period and the ring reset's bound |
| flow/ | one layout script per stage, the layout of a change on a routed database, the grid change on a routed database, the settings, the pin order and the view scripts |
| tools/ | the tools' make include, the synthesis script, hooks and the tool notes |
| signoff/ | the sign-off configurations of the five levels, the locked limits and the pending list |
| doc/ | the plan, the interface, the integration notes and the review |
| runs/ | the run records |
| scripts/ | the project's own checks |
| tests/ | the model's tests, the scan shift bench and the two probes of run R17 |
