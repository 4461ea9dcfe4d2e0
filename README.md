# Appledore-NTO

Appledore-NTO is the NVMe-over-RDMA target offload engine of a 400 Gb/s storage
DPU, one instance per 200 Gb/s port. It takes command capsules from the RDMA
transport, gives each command a local identifier and a 128 KB staging slot,
submits a rewritten NVMe entry to the NVMe queue engine, and answers the host
with an RDMA WRITE and a response SEND when the entry completes. It is one flat
ASAP7 block at 800 MHz with 16 SRAM macros and 128 local submission queues.

![Floorplan: macros by unit, the monitor keep-out and the placed cells](doc/floorplan.png)

The floorplan picture and the routed picture (doc/layout.png, M6 and M7) are
drawn from the layout of run R07 (commit 5273c2c), which R08 rebuilt unchanged.

## Targets and results

The frozen design is signed off. Every layout figure below comes from run R08:
one `make signoff` in a fresh clone of commit `90a8b68` with an empty build
folder, which gave `SIGNOFF PASS appledore_nto: 29 passed` and passed every
script of the project (runs/r08_make_signoff.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 1.25 ns at SS, 37 ps uncertainty, 5% derates | +100.0 ps worst slack, both modes | R08, sign-off |
| Hold | at SS and FF, 8 ps uncertainty | +5.8 ps worst slack (FF) | R08, sign-off |
| Clock skew, port skew | sign-off's bars | 36 ps, 20 ps | R08, sign-off |
| Capsule interval | at most 6 cycles | 4.43 (2,400 cycles for 542 capsules) | R08, bench `workload` |
| Completion interval | at most 6 cycles | 4.54 (2,400 cycles for 529 completions) | R08, bench `workload` |
| Read capsule to entry | at most 7 cycles | 5 | R08, bench `latency` |
| Completion to first work request | at most 7 cycles | 6 | R08, bench `latency` |
| Standard cells | about 48,000 | 47,312 placed (34,907 logic cells after synthesis), NUM_LSQ = 128 | R08, sign-off |
| SLVT share | at most 28% of cells | 1.3% | R08, `scripts/check_vt.py` |
| Utilization | 53% in a 1.6:1 rectangle | 52.6% routed, core 264.222 x 164.970 um (1.60), die 44,520 um2 | R08, `scripts/check_floorplan.py` |
| Layers | signals M1 to M7, power M8 and M9 | held | R08, sign-off routing, floorplan check |
| Keep-out | 20 x 35 um at 40% and 55%, 3 um halo, no M1 to M4 | held | R08, floorplan check |
| Static IR drop | 3% per rail, 5 mW per macro | 2.84% VDD, 2.03% VSS | R08, sign-off |
| DRC, LVS, router | no error | 0 deck markers beyond a stock block's, LVS clean, 0 router markers | R08, sign-off |
| Scan | 12 chains | 12 chains, 8,915 flops, each shifted in its own clock's turn | R08, `scripts/scan_shift.py` |
| Clock gating | throughout | 6,647 of 8,919 flops (74.5%) behind a clock gate, every other register with its reason | R08, `scripts/clock_gating.py` |
| Bench coverage | 90% of lines and branches | 99.6% of lines, 99.2% of branches | R08, sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | R08, sign-off |

The SRAM timing and power rest on the kit's typical views of the fake SRAMs and
the specification's 5 mW per macro, so they are estimates. The DRC deck ran on
the windows that the sign-off command chose, not on the whole die.

The surviving mutant holds the queue-pair pipeline's capsule-to-capsule compare
at 1. That forward is unreachable, because two capsules never reach the
pipeline in consecutive cycles. A bench assertion checks that premise in every
run of `make bench-assertions`, which CI runs; the sign-off bench may not bind
into the design, so it is not part of the sign-off run.

## Status

Closed:

- The specification (doc/interface.rst), the plan with its floorplan and
  clocking (doc/plan.rst), the integration notes and the review table, the
  Murphi models and the Python reference model.
- The frozen RTL with all 16 macros, the self-checking testbench with twelve
  runs, the unit benches, the constraints for both modes.
- The flow from synthesis through scan, clock trees, repair, routing, fill and
  GDS, at the outline derived from the routed area (runs/r07_outline.rst).
- Sign-off of the frozen design by one `make signoff` from a fresh clone (R08).
- The hand-off views (`make views`) with a check of each view against its layout.
- The late change's specification, its review (L1 to L10) and its RTL, bench
  and model patches in eco/.

Open:

- The late change's layout (the ECO on the frozen routed database) and its
  sign-off are being built.
- The IR drop on VDD is 2.84% against 3%, at the free pool's macros, with little
  margin.
- Several registers with an enable stay on a free clock, the largest group being
  the 1,408 occupancy flops of the local queues (scripts/clock_gating.py lists
  each with its reason).

## Building

The project needs the installed `signoff` command (the sign-off), the tools
named in tools/README.rst, OpenROAD and KLayout for pictures and the GDS,
Verilator, Python 3 with pytest, and rumur for `make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command: the bench, its coverage and mutants under sign-off, the model's tests, the four-state reset check, the flow through global placement with its checks, equivalence, the early sign-off run, the unit benches and the bench's own assertions |
| `make report` | synthesis, floorplan, power grid, scan swap, placement and the placed timing report |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make gds` | every stage to the routed, filled GDS |
| `make signoff` | GDS, the whole sign-off and the project's own checks on the final layout |
| `make views` | the hand-off views of the final layout and their checks |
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
| rtl/ | the RTL, one module per file, listed in rtl/files.f |
| tb/ | the testbench, the unit benches, the macro models and two cell models for simulation |
| model/ | the Python reference model and the Murphi models |
| constraints/ | the constraints by mode |
| flow/ | one layout script per stage, the settings, the pin order and the view scripts |
| eco/ | the late change as patches to the frozen sources |
| tools/ | the tools' make include, the synthesis script and the tool notes |
| signoff/ | the sign-off configuration and the locked limits |
| doc/ | the plan, the interface, the integration notes and the review |
| runs/ | the run records |
| scripts/ | the project's own checks |
