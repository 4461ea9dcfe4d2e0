R12: the late change patched at its logic difference
====================================================

The 1.0 patch of the late change (R10) added 1,754 instances and removed
1,310 from the frozen layout of 54,943, because it copied the whole logic
cone of every changed register. This run redid the netlist patch on the same
frozen database (the layout of R07, rebuilt byte for byte by R11) and the same
patched synthesis, so that the patch adds logic only where the two netlists
first part. The frozen sources, the RTL patch and the bench patch are those of
release 1.0.

Method
------

``scripts/eco_patch.py`` now reads the frozen layout's own netlist
(``final/final.v``), since layout repair had cloned, buffered and rebuilt gates
of the synthesized one. Both netlists go into one SAT solver (CaDiCaL through
python-sat). Ports and the outputs of registers, clock gates and macros of one
name share a variable, each gate is encoded from its Liberty function, and a
net is a literal, so that a buffer's output is its input. Random words on
6,144 patterns propose pairs of equal nets, and a pair is accepted only once
the solver proves that the two nets cannot differ. A proved pair is added to
the solver as two clauses, which keeps the later proofs short.

A sink (a register, clock gate or macro input, or an output port other than
the scan outputs) has changed when its nets in the two netlists are not
proved equal. Each changed sink is then mended by edits that move the inputs
of frozen gates onto nets of the patched netlist:

- walking back from the sink, past buffers and inverters, through gates of
  one function in both netlists, to the first pair of nets that parts,
- trying frozen nets whose values differ from a patched net's in fewer
  patterns than half of those in which either takes its rarer value,
- and last, on the sink pin itself.

An edit is kept only when the solver proves that every sink behind it that
was equal stays equal, and at least one changed sink becomes equal. Only the
logic behind the nets that the kept edits need, and that no frozen net
carries or complements, is copied from the patched netlist. The frozen
netlist with the edits is then proved equal to the patched RTL by the
equivalence check before the layout starts (``patch/patched.v``).

Logic difference
----------------

The proof-based yardstick that the patch is measured against:

.. list-table::
   :header-rows: 1

   * - Count
     - Cells
   * - Gates of the patched netlist with no frozen net proved equal
     - 2,834
   * - of which every output has a frozen net proved equal or complementary
     - 560
   * - Frozen gates with no net of the patched netlist proved equal
     - 2,127
   * - Sinks whose function changes
     - 359

Both gate counts are far above the plan's 240 cells, because every gate
behind the new refusal, the new pop strobe of the free pool and the new
status code changes its function although its structure does not (the 209
bits of the work-request data register alone), and because synthesis mapped
some of that logic anew. They are the measured difference that the plan asks
for, and they would allow goals of 8,502 added and 2,127 removed cells. We
kept the goals at the plan's figures (720 added, 240 removed), since the
patch meets them.

Attempts
--------

Each attempt ran on the same inputs. Only the last was taken to equivalence
and layout, because the earlier ones already missed the goals in the
patch report.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Added
     - Removed
     - Registers that equivalence did not prove
     - Cause of the miss
   * - 1. Nets paired by proof, each changed sink's logic copied back to the
       first frozen net proved equal
     - 1,010
     - 840
     - not run
     - Every one of the 371 changed sinks (the scan outputs were still
       counted among them) took its own copy of the new logic, one gate or
       more per register bit.
   * - 2. As 1, and a frozen net replaced on all its loads where the walk
       back from a sink first parts
     - 914
     - 690
     - not run
     - Layout repair had cloned the old refusal's inverter three times, and
       each clone was a separate net, so most bits still took a copy. An edit
       was refused whenever a sink behind it stayed different, even a sink
       that another edit would mend.
   * - 3. As 2, past buffers and inverters, with pin permutations, edits on
       the walk's pins and refused edits split
     - 831
     - 543
     - not run
     - The free pool's prefetch registers (40 sinks) were mapped anew around
       the pop strobe, so no walk reached it, and each took a cone of 8 to
       28 cells.
   * - 4. As 3, with similar nets tried before the sink pins, and an open sink
       allowed to stay wrong after an edit
     - 144
     - 85
     - none (proved equal)
     - none

In attempt 4, 16 edits mend all 359 sinks. Two of them do almost all the
work: the old refusal's net (``_12441_``) gives way to the complement of the
new one on 6 pins and mends 281 sinks, and the free pool's old pop strobe
(``_12347_``) gives way to the complement of the new one on 10 pins and mends
61. The first edit copies the new refusal logic, the slot compare included
(89 cells). The other 14 edits mend one or two sinks each, in the capsule
buffer's write counter and a few admission flags. Eight of them move pins of
frozen gates, and six sit on register pins, where they copy those
registers' new logic (7 cells together).

.. list-table::
   :header-rows: 1

   * - Patch (attempt 4)
     - Count
   * - New cells, of which one register and 19 inverters
     - 144
   * - Frozen pins moved
     - 34
   * - Frozen cells left without loads and removed
     - 85
   * - Solver calls, undecided
     - 69,814, 0
   * - Run time of the patch search
     - about 10 min

Two runs of the patch search wrote the same edits and the same patched
netlist byte for byte.

Layout
------

The edits went onto the frozen final database with every frozen instance
locked, as in R10. The new cells were placed beside their connections,
repaired, routed incrementally (326 nets) and filled. The router started from
135 violations and ended with none. The layout step took 33 s, against about
5 minutes in R10.

::

    instances    count    share
    frozen       54943  100.00%
    moved            0    0.00%
    added          164    0.30%
    removed         85    0.15%
    resized          0    0.00%

    PASS outline, pins and macros unchanged

Of the 164 added instances, 144 are the patch and 20 are repair buffers. They
lie east of the capsule buffer and north-west of the monitor keep-out, beside
the free pool (doc/late_change.png). The new register
``u_admission.held_enable`` is spliced into chain 3, as in R10.

Sign-off
--------

The whole sign-off of the late change ran on this layout with ``--record``
(39 min at -j 4, with the frozen build of R11). Every group passed but
``drc`` and ``lvs``, which found no GDS: the make target that was called
stops at the layout comparison and does not stream it. The record check
wrote the late change's 28 figures to runs/signoff.csv instead of comparing
them, since the patch moves them (wire length by 2.7%)::

    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        10 of 10 items passed
    ERROR drc          0 of 1 items passed
    ERROR lvs          0 of 1 items passed
    N/A   record       28 figures were written to runs/signoff.csv, not compared

A second call streamed the GDS (``make eco-gds``) and ran the two missing
groups on it (22 min)::

    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed

The drop on VDD is 19.9 mV (2.84%) at the even free-pool macro, and on VSS
14.2 mV (2.03%) at the odd one, as in R10. The own scripts passed on the
same layout: clock gating 6,648 of 8,920 flops (74.5%), SLVT 1.3% of 47,391
cells, the floorplan check at 52.6% routed utilization, and the scan shift
through 8,916 flops on 12 chains.

.. list-table::
   :header-rows: 1

   * - Late change
     - 1.0 (R10, R11)
     - This patch (R12)
   * - Added, removed, moved, resized instances
     - 1,754, 1,310, 0, 0
     - 164, 85, 0, 0
   * - Cells that the patch copies
     - 1,571
     - 144
   * - Nets routed again
     - 4,188
     - 501
   * - Setup slack, SS
     - +47.3 ps
     - +62.2 ps
   * - Hold slack, FF
     - +5.7 ps
     - +5.8 ps
   * - Routed utilization
     - 52.7%
     - 52.6%
   * - SLVT share
     - 2.0%
     - 1.3%
   * - Power at the workload
     - 125.4 mW
     - 125.4 mW
   * - IR drop VDD, VSS
     - 2.84%, 2.03%
     - 2.84%, 2.03%
   * - Standard cells placed, cell area
     - 47,756, 6,290 um2
     - 47,391, 6,254 um2
   * - Wire length
     - 541,691 um
     - 527,258 um

In the layout step's own report (extracted wires, SS), the worst setup paths
still start at ``CONTROL.LBA_SHIFT`` and run through the new slot compare and
the refusal, now into the capsule buffer's slot flags (+33.7 ps) and the free
pool's level; sign-off reads +62.2 ps.

Checks of the scripts
---------------------

- The equivalence check before layout failed, as it should, on the patched
  netlist with one of the pop strobe's moved pins put on the uncomplemented
  net (``Found difference for PO: u_lid_pool.u_ram_even.u_macro.ren_in``).
  The list of registers that it did not prove was refused there, since the
  report listed 938 of 7,321 differing points, and the rule failed.
- The solver refused that same edit (the old pop strobe on the new one
  without the complement), because a sink that was equal became different,
  and accepted the complemented edit.
- An earlier patched netlist wrote the input port bits as escaped names, and
  the equivalence check rejected it (``scan_in[3] has no source``).

Weak points
-----------

- The search for edits is a heuristic. The proofs make every kept edit safe,
  but nothing shows that 144 cells is the least patch. The six edits on
  register pins copy their registers' new logic, where an edit inside the
  write counter's logic might serve.
- The similar-net pass tries at most 200 pairs and the walk follows gates of
  one function only, so a change that synthesis maps far more widely could
  fall back to copying cones, as in R10.
- The sweep that pairs all nets takes about 8 of the 10 minutes, most of it in
  proofs of nets that have no frozen partner.
