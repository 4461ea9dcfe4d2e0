R21: revision B on the delivered layout
=======================================

Release 1.4 lays revision B onto the late change's routed layout, the one
delivered in release 1.3, as a functional ECO. Revision B's sources (the
frozen sources with the late change's two patches and revision B's two) were
synthesized at 1.25 ns after the late change's synthesis choices, the netlist
patch was searched against the late change's routed netlist by the method of
R12, proved equal to revision B's RTL, and laid onto the late change's final
database with every late-change cell locked (``make revb-flow``). This record
keeps every attempt that decided something. The frozen design and the late
change were rebuilt on the same machine from the same scripts, and their final
DEFs equal release 1.3's byte for byte.

Synthesis
---------

::

    late change   35403 cells, 8920 of them registers, area 20839.3
    revision B    36281 cells, 9245 of them registers, area 20994.0

Revision B holds the builder's records as ``g_record[i].held`` and the ring
node's write data as ``held_wdata``, so none of the late change's registers
for them has a partner by name.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
     - Cause, and what the next attempt changed
   * - 1. The patch as for the late change
     - The search stopped: ``new cell u_builder.g_record[0].u_record_gate.u_icg
       (ICGx1_ASAP7_75t_R) is neither a register nor a gate``
     - Without partners by name all three records are new, and the search
       could not add a clock gate. A rule file (``eco/revision_b.registers``)
       now lets the revision's registers take over the late change's ones that
       hold the same state, 681 of them, and the search may add a clock gate
       beside a frozen one on the same clock. New flops are left to the layout,
       which splices them into the chains by place.
   * - 2. Rules; the layout's own tree builder under the new gate
     - 1,699 cells added, 832 removed. Without a tree the first repair saw
       -1,795 ps and added 11,241 hold buffers (stopped). With the tree
       builder: 18 clock buffers on three levels, the third record clocked at
       1,031 ps at SS against 913 to 923 ps for its neighbours, 1,217 hold
       buffers, and at the end -22.0 ps of setup at SS and -12.2 ps of hold at
       FF, both from ``scan_en``
     - The gate was an ``ICGx1`` and the tree a level deeper than the one that
       the clock stage built under each other record gate (``ICGx4``, one
       ``BUFx24``, 13 ``BUFx8`` leaves). The new flops' scan enables joined
       the late change's enable nets, which repair must leave alone.
   * - 3. The new gate as its frozen neighbour's cell, a root buffer and 14
       leaf buffers built by script
     - Leaves grouped in columns spanned too far: leaf delay 83 ps, the record
       still 80 to 115 ps late, 1,402 hold buffers
     - The leaves are now placed at the centres of k-means groups of about 24
       flops, and the root at the centre of all.
   * - 4. k-means leaves
     - The record 80 to 100 ps late at SS (996 to 1,016 ps); 466 hold buffers,
       mostly at the scan inputs of new flops spliced after the nearest frozen
       flop; setup +19.6 ps, hold +4.5 ps at FF in the layout step's timing.
       Moving the gate's clock input up the core tree was tried on placement
       estimates, which put the record 98 ps early instead, and was dropped.
     - A flop spliced after its nearest frozen neighbour sees that
       neighbour's earlier clock across a short link. New flops now go into
       the chains in runs, one for each leaf net, so that only a run's first
       link crosses clocks.
   * - 5. Runs of flops on one leaf
     - 228 hold buffers before routing, but 287 more in the round on
       extracted wires for 24 ends at the scan enables of new flops, which
       still hung on the late change's enable nets; setup +19.9 ps
     - Each run now takes its scan enable through a buffer of its own.
   * - 6. A buffered scan enable for each run
     - No round on extracted wires needed: 233 hold buffers, setup +15.4 ps
       at SS, hold +6.4 ps at FF, 3,119 instances added and 832 removed. The
       late change's lowest credit bit was left without a load outside its own
       next-state loop, because revision B resets it to 1 and synthesis gave
       it a new cell name
     - A rule lets revision B's credit bit take over the late change's
       register, whose reset term the patch mends.
   * - 7. Sign-off's timing, slew and clock groups on the layout of 6
     - ``electrical`` failed on 67 pins over the slew limit at SS (worst
       0.448 ns against 0.32 ns, new cells driving a late-change record flop);
       ``clocks`` failed on port skew (91 ps against 62.5 ps: the third
       record at 0.35 ns against a mean of 0.259 ns) and on clock slew at
       three new flops (108 ps against 60 ps). Setup and hold passed.
     - The new gate had joined the core tree one level below the record
       gates, beside the frozen gate whose name shared the most letters with
       its own, and sat at the centre of its logic. The search now picks the
       frozen gate whose name in revision B's netlist is nearest (the first
       record's), and the layout puts the new gate beside the buffer that
       drives its clock. New flops outside the new tree move to the nearest
       leaf of their clock, and the round on extracted wires also runs on
       slew and load violations, with repair aiming 20% inside the limits.
   * - 8. As 7, on the patch of 6 with the gate's clock moved by hand
     - 20 hold buffers before routing and 108 buffers and 119 hold buffers
       in the round; no slew or load violation left; sign-off's
       ``electrical``, ``slack`` and ``clocks`` passed, with +46.5 ps of
       setup at SS and +8.5 ps of hold at FF
     - taken
   * - 9. The make flow's own patch, with the credit rule and the gate's
       clock chosen by the search (``make revb-flow``)
     - 1,693 cells added and 820 removed by the patch; 3,146 instances added
       by the layout; SIGNOFF PASS (below)
     - taken

Attempts 2 to 8 ran on the patch of attempt 2, with the clock gate's cell
changed by hand from attempt 3 and its clock from attempt 8; attempt 9 is the
make flow's own patch.

The equivalence check before layout first gave no answer on attempt 9's
patch (``no relation between the registers was found``), because the 682
registers taken over kept their late-change names in the patched netlist.
The patched netlist now gives them revision B's names, which is the only
difference from the netlist that the layout writes, and the check passed.
Sign-off's own equivalence check proves the layout's netlist with the
late-change names (attempt 8's layout, and the final one in the sign-off below).

Patch
-----

The make flow's patch (attempt 9), from ``build/revb/patch/patch.rpt``::

    logic difference
      gates of the changed netlist with no frozen net proved equal   4404
        of which every output has a frozen complement or equal      762
      frozen gates with no net of the changed netlist proved equal   3130
    patch
      new cells          1693
      new registers      325
      inverters          57
      changed pins       952
      accepted edits     551 (231 refused)
      reconnected pins   597
      removed cells      820
    proofs
      solver calls       99168
      undecided          0
    registers taken over by rule (eco/revision_b.registers): 682

The search took 33 minutes, against 10 for the late change, because 952
sinks change. It reads the same inputs as the late change's, which it rebuilt
unchanged byte for byte. The patched netlist was proved equal to revision B's
RTL before layout::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
    with registers free (not paired one to one), assuming inputs held at constants: scan_en=0

Layout
------

The layout step (``flow/change_layout.tcl``) placed the 1,693 cells with
every late-change cell locked, built the third record's tree (14 leaf buffers
for 322 flops), moved 2 new flops to a nearer clock leaf, spliced the 325 new
flops into the chains in runs, repaired, routed 4,544 nets again, and in the
round on extracted wires repaired 86 slew and load violations and routed 233
nets again. The router ended with no violation. Its own timing on extracted
wires::

    SS setup WNS 10.3 TNS 0.0 hold WNS 29.6 TNS 0.0 ps
    FF setup WNS 286.2 TNS 0.0 hold WNS 8.2 TNS 0.0 ps

``scripts/compare_frozen.py`` against the late change's layout::

    instances    count    share
    frozen       55022  100.00%
    moved            0    0.00%
    added         3146    5.72%
    removed        820    1.49%
    resized          0    0.00%

    PASS outline, pins and macros unchanged

Of the 3,146 added instances, 1,693 are the patch, 15 the third record's
tree, 17 the runs' scan enable buffers, 741 slew and load buffers, 533
buffers and inverters of setup repair and 147 hold buffers.
doc/revision_b.png shows them on the late change's layout. The drop estimate
before routing (``make ir-estimate IR_DB=build/revb/layout/placed``) read
5.20% on VDD and 4.09% on VSS, as for the late change's placed database.

Capsule rate at the slot limit
------------------------------

Review row B5 corrected the rate condition to w x (T + 16) at most 336 and had
no bench run. The bench patch's new run ``revb_rate_edge`` offers capsules on
a fixed schedule of one every 6 cycles, hands each READ completion back
exactly T cycles after its request, and returns each CQE a fixed time after
its entry. It passes only if every capsule of a window of three slot turns,
after two turns of warm-up, is taken without waiting. The run was first
written with the CQEs held back until the window ended; at T = 320 it passed,
and it failed at T = 321 (4 cycles of wait). With the CQEs returning, as the
specification's premise has them, the edge of row B5 was not held.

The run's plusargs (``+rate_edge_latency``, ``+rate_edge_cqe_latency``,
``+rate_edge_write_percent``, ``+rate_edge_turns``) drove the measurements
below, on revision B at 1.25 ns with windows of 10 slot turns, in a scratch
folder outside the project. The extra hold is the time beyond T + 16 from a
write's take to its entry. CQE latencies from 36 to 48 cycles were run at each
point.

.. list-table::
   :header-rows: 1

   * - Write share w, allowance d, T
     - CQE latencies that fail (longest wait, cycles)
     - Largest extra hold
   * - 1, 0, 320
     - 36 (15), 40 (9), 42 (18), 46 (9), 48 (16); 1 or 2 capsules not taken
     - 4
   * - 1, 1, 319
     - 36 (9), 42 (8), 48 (6)
     - 4
   * - 1, 2, 318
     - 9 of 13, waits of 2 to 4
     - 5
   * - 1, 3, 317
     - 7 of 13, waits of 1 to 2
     - 5
   * - 1, 4, 316
     - none
     - 1
   * - 1/2, 0, 656
     - 39 and 41 to 46 (up to 18); 1 to 3 capsules not taken
     - 5
   * - 1/2, 3, 653
     - 7 of 13, waits of 1
     - 5
   * - 1/2, 4, 652
     - none
     - 3

Over all 24 phases of T and the same latencies, the largest extra hold with
no capsule waiting was 4 cycles at w = 1, 5 at 1/3 and 1/2, 6 at 1/4 and 2/3,
7 at 3/4 and 9/10, and 8 at 3/5 and 4/5. Three waits make it up. The take
waits up to 2 cycles while a resumed write holds admission's lane, and the
READ request up to 1 cycle behind a response on ``tp_wr`` (2 behind a WRITE
and SEND pair); both limits follow from the RTL. The resumed write waits for
the lane, for two free builder credits and for the matcher's context read,
up to 3 cycles at w = 1 and 8 at mixed shares, which is measured only. The
interface therefore states w x (T + 24) at most 336, and w x (T + 20) when
every capsule is a write (review row B8).

``revb_rate_edge`` now runs by default at w = 1 and T = 316 with the CQEs 38
cycles after their entries (at 40 no write is held the full 4 cycles at
T = 317, so the run would also pass one cycle beyond the edge):

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - Revision B, 1.25 and 1.111 ns, plain and coverage builds
     - 168 of 168 taken, no wait, extra hold 1 cycle for every write; pass
   * - Late change's RTL, 1.25 ns, plain and coverage
     - the same figures; pass
   * - Revision B, T = 317
     - 168 taken, 57 cycles with a capsule waiting, longest wait 1; fail
   * - Late change's RTL, T = 317
     - fails in the same way

On the late change's RTL, sweeps at w = 3/5 (T = 491 to 514) and 4/5
(T = 351 to 374), 30 to 53 cycles inside the edge of row B5, failed in 16
and 56 of 312 runs (longest waits 2 and 7 cycles), where revision B did not
fail inside its measured allowance. The sign-off bench at 1.25 ns on revision
B's sources (``make revb-ci``) gave::

    BENCH NOTE revb_rate_edge: READ latency T from request to completion handshake 316 to 316 cycles, w x (T + 16 + d) = 336 with d = 4
    BENCH NOTE revb_rate_edge: window of 1008 cycles from capsule 113: 168 capsules offered, 168 taken, 0 cycles with a capsule waiting, longest wait 0 cycles
    BENCH NOTE revb_builder: 300 capsules taken in 1799 cycles, 0 cycles with a capsule offered and not taken, longest wait 0 cycles
    BENCH NOTE revb_ring_time: last response word in ring cycle, register writes 6 6 6 6, reads 6 6 6 6 6 6 6 6, QP_COMMAND 7 7 7 7 7 7 7 7

Sign-off
--------

The whole sign-off of ``appledore_nto_revb`` ran on this layout with
``--record`` (25 min at -j 11), with the late change's build of this session
as its frozen start. It wrote revision B's 28 figures to runs/signoff.csv::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 103 s
    PASS  structure    7 of 7 items passed, 129 s
    PASS  bench        16 of 16 items passed, 144 s
    PASS  design       14 of 14 items passed, 177 s
    PASS  coverage     3 of 3 items passed, 235 s
    PASS  grid         7 of 7 items passed, 379 s
    PASS  placement    4 of 4 items passed, 383 s
    PASS  crossings    8 of 8 items passed, 460 s
    PASS  frozen       4 of 4 items passed, 478 s
    PASS  parasitics   3 of 3 items passed, 520 s
    PASS  electrical   13 of 13 items passed, 521 s
    PASS  slack        42 of 42 items passed, 533 s
    PASS  corners      11 of 11 items passed, 534 s
    PASS  gatesim      24 of 24 items passed, 667 s
    PASS  power        4 of 4 items passed, 700 s
    PASS  macros       19 of 19 items passed, 724 s
    PASS  lvs          7 of 7 items passed, 888 s
    PASS  routing      6 of 6 items passed, 938 s
    PASS  ir           2 of 2 items passed, 1064 s
    PASS  equiv        6 of 6 items passed, 1125 s
    PASS  rtl          6 of 6 items passed, 1216 s
    PASS  mutants      2 of 2 items passed, 1268 s
    PASS  exceptions   3 of 3 items passed, 1293 s
    PASS  clocks       16 of 16 items passed, 1295 s
    PASS  constrained  19 of 19 items passed, 1295 s
    PASS  sdc          21 of 21 items passed, 1314 s
    PASS  drc          3 of 3 items passed, 1500 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       28 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS appledore_nto_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures: setup slack at SS +42.5 ps, hold slack at FF +8.3 ps, clock skew
71 ps, port skew 47.5 ps (the third record's flops at 0.304 ns against a mean
of 0.257 ns at SS, the limit being 62.5 ps), drop 2.84% on VDD and 2.03% on
VSS at the free pool's macros as for the late change, power at the workload
125.7 mW, coverage 99.6% of lines and 99.4% of branches, 29 of 30 mutants and
20 of 20 in control, the surviving mutant being the queue-pair pipeline's
unreachable capsule forward, as in every earlier level. Five mutants of the
draw lay in revision B's changed logic, and all were caught: the builder's
read select (``nto_builder.sv`` line 161) and record arrival (137), the ring
node's held write data (111) and response start (168), and the held epoch
(``nto_ring_bridge.sv`` line 94). The early run on the patched netlist before
layout passed its four groups.

Own scripts on the same layout::

    four-state latency: PASS
    four-state core_reset: PASS
    9241 scan flops, 9241 on chains, 0 on none, 0 on two
    scan shift: PASS
    gated flops 6,971, all flops 9,245, share 75.4%
    clock gating: PASS
    check_vt: PASS, SLVT 1.7 % of 49717 cells, limit 28 %
    core 264.222 x 164.970 um, aspect 1.602, cells 6757 um2, macros 16466 um2, routed utilization 53.3 % (target 53 %)
    floorplan check: pass (0 faults)

Chains 0 to 10 hold 797, 797, 797, 959, 915, 827, 797, 812, 797, 797 and 797
flops, and chain 11 (``ring_clk``) 149, against 797 and 148 in the late
change.

.. list-table::
   :header-rows: 1

   * - Delivered block
     - Late change (R13, R20)
     - Revision B (R21)
   * - Setup slack, SS
     - +62.2 ps
     - +42.5 ps
   * - Hold slack, FF
     - +5.8 ps
     - +8.3 ps
   * - Clock skew, port skew
     - 36 ps, 20 ps
     - 71 ps, 48 ps
   * - Placed cells, cell area
     - 47,391, 6,254 um2
     - 49,717, 6,535 um2
   * - Routed utilization
     - 52.6%
     - 53.3%
   * - SLVT share
     - 1.3%
     - 1.7%
   * - Power at the workload
     - 125.4 mW
     - 125.7 mW
   * - IR drop VDD, VSS
     - 2.84%, 2.03%
     - 2.84%, 2.03%
   * - Scan flops, longest chain
     - 8,916, 797
     - 9,241, 959
   * - Capsules in the workload run (2,400 cycles)
     - 536
     - 631

Weak points
-----------

- The third record's registers come 48 ps after the mean clock arrival at SS,
  the largest port skew of the block, though within its limit. Their tree has
  the depth of the other record gates' trees but spreads over the builder's
  whole area.
- The patch search is a heuristic; nothing shows that 1,693 cells is the
  least patch. It took 33 minutes.
- The 682 registers that the patch takes over keep their late-change names in
  the layout, so ``u_builder.head`` holds record 0 and ``u_builder.second``
  record 1. Only the proof before layout sees revision B's names.
- The rate allowances of 4 and 8 cycles are measured, on one bench model of
  the transport and the queue engine, over 24 phases of T and CQE latencies
  of 36 to 48 cycles; bursty mixes were not tried.

