# Appledore-NTO

Appledore-NTO is the NVMe-over-RDMA target offload engine of a 400 Gb/s storage
DPU, one instance per 200 Gb/s port. It takes command capsules from the RDMA
transport, gives each command a local identifier and a 128 KB staging slot,
submits a rewritten NVMe entry to the NVMe queue engine, and answers the host
with an RDMA WRITE and a response SEND when the entry completes. It is one flat
ASAP7 block at 800 MHz with 16 SRAM macros and 128 local submission queues. The
delivered layout carries one late change, made as an ECO on the signed-off
layout: a capsule whose transfer would overrun its slot, or whose queue pair is
disabled, is refused at once. A 900 MHz grade fits the same slot: the same
outline, pins and pin order, with the core clock at 1.111 ns. It carries
revision B of the RTL, which shortens each register access over the ring by
two ring cycles and gives the builder a third record, so that a run of
returning RDMA READs no longer holds capsule intake.

![Floorplan: macros by unit, the monitor keep-out and the placed cells](doc/floorplan.png)

The floorplan picture and the routed picture (doc/layout.png, M6 and M7) are
drawn from the frozen layout of run R07 (commit 5273c2c). The late change adds
its cells east of the capsule buffer and beside the free pool
(doc/late_change.png, drawn from the layout of run R13). The 900 MHz grade's
picture (doc/layout_900.png) is drawn in the same way as the floorplan, with
each macro named, from its routed layout of run R19.

## Release 1.3

Release 1.3 signs off the 900 MHz grade, `appledore_nto_900`, on revision B
of the RTL, beside the 800 MHz frozen design and its late change, which stay
as they were in release 1.1. The grade of release 1.2 missed two runs of the
locked bench. Run R17 measured both: a queue-pair write spent two of every
ten ring cycles of each access in the ring node itself, and capsule intake
waited for a builder record while a run of resumed writes held both records.
Revision B (doc/plan.rst, "Revision B"; doc/interface.rst, "Revision B") is a
patch on the late change's sources, with its review (doc/design_review.rst,
B1 to B7) and a bench patch of its own, and the grade is synthesized afresh
from it at 1.111 ns in the same slot. Its grid leaves the M8 straps out over
the free pool's two macros, which lowered the drop from 2.997% to 1.39% on
VDD (R18).

Release 1.3 is commit `20c7c35`. One `make signoff` in a fresh clone of it,
with an empty build folder and an empty HOME, rebuilt all three layouts from
the committed files to GDS, signed off each, ran every script of the project
on each, drew the pictures and built the hand-off views of the delivered
layout and of the grade in 157 min 59 s (run R20, runs/r20_release.rst).
Its three sign-off runs ended with

    SIGNOFF PASS appledore_nto: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS appledore_nto_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS appledore_nto_900: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own script passed as well, but the run ended with exit status 2 at its
last command. The comparison of the grade's abstract with the delivered
layout found the M8 supply straps that the grade leaves out over the free
pool (R18), which lie under the abstract's full M8 obstruction where no
top-level wire reaches. Commit `f785e5a` holds only the M9 straps, where the
DPU lands, to the delivered layout; with it the comparison and the pin-table
comparison that the stop had left out passed on R20's build. No whole
`make signoff` of that commit was run. The design is signed off at all three
levels on R20; the grade's slot comparison rests on that later check.

The `lock` check compared the clone's limits with the locked copy beside its
folder. In a checkout that stands alone, `lock` has nothing to compare and is
not applicable, so the same run ends with one check fewer passed at each
level. Later commits change documents, run records, scripts/run_bench.sh
(which `make signoff` does not run) and the slot comparison above. `make ci`
(.ci/run) on commit `b8b2e46`, whose code differs from the release only in
one reason text of the clock-gating check, passed from a fresh clone with an
empty HOME in 23 min 9 s, while another sign-off run shared the machine.

Release 1.2 is commit `1de7ae7` (run R16), release 1.1 commit `50998ea`
(run R13), and release 1.0 commit `2b2723c` (run R11). Release 1.1 changed
only the late change's netlist patch against 1.0: 164 instances added and 85
removed, where 1.0 added 1,754 and removed 1,310
(runs/r12_late_change_patch.rst).

## Targets and results

All figures come from run R20 on commit `20c7c35`, the release run. The
800 MHz figures equal those of R16 and R13, and the grade's those of R19,
whose routed DEF R20 rebuilt byte for byte.

| Target | Specification | Frozen design | Late change (ECO) | 900 MHz grade | Source |
|---|---|---|---|---|---|
| Core clock, setup | 1.25 ns at SS (grade: 1.111 ns), 37 ps uncertainty, 5% derates | +100.0 ps | +62.2 ps | +35.4 ps | sign-off |
| Hold | at SS and FF, 8 ps uncertainty | +5.8 ps (FF) | +5.8 ps (FF) | +10.0 ps (FF) | sign-off |
| Clock skew, port skew | sign-off's bars | 36 ps, 20 ps | 36 ps, 20 ps | 28 ps, 17 ps | sign-off |
| Capsule interval | at most 6 cycles | 4.43 (542 capsules in 2,400 cycles) | 4.48 (536 in 2,400) | 4.14 (580 in 2,400) | bench `workload` |
| Completion interval | at most 6 cycles | 4.54 (529 in 2,400) | 4.55 (528 in 2,400) | 4.17 (576 in 2,400) | bench `workload` |
| Read capsule to entry | at most 7 cycles | 5 | 5 | 5 | bench `latency` |
| Completion to first work request | at most 7 cycles | 6 | 6 | 6 | bench `latency` |
| Immediate refusal | a response instead of a submission | | 3 cycles after the last beat, 86 of 500 capsules refused in the mixed run | 3 cycles, 97 of 500 refused | bench `late_*` |
| Bench runs | all pass | all | all | all, with revision B's four tests | sign-off bench, coverage |
| Standard cells | about 48,000 | 47,312 placed, NUM_LSQ = 128 | 47,391 placed | 51,464 placed | sign-off |
| SLVT share | at most 28% of cells | 1.3% | 1.3% | 3.2% | `scripts/check_vt.py` |
| Utilization | 53% in a 1.6:1 rectangle | 52.6% routed, core 264.222 x 164.970 um (1.60), die 44,520 um2 | 52.6% routed, same outline | 53.6% routed, same outline | `scripts/check_floorplan.py` |
| Outline, pins, macros | unchanged by the ECO and in the grade | | unchanged | unchanged, 1,630 pins in the same order, 16 macros in place | `scripts/compare_frozen.py`, sign-off frozen |
| Moved instances | at most 3% (ECO) | | 0 of 54,943 (164 added, 85 removed, none resized) | not judged: every cell is new | `scripts/compare_frozen.py`, sign-off goals |
| Layers | signals M1 to M7, power M8 and M9 | held | held | held | sign-off routing, floorplan check |
| Keep-out | 20 x 35 um at 40% and 55%, 3 um halo, no M1 to M4 | held | held | held | floorplan check |
| Static IR drop | 3% per rail, 5 mW per macro | 2.84% VDD, 2.03% VSS | 2.84% VDD, 2.03% VSS | 1.39% VDD, 1.23% VSS | sign-off |
| Power at the workload | | 127.1 mW | 125.4 mW | 131.3 mW | sign-off |
| DRC, LVS, router | no error | 0 deck markers beyond a stock block's, LVS clean, 0 router markers | the same | the same | sign-off |
| Equivalence | the netlist proved against its RTL | proved | proved against the patched RTL, before layout and at sign-off | proved against revision B's RTL | sign-off equiv |
| Scan | 12 chains | 8,915 flops, each chain shifted in its own clock's turn | 8,916 flops | 9,241 flops | `scripts/scan_shift.py` |
| Clock gating | throughout | 6,647 of 8,919 flops (74.5%) gated, every other register with its reason | 6,648 of 8,920 (74.5%) | 6,971 of 9,245 (75.4%) | `scripts/clock_gating.py` |
| Four-state reset check | latency and core reset from unknown state | pass | not run at 1.25 ns; its sources pass at 1.111 ns (grade) | pass at 1.111 ns, revision B | `scripts/four_state_check.sh` |
| Bench coverage | 90% of lines and branches | 99.6%, 99.2% | 99.6%, 99.3% | 99.6%, 99.4% | sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | sign-off |
| Register access over the ring | | not run; the same ring node as the late change | header to last response word: 8 ring cycles (9 for `QP_COMMAND`) | 6 (7) | bench `revb_ring_time` (R17) |
| Capsule rate with READ completions returning together | one capsule every 6 cycles | not run; the same builder as the late change | 245 of 300 taken (missed) | 300 of 300 | bench `revb_builder` (R17) |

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

`make views` builds, from the delivered layout (the late change's), the GDS,
an abstract LEF, a Liberty timing model at SS, TT and FF (each in a session
with one corner), the Verilog netlist, SPEF at each corner, a standalone SDC
for each mode and the pin order, and checks each view against the layout
(doc/integration.rst). `make signoff` builds them into build/eco/views, and
the 900 MHz grade's into build/g900/views, whose abstract and pin table are
also checked against the delivered 800 MHz layout. doc/integration.rst says
which views differ between the grades and what the DPU changes to take the
faster one.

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
- Sign-off of both 800 MHz designs by one `make signoff` from a fresh clone
  (R13, and again in R16), and the hand-off views of the delivered layout.
- The 900 MHz grade on revision B, signed off (SIGNOFF PASS, R20): the
  measurements of its two misses (R17), the revision's specification, plan,
  review (B1 to B7), RTL patch and bench patch, the grid change at the free
  pool (R18), and its views, checked also against the delivered layout.

Open, and weak points:

- The delivered 800 MHz design misses the specification's capsule rate when
  the READ completions of a run of writes come back together: in the bench
  patch's run `revb_builder` it takes 245 capsules where 300 were offered at
  one every 6 cycles (R17, at 1.25 ns). The run is deterministic, and the
  800 MHz layouts carry the delivered RTL, which revision B does not replace
  there: that would be a functional ECO on the delivered layout, which this
  release does not include. The locked bench does not offer completions this
  way, so the 800 MHz sign-off does not see it.
- The rate condition of the specification was w x T at most 336. Review
  row B5 showed by simulation, outside the project, that a write holds its
  slot 16 cycles beyond T, so the rate holds only while w x (T + 16) is at
  most 336, in both designs; the documents now say so. No bench run checks
  the edge.
- In the delivered design a short core reset while a register write is on the
  ring can be answered with `ERROR` although the core performs the write
  after its fill (review row B1). Revision B refuses such a write; the 800 MHz
  layouts keep the behaviour, and the interface document says so.
- The 800 MHz layouts' drop on VDD is 2.84% against 3%, at the free pool's
  macros. The grade's grid change there was not carried to them, since their
  layouts stay as released.
- The patch search is a heuristic whose every edit is proved. Nothing shows
  that its 144 cells are the least patch, and six of its edits copy a
  register's new logic whole.
- Several registers with an enable stay on a free clock, the largest group being
  the 1,408 occupancy flops of the local queues (scripts/clock_gating.py lists
  each with its reason).
- The hand-off views were checked against their own layout, not read into a
  top-level design.

## Building

The project needs the installed `signoff` command (the sign-off), the tools
named in tools/README.rst, OpenROAD and KLayout for pictures and the GDS,
Verilator, Python 3 with the packages in requirements.txt (pytest, and
python-sat for the late change's patch search), and rumur for `make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command: the bench, its coverage and mutants under sign-off, the model's tests, the four-state reset check, the flow through global placement with its checks, equivalence, the early sign-off run, the unit benches and the bench's own assertions, and the 900 MHz grade's bench, coverage and mutants with revision B's bench patch, its flow through placement with its checks, equivalence and early sign-off run |
| `make signoff` | all three designs from a clean checkout to GDS, their sign-off runs, the project's own checks on each, the pictures, and the hand-off views of the delivered layout and of the 900 MHz grade |
| `make grade-flow` | any stage of the 900 MHz grade (`GRADE_GOAL=`, default gds) into build/g900, from revision B's sources in build/g900/src |
| `make grade-signoff` | the grade to GDS, its comparison with the frozen layout, its sign-off and the project's own checks |
| `make grade-views` | the grade's hand-off views and their checks, also against the delivered layout |
| `make grade-ci` | the grade's placed checks, equivalence and early sign-off run, as CI runs them |
| `make ir-estimate` | the static drop estimated on a placed or routed database (`IR_STAGE=`) before sign-off |
| `make gds` | every stage of the frozen design to the routed, filled GDS |
| `make eco-signoff` | the late change on the frozen layout, its sign-off and own checks |
| `make late-change-picture` | doc/late_change.png from the frozen and the late change's final DEF |
| `make views` | the hand-off views of a routed layout (`VIEWS_FROM=`) and their checks |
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
| eco/ | the late change as patches to the frozen sources, bench and model, and revision B of the 900 MHz grade as two patches on top |
| tb/ | the testbench, the unit benches, the macro models and two cell models for simulation |
| model/ | the Python reference model and the Murphi models |
| constraints/ | the constraints by mode, and the grade's functional period |
| flow/ | one layout script per stage, the late change's layout, the settings, the pin order and the view scripts |
| tools/ | the tools' make include, the synthesis script, hooks and the tool notes |
| signoff/ | the sign-off configurations of the three designs, the locked limits and the pending list |
| doc/ | the plan, the interface, the integration notes and the review |
| runs/ | the run records |
| scripts/ | the project's own checks |
| tests/ | the model's tests, the scan shift bench and the two probes of run R17 |
