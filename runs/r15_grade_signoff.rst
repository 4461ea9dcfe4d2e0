R15: sign-off of the 900 MHz grade, with the record option
============================================================

The grade with the 800 MHz grid (attempt A1 of R14) was built from the
working tree that became commit af2bced, into its own build folder, from synthesis
to GDS at 8 threads, compared with the frozen layout, and signed off by::

    signoff run signoff/appledore_nto_900.toml -D grade=<grade build> \
      -D eco=<late change build> -D frozen=<frozen build> -j 8 --record

which wrote the grade's 27 figures to runs/signoff.csv (commit 1de7ae7). The
call took 36 min 32 s of wall time and 15.4 GB at most. The flow figures
equal A1's of R14 exactly: +35.8 ps after placement repair, +25.4 ps at
global route with 129 tracks of overflow on 127 edges, +16.9 ps and +6.2 ps
at the final stage, 49,691 cells and 4,041 hold buffers.

Verdict
-------

::

    SIGNOFF OPEN appledore_nto_900 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults, record

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed
    PASS  size         2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed
    OPEN  coverage     1 of 2 items passed
    PASS  design       14 of 14 items passed
    OPEN  bench        15 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  crossings    8 of 8 items passed
    PASS  frozen       4 of 4 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  power        4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    OPEN  gatesim      22 of 24 items passed
    PASS  rtl          6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  macros       19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    OPEN  mutants      0 of 1 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       27 figures were written to runs/signoff.csv, not compared

The open items are the grade's pending rows in signoff/pending: the run
``qp_state,late_disable`` in the bench, on both gate-level netlists and with
no mutant on, and the run ``latency,late_mixed`` of the coverage build
(R14, "The bench at 1.111 ns"). ``record`` wrote the figures and compared
none; from R16 on it compares them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade
   * - Setup slack, SS, at 1.111 ns
     - +22.6 ps (``nq_cqe_data[36]`` to the CQE FIFO's SRAM ``wd_in[36]``)
   * - Hold slack, FF
     - +6.0 ps (+20.5 ps at SS)
   * - Clock skew, port skew
     - 40 ps, 26 ps
   * - IR drop
     - 2.997% VDD (21 mV at the free pool's even macro), 2.149% VSS (15 mV
       at its odd macro)
   * - Power at the workload
     - 130.9 mW, 125.6 mW of it in the 16 macros; leakage 2.1 mW
   * - Placed cells, cell area
     - 49,691, 6,431 um2
   * - Cells of the netlist, as the size check counts them
     - 35,863
   * - Bench
     - capsule interval 4.62 (519 in 2,400 cycles), completion interval 4.72
       (509 in 2,400), read capsule to entry 5 cycles, completion to first
       work request 6, refusal 3 cycles after the last beat, 102 of 499
       capsules refused in the mixed run

The same run with ``-j 8`` gave the figures of A1's sign-off with ``-j 4``
(R14), so make signoff runs its sign-off calls at 8 from then on.

Own scripts on the same layout, run by hand with the same commands as make
grade-signoff::

    four-state latency: PASS
    four-state core_reset: PASS
    gated flops 6,648, all flops 8,920, share 74.5%
    clock gating: PASS
    check_vt: PASS, SLVT 2.9 % of 49691 cells, limit 28 %
    core 264.222 x 164.970 um, aspect 1.602, cells 6653 um2, macros 16466 um2, routed utilization 53.0 % (target 53 %)
    floorplan check: pass (0 faults)

The four-state check runs on the grade's sources, not on a layout, and
passed at 1.111 ns. Scan shift ran in this session on A3's netlist only
(8,916 flops, PASS); on this layout it ran in R16.

Slack by path class against the frozen layout, from this run's timing
table and the frozen layout's slack check run beside it
(``scripts/compare_slack.py``)::

    class                  endpoints  worst before  worst after  shared, median change
    input to register           9900     +100.0 ps     +53.6 ps              -106.6 ps
    input to SRAM                138     +143.5 ps     +22.6 ps              -105.5 ps
    register to register       17244     +189.9 ps     +91.9 ps              -132.3 ps
    register to SRAM            2006     +297.8 ps    +183.7 ps              -122.8 ps
    SRAM to register              53     +616.4 ps    +249.7 ps               -88.9 ps
    register to output           962     +195.9 ps     +99.4 ps              -100.4 ps
    
    worst endpoints after, with their slack before
        +22.6 ps  input to SRAM         nq_cqe_data[36] -> u_cqe_fifo.u_ram.g_256x128.u_macro/wd_in[36]  (before: +158.4 ps)
        +41.7 ps  input to SRAM         nq_cqe_data[28] -> u_cqe_fifo.u_ram.g_256x128.u_macro/wd_in[28]  (before: +148.9 ps)
        +44.8 ps  input to SRAM         nq_cqe_data[32] -> u_cqe_fifo.u_ram.g_256x128.u_macro/wd_in[32]  (before: +160.6 ps)
        +46.6 ps  input to SRAM         nq_cqe_data[27] -> u_cqe_fifo.u_ram.g_256x128.u_macro/wd_in[27]  (before: +181.1 ps)
        +48.4 ps  input to SRAM         nq_cqe_data[2] -> u_cqe_fifo.u_ram.g_256x128.u_macro/wd_in[2]  (before: +157.3 ps)
        +51.3 ps  input to SRAM         nq_cqe_data[23] -> u_cqe_fifo.u_ram.g_256x128.u_macro/wd_in[23]  (before: +176.6 ps)
        +53.6 ps  input to register     nq_prp_rsp_ready -> u_prp_resp.skid_lid[5]$_DFFE_PP_/D  (before: +168.9 ps)
        +54.1 ps  input to SRAM         nq_cqe_data[88] -> u_cqe_fifo.u_ram.g_256x128.u_macro/wd_in[88]  (before: +171.2 ps)
