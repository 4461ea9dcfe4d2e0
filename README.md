# Appledore-NTO

Appledore-NTO is the NVMe-over-RDMA target offload engine of a 400 Gb/s storage
DPU, one instance per 200 Gb/s port. It takes command capsules from the RDMA
transport, gives each command a local identifier and a 128 KB staging slot,
submits a rewritten NVMe entry to the NVMe queue engine, and answers the host
with an RDMA WRITE and a response SEND when the entry completes. It is one flat
ASAP7 block at 800 MHz with 16 SRAM macros and 128 local submission queues.

![Routed layout, M6 and M7](doc/layout.png)

## Targets and results

The layout figures come from the whole sign-off run on the routed layout built
at commit `04fa06a` (runs/signoff.csv, runs/r05, runs/r06). Later commits
changed the documents, fixed the outline at the same values and extended CI.
That run gave SIGNOFF PASS. The project's own floorplan check still fails on
utilization (see Status), so the block is not yet signed off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 1.25 ns at SS, 37 ps uncertainty, 5% derates | +113 ps worst slack, both modes, all corners | sign-off, runs/signoff.csv |
| Hold | at SS and FF, 8 ps uncertainty | +3.4 ps worst slack (FF) | sign-off |
| Clock skew, port skew | sign-off's bars | 33 ps, 17 ps | sign-off |
| Capsule interval | at most 6 cycles | 4.43 (2,400 cycles for 542 capsules) | bench `workload` |
| Completion interval | at most 6 cycles | 4.54 (2,400 cycles for 529 completions) | bench `workload` |
| Read capsule to entry | at most 7 cycles | 5 | bench `latency` |
| Completion to first work request | at most 7 cycles | 6 | bench `latency` |
| Standard cells | about 48,000 | 48,255 placed (34,907 logic cells after synthesis), NUM_LSQ = 128 | sign-off, runs/r01 |
| SLVT share | at most 28% of cells | 0.9% | `scripts/check_vt.py` on the final DEF |
| Utilization | 53% in a 1.6:1 rectangle | core 258.0 x 161.2 um (1.60), 54.5% placed, 55.5% routed | sign-off, `scripts/check_floorplan.py` |
| Layers | signals M1 to M7, power M8 and M9 | held | sign-off routing, floorplan check |
| Keep-out | 20 x 35 um at 40% and 55%, 3 um halo, no M1 to M4 | held | floorplan check |
| Static IR drop | 3% per rail, 5 mW per macro | 2.18% VDD, 2.52% VSS | sign-off, runs/r06 |
| DRC, LVS, router | no error | 0 deck markers beyond a stock block's, LVS clean, 0 router markers | sign-off |
| Bench coverage | 90% of lines and branches | 99.6% of lines, 99.2% of branches | sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | sign-off |

The SRAM timing and power rest on the kit's typical views of the fake SRAMs and
the specification's 5 mW per macro, so they are estimates. The DRC deck ran on
92 of the die's 459 windows, chosen by the sign-off command.

## Status

Closed: the specification (doc/interface.rst), the plan with its floorplan and
clocking (doc/plan.rst), the integration notes and the review table; the
Murphi models and the Python reference model; the full RTL with all 16 macros,
now frozen; the self-checking testbench with eleven runs, which pass; the
constraints for both modes; the flow from synthesis through scan, clock trees,
repair, routing, fill and GDS, with a scripted ECO round; equivalence of the
placed netlist with the RTL; the scan shift simulation through all 12 chains;
a whole sign-off run that passes.

Open:

- Utilization is 55.5% after routing against 53% (signoff/pending). The outline
  was sized from the synthesized cells, and the clock trees and repair add 2.5
  points.
- The late change (the ECO of the requirements) and the hand-off views (LEF,
  Liberty, SPEF) are not built yet.
- `make signoff` has been run stage by stage, not yet in one call from a clean
  checkout.

## Building

The project needs the installed `signoff` command (the sign-off), the tools
named in tools/README.rst, OpenROAD and KLayout for pictures and the GDS,
Verilator, Python 3 with pytest, and rumur for `make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command: the bench, its coverage and mutants under sign-off, the model's tests, the four-state reset check, the flow through global placement with its checks, equivalence and the early sign-off run |
| `make report` | synthesis, floorplan, power grid, scan swap, placement and the placed timing report |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make gds` | every stage to the routed, filled GDS |
| `make signoff` | GDS, the whole sign-off and the project's own checks on the final layout |
| `make scan-sim` | a shift through all 12 scan chains of the placed netlist (`SCAN_NETLIST=` names another) |
| `make check-vt` | the SLVT share of the placed cells against the specification's 28% |
| `make model` | the Murphi models (outside CI) |
| `scripts/run_bench.sh` | the testbench in Verilator |

Build products go to build/, which may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file, listed in rtl/files.f |
| tb/ | the testbench, the macro models and two cell models for simulation |
| model/ | the Python reference model and the Murphi models |
| constraints/ | the constraints by mode |
| flow/ | one layout script per stage, the settings and the pin order |
| tools/ | the tools' make include, the synthesis script and the tool notes |
| signoff/ | the sign-off configuration and the locked limits |
| doc/ | the plan, the interface, the integration notes and the review |
| runs/ | the run records |
| scripts/ | the project's own checks |
