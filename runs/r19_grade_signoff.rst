R19: the grade on revision B signed off, and its figures recorded
==================================================================

The grade was built from revision B's sources with C3's grid (R18) to GDS,
compared with the frozen layout, and signed off with ``-j 8`` at commit
2a1737f. That run passed 28 checks and failed one:

::

    ERROR rtl          0 of 1 items passed, 925 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

The RTL check reads the sources and compares them with the synthesized
netlist. The builder kept its three records in an unpacked array written per
element under each record's own clock gate, which the reader took for a
memory with no cell behind it. The mutant run had noted the same cell. The
records became separate registers, one in each pass of the generate loop,
read through a packed array (commit 0dce402). Synthesis then gave the same
36,739 cells, and the layout the same timing.

The rebuilt grade was signed off again in the checks that give its recorded
figures, the RTL check and the drop, with ``--record``:

::

    PASS  lock, size, design, bench, equiv, placement, slack, power, rtl,
          routing, ir, exceptions, goals
    N/A   record       26 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL appledore_nto_900 (not signed off): 13 passed

Every other check of the grade passed in the first run, on a layout that
differs only in the builder's register names. The release run R20 ran them
all on the rebuilt layout.

A third call with ``--only constrained --record`` wrote the count of timed
endpoints, which the partial run had left at R15's figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (R15, delivered RTL)
     - Release 1.3 (R19, revision B)
   * - Setup slack at SS
     - +22.6 ps
     - +35.4 ps
   * - Hold slack at FF
     - +6.0 ps
     - +10.0 ps
   * - Clock skew, port skew
     - 40 ps, 26 ps
     - 28 ps, 17 ps (first run)
   * - Drop, VDD and VSS
     - 2.997%, 2.15%
     - 1.39%, 1.23%
   * - Power at the workload (macros)
     - 130.9 mW (125.6 mW)
     - 131.3 mW (125.6 mW)
   * - Cells, synthesis and placed
     - 35,863, 49,691
     - 36,723, 51,464
   * - SLVT share (``scripts/check_vt.py``)
     - 2.9%
     - 3.2%
   * - Routed utilization (``scripts/check_floorplan.py``)
     - 53.0%
     - 53.6%
   * - Workload: capsules, completions in 2,400 cycles
     - 519, 509
     - 580, 576
   * - ``late_mixed``: capsules in 3,000 cycles
     - 499 (498 in the coverage build)
     - 500
   * - Coverage, lines and branches
     - not measured
     - 99.6%, 99.4% (first run)
   * - Mutants, all and control
     - not judged
     - 28 of 30, 19 of 20 (first run)

The workload took 580 capsules in its 2,400 cycles where release 1.2's grade
took 519; the run measured it, and its cause was not studied. The project's own scripts on the rebuilt layout: scan
shift through 12 chains of 9,241 flops, pass; clock gating 6,971 of 9,245
flops (75.4%), which first failed on the builder's two new flag registers
without a listed reason and passed once the reason was added (commit
97fca0f); SLVT 3.2% of 51,464 cells, pass; floorplan check, 0 faults; the
four-state check at 1.111 ns, pass for both runs.

The first run's mutant draw left three survivors, and none can change an
output. The queue-pair pipeline's capsule forward is unreachable, as in the
frozen design, and a bench assertion holds its premise. The free pool's fill
row counter, bit 1 stuck at 0 on the mux input that holds the counter while
the pool is not filling: the counter is 0 whenever that input is used, and
every read of it is gated by the fill. The work-request FIFO's SRAM enable
stuck at 1 adds reads only in idle cycles, whose data the FIFO never takes.
Sign-off could not try them for equivalence (the design has a cell its
prover cannot model). Both were proved outside the project: the first by
k-induction of "filling or fill_row is 0" on the pool, the second by an
equivalence proof of the FIFO with and without the mutant, each seen to fail
on a real fault; and each ran four million random cycles beside the
original with no output mismatch. The proofs are not part of the project,
and no bench test was written, since none could fail on either mutant. The node's held write data, which
survived an earlier draw, is now caught by the ring reset test (bench patch,
commit d95cbe8).
