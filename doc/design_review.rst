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
