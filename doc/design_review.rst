Appledore-NTO design review
===========================

The plan was reviewed twice against the requirements, by reading, before the
RTL was written. The first round (R1 to R12) changed the plan. The second
round (S1 to S5) found cases that the interface document now settles. Each
serious case has a bench run that exercises it, named by its ``+test=``
argument.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 14

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - Two-word capsule slots held by writes for the whole RDMA READ. At a 50%
       write mix and an 800-cycle READ the block takes one capsule per 12.6
       cycles, and a transport that orders READ completions behind capsules
       deadlocks.
     - serious
     - One 240-bit word per capsule, 64 slots of which 8 only take capsules
       without host data, the rule that ``tp_wc_valid`` never waits on
       ``tp_cap_ready``, and the READ-latency premise (w x T up to 336).
     - ``workload``, ``slots``
   * - R2
     - A write's slot released at its READ completion while the builder is
       stalled, so a new capsule's fields go out with the old LID's PRPs.
     - serious
     - A slot is released only when its entry leaves the builder or its error
       response is queued.
     - ``stalls``
   * - R3
     - A queue-pair disable lands between a capsule's read and its write-back,
       and the write-back restores the enable. A whole-word write can move the
       head backwards.
     - serious
     - One read-update-write pipeline for all requesters with forwarding,
       field-masked configuration writes, fixed port order, head and size
       writable only while disabled.
     - queue-pair Murphi model, ``qp_state``
   * - R4
     - With 1,022 LIDs out, the prefetch loads stale upper lanes of a pool
       word, and two commands share a LID.
     - serious
     - The prefetch keeps only lanes below the tail, and a push into the word
       being read is forwarded.
     - ``pool``
   * - R5
     - Gated registers with a synchronous reset never see the reset, because
       their clock is gated off during reset.
     - serious
     - The clock-gate wrapper ORs the domain's reset into the enable.
     - four-state simulation
   * - R6
     - A core reset alone in mid-traffic. Completions from before the reset
       hit reissued LIDs, and a short ring reset replays an access.
     - serious
     - Reset generation in the CID and tags, stale completions dropped and
       counted, occupancy saturating at zero, toggles reloaded from the other
       side on reset, integration rules on quiescing and pulse width.
     - ``core_reset``, ``ring_reset``
   * - R7
     - The late change's enable check could not stop a submission, because the
       queue-pair word arrived after the capsule had left the west.
     - serious
     - Queue-pair read at beat 0, verdict in the west before anything leaves,
       the same verdict for failed READs.
     - ``latency``
   * - R8
     - A read completes with an error status, and the RDMA WRITE still sends
       the slot's old contents to the host.
     - serious
     - The RDMA WRITE is issued only for a successful status.
     - ``errors``
   * - R9
     - The work-request FIFO needs 6 accesses in 6 cycles when capsules are all
       writes and completions all reads, so any stall builds a backlog that
       never drains.
     - minor
     - A completion's WRITE and SEND are one word, split at the output.
     - ``workload``, ``stalls``
   * - R10
     - Four context macros in 70 um leave the middle pair facing pin to pin,
       and the pool macros do not fit west of the keep-out halo.
     - minor
     - Context rows as facing R0 and MY pairs east of the keep-out, queue-pair
       state above the keep-out, pool beside the capsule buffer.
     - first floorplan and placement
   * - R11
     - The per-queue-pair outstanding count had no writer at completion.
     - minor
     - Field dropped.
     - none
   * - R12
     - Round-robin sends the halves of a fused pair to different local queues,
       and the controller aborts both.
     - minor
     - Fused operations are not advertised. FUSE passes through and the
       controller's status reaches the host.
     - ``errors``
   * - S1
     - Queue-pair words are never initialized, so an enable bit can be set at
       power-up, head and size writes are then ignored, and the head wraps at
       a random size.
     - serious
     - Every core reset clears all 256 words during the pool fill, and the
       ready outputs and register accesses wait for both fills.
     - ``core_reset``, ``qp_state``
   * - S2
     - A Read of one block with a 128 KB SGL returns 124 KB of another host's
       data from the slot. A Write with a short SGL stores old slot data on
       the medium.
     - serious
     - The transfer length of Write, Read and Compare comes from the block
       count and ``CONTROL.LBA_SHIFT``. The RDMA READ and WRITE move exactly
       that length, and a command whose SGL is shorter is refused with Data
       SGL Length Invalid.
     - ``errors``
   * - S3
     - A ring reset while a register access waits in the core clears the held
       address and data and replays the access.
     - serious
     - The core copies the access when it sees the request and exports a
       busy level. The ring side's toggle returns to 0 in its reset, and the
       core, while it sees the ring reset, sets its acknowledge equal to the
       synchronized toggle and takes no request. The ring side issues nothing
       after its reset until the core is idle.
     - ``ring_reset``
   * - S4
     - A core reset shorter than a ring clock period is missed by the ring
       side, which then reports a lost write as done.
     - serious
     - The ring side compares the core's reset epoch (generation bit 0) at the
       request and at the acknowledge, and answers with the error flag when
       it changed. The integration notes also ask for ``rst_n`` pulses of
       three ring clock periods.
     - ``ring_reset``
   * - S5
     - Command dwords 2 and 3 are zeroed as if they were the metadata pointer,
       so two key-value commands that differ only there reach the drive alike.
     - serious
     - Dwords 2 and 3 travel east in the spare bits of the context transfer,
       and a write keeps them in its context's address field until it is
       submitted. Only dwords 4 and 5 are zeroed.
     - ``errors``

Late change
-----------

The plan of the late change was reviewed in the same way, against the
requirements and the specification, before its RTL was written. Rows L1 to
L10 are its findings. The bench runs named ``late_*`` exist only in the
changed design, whose bench is part of the change's patch.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 14

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - L1
     - ``ENABLE`` comes from the queue-pair register in the north row and
       joins the take decision in the west, a path that the frozen verdict
       did not have. The plan's claim of slack was unsupported.
     - serious
     - The verdict stays in its cycle. The ECO's sign-off met setup at SS
       on extracted wires with +47.3 ps on its worst path (R10), and the
       read latency stayed 5 cycles (R10). Had it missed, the verdict would
       have been registered, for a read latency of 6.
     - ECO sign-off, setup at SS (R10)
   * - L2
     - Matching the patched netlist against the routed one leaves every
       buffered or resized cone unmatched, which could move more than 3% of
       the instances.
     - serious
     - The patched netlist is matched against the frozen synthesized netlist,
       which the ECO flow first rebuilds byte for byte. Only unmatched cells
       are added to the routed database.
     - ECO comparison report, equivalence
   * - L3
     - The new flop is in neither a scan chain nor the clock tree.
     - minor
     - It is a scan flop on the gated clock of the queue-pair hold register
       and is stitched into a chain of ``clk`` flops.
     - scan shift simulation of the ECO netlist
   * - L4
     - The frozen table lists ports, pins, pin order and outline, but not the
       macros.
     - minor
     - The project's comparison of the two layouts reports each macro's place
       and orientation and fails when one differs.
     - ECO comparison report
   * - L5
     - The plan names a register that does not exist (``QP_CONTROL``).
     - minor
     - The specification names the ``QP_COMMAND`` write and its ring response.
     - ``late_disable``
   * - L6
     - A ring reset that cuts off the response of a disabling write leaves
       later capsules without a defined outcome.
     - minor
     - Software reads the word back, and the response of that read then
       orders the disable against capsules.
     - ``late_reset``
   * - L7
     - A refusal carries ``HEAD`` from its own access, so responses of one
       queue pair can leave with a smaller head after a larger one.
     - minor
     - No change. The frozen refusals behave alike and NVMe completions of
       one queue are unordered. The specification states it.
     - ``late_mixed`` checks each head against its own access
   * - L8
     - A ``CONTROL.LBA_SHIFT`` write between the verdict and the transfer
       lets an accepted command overrun its slot.
     - minor
     - Software changes ``LBA_SHIFT`` only while the port is idle, as it does
       ``SLOT_BASE``.
     - none, outside the integration rules
   * - L9
     - The change also alters the status of commands that the frozen design
       refused, and needs every queue pair enabled after a core reset.
     - minor
     - The specification lists both status changes. The integration notes'
       set-up order already enables each queue pair.
     - ``late_refusals``
   * - L10
     - A CQE every 6 cycles is impossible when some capsules are refused, and
       several reset and exhaustion cases were not planned.
     - minor
     - CQEs come at the submission rate in the mixed run. Runs were added for
       a ring reset alone, a core reset while refusals wait, LIDs held by
       refusals and all 64 slots taken.
     - ``late_mixed``, ``late_reset``, ``late_ring_reset``, ``late_lids``,
       ``late_slots``

Revision B
----------

Revision B was reviewed against the requirements, the plan and the change
alone, by reading and by simulation of worked cases outside the project, and
its tests were written from the specification by someone who had not written
the RTL. Rows B1 to B7 are the review's and the test writer's findings, and
row B8 came from the bench run that row B5 asked for (release 1.4). The
review found no fault in the builder's record order, response routing or
credits in about 1,300 simulated runs, nor in the ring node's passing of
other frames and its response data.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 14

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - B1
     - A short ``rst_n`` pulse while a write's header or data word is on the
       ring (3 ns, from 1 to 17 ns after the header's edge). The node hands
       the write over one cycle sooner than before, before it sees the reset,
       then answers ``ERROR``, while the core, already out of reset, performs
       the write after its fill. The delivered design does the same for
       pulses in the data word's cycle.
     - serious
     - The request carries the epoch that the node saw at the hand-off, held
       with it, and the core refuses a request whose epoch differs from its
       own ``GENERATION`` bit 0. No synchronizer is added.
     - ``revb_core_reset``
   * - B2
     - The general rule gave ``ERROR`` for a core reset that ended less than
       three ring cycles before the request, but a request whose header
       follows the end of a reset by one cycle is answered without error, as
       the locked ``core_reset`` run wants, in both designs.
     - minor
     - The rule now names the node's own view of the core reset at the
       hand-off, two ring edges behind the core.
     - ``core_reset``, ``revb_core_reset``
   * - B3
     - A ring reset just after the hand-off loses the access, although the
       specification said that an access handed to the core completes there.
       The core takes the request 3 to 4 core cycles after the toggle, and the
       ring reset reaches it first by design. The delivered design does the
       same one cycle later.
     - minor
     - The specification counts an access as taken at the core's capture, and
       says that a ring reset before it can lose the access.
     - ``revb_ring_reset``, with the pin falling in each of cycles 1 to 5
   * - B4
     - The access-time row for ``QP_COMMAND`` could be read as 2 more cycles
       in all, or 2 more plus the wait at the queue-pair word.
     - minor
     - The row says 2 more, plus the wait of at most 3.
     - ``revb_ring_time``
   * - B5
     - With every capsule a write and T = 322 cycles (w x T = 322), capsules
       are taken every 6.07 cycles, and at T = 336 every 6.28. A write holds
       its slot for about 16 cycles beyond T. The delivered design has the
       same bound.
     - serious
     - The condition is w x (T + 16) at most 336, in the interface document
       and the plan. No RTL change, as the slot count is the plan's. Row B8
       corrects the condition again.
     - ``revb_rate_edge``
   * - B6
     - The builder's read logic for its third record can never act: a
       resumed write takes a credit only while two are free, so it always
       lands in one of the two oldest records.
     - minor
     - The read and response logic covers the two oldest records only, and
       the RTL says why.
     - ``revb_builder``, ``late_mixed``
   * - B7
     - The statement that a resumed write waits in admission for at most the
       time in which two earlier ones leave the builder cannot be seen at the
       ports, and one waited 37 cycles from its READ completion to its entry.
     - minor
     - The statement is gone. Resumed writes and their completions wait
       instead of capsules, which the specification now says.
     - ``revb_builder`` prints the longest wait
   * - B8
     - With CQEs returning at one every 6 cycles, the edge of row B5 is not
       held. At T = 320 with every capsule a write, capsules wait up to 18
       cycles and one or two are never taken within the window, in revision B
       and in the late change alike (R21). A write's take can wait up to 2
       cycles for a resumed write on admission's lane, its READ request up to
       1 cycle for a response on ``tp_wr`` (2 behind a WRITE and SEND pair),
       and its resumption for the lane and the builder. These add up to 4
       cycles with every capsule a write and up to 8 at write shares from 1/4
       to 9/10 (measured, not proved; the first two limits follow from the
       RTL).
     - serious
     - The condition is w x (T + 24) at most 336 in the interface document and
       the plan, with the measured allowances. No RTL change. The bench run
       sits at the edge for every capsule a write, T = 316, and fails at
       T = 317.
     - ``revb_rate_edge``
