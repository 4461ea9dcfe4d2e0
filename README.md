# Appledore-NTO

Appledore-NTO is the NVMe-over-RDMA target offload engine of a 400 Gb/s storage
DPU, one instance per 200 Gb/s port. It takes command capsules from the RDMA
transport, gives each command a local identifier and a 128 KB staging slot,
submits a rewritten NVMe entry to the NVMe queue engine, and answers the host
with an RDMA WRITE and a response SEND when the entry completes. It is one flat
ASAP7 block at 800 MHz with 16 SRAM macros and 128 local submission queues.

![Placed layout](doc/layout.png)

## Targets and results

Figures come from commit `108dc60` unless a row says otherwise. The block is
not signed off: routing and the whole sign-off run are still open.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 1.25 ns, setup uncertainty 37 ps, 5% derates | WNS +55.6 ps after placement, ideal clocks | `make report`, runs/r02 |
| Hold, slow and fast corners | met with 8 ps uncertainty | not yet measured (no clock tree) | |
| Capsule interval | at most 6 cycles | 4.43 (2,400 cycles for 542 capsules) | bench `workload` |
| Completion interval | at most 6 cycles | 4.54 (2,400 cycles for 529 completions) | bench `workload` |
| Read capsule to entry | at most 7 cycles | 5 | bench `latency` |
| Completion to first work request | at most 7 cycles | 6 | bench `latency` |
| Standard cells | about 48,000 | 43,970 placed, without taps | runs/r01, r02 |
| SLVT share | at most 28% of cells | 2.4% after placement | `make report` |
| Utilization | 53% in a 1.6:1 rectangle | 54.5% after placement, core 258.0 x 161.2 um | `make check-floorplan` |
| Layers | signals M1 to M7, power M8 and M9 | held after placement | `make check-floorplan` |
| Static IR drop | 3% per rail | not yet measured | |
| Bench coverage | 90% of lines and branches | 99.6% of lines, 99.2% of branches | `signoff run --only coverage` |

## Status

Done: the specification (doc/interface.rst), the plan, the integration notes
and the review table; the Murphi models and the Python reference model; the
full RTL with all 16 macros; the self-checking testbench with eleven runs,
which pass; the constraints for both modes; the flow through synthesis,
floorplan, power grid, scan swap, global placement with 12 stitched chains,
and equivalence of the placed netlist with the RTL.

Open: clock trees, timing repair at both corners, routing, GDS, the whole
sign-off run, the scan shift simulation, RTL freeze, and the late change.

## Building

The project needs the installed `signoff` command (the sign-off), the tools
named in tools/README.rst, OpenROAD and KLayout for pictures and the GDS,
Verilator, Python 3 with pytest, and rumur for `make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command: the bench and its mutants under sign-off, the model's tests, the four-state reset check, the flow through global placement with its checks, equivalence and the early sign-off run |
| `make report` | synthesis, floorplan, power grid, scan swap, placement and the placed timing report |
| `make equiv` | equivalence of the placed netlist with the RTL |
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
