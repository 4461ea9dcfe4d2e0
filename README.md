# Appledore-NTO

Appledore-NTO is the NVMe-over-RDMA target offload engine of a 400 Gb/s storage
DPU, one instance per 200 Gb/s port. It takes command capsules from the RDMA
transport, gives each command a local identifier and a 128 KB staging slot,
submits a rewritten NVMe entry to the NVMe queue engine, and answers the host
with an RDMA WRITE and a response SEND when the entry completes. It is one flat
ASAP7 block at 800 MHz with 16 SRAM macros and 128 local submission queues. The
delivered layout carries one late change, made as an ECO on the signed-off
layout: a capsule whose transfer would overrun its slot, or whose queue pair is
disabled, is refused at once.

![Floorplan: macros by unit, the monitor keep-out and the placed cells](doc/floorplan.png)

The floorplan picture and the routed picture (doc/layout.png, M6 and M7) are
drawn from the frozen layout of run R07 (commit 5273c2c). The late change adds
its cells east of the capsule buffer and beside the free pool
(doc/late_change.png, drawn from the layout of run R13).

## Release 1.1

Release 1.1 is commit `50998ea` (tag `v1.1`). Against release 1.0 it changes
only the late change's netlist patch. The patch is now built on the frozen
layout's own netlist, pairs nets only by proof, and mends the changed logic
where the change enters it, so it adds 164 instances and removes 85, where
1.0 added 1,754 and removed 1,310 (runs/r12_late_change_patch.rst). The frozen
design, the RTL and bench patches, the constraints and the outline are those
of release 1.0 (tag `v1.0`).

One `make signoff` in a fresh clone of that commit, with an empty build
folder and an empty HOME, rebuilt the frozen design and the late change from
the committed files to GDS, signed off both, ran every script of the project
on both, drew doc/late_change.png and built the hand-off views in 111
minutes (run R13, runs/r13_release.rst). It ended with

    SIGNOFF PASS appledore_nto: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS appledore_nto_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The `lock` check compared that clone's limits with the locked copy beside
its folder. In a checkout that stands alone, `lock` has nothing to compare
and is not applicable, so the same run ends with 28 and 29 checks passed.
Later commits change only documents, run records and the picture that the
run drew. `make ci` on the same
commit, from a fresh clone with an empty HOME, passed in 8 min 0 s.

## Targets and results

Every figure below comes from run R13 on commit `50998ea`. The late change is
built on the frozen layout of the same run.

| Target | Specification | Frozen design | Late change (ECO) | Source |
|---|---|---|---|---|
| Core clock, setup | 1.25 ns at SS, 37 ps uncertainty, 5% derates | +100.0 ps | +62.2 ps | sign-off |
| Hold | at SS and FF, 8 ps uncertainty | +5.8 ps (FF) | +5.8 ps (FF) | sign-off |
| Clock skew, port skew | sign-off's bars | 36 ps, 20 ps | 36 ps, 20 ps | sign-off |
| Capsule interval | at most 6 cycles | 4.43 (542 capsules in 2,400 cycles) | 4.48 (536 in 2,400) | bench `workload` |
| Completion interval | at most 6 cycles | 4.54 (529 in 2,400) | 4.55 (528 in 2,400) | bench `workload` |
| Read capsule to entry | at most 7 cycles | 5 | 5 | bench `latency` |
| Completion to first work request | at most 7 cycles | 6 | 6 | bench `latency` |
| Immediate refusal | a response instead of a submission | | 3 cycles after the last beat, 86 of 500 capsules refused in the mixed run | bench `late_*` |
| Standard cells | about 48,000 | 47,312 placed, NUM_LSQ = 128 | 47,391 placed | sign-off |
| SLVT share | at most 28% of cells | 1.3% | 1.3% | `scripts/check_vt.py` |
| Utilization | 53% in a 1.6:1 rectangle | 52.6% routed, core 264.222 x 164.970 um (1.60), die 44,520 um2 | 52.6% routed, same outline | `scripts/check_floorplan.py` |
| Outline, pins, macros | unchanged by the ECO | | unchanged | `scripts/compare_frozen.py`, sign-off frozen |
| Moved instances | at most 3% | | 0 of 54,943 (164 added, 85 removed, none resized) | `scripts/compare_frozen.py`, sign-off goals |
| Layers | signals M1 to M7, power M8 and M9 | held | held | sign-off routing, floorplan check |
| Keep-out | 20 x 35 um at 40% and 55%, 3 um halo, no M1 to M4 | held | held | floorplan check |
| Static IR drop | 3% per rail, 5 mW per macro | 2.84% VDD, 2.03% VSS | 2.84% VDD, 2.03% VSS | sign-off |
| DRC, LVS, router | no error | 0 deck markers beyond a stock block's, LVS clean, 0 router markers | the same | sign-off |
| Equivalence | the netlist proved against its RTL | proved | proved against the patched RTL, before layout and at sign-off | sign-off equiv |
| Scan | 12 chains | 8,915 flops, each chain shifted in its own clock's turn | 8,916 flops | `scripts/scan_shift.py` |
| Clock gating | throughout | 6,647 of 8,919 flops (74.5%) gated, every other register with its reason | 6,648 of 8,920 (74.5%) | `scripts/clock_gating.py` |
| Bench coverage | 90% of lines and branches | 99.6%, 99.2% | 99.6%, 99.3% | sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | sign-off |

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
(doc/integration.rst). `make signoff` builds them into build/eco/views.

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
- Sign-off of both designs by one `make signoff` from a fresh clone (R13), and
  the hand-off views of release 1.1.

Open, and weak points:

- The IR drop on VDD is 2.84% against 3%, at the free pool's macros, with little
  margin.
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
| `make ci` | the test command: the bench, its coverage and mutants under sign-off, the model's tests, the four-state reset check, the flow through global placement with its checks, equivalence, the early sign-off run, the unit benches and the bench's own assertions |
| `make signoff` | both designs from a clean checkout to GDS, both sign-off runs, the project's own checks on both, and the hand-off views |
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

Build products go to build/, which may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the frozen RTL, one module per file, listed in rtl/files.f |
| eco/ | the late change as patches to the frozen sources, bench and model |
| tb/ | the testbench, the unit benches, the macro models and two cell models for simulation |
| model/ | the Python reference model and the Murphi models |
| constraints/ | the constraints by mode |
| flow/ | one layout script per stage, the late change's layout, the settings, the pin order and the view scripts |
| tools/ | the tools' make include, the synthesis script, hooks and the tool notes |
| signoff/ | the sign-off configurations of both designs and the locked limits |
| doc/ | the plan, the interface, the integration notes and the review |
| runs/ | the run records |
| scripts/ | the project's own checks |
